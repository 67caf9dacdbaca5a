source flow/stage.tcl
source flow/reports.tcl
open_stage spares stitch slow
read_sdc $func_sdc
read_layer_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# GEOMETRY
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set column_lx [expr {1 << 30}]
set column_ux 0
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  set box [$inst getBBox]
  set column_lx [expr {min($column_lx, [$box xMin])}]
  set column_ux [expr {max($column_ux, [$box xMax])}]
  # The upper macro of a pair is R0 and its bottom edge is the channel's top
  if {[$inst getOrient] eq "R0"} {
    dict set channels [$inst getName] top [$box yMin]
  } else {
    dict set channels [$inst getName] bottom [$box yMax]
  }
}
set halo [expr {round($macro_halo * $dbu)}]

# KEEP-OUTS
# Boxes in dbu where no cluster may stand: the macros with their halos and the hard blockages over the pair gaps
# (where no cell stands either), a strip either side of each SRAM clock trunk, the regenerators' rows in the east strip at each channel's height,
# and the gcells that global routing at placement found over capacity
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set blocked $keepouts

set trunk_clearance [expr {round($spare_trunk_clearance * $dbu)}]
foreach trunk_x [list [expr {$column_lx - round(($macro_halo + $sram_trunk_offset) * $dbu)}] \
                   [expr {$column_ux + round(($macro_halo + $sram_trunk_offset) * $dbu)}]] {
  lappend keepouts [list [expr {$trunk_x - $trunk_clearance}] [$core yMin] [expr {$trunk_x + $trunk_clearance}] [$core yMax]]
}

set sram_insts [lsort [dict keys $channels]]
set channel_boxes {}
foreach inst_name $sram_insts {
  if {[dict exists $channels $inst_name top]} {
    regexp {^(u_stream[0-3])\W} $inst_name -> stream
    foreach other $sram_insts {
      if {[string match $stream.* $other] && [dict exists $channels $other bottom]} {
        lappend channel_boxes [list $column_lx [dict get $channels $other bottom] $column_ux [dict get $channels $inst_name top]]
      }
    }
  }
}
if {[llength $channel_boxes] != 4} {
  error "found [llength $channel_boxes] channels in the SRAM column, expected 4"
}
set regen_margin [expr {round($spare_regenerator_margin * $dbu)}]
foreach box $channel_boxes {
  lassign $box lx ly ux uy
  lappend keepouts [list [expr {$column_ux + $halo}] [expr {$ly - $regen_margin}] [$core xMax] [expr {$uy + $regen_margin}]]
}

set congestion_clearance [expr {round($spare_congestion_clearance * $dbu)}]
set congested 0
set congestion [open $layout_dir/place/congestion.rpt]
foreach line [split [read $congestion] \n] {
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    lappend keepouts [list [expr {round($x1 * $dbu) - $congestion_clearance}] [expr {round($y1 * $dbu) - $congestion_clearance}] \
      [expr {round($x2 * $dbu) + $congestion_clearance}] [expr {round($y2 * $dbu) + $congestion_clearance}]]
    incr congested
  }
}
close $congestion
puts "spare keep-outs: [llength $keepouts] boxes, $congested of them congested gcells"

# ROWS
# Each row's segments by their bottom edge, with the row orientation
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

