source flow/stage.tcl
source flow/reports.tcl
open_stage groute cts {slow fast}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_layer_rc

# GLOBAL ROUTE
# Lower layers keep room for pin access, which detailed routing needs most on Metal2
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/before_repair_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/modes.tcl
estimate_parasitics -global_routing
report_stage_timing $stage_dir/before_repair.rpt $stage_dir/before_repair_paths.rpt

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
log_area repair_design
repair_timing -setup -setup_margin $route_setup_margin
log_area repair_setup
repair_timing -hold -hold_margin $hold_margin
log_area repair_hold
detailed_placement
global_route -end_incremental

# FINAL ROUTE
# The incremental route leaves every net that repair did not touch where it was, so the repaired netlist is routed
# again as a whole before it is judged
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
global_connect
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
log_area antennas
check_placement -verbose
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
global_connect

# REPORT
estimate_parasitics -global_routing
report_stage_timing $stage_dir/groute.rpt $stage_dir/paths.rpt
report_design_area
check_spares $layout_dir/spares/spares.list
lassign [route_overflow $stage_dir/congestion.rpt] overflow_gcells overflow_tracks overflow_worst
set report [open $stage_dir/groute.rpt a]
puts $report "antenna_violations $antenna_count"
puts $report "overflow_gcells $overflow_gcells overflow_tracks $overflow_tracks overflow_worst_edge $overflow_worst"
close $report

write_guides $stage_dir/$design.guide
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# GATE
# Detailed routing starts only from a route whose setup slack is within a small share of each period and whose overflow
# stays within the settings' bound
set shortfall {}
if {$overflow_worst > $route_overflow_edge_tracks} {
  lappend shortfall "overflow of $overflow_tracks tracks on $overflow_gcells gcells, $overflow_worst on one edge"
}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set worst [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1]
  if {[llength $worst] > 0 && [get_property [lindex $worst 0] slack] < -$route_slack_share * $period} {
    lappend shortfall "setup of [get_name $clock]"
  }
}
if {[llength $shortfall] > 0} {
  file rename -force $stage_dir/$design.odb $stage_dir/$design.rejected.odb
  error "not ready for detailed routing: [join $shortfall {, }]"
}
