source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
read_liberty build/ilkn_lane/ilkn_lane_slow.lib
read_db build/ilkn_rx/4_place.odb
read_sdc constraints/ilkn_rx.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_layers_from_config ilkn_rx
set_wire_rc -clock -layer M5
puts "padded selection masters: [pad_selection_cells]"

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]
set lanes [lmap lane {0 1 2 3 4 5 6 7} {$block findInst u_lane$lane}]
set lane_pins [lmap lane $lanes {$lane findITerm core_clk}]

# the partitions and the SRAMs leave the register tree
# the partitions get the trunk below, and the SRAMs hang on the register tree's leaves once it is
# built, since the tree builder would put them on a macro tree of their own, clocked well ahead of
# the registers
foreach pin $lane_pins {
    $pin disconnect
}
set core_mux ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set core_mux [$iterm getInst]
    }
}
foreach iterm [$core_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set core_tree [$iterm getNet]
    }
}
# the clock mux beside the port, at a drive that suits the tree's root buffer
set port_box [[$block findBTerm core_clk] getBBox]
$core_mux setLocation [expr {[$port_box xMin] - round(4.0 * $micron)}] [$port_box yMin]
set stronger [[ord::get_db] findMaster [regsub {x1_} [[$core_mux getMaster] getName] {x2_}]]
if {$stronger ne "NULL"} {
    $core_mux swapMaster $stronger
}
detailed_placement -max_displacement {2000 600}
$core_mux setPlacementStatus FIRM

