source flow/stage.tcl
source flow/reports.tcl
open_stage final recover slow

log_area routed

# FILL
# Plain fill only, because the decap cells break the Metal1 spacing rule next to some cells
filler_placement $fill_cells
global_connect
check_placement -verbose
check_spares $layout_dir/spares/spares.list

# OUTPUTS
# The extraction step reads the DEF, and the timing step reads the database with that step's SPEF
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

report_design_area
