source flow/stage.tcl
source flow/routed_edit.tcl

# STAGE
# Each stage is timed as it judged its own result. Recovery is judged by its start, the detailed route on that
# route's extracted wires, since it does not time its result again.
set stage [env_or SPREAD_STAGE final]
set out_file $::env(SPREAD_OUT)
set database_stage [dict get {place place cts cts groute groute recover droute final final} $stage]
if {![file exists $layout_dir/$database_stage/$design.odb]} {
  error "no database $layout_dir/$database_stage/$design.odb"
}
if {$stage in {recover final}} {
  set spef [env_or SPREAD_SPEF $layout_dir/$database_stage/$design.spef]
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
}

# TIMING AS THE STAGE SAW IT
# Placement times with ideal clocks on its own database. Later stages take propagated clocks, whose port budgets
# count from the tree's mean arrival, so their constraints are read again once the wires are estimated.
open_stage $stage $database_stage {slow fast}
switch $stage {
  place {
    # The stage times the slow corner alone, so its hold at the fast corner is read here with ideal clocks
    read_sdc $func_sdc
    read_layer_rc
    estimate_parasitics -placement
  }
  cts {
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    read_layer_rc
    estimate_parasitics -placement
    source flow/modes.tcl
    estimate_parasitics -placement
  }
  groute {
    # The database keeps the stage's final route guides, which the estimate reads in place of a new route
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    read_layer_rc
    estimate_parasitics -global_routing
    source flow/modes.tcl
    estimate_parasitics -global_routing
  }
  recover -
  final {
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    read_layer_rc
    read_routed_parasitics $spef
  }
}

# WORST SLACK OF EACH END
# Setup at the slow corner and hold at the fast one; recovery, removal and clock gating checks are left out
proc end_slacks {delay corner roles} {
  set slacks [dict create]
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
  foreach path $paths {
    if {[$path check_role] ni $roles} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  return $slacks
}

set setup [end_slacks max slow {setup {latch setup} {output setup}}]
set hold [end_slacks min fast {hold {latch hold} {output hold}}]

# TABLE
set out [open $out_file w]
puts $out "end\tsetup_slow_ns\thold_fast_ns"
foreach end [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set line [list $end]
  foreach slacks [list $setup $hold] {
    if {[dict exists $slacks $end]} {
      lappend line [format %.4f [dict get $slacks $end]]
    } else {
      lappend line none
    }
  }
  puts $out [join $line \t]
}
close $out
puts "stage $stage: [dict size $setup] setup ends, [dict size $hold] hold ends in $out_file"
