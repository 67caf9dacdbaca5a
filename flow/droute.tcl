source flow/stage.tcl
source flow/reports.tcl
open_stage droute groute {slow fast}
set ::clock_tree_built 1
read_sdc $func_sdc
read_layer_rc

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer

# REPORT
set violations 0
set check [open $stage_dir/drc.rpt]
foreach line [split [read $check] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $check
set report [open $stage_dir/droute.rpt w]
puts $report "router_violations $violations"
close $report
check_spares $layout_dir/spares/spares.list

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
if {$violations > 0} {
  error "$violations routing violations left, see $stage_dir/drc.rpt"
}
