source flow/settings.tcl
set stage [env_or PICTURE_STAGE place]
set picture [env_or PICTURE $layout_dir/$stage/$design.png]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/$stage/$design.def

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Signal wires are left out, so that the placement and the spare clusters, in magenta, can be seen
if {[llength [get_cells -quiet ${spare_prefix}*]] > 0} {
  select -type Inst -name ${spare_prefix}* -highlight 3
}
save_image -area $area -width 480 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $picture
exit
