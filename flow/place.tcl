source flow/stage.tcl
source flow/reports.tcl
open_stage place pdn slow
read_sdc $func_sdc
read_layer_rc

# CONSTRAINT CHECK
# The reset pins carry no input delay on purpose, since set_max_delay bounds them; an untimed endpoint stops the flow
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_check [sta::redirect_string_end]
# Scan data pins stay open until the chains are stitched after placement, so they are not counted here
set untimed {}
foreach line [split $setup_check \n] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> pin] && ![string match */SCD $pin]} {
    lappend untimed $pin
  }
}
if {[llength $untimed] > 0} {
  puts $setup_check
  error "the functional constraints leave [llength $untimed] endpoints untimed, first [lindex $untimed 0]"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# WRITE REGISTERS
# The registers that drive a stream's SRAM write ports stand at the west mouth of its channel through global placement,
# so that the packer and the FIFO's write side gather there. Left free, stream 1's packer settled north of the column
# and its write bus ran down the column's west side, where global routing overflowed (run r14).
proc register_behind {iterm registers} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $registers} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set registers [dict values $scan_flop_map]
set write_registers [dict create]
set channels [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  regexp {u_stream([0-3])\W} [$inst getName] -> stream
  set box [$inst getBBox]
  # The upper macro of a pair is R0 and faces the channel with its bottom edge
  set side [expr {[$inst getOrient] eq "R0" ? 0 : 2}]
  dict set channels $stream column_lx [$box xMin]
  dict set channels $stream [expr {$side ? "channel_ly" : "channel_uy"}] [expr {$side ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    set write_pin 0
    foreach pattern $write_port_pins {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set write_pin 1
      }
    }
    if {!$write_pin} {
      continue
    }
    set register [register_behind $iterm $registers]
    if {$register eq ""} {
      continue
    }
    set pin_x [[$iterm getBBox] xMin]
    set name [$register getName]
    if {[dict exists $write_registers $stream $name] && [lindex [dict get $write_registers $stream $name] 0] != $side} {
      dict set write_registers $stream $name [list 1 $pin_x $register]
    } else {
      dict set write_registers $stream $name [list $side $pin_x $register]
    }
  }
}

# The FIFO's write half joins them, since only its pointers cross the channel. Left free, the write halves of streams
# 0 and 1 settled north-east of the column and drew their packers north of it, so the write buses ran down the column's
# west side and global routing overflowed at its north-west corner (run r29).
foreach inst [$block getInsts] {
  if {[regexp {^u_stream([0-3])\.u_fifo\.u_write\.} [$inst getName] -> stream] &&
      [[$inst getMaster] getName] in $registers && ![dict exists $write_registers $stream [$inst getName]]} {
    dict set write_registers $stream [$inst getName] [list 1 [dict get $channels $stream column_lx] $inst]
  }
}

# Upper macro's registers in the upper rows, the shared address and enable and the write half in the middle, the lower
# macro's below
set anchored [dict create]
dict for {stream members} $write_registers {
  set column_lx [dict get $channels $stream column_lx]
  set block_ux [expr {$column_lx - round($macro_halo * $dbu)}]
  # Rows that run through the channel reach the mouth too, so each row counts up to the halo's west edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dict get $channels $stream channel_ly] && [$box yMax] <= [dict get $channels $stream channel_uy] &&
        [$box xMin] < $block_ux} {
      lappend rows [list [$box yMin] [$box xMin] [expr {min([$box xMax], $block_ux)}] [$row getOrient] \
        [[$row getSite] getWidth]]
    }
  }
  if {[llength $rows] == 0} {
    error "no rows at the west mouth of stream $stream's channel"
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set order [lsort -integer -index 0 [lsort -integer -index 1 [dict values $members]]]
  set per_row [expr {int(ceil([llength $order] / double([llength $rows])))}]
  set widest 0
  foreach member $order {
    set widest [expr {max($widest, [[[lindex $member 2] getMaster] getWidth])}]
  }
  set index 0
  foreach member $order {
    lassign [lindex $rows [expr {$index / $per_row}]] row_y row_lx row_ux orient site_width
    set x [expr {$row_ux - round(($index % $per_row + 1) * $widest / $write_register_density)}]
    set x [expr {$x - ($x - $row_lx) % $site_width}]
    if {$x < $row_lx} {
      error "stream $stream's write registers do not fit at the west mouth of its channel"
    }
    set inst [lindex $member 2]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
  }
  dict set anchored $stream $index
}
for {set stream 0} {$stream < 4} {incr stream} {
  if {![dict exists $anchored $stream]} {
    error "no register drives the write port of stream $stream's SRAMs"
  }
  puts "stream $stream: [dict get $anchored $stream] write registers at the channel's west mouth"
}

