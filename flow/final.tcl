source flow/stage.tcl
source flow/reports.tcl
source flow/routed_edit.tcl
open_stage final recover {slow fast}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
source $rc_script

log_area routed

# FILL
# Plain fill only, because the decap cells break the Metal1 spacing rule next to some cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

# TIMING ON EXTRACTED WIRES
read_routed_parasitics $stage_dir/$design.spef
report_stage_timing $stage_dir/final.rpt $stage_dir/paths.rpt
report_design_area