# the cfg_clk divider, its inverter, buffer and mux beside the core mux; the divider is clocked from
# the tree's root once the tree is built, and the nets between them are kept from hold repair, since
# they carry cfg_clk
foreach inst [$block getInsts] {
    if {[string match u_clocking*u_cfg_buf* [$inst getName]]} {
        set cfg_buffer $inst
    }
}
foreach iterm [[[$cfg_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set cfg_mux [$iterm getInst]
    }
}
set cfg_chain [list $cfg_mux $cfg_buffer]
set divider $cfg_buffer
while {[$divider findITerm CLK] eq "NULL"} {
    foreach iterm [[[$divider findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set divider $driver
    lappend cfg_chain $divider
}
puts "cfg_clk divider [$divider getName], [llength $cfg_chain] cells to the cfg tree"
# the cfg mux drives the cfg tree's root; at the smallest drive (5729768) it gave 136 ps of slew
# there when routed and 215 ps at the placement estimate, so the cfg tree came 47 ps earlier than
# balanced, and the configuration fields missed hold at FF into the strip's registers
set stronger [[ord::get_db] findMaster [regsub {x1_} [[$cfg_mux getMaster] getName] {x2_}]]
if {$stronger ne "NULL"} {
    $cfg_mux swapMaster $stronger
}
set offset 8.0
foreach inst $cfg_chain {
    $inst setLocation [expr {[$port_box xMin] - round($offset * $micron)}] [$port_box yMin]
    set offset [expr {$offset + 3.0}]
}
detailed_placement -max_displacement {2000 600}

# the chain's other loads (the divider's own input, the phase register and the scan chain) are moved
# behind buffers of their own, so that the clock path stays short and its nets free of repair
for {set k 1} {$k < [llength $cfg_chain]} {incr k} {
    set inst [lindex $cfg_chain $k]
    set next [lindex $cfg_chain [expr {$k - 1}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set others {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $next} {
            lappend others [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
    if {[llength $others] > 0} {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $others \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name cfg_divider_fanout_$k
    }
    set_dont_touch [get_nets [$net getName]]
}
detailed_placement -max_displacement {2000 600}
foreach inst $cfg_chain {
    $inst setPlacementStatus FIRM
}

set ram_pins {}
foreach iterm [$core_tree getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        lappend ram_pins $iterm
        $iterm disconnect
    }
}

# the registers in the strip over the partitions leave the register tree too
# the tree builder reaches them from the short leg by long wires, which repair then buffers, and they
# came some 80 ps after the short leg's registers; they hang on the trunk instead, padded to the short leg
set leg_end [[[lindex $lanes 7] getBBox] xMax]
set strip_bottom [[[lindex $lanes 0] getBBox] yMax]
set strip_pins {}
foreach iterm [$core_tree getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] findITerm CLK] ne $iterm} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $leg_end && $y >= $strip_bottom} {
        lappend strip_pins $iterm
        $iterm disconnect
    }
}
puts "partition pins [llength $lane_pins], SRAM clock pins [llength $ram_pins], strip registers [llength $strip_pins]"

# register trees
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable

# the tree's root stands at its sinks' centre, some 200 um from the mux at the port, and that wire
# is buffered
repair_clock_nets
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
estimate_parasitics -placement
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $core_tree

# each SRAM on the leaf buffer of core_clk nearest to its clock pin
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set flops 0
    foreach load [[$output getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            incr flops
        }
    }
    set clocks [get_property [get_pins [$inst getName]/Y] clocks]
    if {$flops > 0 && [llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
        lappend leaves $output
    }
}
# each SRAM gets a buffer of its own beside its clock pin, driven from the net that drives that leaf,
# so that it sees the leaves' depth; hung on the leaf itself (6b05431), its pin came 82 ps after the
# earliest register, by the leaf's longer wire and heavier load
set ram_index 0
foreach pin $ram_pins {
    set box [$pin getBBox]
    set best ""
    foreach leaf $leaves {
        lassign [[$leaf getInst] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set ram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clk_ram_$ram_index]
    set macro_box [[$pin getInst] getBBox]
    if {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        $ram_buffer setLocation [expr {[$macro_box xMin] - round(3.0 * $micron)}] [$box yMin]
    } else {
        $ram_buffer setLocation [expr {[$macro_box xMax] + round(1.0 * $micron)}] [$box yMin]
    }
    $ram_buffer setPlacementStatus PLACED
    [$ram_buffer findITerm A] connect [[[$best getInst] findITerm A] getNet]
    set ram_net [odb::dbNet_create $block clk_ram_${ram_index}_clk]
    $ram_net setSigType CLOCK
    [$ram_buffer findITerm Y] connect $ram_net
    $pin connect $ram_net
    incr ram_index
}
detailed_placement -max_displacement {2000 600}
puts "SRAM clock pins on [llength $leaves] leaf buffers"

# core_clk trunk to the partitions
# a chain of repeaters along the strip over the partitions to the leg's middle, then a balanced
# binary tree of placed buffers whose branches are equal in length down to the eight pins
proc trunk_buffer {block name x y input_net} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_clk]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    return $output_net
}

set port_net [[$block findBTerm core_clk] getNet]
set pin_x [lmap pin $lane_pins {expr {[[$pin getBBox] xMin] / double($micron)}}]
set strip_y [expr {[[[lindex $lanes 0] getBBox] yMax] / double($micron) + 1.08}]
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x 7]) / 2.0}]
set port_x [expr {[[[$block findBTerm core_clk] getBBox] xMin] / double($micron)}]
set span [expr {$port_x - 2.0 - $middle}]
# repeaters at most about 80 um apart: at the default width, the 105 um segments of b6b539b read 66
# to 120 ps of slew at SS, and twice the width (6b05431) is barred by the kit's rules (an even
# multiple of the minimum width, W.3, and its bends, AUX.3); on 5729768 the router gave the trunks
# M6, where the 49 um segments took 31 ps a stage with 23 to 26 ps of slew at SS and the 152 um
# of the middle's net 54 ps, so five repeaters made the partitions' trunk slower than the short leg
# (one balancing buffer at its head, and 378 ps at the partitions' pins when routed)
set repeaters [expr {int(ceil($span / 80.0)) - 1}]
proc build_trunk {block prefix input_net y} {
    global port_x span middle pin_x repeaters
    set net [trunk_buffer $block ${prefix}_root [expr {$port_x - 2.0}] $y $input_net]
    for {set k 0} {$k < $repeaters} {incr k} {
        set net [trunk_buffer $block ${prefix}_repeat_$k \
            [expr {$port_x - 2.0 - ($k + 1) * $span / ($repeaters + 1.0)}] $y $net]
    }
    set level_nets [list [trunk_buffer $block ${prefix}_middle $middle $y $net]]
    set pins_per_branch 8
    foreach level {1 2} {
        set pins_per_branch [expr {$pins_per_branch / 2}]
        set next_nets {}
        set next_x {}
        for {set branch 0} {$branch < 2 ** $level} {incr branch} {
            set first [expr {$branch * $pins_per_branch}]
            set last [expr {$first + $pins_per_branch - 1}]
            set x [expr {([lindex $pin_x $first] + [lindex $pin_x $last]) / 2.0}]
            lappend next_nets [trunk_buffer $block ${prefix}_${level}_$branch $x $y \
                [lindex $level_nets [expr {$branch / 2}]]]
            lappend next_x $x
        }
        set level_nets $next_nets
    }
    return [list $level_nets $next_x]
}
# two trunks along the strip, as the RTL clocks them: the partitions' from the port, since each
# partition selects scan_clk inside, and the strip registers' from the clock mux's output, like the
# register tree, so that shift mode gives them scan_clk. One trunk for both on the mux's output
# (6b05431) gave the partitions a clock that the RTL does not, and equivalence failed at their eight
# core_clk pins; one on the port (b6b539b) left the strip on core_clk in shift mode
lassign [build_trunk $block clk_trunk $port_net $strip_y] level_nets level_x
foreach pin $lane_pins lane {0 1 2 3 4 5 6 7} {
    $pin connect [lindex $level_nets [expr {$lane / 2}]]
}
lassign [build_trunk $block clk_strip_trunk $core_tree [expr {$strip_y + 4.32}]] strip_nets strip_x
puts "trunk repeaters between the port and the middle: $repeaters, on each of two trunks"

