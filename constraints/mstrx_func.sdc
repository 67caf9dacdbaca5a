# CLOCKS
set link_period 7.407
set out_period 7.142
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name out_clk -period $out_period [get_ports out_clk]
set_clock_uncertainty -setup 0.22 [get_clocks link_clk]
set_clock_uncertainty -setup 0.21 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk out_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan muxes and reset bypasses in their mission positions
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mstrx_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]
set out_outside [at_mean_arrival out_clk]

# lanes
set lane_inputs [get_ports {lane0_sym* lane1_sym* lane2_sym* lane3_sym*}]
set_input_delay {*}$link_outside -max 2.6 $lane_inputs
set_input_delay {*}$link_outside -min 0.0 $lane_inputs

# configuration
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay {*}$out_outside -max 3.2 $cfg_inputs
set_input_delay {*}$out_outside -min 0.0 $cfg_inputs
set_output_delay {*}$out_outside -max 3.2 $cfg_outputs
set_output_delay {*}$out_outside -min 0.0 $cfg_outputs

# streams
set stream_outputs [get_ports {str*_data* str*_valid str*_sof str*_eol}]
set_output_delay {*}$out_outside -max 3.6 $stream_outputs
set_output_delay {*}$out_outside -min 0.0 $stream_outputs

# test
# Scan chains will start and end in both domains, so the test ports carry a quarter period against each clock
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$link_outside -max [expr {0.25 * $link_period}] $test_inputs
set_input_delay {*}$link_outside -min 0.0 $test_inputs
set_input_delay {*}$out_outside -max [expr {0.25 * $out_period}] -add_delay $test_inputs
set_input_delay {*}$out_outside -min 0.0 -add_delay $test_inputs
set_output_delay {*}$link_outside -max [expr {0.25 * $link_period}] $test_outputs
set_output_delay {*}$link_outside -min 0.0 $test_outputs
set_output_delay {*}$out_outside -max [expr {0.25 * $out_period}] -add_delay $test_outputs
set_output_delay {*}$out_outside -min 0.0 -add_delay $test_outputs

# RESETS
# The reset pins are asynchronous and reach only the reset synchronizers. Bound their wires to half a period and drop hold, which the synchronizer makes moot.
set_max_delay [expr {0.5 * $link_period}] -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
set_max_delay [expr {0.5 * $out_period}] -ignore_clock_latency -from [get_ports out_rst_n]
set_false_path -hold -from [get_ports out_rst_n]

# CROSSINGS
# link_clk and out_clk are asynchronous. A path between them ends either at the first stage of a synchronizer or at
# held data that a synchronized toggle or handshake qualifies. Hold is cut on every crossing, because the two edges
# have no fixed relation, and each crossing gets a bound on its data path alone, without clock latency.
proc first_stages {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match {*.stage1*} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Synchronizer inputs (Gray pointers, toggles, handshakes and reset states) are bounded to half the capturing period,
# so the bits of a Gray pointer land within one sampling edge of each other.
set_max_delay [expr {0.5 * $out_period}] -ignore_clock_latency -from [get_clocks link_clk] -to [first_stages out_clk]
set_max_delay [expr {0.5 * $link_period}] -ignore_clock_latency -from [get_clocks out_clk] -to [first_stages link_clk]

# Held data is captured two or more capturing edges after its qualifier reaches a first stage, so one capturing
# period bounds it with a full period to spare.
set_max_delay $out_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks out_clk]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks link_clk]

# No hold check between unrelated edges
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks link_clk]
