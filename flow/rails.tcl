# RAIL MODEL
# Sign-off holds the top straps at the supply, so each Metal1 rail is a resistor chain whose only ways out are its
# via stacks at the strap crossings. A cell draws its current from the two rails it abuts, and a rail's drop
# follows from its own stacks, wire and loads. The model keeps, for each rail segment, its stack positions and
# its loads, all in um and amperes.

proc lef_sheet_resistance {lef_file layer_name} {
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  if {![regexp "\nLAYER $layer_name\n(.*?)\nEND $layer_name" $text -> body] ||
      ![regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $body -> ohms]} {
    error "no sheet resistance of $layer_name in $lef_file"
  }
  return $ohms
}

proc rail_model {block power_net ground_net strap_layer via_columns rail_width lef_file} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]

  # Stack resistance: one array of each cut from Metal1 to the strap layer, the arrays two cuts wide
  set stack_ohms 0.0
  set layer [[$tech findLayer Metal1] getUpperLayer]
  while {$layer ne "NULL" && [$layer getName] ne $strap_layer} {
    if {[$layer getType] eq "CUT"} {
      set stack_ohms [expr {$stack_ohms + [$layer getResistance] / $via_columns}]
    }
    set layer [$layer getUpperLayer]
  }
  set rail_ohms_per_um [expr {[lef_sheet_resistance $lef_file Metal1] / $rail_width}]
  set model [dict create stack_ohms $stack_ohms rail_ohms $rail_ohms_per_um]

  # Strap centres of each supply net
  foreach net_name [list $power_net $ground_net] {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
          continue
        }
        if {[$box getDY] > [$box getDX]} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
    dict set model straps $net_name [lsort -real -unique $xs]
  }

  # Rails along the rows: an N row has ground at its foot and power at its head, an FS row the other way
  set rails [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[$row getOrient] eq "R0"} {
      set foot $ground_net
      set head $power_net
    } else {
      set foot $power_net
      set head $ground_net
    }
    dict lappend rails "$foot [$box yMin]" [list $x0 $x1]
    dict lappend rails "$head [$box yMax]" [list $x0 $x1]
  }
  set segments [dict create]
  dict for {key spans} $rails {
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1] + 0.01} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    set index 0
    foreach span $merged {
      lassign $span x0 x1
      set stacks {}
      foreach x [dict get $model straps [lindex $key 0]] {
        if {$x >= $x0 && $x <= $x1} {
          lappend stacks $x
        }
      }
      dict set segments "$key $index" [dict create x0 $x0 x1 $x1 stacks $stacks loads {}]
      incr index
    }
  }
  dict set model segments $segments
  return $model
}

# The segment of a rail that holds x, or an empty string
proc rail_segment {model net_name y x} {
  set index 0
  while {[dict exists $model segments "$net_name $y $index"]} {
    set segment [dict get $model segments "$net_name $y $index"]
    if {$x >= [dict get $segment x0] && $x <= [dict get $segment x1]} {
      return "$net_name $y $index"
    }
    incr index
  }
  return ""
}

# The two rails of a placed cell at its centre, as segment keys: power first
proc rail_keys {model inst power_net ground_net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[$inst getBlock] getDefUnits]}]
  if {[$inst getOrient] in {R0 MY}} {
    set power_y [$box yMax]
    set ground_y [$box yMin]
  } else {
    set power_y [$box yMin]
    set ground_y [$box yMax]
  }
  return [list [rail_segment $model $power_net $power_y $x] [rail_segment $model $ground_net $ground_y $x] $x]
}

