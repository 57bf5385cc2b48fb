# units: ps, fF

# clocks
create_clock -name rx_clk -period 1241.212 [get_ports rx_clk]
set_clock_uncertainty -setup 37.237 [get_clocks rx_clk]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk]

create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.236 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode selects rx_clk and core_clk at the clock muxes and releases the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# scan_en keeps every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# a timing model is written without the driver, which would otherwise be counted into every arc
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# serdes lane
set serdes_inputs [get_ports {rx_data[*]}]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 435.0 $serdes_inputs
set_input_delay {*}$outside -min 40.0 $serdes_inputs

# read port, status and configuration to the top
# the top keeps 200 ps at its end of each path between the levels, the wire between them included
set core_inputs [get_ports {core_rst rd_pop cfg_mf_len[*] cfg_ber_window[*] cfg_ber_threshold[*]}]
set core_outputs [get_ports {rd_data[*] lane_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 741.176 $core_inputs
set_input_delay {*}$outside -min 40.0 $core_inputs
set_output_delay {*}$outside -max 741.176 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# asynchronous reset
# rx_rst_n asserts the reset synchronizers of both domains at once and is released through them; its
# assertion also gates the level and lock outputs at once, so it reaches the top's core_clk registers
# on whichever edge follows it. Only its delay is bounded
set_max_delay 500.0 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n] ;# asynchronous to both clocks: may fall on either side of any edge; the flush keeps the diagnostic sequence, so no two outputs must change on one edge, and the release passes two synchronizer stages

# crossings between rx_clk and core_clk
# the two clocks are asynchronous, and every path between them ends in a synchronizer, a Gray pointer
# bus or a toggle handshake's held data, so each is bounded to 500 ps of datapath and kept from hold
set_max_delay 500.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk] ;# asynchronous crossing, bounded by the max delay above
set_max_delay 500.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk] ;# asynchronous crossing, bounded by the max delay above

# scan ports
# with scan_en at 0 the chains carry no functional data, and their ends are only bounded here; shift
# mode times them against scan_clk. The inputs take a core_clk reference, or the timer counts the
# first flop of each chain as an unconstrained endpoint despite the bound
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0.0 [get_ports {scan_in[*]}]
set_max_delay 500.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}] ;# chain input, unused while scan_en is 0
set_max_delay 500.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}] ;# chain output, unused while scan_en is 0
