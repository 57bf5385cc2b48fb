source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
read_liberty build/ilkn_lane/ilkn_lane_slow.lib
read_db build/ilkn_rx/3_pdn.odb
read_sdc constraints/ilkn_rx.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_layers_from_config ilkn_rx
set_wire_rc -clock -layer M5
puts "padded selection masters: [pad_selection_cells]"

# global placement
# the placer's congestion estimate counts every net's box over the notch, where no track is free, so
# 37% of its tiles read as overflowed from the first pass on and routability mode only inflated cells;
# the top is placed timing-driven and its congestion judged by global route
# the timing-driven pass keeps no repair buffers: kept from an overflow of 0.63 on, they made the
# wire length grow 25-fold and the placement diverge once the short leg was widened
global_placement -density 0.62 -timing_driven -keep_resize_below_overflow 0

# scan chains
# the top's own chains run through the core_clk flops and then the cfg_clk flops, and the
# partitions' chains are joined lane to lane
set block [ord::get_db_block]
stitch_scan_chains $block {core_clk cfg_clk} 4 4
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        set core_mux [$iterm getInst]
    }
}
foreach iterm [$core_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set core_tree [$iterm getNet]
    }
}
join_partition_chains $block [lmap lane {0 1 2 3 4 5 6 7} {$block findInst u_lane$lane}] 4 $core_tree

# the joins' exceptions name the lockup latches, so the constraints are read again
read_sdc constraints/ilkn_rx.func.sdc

# partition outputs
# each core_clk output of a partition (the read buses and the status) takes a buffer beside its pin,
# ahead of repair: the partition's view drives like a small cell (537 ps of transition into 92 fF at
# SS), and on 5729768 repair left 134 read-bus bits of the nearer lanes, within its wire bound,
# unbuffered from the pin to the selection's nine AO22 inputs, which they reached with up to 755 ps
# of slew once routed (limit 320)
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_buffers 0
foreach lane {0 1 2 3 4 5 6 7} {
    foreach pin [get_pins -quiet [list u_lane$lane/rd_data* u_lane$lane/lane_*]] {
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} continue
        set box [[sta::sta_to_db_pin $pin] getBBox]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_full_name $net] -load_pins $loads \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {[$box yMax] / double($micron) + 1.0}]] \
            -buffer_name partition_out_${lane}_$partition_buffers
        incr partition_buffers
    }
}
puts "partition output buffers: $partition_buffers"
if {$partition_buffers < 8 * 65} {
    error "only $partition_buffers partition outputs buffered, fewer than the eight read buses' 520 bits"
}

# port buffers and repair
# scan_en is freed while its scan enables get their tree and the timing is repaired, as in the
# partition, and test_mode while the ports are buffered and the slew repaired, since the resizer
# leaves a net under case analysis unbuffered; repair_timing works on a legal placement, so that it
# sees the repeaters where they stay
# the wire bound keeps a broadcast net (the configuration fields to all eight partitions, some
# 300 um) from resting on one driver, whose slew then depends on the layers the router gives it:
# on b6b539b one INVx5 drove cfg_ber_threshold[4] over 319 um of M2 with a 2,113 ps slew
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
# the partitions' chain outputs stand on the bottom edge beside lane 7's chain ends, and each takes
# its port buffer at lane 7's pin, a BUFx4f that drives the 20 to 35 um to the port: on 7b3bc29,
# with lane 7 driving the ports itself, sign-off failed the ports' buffering (scan_out[3:0] meet
# logic with no buffer between). With the buffers, the chains' bound of 500 ps in function mode
# holds by 241.3 ps and more at placement (b691132's placement, lane 7's view 197.0 ps to its pin)
set lane7 [$block findInst u_lane7]
set chain_buffers 0
foreach bit {0 1 2 3} {
    set drivers [lmap iterm [[[$block findBTerm "scan_out\[$bit\]"] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
        error "the port scan_out\[$bit\] is not driven by one port buffer: [lmap inst $drivers {$inst getName}]"
    }
    set buffer [lindex $drivers 0]
    replace_cell [$buffer getName] BUFx4f_ASAP7_75t_R
    set box [[$lane7 findITerm "scan_out\[$bit\]"] getBBox]
    $buffer setLocation [expr {[$box xMax] + round(0.5 * $micron)}] [$box yMin]
    incr chain_buffers
}
puts "chain output buffers at lane 7: $chain_buffers"
repair_design -max_wire_length 200
set_case_analysis 0 [get_ports test_mode]
global_connect
puts "cells moved out of the notch: [move_out_of_notch $block]"

# legal placement
# buffers that land inside a partition are further than the legalizer's default reach of 100 rows
# from a free row
detailed_placement -max_displacement {2000 600}
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -verbose

# the legalizer's moves out of the partitions lengthen some wires, so the slew limits are repaired
# again on the legal placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 200
global_connect
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "cells moved out of the notch: [move_out_of_notch $block]"
detailed_placement -max_displacement {2000 600}
check_placement -verbose

write_db build/ilkn_rx/4_place.odb
source flow/scripts/report_timing.tcl

# fixed read path from the far lane
report_checks -through [get_pins {u_lane0/rd_data[*]}] -fields {slew cap fanout} -digits 1
