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
