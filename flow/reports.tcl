# Worst and total slack of one clock's paths at one corner, setup (max) or hold (min)
proc clock_slack {clock corner delay} {
  set worst [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 1]
  if {[llength $worst] == 0} {
    return [list none 0.0]
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.3f [get_property [lindex $worst 0] slack]] [format %.3f $total]]
}

# One line per corner and clock, then the worst paths into a text report
proc report_stage_timing {summary_file detail_file} {
  set summary [open $summary_file w]
  foreach corner {slow fast} {
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    foreach clock [lsort $clocks] {
      lassign [clock_slack $clock $corner max] setup_wns setup_tns
      lassign [clock_slack $clock $corner min] hold_wns hold_tns
      puts $summary [format "corner %-5s clock %-8s setup_wns_ns %7s setup_tns_ns %9s hold_wns_ns %7s hold_tns_ns %9s" \
        $corner $clock $setup_wns $setup_tns $hold_wns $hold_tns]
    }
  }
  foreach scene {shift_slow shift_fast} {
    set setup_wns none
    set hold_wns none
    foreach path [find_timing_paths -path_delay max -corner $scene -group_path_count 1] {
      set slack [get_property $path slack]
      set setup_wns [expr {$setup_wns eq "none" ? $slack : min($setup_wns, $slack)}]
    }
    foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 1] {
      set slack [get_property $path slack]
      set hold_wns [expr {$hold_wns eq "none" ? $slack : min($hold_wns, $slack)}]
    }
    puts $summary [format "scene %-10s mode shift setup_wns_ns %7.3f hold_wns_ns %7.3f" $scene $setup_wns $hold_wns]
  }
  close $summary
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $detail_file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $detail_file
  report_checks -path_delay min -corner shift_fast -group_path_count 5 -format full_clock_expanded >> $detail_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $detail_file
}

# Overflowing gcells and tracks in a congestion report of global_route
proc route_overflow {congestion_file} {
  set gcells 0
  set tracks 0
  set worst 0
  if {![file exists $congestion_file]} {
    return [list 0 0 0]
  }
  set congestion [open $congestion_file]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr gcells
      incr tracks $excess
      set worst [expr {max($worst, $excess)}]
    }
  }
  close $congestion
  return [list $gcells $tracks $worst]
}

# Standard cells without the SRAMs and fill after one step, a line a call in the stage's area.rpt, which the
# stage's first call starts afresh
proc log_area {step} {
  global stage_dir area_log_started
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0
  set cells 0
  set registers 0
  set clock_gates 0
  set gate_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr cells
    if {![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $gate_masters $name]} {
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      dict set gate_masters $name [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
    }
    if {[dict get $gate_masters $name]} {
      incr clock_gates
    } else {
      incr registers
    }
  }
  set clock_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        incr clock_buffers
      }
    }
  }
  set log [open $stage_dir/area.rpt [expr {[info exists area_log_started] ? "a" : "w"}]]
  set area_log_started 1
  puts $log [format "%-18s area_um2 %12.3f cells %6d registers %6d clock_gates %4d clock_buffers %5d" \
    $step [expr {$area / double($dbu * $dbu)}] $cells $registers $clock_gates $clock_buffers]
  close $log
}

# SPARE CELLS
# The spare stage's list of spares (name, master, place, orientation), which every later stage is held to
proc write_spare_list {list_file} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  set list [open $list_file w]
  puts $list [join [lsort $lines] \n]
  close $list
}