# Worst drop of one segment with its loads (a dict of name to {x amperes}): {volts x}
proc rail_worst {model key} {
  set segment [dict get $model segments $key]
  set stacks [dict get $segment stacks]
  set count [llength $stacks]
  if {$count == 0} {
    return {0.0 0.0}
  }
  set stack_ohms [dict get $model stack_ohms]
  set ohms_per_um [dict get $model rail_ohms]

  # Loads by span: span -1 lies before the first stack, span count-1 after the last
  set spans [dict create]
  set inject [lrepeat $count 0.0]
  dict for {name load} [dict get $segment loads] {
    lassign $load x amperes
    if {$x <= [lindex $stacks 0]} {
      set span -1
      lset inject 0 [expr {[lindex $inject 0] + $amperes}]
    } elseif {$x >= [lindex $stacks end]} {
      set span [expr {$count - 1}]
      lset inject end [expr {[lindex $inject end] + $amperes}]
    } else {
      set span 0
      while {$x > [lindex $stacks [expr {$span + 1}]]} {
        incr span
      }
      set left [lindex $stacks $span]
      set length [expr {[lindex $stacks [expr {$span + 1}]] - $left}]
      set share [expr {($x - $left) / $length}]
      lset inject $span [expr {[lindex $inject $span] + $amperes * (1.0 - $share)}]
      lset inject [expr {$span + 1}] [expr {[lindex $inject [expr {$span + 1}]] + $amperes * $share}]
    }
    dict lappend spans $span [list $x $amperes]
  }

  # Stack node voltages: a tridiagonal system, solved forward and back
  set lower {}
  set diagonal {}
  set upper {}
  for {set k 0} {$k < $count} {incr k} {
    set g [expr {1.0 / $stack_ohms}]
    set below 0.0
    set above 0.0
    if {$k > 0} {
      set below [expr {1.0 / ($ohms_per_um * ([lindex $stacks $k] - [lindex $stacks [expr {$k - 1}]]))}]
    }
    if {$k < $count - 1} {
      set above [expr {1.0 / ($ohms_per_um * ([lindex $stacks [expr {$k + 1}]] - [lindex $stacks $k]))}]
    }
    lappend lower [expr {-$below}]
    lappend upper [expr {-$above}]
    lappend diagonal [expr {$g + $below + $above}]
  }
  set c [list [expr {[lindex $upper 0] / [lindex $diagonal 0]}]]
  set d [list [expr {[lindex $inject 0] / [lindex $diagonal 0]}]]
  for {set k 1} {$k < $count} {incr k} {
    set m [expr {[lindex $diagonal $k] - [lindex $lower $k] * [lindex $c end]}]
    lappend c [expr {[lindex $upper $k] / $m}]
    lappend d [expr {([lindex $inject $k] - [lindex $lower $k] * [lindex $d end]) / $m}]
  }
  set volts [lrepeat $count 0.0]
  lset volts end [lindex $d end]
  for {set k [expr {$count - 2}]} {$k >= 0} {incr k -1} {
    lset volts $k [expr {[lindex $d $k] - [lindex $c $k] * [lindex $volts [expr {$k + 1}]]}]
  }

  # Drop at each load: the stack voltages plus the wire between them
  set worst 0.0
  set worst_x 0.0
  for {set k 0} {$k < $count} {incr k} {
    if {[lindex $volts $k] > $worst} {
      set worst [lindex $volts $k]
      set worst_x [lindex $stacks $k]
    }
  }
  dict for {span loads} $spans {
    if {$span == -1 || $span == $count - 1} {
      # A rail end beyond the last stack carries all of its loads through that stack
      set anchor [expr {$span == -1 ? [lindex $stacks 0] : [lindex $stacks end]}]
      set base [lindex $volts [expr {$span == -1 ? 0 : $count - 1}]]
      set sorted {}
      foreach load $loads {
        lappend sorted [list [expr {abs([lindex $load 0] - $anchor)}] [lindex $load 1]]
      }
      set sorted [lsort -real -index 0 $sorted]
      set total 0.0
      foreach load $sorted {
        set total [expr {$total + [lindex $load 1]}]
      }
      set near 0.0
      set passed 0.0
      foreach load $sorted {
        lassign $load distance amperes
        set near [expr {$near + $amperes * $distance}]
        set passed [expr {$passed + $amperes}]
        set v [expr {$base + $ohms_per_um * ($near + $distance * ($total - $passed))}]
        if {$v > $worst} {
          set worst $v
          set worst_x [expr {$span == -1 ? $anchor - $distance : $anchor + $distance}]
        }
      }
      continue
    }
    set left [lindex $stacks $span]
    set length [expr {[lindex $stacks [expr {$span + 1}]] - $left}]
    set v_left [lindex $volts $span]
    set v_right [lindex $volts [expr {$span + 1}]]
    set sorted [lsort -real -index 0 $loads]
    set far 0.0
    foreach load $sorted {
      set far [expr {$far + [lindex $load 1] * ($length - ([lindex $load 0] - $left))}]
    }
    set near 0.0
    foreach load $sorted {
      lassign $load x amperes
      set a [expr {$x - $left}]
      set near [expr {$near + $amperes * $a}]
      set far [expr {$far - $amperes * ($length - $a)}]
      set v [expr {$v_left + ($v_right - $v_left) * $a / $length \
        + $ohms_per_um * (($length - $a) * $near + $a * $far) / $length}]
      if {$v > $worst} {
        set worst $v
        set worst_x $x
      }
    }
  }
  return [list $worst $worst_x]
}

