source flow/stage.tcl
source flow/reports.tcl
open_stage scan floorplan slow

set db [ord::get_db]
set block [ord::get_db_block]

# SWAP
# This runs before the power grid, because the flow's own scan replacement fails on this kit once the grid exists
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}
# The scan flops have two more pins, so each flop is rebuilt under its own name with its nets
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_flop_map $master_name]} {
    set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[string match sg13g2_*df* $master_name] && ![string match sg13g2_sdf* $master_name]} {
    lappend unmapped [$inst getName]
  }
}
if {[llength $unmapped] > 0} {
  error "flops without a scan equivalent: [lrange $unmapped 0 9]"
}

# REPORT
set report [open $stage_dir/scan.rpt w]
puts $report "scan_flops_swapped $swapped"
close $report
puts "scan flops swapped: $swapped"
report_design_area
log_area scan_swap

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
