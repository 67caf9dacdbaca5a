source flow/stage.tcl
source flow/reports.tcl
open_stage stitch place slow
read_sdc $func_sdc
read_layer_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back through clock gates and buffers
set clock_source_of [dict create]
proc clock_source {net} {
  global clock_source_of
  set start [$net getName]
  if {[dict exists $clock_source_of $start]} {
    return [dict get $clock_source_of $start]
  }
  set source ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  dict set clock_source_of $start $source
  return $source
}

# SCAN FLOPS
set scan_masters [dict values $scan_flop_map]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_source $clock_net]
  if {[lsearch -exact $scan_clock_ports $domain] < 0} {
    error "cannot trace the clock of [$inst getName] to a clock port (found '$domain')"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $domain $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops"
}

# ORDER
# Each domain is walked in east-west rows of scan_band_height, turning at each row end, and the
# first domain's walk continues into the second's, so only one chain changes clock. The rows of the
# west side, the column and the east strip are walked one zone after the other, since a row that ran
# the width of the die took its hops along the channels and through their mouths.
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst domain x y
    set band [expr {int(floor($y / $band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set column_lx 1e9
set column_ux 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set column_lx [expr {min($column_lx, [[$inst getBBox] xMin] / double($dbu))}]
    set column_ux [expr {max($column_ux, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
proc zone {x column_lx column_ux} {
  if {$x < $column_lx} {
    return 0
  }
  return [expr {$x > $column_ux ? 2 : 1}]
}

set sequence {}
foreach domain $scan_clock_ports {
  foreach zone {0 1 2} {
    set members {}
    foreach flop $flops {
      if {[lindex $flop 1] eq $domain && [zone [lindex $flop 2] $column_lx $column_ux] == $zone} {
        lappend members $flop
      }
    }
    set sequence [concat $sequence [serpentine $members $scan_band_height]]
  }
}

# CHAINS
# Lengths differ by one flop at most
set base_length [expr {$flop_count / $scan_chain_count}]
set longer_chains [expr {$flop_count % $scan_chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains ? 1 : 0)}]
  set members [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length

  # A chain must not end on a synchronizer's first stage, whose output would then reach a port
  set last_index [expr {[llength $members] - 1}]
  set index $last_index
  while {$index >= 0 && [regexp $sync_first_stage [[lindex $members $index 0] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $last_index} {
    set moved [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $moved]]
  }

  # Nor start on one, because scan_in carries a delay against both clocks and the path into a first stage is then a
  # crossing whose bound the input delay alone uses up
  set index 0
  while {[regexp $sync_first_stage [[lindex $members $index 0] getName]]} {
    incr index
  }
  if {$index != 0} {
    set moved [lindex $members $index]
    set members [concat [list $moved] [lreplace $members $index $index]]
  }
  lappend chains $members
}

# STITCH
set tie_master [$db findMaster $scan_tie_cell]
set lockup_master [$db findMaster $scan_lockup_cell]

proc output_net {block inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y dbu} {
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set report [open $stage_dir/scan.rpt w]
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set previous_net [$scan_in getNet]
  set previous_inst ""
  set previous_domain ""
  set lockups 0
  set domains {}
  foreach flop $members {
    lassign $flop inst domain x y
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # The latch opens while the launching clock is low, so the next domain's edge never races the launch
      set name "scan_lockup_$chain\_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      place_near $latch $x $y $dbu
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      place_near $tie $x $y $dbu
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
      puts $report "lockup chain $chain $name from $previous_domain to $domain after [$previous_inst getName]"
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $block $inst "scan_chain_$chain\_q"]
    set previous_inst $inst
    if {[lsearch -exact $domains $domain] < 0} {
      lappend domains $domain
    }
    set previous_domain $domain
  }

  # The port's constant driver goes, and the port takes the last flop's output
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {![string match *tie* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] drives [$inst getName]"
      }
      odb::dbInst_destroy $inst
    }
    $scan_out disconnect
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $previous_net

  incr lockup_count $lockups
  set first_name [[lindex $members 0 0] getName]
  set last_name [[lindex $members end 0] getName]
  puts $report [format "chain %d length %d lockups %d domains %s first %s last %s" \
    $chain [llength $members] $lockups [join $domains ,] $first_name $last_name]
}
puts $report "scan_flops $flop_count chains $scan_chain_count lockups $lockup_count"
close $report

# SCAN ENABLE AND PORTS
# Case analysis would keep the test ports' loads unbuffered, so it is lifted while their trees are built
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports $test_mode_port]
buffer_ports
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

# FANOUT
set worst_fanout 0
foreach name [list $scan_enable_port $test_mode_port] {
  set pending [list [[$block findBTerm $name] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {![regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm [expr {[string match *buf* [[$inst getMaster] getName]] ? "X" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
  }
}
set report [open $stage_dir/scan.rpt a]
puts $report "test_port_tree_worst_fanout $worst_fanout"
close $report
report_design_area
log_area stitch

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
