source flow/stage.tcl
set handoff_dir [env_or HANDOFF_DIR $layout_dir/handoff]
set views_sdc [env_or VIEWS_SDC constraints/mstrx_views.sdc]
set step [env_or HANDOFF_STEP views]
set corner [env_or HANDOFF_CORNER slow]
set database [env_or HANDOFF_DATABASE $layout_dir/final/$design.odb]

# UPDATED KIT
# The ECO database is handed off on the kit update's views: its standard-cell Liberty, technology LEF and rules
set update_dir [env_or HANDOFF_KIT_DIR ""]
if {$update_dir ne ""} {
  set tech_lef $update_dir/lef/[file tail $tech_lef]
  set rcx_rules $update_dir/rcx/[file tail $rcx_rules]
  dict for {name libs} $corner_libs {
    set updated {}
    foreach lib $libs {
      set copy $update_dir/lib/[file tail $lib]
      if {[string match sg13g2_stdcell_* [file tail $lib]] && ![file exists $copy]} {
        puts "no updated Liberty $copy"
        exit 1
      }
      lappend updated [expr {[file exists $copy] ? $copy : $lib}]
    }
    dict set corner_libs $name $updated
  }
}

# RTL PORTS
# Bit names and directions of the RTL top, from the port list that make writes, for the checks
proc rtl_ports {file_name} {
  set ports {}
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
      continue
    }
    if {$msb == 0 && $lsb == 0} {
      dict set ports $name $direction
      continue
    }
    set stride [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $stride} {incr bit $stride} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $file
  if {[dict size $ports] == 0} {
    puts "no RTL ports read from $file_name"
    exit 1
  }
  return $ports
}

# report_faults: check name, list of faults
proc report_faults {check faults} {
  foreach fault [lrange $faults 0 19] {
    puts "$check: $fault"
  }
  if {[llength $faults] > 0} {
    puts "$check: FAIL, [llength $faults] faults"
    exit 1
  }
  puts "$check: PASS"
}

switch $step {

  views {
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_db $database

    # ABSTRACT AND NETLIST
    # Every routed layer is closed over the die, so the top reaches only the edge pins and the supply straps
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog -remove_cells $fill_cells $handoff_dir/$design.v

    # PARASITICS
    # The nominal SPEF is the extraction step's, and the corners get sign-off's spread of it
    if {![file exists $handoff_dir/${design}_typ.spef]} {
      error "no extracted SPEF in $handoff_dir"
    }
    foreach corner {slow fast} {
      scale_spef $handoff_dir/${design}_typ.spef $handoff_dir/${design}_$corner.spef [dict get $capacitance_scale $corner]
    }
  }

  model {
    # One corner a session, because with several loaded the model takes the slow clock-to-output everywhere
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $views_sdc
    read_spef $handoff_dir/${design}_$corner.spef
    report_parasitic_annotation
    write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
  }

  check_lef {
    # Read back against the technology LEF that the layout was built and signed off with
    set ports [rtl_ports $handoff_dir/ports.txt]
    read_lef $tech_lef
    read_lef $handoff_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      report_faults lef [list "no macro $design"]
    }
    set faults {}

    # signal pins
    dict for {name direction} $ports {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        lappend faults "port $name missing"
      } elseif {[string tolower [$mterm getIoType]] ne $direction} {
        lappend faults "port $name is [$mterm getIoType], RTL has $direction"
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && ![dict exists $ports [$mterm getName]]} {
        lappend faults "pin [$mterm getName] is not an RTL port"
      }
    }

    # supply pins
    foreach {net use} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $net]
      if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        lappend faults "no $use pin $net"
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[lsort -unique $layers] ne "TopMetal1"} {
        lappend faults "$net pins on [lsort -unique $layers], expected TopMetal1"
      }
    }

    # obstructions
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if {$layer ni $blocked} {
        lappend faults "no obstruction on $layer"
      }
    }
    if {"TopMetal2" in $blocked} {
      lappend faults "obstruction on TopMetal2"
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "TopMetal2"} {
            lappend faults "pin [$mterm getName] on TopMetal2"
          }
        }
      }
    }
    puts "[dict size $ports] RTL port bits, [llength [$master getMTerms]] LEF pins"
    report_faults lef $faults
  }

  check_timing {
    # One corner a session, so that a net missing from this corner's file cannot keep another corner's wire
    set ports [rtl_ports $handoff_dir/ports.txt]

    # timing model
    set library_name ${design}_$corner
    read_liberty $handoff_dir/$library_name.lib
    if {[llength [get_lib_cells -quiet $library_name/$design]] != 1} {
      report_faults liberty/$corner [list "no cell $design in library $library_name"]
    }
    set faults {}
    dict for {name direction} $ports {
      set pin [get_lib_pins -quiet $library_name/$design/$name]
      if {[llength $pin] != 1} {
        lappend faults "port $name missing"
      } elseif {[get_property $pin direction] ne $direction} {
        lappend faults "port $name is [get_property $pin direction], RTL has $direction"
      }
    }
    report_faults liberty/$corner $faults

    # parasitics
    # A net without loads (the unused read data of the SRAMs' write ports) has no wire, so only loaded nets count
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_verilog $handoff_dir/$design.v
    link_design $design
    read_spef $handoff_dir/${design}_$corner.spef
    with_output_to_variable unannotated {
      report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $unannotated -> count]} {
      report_faults spef/$corner [list "no annotation report"]
    }
    set faults {}
    if {[regexp {Found (\d+) partially unannotated drivers} $unannotated -> partial] && $partial > 0} {
      lappend faults "$partial partially annotated drivers"
    }
    set loose 0
    foreach line [split $unannotated \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend faults "port $name unannotated"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr loose
        continue
      }
      lappend faults "net [get_full_name $net] unannotated"
    }
    puts "spef/$corner: $count drivers unannotated, $loose of them without loads"
    report_faults spef/$corner $faults
  }

  default {
    puts "unknown hand-off step $step"
    exit 1
  }
}