# Counts the spares by master into the stage's spares.rpt, and stops the stage if one was added, removed, resized,
# moved or turned, or if an input of one no longer reaches a spare tie cell
proc check_spares {list_file} {
  global stage_dir spare_prefix
  set block [ord::get_db_block]
  set listed [dict create]
  set list [open $list_file]
  foreach line [split [string trim [read $list]] \n] {
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
  close $list
  if {[dict size $listed] == 0} {
    error "$list_file lists no spare cells"
  }

  set faults {}
  set counts [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr counts $master
    dict set present $name 1
    set state "$master [$inst getLocation] [$inst getOrient]"
    if {![dict exists $listed $name]} {
      lappend faults "$name added"
    } elseif {$state ne [dict get $listed $name]} {
      lappend faults "$name is $state, listed as [dict get $listed $name]"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && [string match ${spare_prefix}* [$source getName]] &&
              [string match *tie* [[$source getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "$name/[[$iterm getMTerm] getName] is not on a spare tie cell"
      }
    }
  }
  dict for {name state} $listed {
    if {![dict exists $present $name]} {
      lappend faults "$name removed"
    }
  }

  set report [open $stage_dir/spares.rpt a]
  foreach master [lsort [dict keys $counts]] {
    puts $report "spare $master [dict get $counts $master]"
  }
  puts $report "spares [dict size $present] listed [dict size $listed] faults [llength $faults]"
  close $report
  if {[llength $faults] > 0} {
    error "[llength $faults] spare cells changed, first: [lindex $faults 0]"
  }
}

# Instance names and masters before a step, for log_trees
proc snapshot_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The cells that one step added and removed by master, the cells that it resized, and the trees of its new buffers
# and inverters, in the stage's trees.rpt. Each tree is booked to the net whose driver it serves, and each net to a
# class: a tie cell's constant, a net over the fanout limit, or a net within it. Trees of 100 cells or more are named.
proc log_trees {step before} {
  global stage_dir fanout_limit
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set unit [expr {double($dbu * $dbu)}]

  # masters
  set added [dict create]
  set removed [dict create]
  set new [dict create]
  set resized 0
  set resized_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
      dict set new $name 1
      dict incr added [$master getName]
    } elseif {[dict get $before $name] ne [$master getName]} {
      set old [$db findMaster [dict get $before $name]]
      incr resized
      set resized_area [expr {$resized_area + ([$master getWidth] * [$master getHeight] -
        [$old getWidth] * [$old getHeight]) / $unit}]
    }
  }
  dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict incr removed $master
    }
  }

  # trees
  set roots [dict create]
  dict for {name flag} $new {
    set inst [$block findInst $name]
    while 1 {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set driver ""
      if {$input ne "" && $input ne "NULL"} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
      }
      if {$driver eq "" || ![dict exists $new [$driver getName]]} {
        break
      }
      set inst $driver
    }
    dict lappend roots $input $name
  }
  set classes [dict create constant {0 0 0.0} over_fanout_limit {0 0 0.0} within_fanout_limit {0 0 0.0}]
  set named {}
  dict for {root members} $roots {
    if {$root eq "" || $root eq "NULL"} {
      set class within_fanout_limit
      set loads 0
      set source none
    } else {
      set loads 0
      set pending [list $root]
      while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {![dict exists $new [$load getName]]} {
            incr loads
            continue
          }
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
          }
        }
      }
      set source [$root getName]
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
        }
      }
      if {[regexp {sg13g2_tie(lo|hi)$} $source]} {
        set class constant
      } elseif {$loads > $fanout_limit} {
        set class over_fanout_limit
      } else {
        set class within_fanout_limit
      }
    }
    set area 0.0
    foreach name $members {
      set master [[$block findInst $name] getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit}]
    }
    lassign [dict get $classes $class] nets cells class_area
    dict set classes $class [list [incr nets] [incr cells [llength $members]] [expr {$class_area + $area}]]
    if {[llength $members] >= 100} {
      lappend named [list [llength $members] $loads $area $source]
    }
  }

  set log [open $stage_dir/trees.rpt w]
  foreach master [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
    set lib_master [$db findMaster $master]
    set count_added [expr {[dict exists $added $master] ? [dict get $added $master] : 0}]
    set count_removed [expr {[dict exists $removed $master] ? [dict get $removed $master] : 0}]
    puts $log [format "%s master %s added %d removed %d area_um2 %.3f" $step $master $count_added $count_removed \
      [expr {($count_added - $count_removed) * [$lib_master getWidth] * [$lib_master getHeight] / $unit}]]
  }
  puts $log [format "%s resized cells %d area_um2 %.3f" $step $resized $resized_area]
  dict for {class figures} $classes {
    lassign $figures nets cells area
    puts $log [format "%s class %s nets %d cells %d area_um2 %.3f" $step $class $nets $cells $area]
  }
  foreach tree [lsort -integer -decreasing -index 0 $named] {
    lassign $tree cells loads area source
    puts $log [format "%s tree cells %d loads %d area_um2 %.3f driver %s" $step $cells $loads $area $source]
  }
  close $log
}
