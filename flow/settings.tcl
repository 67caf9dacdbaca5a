# PATHS
proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

set design mstrx
set layout_dir [env_or LAYOUT_DIR build/mstrx]
set netlist [env_or NETLIST build/mstrx/synth/mstrx.v]
set func_sdc [env_or FUNC_SDC constraints/mstrx_func.sdc]
set shift_sdc [env_or SHIFT_SDC constraints/mstrx_shift.sdc]
set thread_count [env_or THREADS 8]

# LIBRARIES
# Every stage reads the views that sign-off reads for this kit: the flow platform's cell Liberty and LEF, and the
# kit's SRAM views, which the platform lacks. The platform's technology LEF also names the Metal5 to TopMetal1 via
# rule as sign-off expects, so a grid built with it reads back there.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $sram_dir/lef/$sram_cell.lef
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]]
set slow_libs [dict get $corner_libs slow]
set fast_libs [dict get $corner_libs fast]
set rc_script $platform_dir/setRC.tcl

# EXTRACTION
# Sign-off extracts with these nominal rules and scales the capacitance unit by 1.12 at maximum RC (slow corner) and
# 0.88 at minimum RC (fast corner), so the flow's own extracted timing takes the same spread
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88 shift_slow 1.12 shift_fast 0.88}

# CELLS
# The kit update bans delay cells, tri-states and the 16x buffers and inverters, so no stage adds them
set dont_use_cells {sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_16 sg13g2_inv_16}

# FLOORPLAN
# The outline was frozen at RTL freeze (run r14, 54% utilization) and is a locked limit, so the die is given
set die_width 1635.0
set die_height 2125.5
set target_utilization 0.54          ;# at RTL freeze
set aspect_ratio 1.3                 ;# height over width of the die
set core_margin_x 10.08              ;# 21 sites
set core_margin_y 11.34              ;# 3 rows
set site CoreSite
set east_strip_width 300.0
set channel_height 50.0
set pair_gap 30.0
set macro_halo 10.0                  ;# column outline and pair gaps
set pin_edge_halo 4.0                ;# along the macro pin rows inside a channel
set channel_max_density 35           ;# percent, partial blockage over each channel
set corner_blockage_size 80.0        ;# arm of the partial blockage at each west corner of the column
set corner_max_density 30            ;# percent
set column_offset_y 0.0              ;# column centre above the core centre

# TRACKS
# The kit's site is 0.48 by 3.78 um, so every layer gets 0.48 in x and 0.42 in y to land on cell pins
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set lane_pin_span 0.6                ;# share of each lane quarter of the west edge
set stream_pin_span 0.8              ;# share of each stream band on the east edge
set pin_corner_keepout 30.0

# SCAN
set scan_flop_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chain_count 8
set scan_stitched 1
set test_mode_port test_mode
set scan_clock_ports {link_clk out_clk}   ;# stitch order: link domain first
set scan_band_height 30.24           ;# rows of the stitch walk, 8 cell rows
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_cell sg13g2_tiehi
set sync_first_stage {\.stage1(\W|$)}

# POWER
set power_net VDD
set ground_net VSS
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
# Each rail-to-strap via stack blocks the upright tracks of Metal2 and Metal4 in every row it crosses, so its
# arrays are held to two columns of cuts instead of the five that the strap's width allows
set rail_via_columns 2
set rail_width 0.44
# The macros' VDD! pins span only 47 um next to the pin row, so the strap pitch over the column stays below that
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set macro_strap_offset 5.0

# PLACEMENT
set place_density 0.60
set place_timing_driven 1
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set write_port_pins {A_DIN* A_ADDR* A_MEN A_WEN}
set write_register_density 0.5       ;# at the channel mouths, through global placement
set band_density_limit 0.65
set sram_tie_fanout 8               ;# tied SRAM pins that share one tie cell, the fanout limit
set fanout_limit 8                  ;# the constraints' max fanout, for the classes of buffer trees

# SPARE CELLS
# Clusters for metal-only fixes, each with the same mix in two rows (the floorplan note gives each type's reason)
set spare_prefix spare_c
set spare_rows {
  {sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
   sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_xor2_1}
  {sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1}
}
set spare_low_tie sg13g2_tielo
set spare_high_tie sg13g2_tiehi
set spare_high_pins {RESET_B}        ;# every other input is tied low
set spare_tie_fanout 8               ;# the kit's fanout limit
set spare_cell_gap 1                 ;# sites between neighbouring spare cells
set spare_planned_reach 132.0        ;# um, from a register to the nearest edge of a cluster when the spares are placed
set spare_reach 150.0                ;# um, from any register to a cluster
set spare_candidate_step 40.0        ;# um, grid of the spots that clusters are chosen from
set spare_spacing 20.0               ;# um, least space between two clusters
set spare_trunk_clearance 10.0       ;# um, either side of each SRAM clock trunk
set spare_regenerator_margin 10.0    ;# um, above and below the regenerators' rows in the east strip
set spare_congestion_clearance 20.0  ;# um, around each gcell over capacity at placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_slew 0.2                ;# ns at register clock pins
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set sram_clock_pin_names {A_CLK B_CLK}
set sram_tap_buffer sg13g2_buf_8
set sram_tap_depth 1                 ;# tree buffers between a clock port and the SRAM trunk
set sram_trunk_side {link_clk west out_clk east}
set sram_trunk_offset 20.0           ;# trunk distance from the column halo, in um
set tree_balance_buffer sg13g2_buf_2
set tree_balance_tolerance 0.08      ;# ns between the two trees' mean register arrivals
set tree_balance_most_buffers 16
set cts_setup_margin 0.1
set supply_volts 1.2
set rail_span_budget 14e-6          ;# A of buffer current on one rail between two via stacks
set rail_end_budget 5e-6            ;# A beyond a rail's last via stack
set rail_spread_reach 90.0          ;# um along the rows either way
set rail_spread_rows 24             ;# rows up and down
set rail_data_watts 5e-6            ;# W at the timer's default activity, from which a data repeater is spread too
# Hold into the SRAMs needs about 0.1 ns beyond the Liberty figure
set hold_margin 0.1

# GLOBAL ROUTE
set route_setup_margin 0.05
# The adjusted capacities keep part of each layer's tracks back, so an edge one track over still has free
# tracks. Single tracks stay over on 2 to 9 edges that small placement changes move about, and the router
# cleared every one (runs r17 and r18), so only an edge further over stops the flow.
set route_overflow_edge_tracks 1    ;# tracks over one edge's adjusted capacity that detailed routing starts from
set route_slack_share 0.02           ;# largest setup miss, as a share of the period, that detailed routing starts from
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 20

# RECOVERY AFTER ROUTING
set recover_paths_percent 100        ;# share of the paths with slack that are sized for area and power
set recover_setup_margin 0.23        ;# ns of setup slack that every sized path keeps, as sign-off reads it

# DETAILED ROUTE AND FILL
set route_bottom_layer Metal1
set route_top_layer Metal5
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
