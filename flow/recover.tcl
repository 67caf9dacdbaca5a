source flow/stage.tcl
source flow/reports.tcl
source flow/routed_edit.tcl
open_stage recover droute {slow fast}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_layer_rc
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
read_routed_parasitics $layout_dir/droute/$design.spef
report_stage_timing $stage_dir/before.rpt $stage_dir/before_paths.rpt
log_area routed

# RECOVERY
# Repairs before routing sized cells for wires that were only estimated. On the extracted wires, cells on paths with
# more than the margin in hand are sized down and needless buffers go, which saves area and switching power. The
# margin keeps what the extracted timing of sign-off may read beyond this stage's.
set snapshot [snapshot_instances $block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -recover_power $recover_paths_percent -setup_margin $recover_setup_margin
place_changed_cells $block $snapshot
set violations [route_changes $stage_dir/drc.rpt]
log_area recovered
check_spares $layout_dir/spares/spares.list

# OUTPUTS
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# REPORT
set changes [count_changes $block $snapshot]
set report [open $stage_dir/recover.rpt w]
puts $report "cells_added [dict get $changes added] cells_removed [dict get $changes removed] cells_resized [dict get $changes resized] cells_moved [dict get $changes moved]"
puts $report "router_violations $violations"
close $report
report_design_area
if {$violations > 0} {
  error "$violations routing violations left, see $stage_dir/drc.rpt"
}