# REGENERATORS
# Each regenerator's accumulator stands in the east strip at the height of its stream's channel through global
# placement, as the floorplan plans. Left free, the regenerators settled south of the column beside the
# configuration unit, and the extractors followed their MSA values a band south of their channels, where the
# vertical tracks overflowed.
set column_ux 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set column_ux [expr {max($column_ux, [[$inst getBBox] xMax])}]
  }
}
set strip_x [expr {$column_ux + round(($macro_halo + $east_strip_width / 2.0) * $dbu)}]
set regen_anchors [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_stream([0-3])\.u_regen\.acc\W} [$inst getName] -> stream] &&
      [[$inst getMaster] getName] in $registers} {
    dict lappend regen_anchors $stream $inst
  }
}
dict for {stream members} $regen_anchors {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dict get $channels $stream channel_ly] && [$box yMax] <= [dict get $channels $stream channel_uy] &&
        [$box xMin] < $strip_x && [$box xMax] > $strip_x} {
      lappend rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
  }
  if {[llength $rows] == 0} {
    error "no rows in the east strip at the height of stream $stream's channel"
  }
  set per_row [expr {int(ceil([llength $members] / double([llength $rows])))}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    lassign [lindex $rows [expr {$index / $per_row}]] row_y orient site_width row_lx
    set x [expr {$strip_x + round(($index % $per_row) * [[$inst getMaster] getWidth] / $write_register_density)}]
    set x [expr {$x - ($x - $row_lx) % $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "stream $stream: $index accumulator registers in the east strip at the channel's height"
}

# TIE NETS
# A constant needs no buffers, so the placer's repair is kept off the tie cells' nets and repair_design splits them
# among tie cells afterwards. Left open, the placer built trees of 984 buffers and inverters behind the two tie cells,
# of which repair_design took back only those in front of SRAM pins.
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend tie_nets [$output getNet]
      [$output getNet] setDoNotTouch 1
    }
  }
}

# GLOBAL PLACEMENT
set before_placement [snapshot_masters]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
dict for {stream members} $write_registers {
  dict for {name member} $members {
    [lindex $member 2] setPlacementStatus PLACED
  }
}
dict for {stream members} $regen_anchors {
  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}
log_area global_placement
log_trees global_placement $before_placement

# REPAIR
# Slew, load and setup are repaired on the placed cells, so placed timing is judged after sizing and buffering
estimate_parasitics -placement
repair_design

# SRAM TIE CELLS
# Repair gives every tied SRAM pin a tie cell of its own, about 250 to a macro in its channel. Neighbouring pins of
# one value share a tie cell instead, up to the fanout limit, and the spare tie cells go. The shared nets are kept
# from later repairs, which would split them again.
set shared_ties 0
set spare_ties [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach candidate [$net getITerms] {
      set master [[$candidate getInst] getMaster]
      if {[$candidate isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [$master getName] -> value]} {
        set box [$iterm getBBox]
        dict lappend tied $value [list [expr {[$box xMin] + [$box yMin]}] $iterm [$candidate getInst]]
      }
    }
  }
  dict for {value pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $sram_tie_fanout} {
      set group [lrange $pins $first [expr {$first + $sram_tie_fanout - 1}]]
      set kept [lindex $group [expr {[llength $group] / 2}] 2]
      foreach output [$kept getITerms] {
        if {[$output isOutputSignal]} {
          set kept_net [$output getNet]
        }
      }
      foreach pin $group {
        lassign $pin position iterm tie
        if {$tie eq $kept} {
          continue
        }
        $iterm disconnect
        $iterm connect $kept_net
        dict set spare_ties [$tie getName] 1
      }
      $kept_net setDoNotTouch 1
    }
  }
}
foreach name [dict keys $spare_ties] {
  set tie [$block findInst $name]
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal]} {
      set net [$output getNet]
    }
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr shared_ties
  }
}
puts "SRAM tie cells removed: $shared_ties"
log_area repair_design
repair_timing -setup -setup_margin 0
log_area repair_setup

