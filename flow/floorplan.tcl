source flow/stage.tcl
source flow/reports.tcl
open_stage floorplan "" slow

# DESIGN
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA
set macros {}
set macro_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 SRAM instances, found [llength $macros]"
}

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# CORE
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# SRAM COLUMN
# Both macros of a stream face their pin rows into one channel of whole rows: upper R0, lower MX
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel_rows [expr {round($channel_height / $row_height)}]
set channel [expr {$channel_rows * $row_height}]
set pair_height [expr {2.0 * $sram_height + $channel}]
set pair_pitch [expr {ceil(($pair_height + $pair_gap) / $row_height) * $row_height}]
set column_height [expr {3.0 * $pair_pitch + $pair_height}]

set column_lx [expr {$core_ux - $east_strip_width - $sram_width}]
set column_lx [expr {$core_lx + floor(($column_lx - $core_lx) / $site_width) * $site_width}]
set column_ux [expr {$column_lx + $sram_width}]
set column_uy [expr {($core_ly + $core_uy + $column_height) / 2.0 + $column_offset_y}]

set stream_macros [dict create]
foreach inst $macros {
  if {![regexp {u_stream([0-3])\W.*u_sram_(lo|hi)\W} [$inst getName] -> stream half]} {
    error "cannot tell the stream of SRAM [$inst getName]"
  }
  dict set stream_macros $stream $half $inst
}

# The pair pitch is a whole number of rows, so every channel edge that faces pins lies on a row boundary
set first_channel_uy [expr {$column_uy - $sram_height}]
set first_channel_uy [expr {$core_ly + floor(($first_channel_uy - $core_ly) / $row_height) * $row_height}]
set channel_boxes {}
for {set stream 0} {$stream < 4} {incr stream} {
  set channel_uy [expr {$first_channel_uy - $stream * $pair_pitch}]
  set channel_ly [expr {$channel_uy - $channel}]
  lappend channel_boxes [list $column_lx $channel_ly $column_ux $channel_uy]

  place_macro -macro_name [[dict get $stream_macros $stream lo] getName] \
    -location [list $column_lx $channel_uy] -orientation R0 -exact
  place_macro -macro_name [[dict get $stream_macros $stream hi] getName] \
    -location [list $column_lx [expr {$channel_ly - $sram_height}]] -orientation MX -exact
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

set column_top [expr {[lindex $channel_boxes 0 3] + $sram_height}]
set column_bottom [expr {[lindex $channel_boxes 3 1] - $sram_height}]

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_halo

proc add_blockage {block dbu lx ly ux uy {max_density 0}} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
  return $blockage
}

set halo_lx [expr {$column_lx - $macro_halo}]
set halo_ux [expr {$column_ux + $macro_halo}]
add_blockage $block $dbu $halo_lx $column_top $halo_ux [expr {$column_top + $macro_halo}]
add_blockage $block $dbu $halo_lx [expr {$column_bottom - $macro_halo}] $halo_ux $column_bottom
add_blockage $block $dbu $halo_lx $column_bottom $column_lx $column_top
add_blockage $block $dbu $column_ux $column_bottom $halo_ux $column_top

# Pair gaps stay free of cells and carry only wires, since nothing there connects to a pin
for {set stream 0} {$stream < 3} {incr stream} {
  set gap_uy [expr {[lindex $channel_boxes $stream 1] - $sram_height}]
  set gap_ly [expr {[lindex $channel_boxes [expr {$stream + 1}] 3] + $sram_height}]
  add_blockage $block $dbu $column_lx $gap_ly $column_ux $gap_uy
}

# Channels hold the capture flops and write bus drivers, and a partial blockage keeps tracks for the buses
foreach box $channel_boxes {
  lassign $box lx ly ux uy
  add_blockage $block $dbu $lx $ly $ux $uy $channel_max_density
}

# Every net between the west and the logic north or south of the column turns at a west corner of the halo, so each
# of those corners gets an L of partial blockage: one arm beside the column and one beyond its end
set arm $corner_blockage_size
set halo_top [expr {$column_top + $macro_halo}]
set halo_bottom [expr {$column_bottom - $macro_halo}]
foreach {edge beyond} [list $halo_top [expr {$halo_top + $arm}] $halo_bottom [expr {$halo_bottom - $arm}]] {
  add_blockage $block $dbu [expr {$halo_lx - $arm}] [expr {$edge - $arm}] $halo_lx [expr {$edge + $arm}] \
    $corner_max_density
  add_blockage $block $dbu $halo_lx [expr {min($edge, $beyond)}] [expr {$halo_lx + $arm}] [expr {max($edge, $beyond)}] \
    $corner_max_density
}

# PINS
set west_quarter [expr {$die_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set centre [expr {$die_height - ($lane + 0.5) * $west_quarter}]
  set half [expr {$lane_pin_span * $west_quarter / 2.0}]
  set_io_pin_constraint -pin_names [get_ports lane${lane}_sym*] \
    -region left:[expr {$centre - $half}]-[expr {$centre + $half}]
}
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [get_ports {link_clk link_rst_n}] \
  -region left:[expr {$middle - 10.0}]-[expr {$middle + 10.0}]

for {set stream 0} {$stream < 4} {incr stream} {
  lassign [lindex $channel_boxes $stream] lx ly ux uy
  set centre [expr {($ly + $uy) / 2.0}]
  set half [expr {$stream_pin_span * $pair_pitch / 2.0}]
  set_io_pin_constraint -pin_names [get_ports str${stream}_*] \
    -region right:[expr {$centre - $half}]-[expr {$centre + $half}]
}
set clock_centre [expr {([lindex $channel_boxes 1 1] + [lindex $channel_boxes 2 3]) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {out_clk out_rst_n}] \
  -region right:[expr {$clock_centre - 10.0}]-[expr {$clock_centre + 10.0}]

set_io_pin_constraint -pin_names [get_ports cfg_*] \
  -region bottom:$column_lx-$column_ux
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region bottom:$pin_corner_keepout-[expr {$column_lx - $macro_halo}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout

# REPORT
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die_um            %.3f x %.3f" $die_width $die_height]
puts $report [format "die_area_um2      %.1f" [expr {$die_width * $die_height}]]
puts $report [format "core_um           %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "logic_area_um2    %.1f" $logic_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "utilization_pct   %.2f" $utilization]
puts $report [format "column_um         %.3f %.3f %.3f %.3f" $column_lx $column_bottom $column_ux $column_top]
puts $report [format "channel_um        %.3f" $channel]
puts $report [format "pair_pitch_um     %.3f" $pair_pitch]
puts $report [format "east_strip_um     %.3f" [expr {$core_ux - $halo_ux}]]
close $report
puts [format "utilization %.2f%% of the frozen core" $utilization]
report_design_area
log_area floorplan

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