# each rx_clk buffered once in the strip under its partition
estimate_parasitics -placement
foreach lane $lanes index {0 1 2 3 4 5 6 7} {
    set pin [$lane findITerm rx_clk]
    set x [expr {[[$pin getBBox] xMin] / double($micron)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$pin getNet] getName] \
        -load_pins [list [get_pins u_lane$index/rx_clk]] -location [list $x 2.16] -buffer_name clk_rx_$index
}

# short leg against the partitions
# the partitions' registers see the trunk and their own tree, the Liberty's clock tree path; the
# register tree's root is delayed by buffers until its mean arrival is within 15 ps of theirs, with
# the trunk's lag
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# the trunks' placement estimate is early: on 5729768 the partitions' pins came 35 ps and the strip's
# registers up to 48 ps later when routed than estimated here (M6 beside the read buses, whose
# coupling the estimate leaves out: 40.9 fF routed on the middle's net against 29.7 estimated),
# while the short leg came within 2 ps of its estimate; the balancing below adds these lags
set trunk_lag 35.0
set strip_lag 45.0

set handle [open build/ilkn_lane/ilkn_lane_slow.lib]
set liberty [read $handle]
close $handle
regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $liberty -> lane_latency
puts "partition clock tree path [format %.1f $lane_latency] ps"

set top_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $master] && $master ne "ilkn_lane"} {
        lappend top_pins $pin
    }
}
set lane_clock_pins [lmap lane {0 1 2 3 4 5 6 7} {get_pins u_lane$lane/core_clk}]