# LEGALIZE
# The legalizer treats a partial blockage as a full one and would empty the channels, so they are lifted first
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
improve_placement
check_placement -verbose
log_area legalize

# SUPPLY
# Buffers from timing-driven placement join the supply nets by the rules saved with the grid
global_connect
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}
estimate_parasitics -placement

# TIMING
set report [open $stage_dir/place.rpt w]
dict for {stream count} $anchored {
  puts $report "stream $stream write_registers $count"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "clock %-10s wns_ns %8s tns_ns %10.3f" $name $wns $tns]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $stage_dir/setup.rpt
report_tns >> $stage_dir/setup.rpt
report_wns >> $stage_dir/setup.rpt

# GLOBAL ROUTE
global_route -verbose -allow_congestion -congestion_report_file $stage_dir/congestion.rpt

# The router writes the report only when some edge is over capacity, and the spare stage reads it
if {![file exists $stage_dir/congestion.rpt]} {
  close [open $stage_dir/congestion.rpt w]
}

# STREAM BANDS
# Each band is the east strip between the middles of the gaps around its stream's pair
set core [$block getCoreArea]
set strip_ux [expr {[$core xMax] / double($dbu)}]
set pairs [dict create]
set column_ux 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  regexp {u_stream([0-3])} [$inst getName] -> stream
  set box [$inst getBBox]
  set column_ux [expr {max($column_ux, [$box xMax] / double($dbu))}]
  dict lappend pairs $stream [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set strip_lx [expr {$column_ux + $macro_halo}]

set overflow_marks {}
set congestion [open $stage_dir/congestion.rpt]
foreach line [split [read $congestion] \n] {
  regexp {congestion:(\d+)} $line -> excess
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    lappend overflow_marks [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $excess
  }
}
close $congestion

set edges {}
for {set stream 0} {$stream < 4} {incr stream} {
  set ys [lsort -real [dict get $pairs $stream]]
  lappend edges [lindex $ys end] [lindex $ys 0]
}
set gap [expr {[lindex $edges 1] - [lindex $edges 2]}]
for {set stream 0} {$stream < 4} {incr stream} {
  set pair_uy [lindex $edges [expr {2 * $stream}]]
  set pair_ly [lindex $edges [expr {2 * $stream + 1}]]
  if {$stream == 0} {
    set band_uy [expr {$pair_uy + $gap / 2.0}]
  } else {
    set band_uy [expr {($pair_uy + [lindex $edges [expr {2 * $stream - 1}]]) / 2.0}]
  }
  if {$stream == 3} {
    set band_ly [expr {$pair_ly - $gap / 2.0}]
  } else {
    set band_ly [expr {($pair_ly + [lindex $edges [expr {2 * $stream + 2}]]) / 2.0}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $strip_lx && $x < $strip_ux && $y >= $band_ly && $y < $band_uy} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set marks 0
  set band_excess 0
  foreach {x y excess} $overflow_marks {
    if {$x >= $strip_lx && $x < $strip_ux && $y >= $band_ly && $y < $band_uy} {
      incr marks
      incr band_excess $excess
    }
  }
  set band_area [expr {($strip_ux - $strip_lx) * ($band_uy - $band_ly)}]
  puts $report [format "band %d x %.1f-%.1f y %.1f-%.1f cell_area_um2 %.0f density %.3f overflow_gcells %d overflow %d" \
    $stream $strip_lx $strip_ux $band_ly $band_uy $cell_area [expr {$cell_area / $band_area}] $marks $band_excess]
}
set total_excess 0
foreach {x y excess} $overflow_marks {
  incr total_excess $excess
}
puts $report "overflow_gcells_total [expr {[llength $overflow_marks] / 3}] overflow_total $total_excess"
close $report
report_design_area

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
