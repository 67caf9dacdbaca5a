source flow/stage.tcl
source flow/reports.tcl
source flow/routed_edit.tcl

# TIMING OF A ROUTED STAGE
# The stage's database with the SPEF of the extraction step, on the kit as shipped or on the updated kit
set stage [env_or TIMING_STAGE final]
set kit_dir [env_or TIMING_KIT_DIR ""]
if {$kit_dir ne ""} {
  use_updated_kit $kit_dir
}
open_stage $stage $stage {slow fast}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_layer_rc
read_routed_parasitics $stage_dir/$design.spef
report_stage_timing $stage_dir/timing.rpt $stage_dir/timing_paths.rpt
