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
