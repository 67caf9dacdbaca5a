source flow/stage.tcl
source flow/reports.tcl
source flow/routed_edit.tcl

# UPDATED KIT
# The kit update's Liberty copies mark the banned cells dont_use, and its LEF, layer RC and extraction rules carry
# the raised wire capacitance. Every other view is the one the frozen database was built with.
set kit_dir [env_or KIT_DIR build/kit]
proc kit_view {path} {
  set updated $::kit_dir/lib/[file tail $path]
  return [expr {[file exists $updated] ? $updated : $path}]
}
dict for {corner libs} $corner_libs {
  dict set corner_libs $corner [lmap lib $libs {kit_view $lib}]
}
set slow_libs [dict get $corner_libs slow]
set fast_libs [dict get $corner_libs fast]
set tech_lef $kit_dir/lef/[file tail $tech_lef]
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx/[file tail $rcx_rules]
set banned_file [open $kit_dir/banned.txt]
set banned_cells [split [string trim [read $banned_file]]]
close $banned_file

open_stage eco final {slow fast}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
# The database keeps the technology it was routed with, so the raised capacitance enters it through the layer RC
source $rc_script
set_dont_use $banned_cells

# CUT RESISTANCE
# The layer RC script leaves each via at a tenth of the technology LEF's resistance, and sign-off extracts with the
# LEF's. With the LEF's values the stage's hold slacks agree with sign-off's within 3 ps, and without them up to
# 50 ps apart (run r22).
proc lef_cut_resistance {lef_file} {
  set lef [open $lef_file]
  set layer ""
  set cut 0
  set resistance {}
  while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER (\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      dict set resistance $layer $ohms
    } elseif {$line eq "END $layer"} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  return $resistance
}

set tech [[ord::get_db] getTech]
dict for {layer ohms} [lef_cut_resistance $tech_lef] {
  [$tech findLayer $layer] setResistance $ohms
  puts "cut layer $layer resistance $ohms ohm"
}

set block [ord::get_db_block]

# PARASITICS
# Repair sees the wires that sign-off will, extracted with the updated rules and spread to the corners as sign-off does
read_routed_parasitics $stage_dir/frozen.spef
file delete $stage_dir/frozen.spef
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
# Setup keeps 0.13 ns in hand, because the repair stops a little short of its margin and sign-off has read single
# long paths up to 0.1 ns later than this stage (runs r14 and r21). Hold needs little here, since its wires are
# already extracted, and the hold target below is met end by end.
set eco_setup_margin 0.13
set eco_hold_margin 0.03
repair_design
log_area repair_design

# The stage reads the configuration crossing's data paths up to 0.11 ns faster than sign-off does, and register
# paths slower (run r22), so the setup repair sees that crossing's bound shortened by as much
set crossing_guard 0.11
set link_period [get_property [get_clocks link_clk] period]
set_max_delay [expr {$link_period - $crossing_guard}] -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks link_clk]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_max_delay $link_period -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks link_clk]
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

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design.spef
read_scaled_spef $stage_dir/$design.spef {slow fast shift_slow shift_fast}
report_stage_timing $stage_dir/eco.rpt $stage_dir/paths.rpt

# CHANGES
set changes [count_changes $block $snapshot]
set left_banned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    incr left_banned
  }
}
set report [open $stage_dir/eco.rpt a]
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