set trunk_head [[$block findInst clk_trunk_root] findITerm A]
detailed_placement -max_displacement {2000 600}
set pads 0
while {$pads < 16} {
    estimate_parasitics -placement
    set top_arrival [mean_arrival $top_pins]
    set lane_arrival [expr {[mean_arrival $lane_clock_pins] + $lane_latency + $trunk_lag}]
    puts [format "short leg %.1f ps, partitions %.1f ps with the trunk's lag" $top_arrival $lane_arrival]
    if {abs($top_arrival - $lane_arrival) <= 15.0} break
    # an early register tree is padded at its root, with the divider and the strip's trunk, on the
    # mux's output net; an early partition trunk at its head on the port's net, which the new pad
    # then becomes
    if {$top_arrival < $lane_arrival} {
        set late [lmap iterm [$core_tree getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set pad_net $core_tree
    } else {
        set late [list $trunk_head]
        set pad_net [$trunk_head getNet]
    }
    set location [$core_mux getLocation]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$pad_net getName] \
        -load_pins [lmap iterm $late {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [lmap value $location {expr {$value / double($micron)}}] -buffer_name clk_pad_$pads
    if {$top_arrival >= $lane_arrival} {
        foreach iterm [[$trunk_head getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set trunk_head [[$iterm getInst] findITerm A]
            }
        }
    }
    detailed_placement -max_displacement {2000 600}
    incr pads
}
puts "balancing buffers: $pads"

# strip registers on the trunk
# each group takes a leaf buffer on the trunk branch nearest to it, whose input is delayed by buffers
# until the group's mean arrival with the trunk's lag is 25 to 0 ps ahead of the short leg's: on
# 5729768, balanced to within 15 ps around it, a strip register came latest of the top's (616.0 ps
# against 595, skew 86.6 ps against 80), and the strip's hold from the partitions and from the
# configuration fields missed at FF
# each group takes leaf buffers of at most 20 registers, in order along the strip: one leaf for
# a group of 39 (6b05431) read 68.5 ps of clock slew at TT against 60
set groups [lrepeat [llength $strip_nets] {}]
foreach iterm $strip_pins {
    lassign [[$iterm getInst] getLocation] x y
    set nearest 0
    foreach branch_x $strip_x index [lsearch -all $strip_x *] {
        if {abs($x / double($micron) - $branch_x) < abs($x / double($micron) - [lindex $strip_x $nearest])} {
            set nearest $index
        }
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $iterm]]
}
set strip_leaves {}
foreach group $groups branch_net $strip_nets index [lsearch -all $strip_x *] {
    if {[llength $group] == 0} continue
    set placed [lsort -integer -index 0 [lmap iterm $group {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
    set chunks [expr {int(ceil([llength $placed] / 20.0))}]
    set size [expr {int(ceil([llength $placed] / double($chunks)))}]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
        set members [lrange $placed [expr {$chunk * $size}] [expr {($chunk + 1) * $size - 1}]]
        set x 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 0]}]
        }
        set x [expr {$x / [llength $members] / double($micron)}]
        set leaf_net [trunk_buffer $block clk_strip_${index}_$chunk $x [expr {$strip_y + 2.16}] $branch_net]
        foreach member $members {
            [lindex $member 1] connect $leaf_net
        }
        lappend strip_leaves [list [[$block findInst clk_strip_${index}_$chunk] findITerm A] \
            [lmap member $members {get_pins [[[lindex $member 1] getInst] getName]/CLK}]]
    }
}
puts "strip leaves: [llength $strip_leaves]"
detailed_placement -max_displacement {2000 600}
set strip_pads 0
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set top_arrival [mean_arrival $top_pins]
    set early {}
    foreach leaf $strip_leaves {
        lassign $leaf leaf_pin group_pins
        if {[mean_arrival $group_pins] + $strip_lag < $top_arrival - 25.0} {
            lappend early $leaf_pin
        }
    }
    puts [format "short leg %.1f ps, strip groups with the trunk's lag %s" $top_arrival [lmap leaf $strip_leaves {
        format %.1f [expr {[mean_arrival [lindex $leaf 1]] + $strip_lag}]}]]
    if {[llength $early] == 0} break
    foreach leaf_pin $early {
        set location [[$leaf_pin getInst] getLocation]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$leaf_pin getNet] getName] \
            -load_pins [list [get_pins [[$leaf_pin getInst] getName]/A]] \
            -location [lmap value $location {expr {$value / double($micron)}}] \
            -buffer_name clk_pad_strip_$strip_pads
        incr strip_pads
    }
    detailed_placement -max_displacement {2000 600}
}
puts "strip balancing buffers: $strip_pads"

