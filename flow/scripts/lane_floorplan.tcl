source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_db $::env(LANE_SYNTH_ODB)
set block [ord::get_db_block]

# outline
# the height stays at the plan's 108 um, which the leg and the M6 corridor are drawn to, and the
# width follows from 57% utilization of the cells with their scan flops; the die is a multiple of
# 0.432 um, so it falls on both the site and the M5 track grid of the top
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set utilization 0.57
set die_height 108.0
set margin 1.08
set grid 0.432
set core_width [expr {$cell_area / $utilization / ($die_height - 2 * $margin)}]
set die_width [expr {ceil(($core_width + 2 * $margin) / $grid) * $grid}]
puts "cell area [format %.1f $cell_area] um2, outline [format %.3f $die_width] x $die_height um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# scan replacement
puts "scan flops: [replace_scan_flops $block]"

# clock gates in LVT, whose enable setup at SS is 17 ps shorter than RVT's, since the read side's
# gate takes rd_pop within the partition's 200 ps
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
    }
}

# pins
# the lane enters at the bottom in SerDes pin order with rx_clk in the middle, the core side
# leaves at the top, and the chains run from the left edge to the right one
set serdes [ports_in_order $block {rx_data*}]
set bottom_pins [concat rx_rst_n [lrange $serdes 0 15] rx_clk [lrange $serdes 16 31]]
place_edge_pins $bottom_pins bottom M5 [expr {0.15 * $die_width}] [expr {0.85 * $die_width}]

set top_pins {}
foreach pattern {cfg_mf_len* cfg_ber_window* cfg_ber_threshold* core_rst rd_pop core_clk rd_data*
    lane_level* lane_block_lock lane_frame_lock lane_ber_trip lane_clock_ok lane_overflow
    lane_diag_mask* lane_diag_seq lane_crc32_errors* lane_header_errors*} {
    lappend top_pins {*}[ports_in_order $block $pattern]
}
place_edge_pins $top_pins top M5 [expr {0.05 * $die_width}] [expr {0.95 * $die_width}]

set left_pins [concat test_mode scan_en scan_clk [ports_in_order $block {scan_in*}]]
place_edge_pins $left_pins left M4 10.0 30.0
place_edge_pins [ports_in_order $block {scan_out*}] right M4 10.0 30.0

# taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

write_db build/ilkn_lane/2_floorplan.odb
