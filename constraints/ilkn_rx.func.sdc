# units: ps, fF

# clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.236 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# the divided clock is defined on the clock buffer after the divider register, since the tree
# builder stops on a generated clock at a register output
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins {u_clocking*u_buf/Y}]
set_clock_uncertainty -setup 56.471 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks cfg_clk]

for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk$lane -period 1241.212 [get_ports "rx_clk\[$lane\]"]
    set_clock_uncertainty -setup 37.237 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8.0 [get_clocks rx_clk$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode selects the functional clock at every clock mux and releases the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the receive buffer's macros have a typical view only, so they take 10% in place of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# serdes lanes
for {set lane 0} {$lane < 8} {incr lane} {
    set serdes_inputs {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend serdes_inputs [get_ports "rx_data\[$bit\]"]
    }
    set outside [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$outside -max 435.0 $serdes_inputs
    set_input_delay {*}$outside -min 40.0 $serdes_inputs

    # the lane's reset takes its clock as a reference, or the timer counts the partition's reset pin
    # as unconstrained despite the bound below
    set_input_delay {*}$outside 0.0 [get_ports "rx_rst_n\[$lane\]"]
}

# output bus
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470.0 [get_ports pkt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pkt_ready]
set_output_delay {*}$outside -max 425.0 [get_ports {pkt_valid pkt_data[*] pkt_sop pkt_eop pkt_empty[*] pkt_channel[*] pkt_error}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_valid pkt_data[*] pkt_sop pkt_eop pkt_empty[*] pkt_channel[*] pkt_error}]

# cfg_clk phase
set_output_delay {*}$outside -max 425.0 [get_ports cfg_phase]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_phase]

# transmitter
set_output_delay {*}$outside -max 330.0 [get_ports tx_*]
set_output_delay {*}$outside -min 0.0 [get_ports tx_*]

# axi4-lite
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$outside -max 850.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 850.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# asynchronous resets
# each reset asserts its synchronizers at once and is released through them, so only its delay to
# their clear pins is bounded
set_max_delay 500.0 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n[*]}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n[*]}] ;# asynchronous to every clock: an assertion may fall on either side of any edge (a lane's gated level and lock flags reach rx_deskew on whichever edge follows it, and the flush keeps the diagnostic sequence), and each release passes two synchronizer stages

# crossings inside the lanes
# seen only where the lanes are linked as netlists for flat timing; each lane's rx_clk and core_clk
# are asynchronous, and every path between them ends in a synchronizer, a Gray pointer bus or a
# toggle handshake's held data, so each is bounded to 500 ps of datapath and kept from hold
if {[llength [get_cells -quiet {u_lane0/*}]]} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set_max_delay 500.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk] ;# asynchronous crossing, bounded by the max delay above
        set_max_delay 500.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane] ;# asynchronous crossing, bounded by the max delay above
    }
}

# scan ports
# with scan_en at 0 the chains carry no functional data, and their ends are only bounded here; shift
# mode times them against scan_clk. The inputs take a core_clk reference at the port, or the timer
# counts the first flop of each chain as an unconstrained endpoint despite the bound; the tree's mean
# arrival would take more than the bound itself
set_input_delay 0.0 -clock core_clk [get_ports {scan_in[*]}]
set_max_delay 500.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}] ;# chain input, unused while scan_en is 0
set_max_delay 500.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}] ;# chain output, unused while scan_en is 0

# joins between the partitions' chains
# the lockup latches between the partitions carry no functional data while scan_en is 0, so the lane
# clocks' paths into them, out of them and through them while they are open are only bounded, like
# the scan ports; they exist once the chains are stitched
if {[llength [get_cells -quiet {scan_lockup_u_lane*}]]} {
    set_max_delay 500.0 -ignore_clock_latency -to [get_pins {scan_lockup_u_lane*/D}]
    set_false_path -hold -to [get_pins {scan_lockup_u_lane*/D}] ;# chain join, unused while scan_en is 0
    set_max_delay 500.0 -ignore_clock_latency -through [get_pins {scan_lockup_u_lane*/Q}]
    set_false_path -hold -through [get_pins {scan_lockup_u_lane*/Q}] ;# chain join, unused while scan_en is 0
}