# cfg_clk against core_clk
# the divider's clock pin is delayed by buffers until the cfg tree's mean arrival is at or after the
# short leg's, so that the configuration fields, which have setup to spare (+116.8 ps on 5729768),
# reach the core registers with hold to spare too; with 15 ps below it (6b05431) they missed hold at
# FF by 16.1 ps, and with 5 ps below it (5729768) by 28.9 ps
set cfg_pins [all_registers -clock [get_clocks cfg_clk] -clock_pins]
set divider_pin [$divider findITerm CLK]
set cfg_pads 0
while {$cfg_pads < 16} {
    estimate_parasitics -placement
    set top_arrival [mean_arrival $top_pins]
    set cfg_arrival [mean_arrival $cfg_pins]
    puts [format "short leg %.1f ps, cfg_clk %.1f ps" $top_arrival $cfg_arrival]
    if {$cfg_arrival >= $top_arrival} break
    set location [$divider getLocation]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$divider_pin getNet] getName] \
        -load_pins [list [get_pins [$divider getName]/CLK]] \
        -location [lmap value $location {expr {$value / double($micron)}}] -buffer_name clk_pad_cfg_$cfg_pads
    detailed_placement -max_displacement {2000 600}
    incr cfg_pads
}
puts "cfg_clk balancing buffers: $cfg_pads"

# cfg_clk against core_clk in shift mode
# test_mode gives both muxes scan_clk from one gate, so the cfg tree then misses the register tree's
# root and the divider that it follows in function mode, and came 300 ps ahead of the short leg
# (6b05431: shift hold -170.9 ps on the configuration fields into the deskew, -186.7 ps at the
# axi_wready output); the cfg mux's scan input is delayed by buffers until the cfg tree's mean
# arrival is within 15 ps of the short leg's. In function mode that input is held at 0
set cfg_test_pin ""
foreach iterm [$cfg_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $core_mux} {
            set cfg_test_pin $iterm
        }
    }
}
if {$cfg_test_pin eq ""} {
    error "no input of the cfg mux [$cfg_mux getName] shares a net with the core mux"
}
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
set scan_pads 0
while {$scan_pads < 24} {
    estimate_parasitics -placement
    set top_arrival [mean_arrival $top_pins]
    set cfg_arrival [mean_arrival $cfg_pins]
    puts [format "shift mode: short leg %.1f ps, cfg tree %.1f ps" $top_arrival $cfg_arrival]
    if {$cfg_arrival >= $top_arrival - 15.0} break
    set location [$cfg_mux getLocation]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$cfg_test_pin getNet] getName] \
        -load_pins [list [get_pins [$cfg_mux getName]/[[$cfg_test_pin getMTerm] getName]]] \
        -location [lmap value $location {expr {$value / double($micron)}}] -buffer_name clk_pad_scan_cfg_$scan_pads
    detailed_placement -max_displacement {2000 600}
    incr scan_pads
}
puts "shift mode cfg balancing buffers: $scan_pads"
if {$scan_pads == 24} {
    error "the cfg tree is still early in shift mode after 24 buffers"
}
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports test_mode]

# the trunk and its pads stay as placed through repair
foreach inst [$block getInsts] {
    if {[string match clk_trunk* [$inst getName]] || [string match clk_pad* [$inst getName]]
            || [string match clk_rx_* [$inst getName]] || [string match clk_strip* [$inst getName]]
            || [string match clk_ram_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
}

# repair against the built trees, scan_en free as at the partition
read_sdc constraints/ilkn_rx.func.sdc
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]
puts "cells moved out of the notch: [move_out_of_notch $block]"
detailed_placement -max_displacement {2000 600}
check_placement -verbose

write_db build/ilkn_rx/5_cts.odb
estimate_parasitics -placement
puts [format "after repair: short leg %.1f ps, partitions %.1f ps (%.1f ps with the trunk's lag), cfg_clk %.1f ps" \
    [mean_arrival $top_pins] [expr {[mean_arrival $lane_clock_pins] + $lane_latency}] \
    [expr {[mean_arrival $lane_clock_pins] + $lane_latency + $trunk_lag}] [mean_arrival $cfg_pins]]
report_clock_skew
source flow/scripts/report_timing.tcl
report_checks -through [get_pins {u_lane0/rd_data[*]}] -fields {slew cap fanout} -digits 1
