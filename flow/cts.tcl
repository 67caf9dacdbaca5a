source flow/stage.tcl
source flow/reports.tcl
open_stage cts spares {slow fast}
read_sdc $func_sdc
read_layer_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The memories come off the tree, which is built for the registers alone, and join it nearer the root below
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
    dict lappend sram_clock_pins $port $iterm
    $iterm disconnect
  }
}

# TREES
# The libraries' slew limit made trees of mostly 8x buffers, whose switching was a fifth of the block's power, so
# the trees aim at a slew of their own at the register clock pins
set_max_transition $cts_max_slew -clock_path [all_clocks]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers -root_buf $cts_root_buffer
log_area clock_tree

# SRAM TAPS
# Each clock gets a trunk buffer beside the column, fed from the tree's root net, and one buffer per pair in its channel
proc tap_location {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc add_clock_buffer {block master name input_net location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $output_net
  $output_net setSigType CLOCK
  return $output_net
}

set tap_master [$db findMaster $sram_tap_buffer]
set column_lx [expr {1 << 30}]
set column_ux 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set column_lx [expr {min($column_lx, [[$inst getBBox] xMin])}]
    set column_ux [expr {max($column_ux, [[$inst getBBox] xMax])}]
  }
}
foreach port [dict keys $sram_clock_pins] {
  set net [[$block findBTerm $port] getNet]
  for {set level 0} {$level < $sram_tap_depth} {incr level} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  # The trunk stands outside the column on its own domain's side, at mid height, because wires cannot cross the
  # macros upright, and a trunk inside a channel took its branches up and down the halos beside the channel mouths
  set pins [dict get $sram_clock_pins $port]
  set pairs [dict create]
  foreach iterm $pins {
    regexp {u_stream([0-3])\W} [[$iterm getInst] getName] -> stream
    dict lappend pairs $stream $iterm
  }
  lassign [tap_location $pins] middle_x middle_y
  if {[dict get $sram_trunk_side $port] eq "west"} {
    set trunk_x [expr {$column_lx - round(($macro_halo + $sram_trunk_offset) * $dbu)}]
  } else {
    set trunk_x [expr {$column_ux + round(($macro_halo + $sram_trunk_offset) * $dbu)}]
  }
  set trunk_net [add_clock_buffer $block $tap_master "${port}_sram_trunk" $net [list $trunk_x $middle_y]]

  # Pair buffers stand at their channel's mouth on the same side and reach the pins along the channel
  foreach stream [dict keys $pairs] {
    set members [dict get $pairs $stream]
    lassign [tap_location $members] pins_x pins_y
    set pair_net [add_clock_buffer $block $tap_master "${port}_sram_pair$stream" $trunk_net \
      [list $trunk_x $pins_y]]
    foreach iterm $members {
      $iterm connect $pair_net
    }
  }
}
detailed_placement
global_connect
log_area sram_taps

# TREE BALANCE
# In shift mode the tester drives both clock pins from one clock, so the earlier tree gets buffers at its root
# until the mean arrivals at the registers of the two trees agree
proc mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] $clock
  }
}
set balance_buffers 0
while {1} {
  set arrivals [dict create]
  foreach port $scan_clock_ports {
    dict set arrivals $port [mean_clock_arrival [dict get $port_clocks $port]]
  }
  set early [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  set late [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
  set gap [expr {[dict get $arrivals $late] - [dict get $arrivals $early]}]
  puts [format "tree balance: %s %.3f ns, %s %.3f ns" $early [dict get $arrivals $early] $late [dict get $arrivals $late]]
  if {$gap <= $tree_balance_tolerance || $balance_buffers >= $tree_balance_most_buffers} {
    break
  }
  insert_buffer -net [get_nets -of_objects [get_ports $early]] -buffer_cell $tree_balance_buffer \
    -buffer_name ${early}_balance -net_name ${early}_balance
  estimate_parasitics -placement
  incr balance_buffers
}
if {$gap > $tree_balance_tolerance} {
  error [format "trees still %.3f ns apart after %d buffers" $gap $balance_buffers]
}
detailed_placement
log_area tree_balance

# RAIL SPANS
# The tree stood seventeen 8x buffers within 60 by 30 um, and its roots at the die edges beyond a rail's last via
# stack, and those stacks gave the block's worst drop and current density (run r28). The tree's buffers are spread
# over the rails before repair, so that repair times the tree where it stays.
source flow/rails.tcl
set rails [rail_model $block $power_net $ground_net $top_strap_layer $rail_via_columns $rail_width $tech_lef]
write_moves $stage_dir/rail_spread.rpt [rail_spread_buffers $block $rails $power_net $ground_net $supply_volts \
  $rail_span_budget $rail_end_budget $rail_spread_reach $rail_spread_rows Inf]
detailed_placement
log_area rail_spread

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the built tree's mean arrival, in both modes
estimate_parasitics -placement
source flow/modes.tcl
estimate_parasitics -placement

report_stage_timing $stage_dir/before_repair.rpt $stage_dir/before_repair_paths.rpt

# REPAIR
repair_design
log_area repair_design
repair_timing -setup -setup_margin $cts_setup_margin
log_area repair_setup
repair_timing -hold -hold_margin $hold_margin
log_area repair_hold
detailed_placement
improve_placement

# RAIL SPANS AFTER REPAIR
# Repair's repeaters on busy nets draw as much as the tree's leaf buffers, and the drop and current density that
# the tree's spread left came from such repeaters (run r28), so they join the tree's buffers in a second spread
estimate_parasitics -placement
write_moves $stage_dir/rail_spread_repair.rpt [rail_spread_buffers $block $rails $power_net $ground_net \
  $supply_volts $rail_span_budget $rail_end_budget $rail_spread_reach $rail_spread_rows $rail_data_watts]
detailed_placement
log_area rail_spread_repair
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT
report_stage_timing $stage_dir/cts.rpt $stage_dir/paths.rpt
report_clock_skew > $stage_dir/skew.rpt
report_clock_latency >> $stage_dir/skew.rpt
report_design_area
check_spares $layout_dir/spares/spares.list
rail_report $rails $block $power_net $ground_net $supply_volts $stage_dir/rail_drop.rpt 10

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
