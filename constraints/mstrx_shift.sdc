# CLOCKS
# The tester drives link_clk and out_clk from one source during shift, so both pins carry a single clock
set shift_period 40.0
create_clock -name scan_clk -period $shift_period [get_ports {link_clk out_clk}]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode opens every clock gate and hands both resets straight to the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mstrx_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.25 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.25 * $shift_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