# CLUSTER LAYOUT
# Cells of each cluster row from west to east, one site apart, each group of up to spare_tie_fanout tied pins
# followed by its own tie cell
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set low_tie [$db findMaster $spare_low_tie]
set high_tie [$db findMaster $spare_high_tie]
set gap [expr {$spare_cell_gap * $site_width}]
set cluster_rows {}
foreach cells $spare_rows {
  set items {}
  set low_count 0
  set high_count 0
  foreach cell $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell in the library"
    }
    lappend items [list cell $master]
    foreach pin [input_pins $master] {
      if {$pin in $spare_high_pins} {
        incr high_count
      } else {
        incr low_count
        if {$low_count == $spare_tie_fanout} {
          lappend items [list low $low_tie]
          set low_count 0
        }
      }
    }
  }
  if {$low_count > 0} {
    lappend items [list low $low_tie]
  }
  for {set tied 0} {$tied < $high_count} {incr tied $spare_tie_fanout} {
    lappend items [list high $high_tie]
  }
  set width [expr {-$gap}]
  foreach item $items {
    set width [expr {$width + [[lindex $item 1] getWidth] + $gap}]
  }
  lappend cluster_rows [list $width $items]
}
set cluster_width 0
foreach cluster_row $cluster_rows {
  set cluster_width [expr {max($cluster_width, [lindex $cluster_row 0])}]
}
set cluster_width [expr {int(ceil($cluster_width / double($site_width))) * $site_width}]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

# SPOTS
proc overlaps {box boxes} {
  lassign $box lx ly ux uy
  foreach other $boxes {
    lassign $other olx oly oux ouy
    if {$lx < $oux && $ux > $olx && $ly < $ouy && $uy > $oly} {
      return 1
    }
  }
  return 0
}

proc box_distance {box x y} {
  lassign $box lx ly ux uy
  return [expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}]
}

# x ranges in which a cluster's west edge can stand with every row of the cluster on one row segment
proc free_ranges {y} {
  global segments row_height cluster_rows cluster_width
  set ranges {}
  for {set index 0} {$index < [llength $cluster_rows]} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    if {![dict exists $segments $row_y]} {
      return {}
    }
    set here {}
    foreach segment [dict get $segments $row_y] {
      lassign $segment lx ux
      if {$ux - $lx >= $cluster_width} {
        lappend here [list $lx [expr {$ux - $cluster_width}]]
      }
    }
    if {$index == 0} {
      set ranges $here
      continue
    }
    set common {}
    foreach first $ranges {
      foreach second $here {
        set lx [expr {max([lindex $first 0], [lindex $second 0])}]
        set ux [expr {min([lindex $first 1], [lindex $second 1])}]
        if {$lx <= $ux} {
          lappend common [list $lx $ux]
        }
      }
    }
    set ranges $common
  }
  return $ranges
}

