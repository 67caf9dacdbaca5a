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
