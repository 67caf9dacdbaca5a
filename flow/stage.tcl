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