# REPORT
# The model's worst drops on each net, with every placed cell at the timer's power. The timer takes its default
# activity on data nets, so data logic reads higher than in sign-off, whose activity comes from the bench.
proc rail_report {model block power_net ground_net volts file_name count} {
  set corner [sta::cmd_corner]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    lassign [rail_keys $model $inst $power_net $ground_net] power_key ground_key x
    foreach key [list $power_key $ground_key] {
      if {$key ne "" && $watts > 0.0} {
        dict set model segments $key loads [$inst getName] [list $x [expr {$watts / $volts}]]
      }
    }
  }
  set drops {}
  dict for {key segment} [dict get $model segments] {
    lassign [rail_worst $model $key] volts_down x
    lappend drops [list $volts_down $x {*}$key]
  }
  set report [open $file_name w]
  foreach net_name [list $power_net $ground_net] {
    set worst [lsort -real -decreasing -index 0 [lsearch -all -inline -index 2 -exact $drops $net_name]]
    foreach drop [lrange $worst 0 [expr {$count - 1}]] {
      lassign $drop volts_down x rail_net y
      puts $report [format "%-4s %6.3f mV  x %8.2f um  rail y %8.2f um" $rail_net [expr {$volts_down * 1e3}] $x \
        [expr {$y / double([$block getDefUnits])}]]
    }
  }
  close $report
}

# RAIL SPANS
# A span is the stretch of one rail segment between two stacks, or beyond the last one at either end

proc rail_span {model key x} {
  if {$key eq ""} {
    return ""
  }
  set span 0
  foreach stack [dict get $model segments $key stacks] {
    if {$x < $stack} {
      break
    }
    incr span
  }
  return "$key $span"
}

proc rail_span_is_end {model span} {
  set key [lrange $span 0 2]
  set index [lindex $span 3]
  set count [llength [dict get $model segments $key stacks]]
  return [expr {$index == 0 || $index == $count}]
}

