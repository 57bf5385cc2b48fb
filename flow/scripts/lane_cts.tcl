source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_db build/ilkn_lane/4_place.odb
read_sdc constraints/ilkn_lane.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_layers_from_config ilkn_lane

# clock wires are estimated on M5, which carries the trunks
set_wire_rc -clock -layer M5

# trees for rx_clk and core_clk
# rx_clk may take at most 350 ps from the partition's pin to its registers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
global_connect

# useful skew at the read side's clock gate
# the gate's clock pin lies a whole gated subtree ahead of the registers' mean arrival, against which
# rd_pop's 200 ps are counted; buffers on that pin move it later for the enable's setup, while the
# read port's outputs, which the gated registers launch, keep a margin. The mean moves with the gated
# registers, so the constraints are read again at each step
set ::clock_tree_built 1
set gate_clock u_eb_read.u_pop_gate.u_icg/CLK
for {set step 0} {$step < 6} {incr step} {
    read_sdc constraints/ilkn_lane.func.sdc
    estimate_parasitics -placement
    set enable_slack [get_property [lindex [find_timing_paths -to [get_pins u_eb_read.u_pop_gate.u_icg/ENA]] 0] slack]
    set output_slack [get_property [lindex [find_timing_paths -to [get_ports {rd_data[*]}]] 0] slack]
    puts [format "pop gate: enable slack %.1f ps, read port slack %.1f ps" $enable_slack $output_slack]
    if {$enable_slack >= 15.0 || $output_slack < 30.0} break
    lassign [[[ord::get_db_block] findInst u_eb_read.u_pop_gate.u_icg] getLocation] x y
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins $gate_clock]]] \
        -load_pins [get_pins $gate_clock] -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name pop_gate_delay_$step
    detailed_placement
}

# repair against the built trees
# port budgets now count from the mean register arrival; scan_en is freed so that shift paths
# get hold repair too, and the hold margin covers the few ps that flat timing reads worse
set ::clock_tree_built 1
read_sdc constraints/ilkn_lane.func.sdc
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
check_placement -verbose

write_db build/ilkn_lane/5_cts.odb
report_clock_skew
report_clock_latency
source flow/scripts/report_timing.tcl
