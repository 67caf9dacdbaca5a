source flow/settings.tcl

# STAGE START
# open_stage: this stage's name, the stage whose database it starts from (empty for none), corners to load
proc open_stage {stage previous corners} {
  global design layout_dir thread_count stage_dir tech_lef cell_lef sram_lef corner_libs dont_use_cells
  set_thread_count $thread_count
  set stage_dir $layout_dir/$stage
  file mkdir $stage_dir

  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {[llength $corners] == 1} {
    foreach lib [dict get $corner_libs $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {$previous ne ""} {
    read_db $layout_dir/$previous/$design.odb
  }
  set_dont_use $dont_use_cells
}

# LAYER RC
# The platform's layer RC script leaves each via at a tenth of the technology LEF's resistance, while sign-off
# extracts with the LEF's. Every stage takes the script's wire values and the LEF's cut values, for its estimates
# and for its extraction alike (runs r22 and r24).
proc lef_cut_resistance {lef_file} {
  set lef [open $lef_file]
  set layer ""
  set cut 0
  set resistance {}
  while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER (\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      dict set resistance $layer $ohms
    } elseif {$line eq "END $layer"} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {[dict size $resistance] == 0} {
    error "no cut layer resistance in $lef_file"
  }
  return $resistance
}

proc read_layer_rc {} {
  uplevel #0 {source $rc_script}
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} [lef_cut_resistance $::tech_lef] {
    set cut_layer [$tech findLayer $layer]
    # The contact layer lies below every routing layer, so only extraction reads it
    if {[$cut_layer getRoutingLevel] == 0 && [[$cut_layer getLowerLayer] getType] eq "ROUTING"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    $cut_layer setResistance $ohms
  }
}

# UPDATED KIT
# The kit update's Liberty copies mark the banned cells dont_use, and its LEF, layer RC and extraction rules carry
# the raised wire capacitance. Every other view is the one the frozen database was built with.
proc use_updated_kit {kit_dir} {
  global corner_libs slow_libs fast_libs tech_lef rc_script rcx_rules
  dict for {corner libs} $corner_libs {
    set updated {}
    foreach lib $libs {
      set copy $kit_dir/lib/[file tail $lib]
      lappend updated [expr {[file exists $copy] ? $copy : $lib}]
    }
    dict set corner_libs $corner $updated
  }
  set slow_libs [dict get $corner_libs slow]
  set fast_libs [dict get $corner_libs fast]
  set tech_lef $kit_dir/lef/[file tail $tech_lef]
  set rc_script $kit_dir/setRC.tcl
  set rcx_rules $kit_dir/rcx/[file tail $rcx_rules]
}

# SCALED PARASITICS
# Extraction is nominal, and a corner's SPEF is the nominal one with its capacitance unit scaled, as sign-off does
# scale_spef: nominal SPEF, scaled copy, capacitance factor
proc scale_spef {nominal_file scaled_file factor} {
  set nominal [open $nominal_file]
  set scaled [open $scaled_file w]
  set unit_found 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
      puts $scaled "*C_UNIT [expr {$value * $factor}] $unit"
      set unit_found 1
      break
    }
    puts $scaled $line
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  if {!$unit_found} {
    error "no capacitance unit in $nominal_file"
  }
}

# read_scaled_spef: nominal SPEF, scenes that each read it scaled for their corner
proc read_scaled_spef {spef scenes} {
  foreach scene $scenes {
    set scaled [file rootname $spef]_$scene.spef
    scale_spef $spef $scaled [dict get $::capacitance_scale $scene]
    read_spef -corner $scene $scaled
    file delete $scaled
  }
}