# Box of a net's pins other than one cell's, in dbu, and the half perimeter that a point adds to it
proc net_box {net skip} {
  set box {}
  if {$net eq "NULL"} {
    return $box
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      set shape [$iterm getBBox]
      lappend points [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set shape [$bterm getBBox]
    lappend points [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  }
  foreach point $points {
    lassign $point x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
        [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
    }
  }
  return $box
}

proc wire_at {boxes point} {
  set total 0
  foreach box $boxes {
    incr total [box_span $box $point]
  }
  return $total
}

proc box_span {box point} {
  lassign $point x y
  if {$box eq ""} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  return [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
}

proc write_moves {file_name moves} {
  set report [open $file_name w]
  foreach move [lsort -real -decreasing -index 1 $moves] {
    puts $report [format "%-40s %7.2f um" {*}$move]
  }
  close $report
}

# Row of a site column, by the row's foot and an x inside it
proc row_at {rows rows_by_y y x} {
  if {![dict exists $rows_by_y $y]} {
    return ""
  }
  foreach name [dict get $rows_by_y $y] {
    set row [dict get $rows $name]
    set x1 [expr {[dict get $row x0] + [dict get $row site] * [string length [dict get $row used]]}]
    if {$x >= [dict get $row x0] && $x < $x1} {
      return $name
    }
  }
  return ""
}

# Marks sites of a row as taken (1) or free (0)
proc mark_sites {rows_name name x0 x1 value} {
  upvar 1 $rows_name rows
  set row [dict get $rows $name]
  set first [expr {max(0, ([dict get $row x0] > $x0 ? 0 : ($x0 - [dict get $row x0]) / [dict get $row site]))}]
  set last [expr {min([string length [dict get $row used]], \
    ($x1 - [dict get $row x0] + [dict get $row site] - 1) / [dict get $row site]) - 1}]
  if {$last >= $first} {
    dict set rows $name used [string replace [dict get $row used] $first $last \
      [string repeat $value [expr {$last - $first + 1}]]]
  }
}

# A span holds its budget, or one buffer above it with little beside it; a rail end holds its own budget
proc span_fits {model members span name amperes budget end_budget} {
  set load $amperes
  set heaviest $amperes
  if {[dict exists $members $span]} {
    dict for {other current} [dict get $members $span] {
      if {$other ne $name} {
        set load [expr {$load + $current}]
        set heaviest [expr {max($heaviest, $current)}]
      }
    }
  }
  if {[rail_span_is_end $model $span]} {
    return [expr {$load <= $end_budget}]
  }
  return [expr {$load <= max($budget, $heaviest + $budget / 3.0)}]
}

# BUFFER SPREAD
# Every clock buffer switches on every edge, and so do repeaters on busy data nets. Where several stand on one span,
# that span's stacks carry most of the drop. Buffers move to the free sites within reach that add the least wire,
# until no span holds more of their current than its budget (a span may hold one buffer alone above the budget),
# and none sits beyond a rail's last stack above the end budget. Returns the moves as {name distance_um}.
proc rail_spread_buffers {block model power_net ground_net volts span_budget end_budget reach_x reach_rows data_watts} {
  set dbu [$block getDefUnits]
  set corner [sta::cmd_corner]

  # Rows and their occupied sites, as strings of 0 and 1
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict set rows [$row getName] [dict create x0 [$box xMin] y0 [$box yMin] y1 [$box yMax] \
      orient [$row getOrient] site $site_width used [string repeat 0 [$row getSiteCount]]]
  }
  set rows_by_y [dict create]
  dict for {name row} $rows {
    dict lappend rows_by_y [dict get $row y0] $name
  }
  set row_ys [lsort -integer [dict keys $rows_by_y]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set name [row_at $rows $rows_by_y [$box yMin] [$box xMin]]
    if {$name ne ""} {
      mark_sites rows $name [$box xMin] [$box xMax] 1
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    dict for {name row} $rows {
      if {[dict get $row y0] >= [$box yMin] && [dict get $row y1] <= [$box yMax]} {
        mark_sites rows $name [$box xMin] [$box xMax] 1
      }
    }
  }

  # Buffers and inverters: every one that drives a clock net, and those of data nets that draw data_watts or more
  set buffers [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch] || ![regexp {_(buf|inv)_\d+$} [$master getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm [expr {[string match *_buf_* [$master getName]] ? "X" : "Y"}]]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set amperes [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3] / $volts}]
    if {[[$output getNet] getSigType] ne "CLOCK" && $amperes * $volts < $data_watts} {
      continue
    }
    lassign [rail_keys $model $inst $power_net $ground_net] power_key ground_key x
    set spans [list [rail_span $model $power_key $x] [rail_span $model $ground_key $x]]
    dict set buffers [$inst getName] [list $inst $amperes $spans]
    foreach span $spans {
      if {$span ne ""} {
        dict set members $span [$inst getName] $amperes
      }
    }
  }


  # Candidate offsets, nearest first
  set first_row [lindex [dict values $rows] 0]
  set row_height [expr {[dict get $first_row y1] - [dict get $first_row y0]}]
  set step [expr {4 * [dict get $first_row site]}]
  set offsets {}
  for {set r [expr {-$reach_rows}]} {$r <= $reach_rows} {incr r} {
    for {set dx [expr {-round($reach_x * $dbu / $step) * $step}]} {$dx <= $reach_x * $dbu} {incr dx $step} {
      lappend offsets [list [expr {abs($dx) + abs($r) * $row_height}] $dx $r]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  # Heaviest buffers first, in passes while buffers still find room
  set order {}
  dict for {name entry} $buffers {
    lappend order [list $name [lindex $entry 1]]
  }
  set order [lsort -real -decreasing -index 1 $order]
  set moved [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved_in_pass 0
    foreach item $order {
      set name [lindex $item 0]
      lassign [dict get $buffers $name] inst amperes spans
      set over 0
      foreach span $spans {
        if {$span ne "" && ![span_fits $model $members $span $name $amperes $span_budget $end_budget]} {
          set over 1
        }
      }
      if {!$over} {
        continue
      }
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set y_index [lsearch -integer -sorted $row_ys [$box yMin]]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend nets [net_box [$iterm getNet] $inst]
        }
      }
      set here [list [expr {[$box xMin] + $width / 2}] [expr {[$box yMin] + $height / 2}]]
      set wire_here [wire_at $nets $here]
      set best ""
      foreach offset $offsets {
        lassign $offset distance dx dr
        set row_index [expr {$y_index + $dr}]
        if {($dr == 0 && $dx == 0) || $y_index < 0 || $row_index < 0 || $row_index >= [llength $row_ys]} {
          continue
        }
        set y [lindex $row_ys $row_index]
        set row_name [row_at $rows $rows_by_y $y [expr {[$box xMin] + $dx}]]
        if {$row_name eq ""} {
          continue
        }
        set row [dict get $rows $row_name]
        set first [expr {([$box xMin] + $dx - [dict get $row x0]) / [dict get $row site]}]
        set x [expr {[dict get $row x0] + $first * [dict get $row site]}]
        set sites [expr {($width + [dict get $row site] - 1) / [dict get $row site]}]
        # one free site either side keeps the legaliser from shifting neighbours
        if {$first < 1 || $first + $sites + 1 > [string length [dict get $row used]]} {
          continue
        }
        if {[string first 1 [string range [dict get $row used] [expr {$first - 1}] [expr {$first + $sites}]]] >= 0} {
          continue
        }

        # The added clock wire decides among the places with room, the distance only between equals
        set there [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        set cost [expr {[wire_at $nets $there] - $wire_here + $distance / 4.0}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set orient [dict get $row orient]
        set center [expr {($x + $width / 2.0) / $dbu}]
        if {$orient eq "R0"} {
          set power_y [dict get $row y1]
          set ground_y [dict get $row y0]
        } else {
          set power_y [dict get $row y0]
          set ground_y [dict get $row y1]
        }
        set new_spans [list \
          [rail_span $model [rail_segment $model $power_net $power_y $center] $center] \
          [rail_span $model [rail_segment $model $ground_net $ground_y $center] $center]]
        if {"" in $new_spans} {
          continue
        }
        set room 1
        foreach span $new_spans {
          if {![span_fits $model $members $span $name $amperes $span_budget $end_budget]} {
            set room 0
          }
        }
        if {$room} {
          set best [list $cost $x $y $row_name $orient $new_spans]
        }
      }
      if {$best eq ""} {
        continue
      }

      # Move
      lassign $best cost x y row_name orient new_spans
      set origin [expr {[dict exists $moved $name] ? [lindex [dict get $moved $name] 0] : [list [$box xMin] [$box yMin]]}]
      set old_row [row_at $rows $rows_by_y [$box yMin] [$box xMin]]
      if {$old_row ne ""} {
        mark_sites rows $old_row [$box xMin] [$box xMax] 0
      }
      mark_sites rows $row_name $x [expr {$x + $width}] 1
      foreach span $spans {
        if {$span ne ""} {
          dict unset members $span $name
        }
      }
      foreach span $new_spans {
        dict set members $span $name $amperes
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      dict set buffers $name [list $inst $amperes $new_spans]
      dict set moved $name [list $origin [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu)}]]
      incr moved_in_pass
    }
    if {$moved_in_pass == 0} {
      break
    }
  }
  set moves {}
  dict for {name entry} $moved {
    lappend moves [list $name [lindex $entry 1]]
  }

  # What is left over budget
  set left {}
  dict for {name entry} $buffers {
    lassign $entry inst amperes spans
    foreach span $spans {
      if {$span ne "" && ![span_fits $model $members $span $name $amperes $span_budget $end_budget]} {
        lappend left $name
        break
      }
    }
  }
  puts [format "buffer spread: %d of %d buffers moved, %d still on spans over budget" \
    [llength $moves] [dict size $buffers] [llength $left]]
  if {[llength $left]} {
    puts "buffer spread: left [lrange $left 0 19]"
  }
  return $moves
}
