source flow/stage.tcl
source flow/reports.tcl
open_stage final droute {slow fast}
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design.spef
read_scaled_spef $stage_dir/$design.spef {slow fast}
source flow/modes.tcl
read_scaled_spef $stage_dir/$design.spef {shift_slow shift_fast}
report_stage_timing $stage_dir/final.rpt $stage_dir/paths.rpt
report_design_area
