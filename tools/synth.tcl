lassign $argv top out_dir threads sdc
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
# The Makefile passes the views that every step reads. The SRAM comes last, since the first Liberty sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# CELLS
# Delay cells, tri-states, the bus holder and the gate without a test enable have no place in mapped logic, and the
# kit update bans the 16x buffer and inverter
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_16 sg13g2_inv_16 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so the netlist pairs with the RTL in sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# High effort builds smaller and faster netlists here: 18,700 um2 less at synthesis and a better worst slack after
# placement than the default effort (run r20)
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 50 -group_path_count 50 > $out_dir/checks.rpt
foreach clock [all_clocks] {
    report_checks -to $clock -path_count 10 > $out_dir/checks_[get_name $clock].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_netlist $out_dir/$top.v