# The free spot nearest a point, as the cluster's lower left corner, or empty beyond the search radius
proc cluster_spot {x y radius} {
  global row_ys core site_width cluster_width cluster_height keepouts
  set best ""
  set best_distance $radius
  set step [expr {10 * $site_width}]
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $cluster_height / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach range [free_ranges $row_y] {
      lassign $range first last
      set site_x [expr {[$core xMin] + (($x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
      set start [expr {min(max($site_x, $first), $last)}]
      set start [expr {$first + (($start - $first) / $site_width) * $site_width}]
      # Walk away from the nearest place in both directions until the distance can no longer improve
      foreach direction {-1 1} {
        for {set lx $start} {$lx >= $first && $lx <= $last} {incr lx [expr {$direction * $step}]} {
          set distance [expr {$dy + abs($lx + $cluster_width / 2 - $x)}]
          if {$distance >= $best_distance} {
            break
          }
          if {[overlaps [list $lx $row_y [expr {$lx + $cluster_width}] [expr {$row_y + $cluster_height}]] $keepouts]} {
            continue
          }
          set best [list $lx $row_y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# SITES
# Clusters are chosen one at a time from free spots on a grid, each time the spot that brings the most registers
# not yet served within the planned reach, until every register is served. The planned reach is held below the
# target, so that registers that later stages move a little stay within it.
set planned_reach [expr {round($spare_planned_reach * $dbu)}]
set samples {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [string match *df* [$master getName]]} {
    set box [$inst getBBox]
    lappend samples [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Samples in square bins of the planned reach, so that a spot looks only at the bins around it
set bins [dict create]
set index 0
foreach sample $samples {
  lassign $sample x y
  dict lappend bins [list [expr {$x / $planned_reach}] [expr {$y / $planned_reach}]] $index
  incr index
}

proc covered_samples {box} {
  global bins samples planned_reach
  lassign $box lx ly ux uy
  set covered {}
  for {set bx [expr {($lx - $planned_reach) / $planned_reach}]} {$bx <= ($ux + $planned_reach) / $planned_reach} {incr bx} {
    for {set by [expr {($ly - $planned_reach) / $planned_reach}]} {$by <= ($uy + $planned_reach) / $planned_reach} {incr by} {
      if {![dict exists $bins [list $bx $by]]} {
        continue
      }
      foreach index [dict get $bins [list $bx $by]] {
        lassign [lindex $samples $index] x y
        if {[box_distance $box $x $y] <= $planned_reach} {
          lappend covered $index
        }
      }
    }
  }
  return $covered
}

set step [expr {round($spare_candidate_step * $dbu)}]
set spots [dict create]
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    set spot [cluster_spot $x $y $step]
    if {$spot ne ""} {
      lassign $spot lx ly
      dict set spots $spot [list $lx $ly [expr {$lx + $cluster_width}] [expr {$ly + $cluster_height}]]
    }
  }
}
set candidates {}
dict for {spot box} $spots {
  lappend candidates [list $box [covered_samples $box]]
}
puts "spare sites: [llength $samples] registers, [llength $candidates] free spots"

set uncovered [dict create]
for {set index 0} {$index < [llength $samples]} {incr index} {
  dict set uncovered $index 1
}
set spacing [expr {round($spare_spacing * $dbu)}]
set clusters {}
while {[dict size $uncovered] > 0} {
  set best ""
  set best_gain 0
  foreach candidate $candidates {
    lassign $candidate box covered
    set gain 0
    foreach index $covered {
      if {[dict exists $uncovered $index]} {
        incr gain
      }
    }
    if {$gain <= $best_gain} {
      continue
    }
    lassign $box lx ly ux uy
    if {[overlaps [list [expr {$lx - $spacing}] [expr {$ly - $spacing}] [expr {$ux + $spacing}] [expr {$uy + $spacing}]] $clusters]} {
      continue
    }
    set best $candidate
    set best_gain $gain
  }
  if {$best eq ""} {
    lassign [lindex $samples [lindex [dict keys $uncovered] 0]] x y
    error [format "%d registers lie beyond %g um of every free spot, first at (%.2f, %.2f)" [dict size $uncovered] \
      $spare_planned_reach [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lassign $best box covered
  lappend clusters $box
  foreach index $covered {
    dict unset uncovered $index
  }
}

# A cluster chosen early can end up with every register of its own served by later ones, and then goes
set coverage [dict create]
foreach cluster $clusters {
  foreach index [covered_samples $cluster] {
    dict incr coverage $index
  }
}
set kept {}
set redundant 0
foreach cluster $clusters {
  set covered [covered_samples $cluster]
  set needed 0
  foreach index $covered {
    if {[dict get $coverage $index] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $cluster
    continue
  }
  foreach index $covered {
    dict incr coverage $index -1
  }
  incr redundant
}
set clusters $kept
puts "spare clusters: [llength $clusters], $redundant redundant ones left out"

# CELLS
# Inputs go to the cluster's tie cells: reset pins high, so that a spare flop is never held in reset, every other
# input low, clocks included, so the spares are off the clock trees and out of the scan chains
set spare_cells {}
set index 0
set placements {}
foreach box [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $clusters]] {
  set cluster [format "%s%02d" $spare_prefix $index]
  lassign $box lx ly
  lappend placements [format "cluster %s x_um %.2f y_um %.2f" $cluster [expr {$lx / double($dbu)}] \
    [expr {$ly / double($dbu)}]]
  set used [dict create]
  set row_y $ly
  foreach cluster_row $cluster_rows {
    set orient [lindex [dict get $segments $row_y] 0 2]
    set x $lx
    set pending {low {} high {}}
    foreach item [lindex $cluster_row 1] {
      lassign $item kind master
      set cell [string map {sg13g2_ {}} [$master getName]]
      set number [expr {[dict exists $used $cell] ? [dict get $used $cell] : 0}]
      dict set used $cell [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${cluster}_${cell}_$number]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend spare_cells $inst
      set x [expr {$x + [$master getWidth] + $gap}]
      if {$kind eq "cell"} {
        foreach pin [input_pins $master] {
          dict lappend pending [expr {$pin in $spare_high_pins ? "high" : "low"}] [$inst findITerm $pin]
        }
        continue
      }
      set net [odb::dbNet_create $block ${cluster}_${cell}_${number}_net]
      [$inst findITerm [expr {$kind eq "low" ? "L_LO" : "L_HI"}]] connect $net
      foreach iterm [lrange [dict get $pending $kind] 0 [expr {$spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      dict set pending $kind [lrange [dict get $pending $kind] $spare_tie_fanout end]
      $net setDoNotTouch 1
    }
    dict for {kind iterms} $pending {
      if {[llength $iterms] > 0} {
        error "$cluster: [llength $iterms] $kind pins left without a tie cell"
      }
    }
    incr row_y $row_height
  }
  incr index
}
global_connect
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# LEGALIZE
# The spares are firm, so the cells that were in their way move aside
detailed_placement
check_placement -verbose
log_area spare_cells

# REACH
# Every register, from the centre of its cell to the centre of the nearest spare cell, as the targets count it
set spare_centres [dict create]
foreach inst $spare_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend spare_centres [list [expr {$x / $planned_reach}] [expr {$y / $planned_reach}]] [list $x $y]
}
proc nearest_spare {x y} {
  global spare_centres planned_reach
  set best [expr {1 << 40}]
  set bin_x [expr {$x / $planned_reach}]
  set bin_y [expr {$y / $planned_reach}]
  for {set bx [expr {$bin_x - 2}]} {$bx <= $bin_x + 2} {incr bx} {
    for {set by [expr {$bin_y - 2}]} {$by <= $bin_y + 2} {incr by} {
      if {[dict exists $spare_centres [list $bx $by]]} {
        foreach centre [dict get $spare_centres [list $bx $by]] {
          set best [expr {min($best, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
        }
      }
    }
  }
  return $best
}

set worst 0
set worst_register ""
set far 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ${spare_prefix}* [$inst getName]] || ![string match *df* [$master getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set distance [nearest_spare [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$distance > $worst} {
    set worst $distance
    set worst_register [$inst getName]
  }
  if {$distance > round($spare_reach * $dbu)} {
    incr far
  }
}

# CONSTRAINT CHECK
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_check [sta::redirect_string_end]
set unchecked {}
foreach line [split $setup_check \n] {
  if {[regexp "^\\s+(${spare_prefix}\\S+)$" $line -> pin]} {
    lappend unchecked $pin
  }
}

# REPORT
set report [open $stage_dir/spares.rpt w]
puts $report [format "clusters %d cluster_um %.2f x %.2f free_spots %d" [llength $clusters] \
  [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}] [llength $candidates]]
puts $report [format "registers %d worst_reach_um %.1f at %s beyond_%g_um %d" $registers [expr {$worst / double($dbu)}] \
  $worst_register $spare_reach $far]
puts $report [join $placements \n]
close $report
write_spare_list $stage_dir/spares.list
check_spares $stage_dir/spares.list
if {[llength $unchecked] > 0} {
  puts $setup_check
  error "the constraint check names [llength $unchecked] spare pins, first [lindex $unchecked 0]"
}
if {$far > 0} {
  error "$far registers lie farther than $spare_reach um from a spare cluster, worst $worst_register"
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
