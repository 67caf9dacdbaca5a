source flow/stage.tcl
source flow/reports.tcl
source flow/routed_edit.tcl

# UPDATED KIT
set kit_dir [env_or KIT_DIR build/kit]
use_updated_kit $kit_dir
set banned_file [open $kit_dir/banned.txt]
set banned_cells [split [string trim [read $banned_file]]]
close $banned_file

open_stage eco final {slow fast}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
# The database keeps the technology it was routed with, so the raised capacitance enters it through the layer RC
read_layer_rc
set_dont_use $banned_cells

set block [ord::get_db_block]

# PARASITICS
# Repair sees the wires that sign-off will: the frozen database extracted with the updated rules as sign-off extracts
# (flow/extract.tcl), and spread to the corners as sign-off spreads them
read_routed_parasitics $stage_dir/frozen.spef
report_stage_timing $stage_dir/before.rpt $stage_dir/before_paths.rpt

# START STATE
# Masters, placement status and places of every instance, so that unchanged cells can be held in place and the changes counted
set snapshot [snapshot_instances $block]

log_area frozen
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# BANNED CELLS
# Each banned instance becomes the allowed cell of the same function and pins whose drive is nearest, in place
proc drive_of {lib_cell} {
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $pin direction] in {output tristate}} {
      return [get_property $pin drive_resistance]
    }
  }
  return 0.0
}

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned_cells} {
    continue
  }
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set drive [drive_of $lib_cell]
  set best ""
  foreach candidate [sta::find_equiv_cells $lib_cell] {
    set name [get_name $candidate]
    if {$name in $banned_cells || $name in $dont_use_cells || [get_property $candidate dont_use]} {
      continue
    }
    set distance [expr {abs(log(max([drive_of $candidate], 1e-6) / max($drive, 1e-6)))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no allowed cell does the work of $master ([$inst getName]), so it needs a logic change"
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  puts "replaced [$inst getName]: $master by $best"
  incr replaced
}
log_area banned_cells

# REPAIR
# Limits first, then setup and hold at both corners and in both modes. Start cells are neither removed nor restructured.
# The stage times on sign-off's extraction, so the setup margin is the slack that sign-off will read, with room for the
# rerouted nets. Hold needs little here, and the hold target below is met end by end.
set eco_setup_margin 0.18
set eco_hold_margin 0.03
repair_design
log_area repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
log_area repair_setup
repair_timing -hold -hold_margin $eco_hold_margin
log_area repair_hold

# HOLD TARGET
# A hold margin as large as the target makes the repair buffer about 1,800 ends, against some 100 that sign-off
# reads under it (run r22). Each register pin under the target instead gets one buffer of its own, placed at
# the pin, where its setup slack can pay for the buffer.
set hold_target 0.105
set hold_buffer sg13g2_buf_1
set hold_setup_floor 0.3
set target_ends {}
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set target_ends [get_full_name $pin] 1
    }
  }
}
set hold_added 0
foreach pin_name [dict keys $target_ends] {
  set pin [get_pins $pin_name]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hold_setup_floor} {
    puts "hold target: $pin_name left, setup slack $setup_slack"
    continue
  }
  set net [get_nets -of_objects $pin]
  set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set buffer_name eco_hold_$hold_added
  set buffer_net eco_hold_net_$hold_added
  make_net $buffer_net
  make_instance $buffer_name [get_lib_cells */$hold_buffer]
  disconnect_pin [get_full_name $net] $pin
  connect_pin [get_full_name $net] $buffer_name/A
  connect_pin $buffer_net $buffer_name/X
  connect_pin $buffer_net $pin
  set buffer [$block findInst $buffer_name]
  $buffer setLocation {*}[$load getLocation]
  $buffer setPlacementStatus PLACED
  incr hold_added
}
puts "hold target: $hold_added of [dict size $target_ends] register pins buffered"
log_area hold_target

# LEGALIZE AND ROUTE
# Unchanged cells are locked, so only new and resized cells move
place_changed_cells $block $snapshot
set violations [route_changes $stage_dir/drc.rpt]
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]

log_area routed
check_spares $layout_dir/spares/spares.list

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The extraction and timing steps follow, as after the frozen flow's last stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

# CHANGES
set changes [count_changes $block $snapshot]
set left_banned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    incr left_banned
  }
}
set report [open $stage_dir/eco.rpt w]
puts $report "banned_replaced $replaced banned_left $left_banned"
puts $report "cells_added [dict get $changes added] cells_removed [dict get $changes removed] cells_resized [dict get $changes resized] cells_moved [dict get $changes moved]"
puts $report "router_violations $violations antenna_violations $antenna_count"
close $report
report_design_area

if {$violations > 0} {
  error "$violations routing violations left, see $stage_dir/drc.rpt"
}
if {$left_banned > 0} {
  error "$left_banned banned instances left"
}
