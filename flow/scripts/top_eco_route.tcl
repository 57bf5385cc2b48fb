# ECO with cells after routing, on the routed top after the threshold-voltage swaps (top_eco.tcl,
# top_eco_cfg.tcl), for the misses that no swap can take. The flow runs it with ECO_ROUTE_ALL set
# (build/ilkn_rx/6_eco_route_all.odb, which the final stage reads): every signal wire is taken up
# and the whole top is routed again from the global routes, which on 1a7e0f2's route with 85 cells
# ended without a violation after 13 iterations. Without it only the changed nets are routed again
# on the routed database (build/ilkn_rx/6_eco_route.odb, not a stage of the flow): on 1a7e0f2's
# route, with the ties, the hold buffers and the keep-outs below (54 cells), that stopped once at
# DRT-1231 and then stalled at 124 violations from its eleventh iteration to its twentieth, where
# the route alone had left 8 (runs/rtl_mends.rst, "Cells after routing"). Its targets:
# - tie cells whose one net reaches loads far apart: on 1a7e0f2's route a TIELOx1 drove ten
#   register inputs across the short leg (up to 573 ps of slew at SS). Each load gets a tie cell
#   of its own beside it (repair_tie_fanout);
# - pins over the slew limit, and outputs over their capacitance limit, on nets whose drivers are
#   already at the fastest flavour: on 1a7e0f2's route, 133 pins at SS on 25 nets, most of them
#   BUFx2 nets of ten inputs spread 30 to 80 um along the SRAM banks' pin channels (up to 596 ps).
#   Without ECO_ROUTE_ALL these are listed and left as they are (strong_repeaters and
#   long_net_buffers below, with the trials that set them). Where long_net_buffers is set (as with
#   ECO_ROUTE_ALL), a weak driver gets a buffer beside it
#   that drives all its loads; where strong_repeaters is set, a strong driver (a buffer of drive 4
#   and up) gets a repeater halfway to the centroid of its loads over the limit, which then drives
#   those loads and every load nearer to it than to the driver;
# - setup misses at SS whose path holds a weak gate into a long wire: where long_net_buffers is
#   set, the net with the slowest load pin on each such path gets a buffer beside its driver;
# - hold misses at FF that the swaps left, in function mode and in shift mode (on 1a7e0f2's route 21
#   endpoints, the worst -12.9 ps on a scan hop between receive-buffer registers), each of whose D
#   or SI pins gets one delay buffer, or two in a row where hold is under -6 ps (hold_step under
#   the aim), where setup at SS at that pin has room for them;
# - the detailed router's last violations (7_route_drc.rpt): each net named there is routed again.
#   Where a violation lies on a partition's pin (on 1a7e0f2's route, 8 end-of-line keep-outs on M4
#   where the scan chain leaves lane 5's right edge, the chain's wires running out along M4 beside
#   the pin), a blockage on the pin's layer just outside the partition's edge makes the router
#   reach that pin from the layer above, as it does at the other partitions; the blockage is taken
#   away again before the database is written.
# The new cells are legalized with every other cell held in place, and the nets that they change
# are routed again (incremental global route, then detailed route on the routed database, which
# keeps every other wire).
# Steps (ECO_ROUTE_STEP), each a session of its own:
#   shift_targets (FF, shift mode): the shift mode's hold endpoints under the aim, to a list
#   insert (SS and FF, function mode): the targets above, the cells, legalization and routing
# inputs: ECO_IN_ODB (the swapped database), ECO_SPEF (the extraction of its routes; the swaps do
# not change a wire), ECO_SHIFT_LIST, ECO_DRC (the detailed router's last report); output:
# ECO_OUT_ODB, and the list of cells made (ECO_BUFFERS)
set step $::env(ECO_ROUTE_STEP)
if {$step ni {shift_targets insert}} {
    error "ECO_ROUTE_STEP must be shift_targets or insert, not $step"
}
set eco_in $::env(ECO_IN_ODB)
set eco_spef $::env(ECO_SPEF)
set shift_list $::env(ECO_SHIFT_LIST)
foreach name {eco_in eco_spef} {
    if {![file exists [set $name]]} {
        error "[set $name] not found"
    }
}

# aims: slew within the limit, hold at FF at least 2 ps, setup at SS at least 5 ps; a hold buffer
# goes in only where setup at SS at its pin keeps 40 ps. A net that keeps its wires keeps its
# slew, so slew has no margin: on a trial on 25a03a6's route with 95% of the limit, 44 nets took
# buffers, most in the strip's row under the read buses, and after 10 iterations the detailed
# router still had 253 violations, most of them shorts of those nets on M2 and M4. A hold miss
# deeper than hold_step takes two delay buffers in a row
set slew_aim 1.0
set hold_aim 2.0
set setup_aim 5.0
set hold_room 40.0
set hold_step 8.0
# repeaters on the nets of strong drivers: on 1a7e0f2's route 17 of them (six on the read buses'
# repeater nets in the strip over the partitions, the rest in the banks' pin channels) were named
# in 351 of the 912 violations that the detailed router left, stalled from its third iteration to
# its twentieth, most of them shorts along tracks that the old wires held; so they are left out,
# and those nets stay over the limit
set strong_repeaters 0
# buffers beside weak drivers, for slew and for setup: each routes the driver's long net again. On
# 1a7e0f2's route, with 14 of them (13 for slew, one for setup) beside the weak drivers in the
# banks' pin channels, the detailed router stalled at 308 to 313 violations from its fourth
# iteration to its ninth, where the run was stopped, 169 of them naming those long nets; so they
# are left out too, and those nets stay over the limit
set long_net_buffers 0
# ECO_ROUTE_ALL=1: every signal net loses its wires ahead of the detailed route, which then routes
# the whole top again from the global routes (the route alone cleared 49,490 violations in 20
# iterations there), so no new net has to fit among old wires; the slew and setup buffers go in
# too. Its reports carry the suffix _all
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
set tag [expr {$route_all ? "_all" : ""}]
if {$route_all} {
    set strong_repeaters 1
    set long_net_buffers 1
}

proc worst_slack {pins side} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {$step eq "shift_targets"} {
    set ::env(LIB_CORNER) FF
    source flow/scripts/load.tcl
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib
    read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
    read_liberty build/ilkn_lane/ilkn_lane_fast.lib
    read_db $eco_in
    # parasitics before constraints, as in the other ECO sessions
    read_spef $eco_spef
    set ::clock_tree_built 1
    read_sdc constraints/ilkn_rx.shift.sdc
    set handle [open $shift_list w]
    puts $handle "# data pins under $hold_aim ps of hold at FF in shift mode (top_eco_route.tcl, shift_targets)"
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_aim] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        puts $handle [format "%s %.1f" [get_full_name $pin] [get_property $path slack]]
        incr count
    }
    close $handle
    puts "shift mode: $count endpoints under $hold_aim ps of hold at FF"
    exit
}

set eco_out $::env(ECO_OUT_ODB)
set buffer_list $::env(ECO_BUFFERS)
source flow/scripts/load_corners.tcl
source flow/scripts/procs.tcl
foreach corner {slow fast} {
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_256x34.lib
    read_liberty -corner $corner build/ilkn_lane/ilkn_lane_$corner.lib
}
read_db $eco_in
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
# as in the two-corner ECO: with both corners in the session cfg_clk's capture latency takes the
# other corner's delays up to the divider, so the paths from core_clk into cfg_clk are left out here
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layers_from_config ilkn_rx
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the global router follows every change from here on
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# tie cells: each load gets one of its own beside it, before the slew targets are found, so that no
# tie net is one of them
set tie_cells {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend tie_cells [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $tie_cells] {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -verbose [get_lib_pins */$master/$port]
}
set tie_made {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend tie_made [$inst getName]
    }
}
puts "tie cells before: [llength $tie_cells]; tie cells made: [llength $tie_made]"

# the database's instance of a pin as timing names it (timing's names of flattened registers
# differ from the database's by the escapes)
proc db_iterm {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [$inst findITerm [get_property $pin lib_pin_name]]
}
proc pin_xy {pin} {
    set iterm [db_iterm $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
proc driver_pin {net} {
    return [get_pins -quiet -of_objects $net -filter "direction==output"]
}
proc strong_driver {pin} {
    return [regexp {^BUFx(4f|5|6f|8|10|12|12f|16f|24)_} [get_property [get_cells -of_objects $pin] ref_name]]
}
# the targets, all found before the first buffer goes in: {kind net {load pins} x y} with the
# location in database units
set targets {}
set claimed [dict create]

# slew: the kit's Liberty limits every pin to 320 ps (default_max_transition); the targets are the
# pins over it at either corner (the aim times that limit, set for this session alone)
set_max_transition [expr {$slew_aim * 320.0}] [current_design]
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set by_net [dict create]
# an output over its capacitance limit counts each of its net's loads as over the limit
foreach name [slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "pin over a limit not found: $name"
    }
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
        dict lappend by_net [get_full_name $net] $pin
    } else {
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            dict lappend by_net [get_full_name $net] $load
        }
    }
}
dict for {net_name pins} $by_net {
    set net [get_nets $net_name]
    set driver [driver_pin $net]
    if {$driver eq ""} continue
    lassign [pin_xy $driver] dx dy
    if {[strong_driver $driver] && !$strong_repeaters} {
        puts [format "slew: net %s, driver %s (%s), %d loads over %.0f ps, left: a strong driver" $net_name \
            [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] [llength $pins] \
            [expr {$slew_aim * 320.0}]]
        continue
    }
    if {[strong_driver $driver]} {
        # a repeater halfway to the centroid of the loads over the aim; it takes those loads and
        # every other load nearer to it than to the driver
        set sx 0
        set sy 0
        foreach pin $pins {
            lassign [pin_xy $pin] x y
            incr sx $x
            incr sy $y
        }
        set bx [expr {($dx + $sx / [llength $pins]) / 2}]
        set by [expr {($dy + $sy / [llength $pins]) / 2}]
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lassign [pin_xy $pin] x y
            set to_buffer [expr {abs($x - $bx) + abs($y - $by)}]
            set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
            if {[lsearch -exact $pins $pin] >= 0 || $to_buffer < $to_driver} {
                lappend loads $pin
            }
        }
        lappend targets [list slew_repeater $net_name $loads $bx $by BUFx4f_ASAP7_75t_SL]
    } elseif {$long_net_buffers} {
        lappend targets [list slew_driver $net_name {} $dx $dy BUFx4f_ASAP7_75t_SL]
    } else {
        puts [format "slew: net %s, driver %s (%s), %d loads over %.0f ps, left: a long net" $net_name \
            [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] [llength $pins] \
            [expr {$slew_aim * 320.0}]]
        continue
    }
    dict set claimed $net_name 1
    puts [format "slew: net %s, driver %s (%s), %d loads over %.0f ps" $net_name [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name] [llength $pins] [expr {$slew_aim * 320.0}]]
}

# setup at SS: on each path under the aim, the net into the load pin with the slowest slew, where
# its driver is not a strong buffer, gets a buffer beside the driver
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $setup_aim] {
    set worst_pin ""
    set worst_slew 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
    }
    if {$worst_pin eq ""} continue
    set net [get_nets -of_objects $worst_pin]
    set net_name [get_full_name $net]
    set driver [driver_pin $net]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$driver eq "" || [strong_driver $driver] || [get_property $driver is_port]} {
        puts [format "setup: %s (%.1f ps) left: its slowest load pin %s has a strong or no driver" \
            $endpoint [get_property $path slack] [get_full_name $worst_pin]]
        continue
    }
    if {[dict exists $claimed $net_name]} continue
    if {!$long_net_buffers} {
        puts [format "setup: %s (%.1f ps) left: its net %s is a long net" $endpoint [get_property $path slack] $net_name]
        continue
    }
    lassign [pin_xy $driver] dx dy
    lappend targets [list setup_driver $net_name {} $dx $dy BUFx4f_ASAP7_75t_SL]
    dict set claimed $net_name 1
    puts [format "setup: %s (%.1f ps), net %s from %s (%s), slew %.1f ps at %s" $endpoint \
        [get_property $path slack] $net_name [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name] $worst_slew [get_full_name $worst_pin]]
}

# hold at FF, in function mode from this session and in shift mode from the list: a delay buffer
# beside each D pin, driving that pin alone, where setup at SS there keeps the room
set hold_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_aim] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend hold_pins [list [get_full_name $pin] [get_property $path slack] function]
}
set handle [open $shift_list r]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend hold_pins [list [lindex $line 0] [lindex $line 1] shift]
}
close $handle
set held [dict create]
foreach entry $hold_pins {
    lassign $entry name slack mode
    if {[dict exists $held $name]} continue
    dict set held $name 1
    set pin [get_pins $name]
    set setup [worst_slack [list $pin] max]
    if {$setup < $hold_room} {
        puts [format "hold: %s (%.1f ps at FF, %s mode) left: setup at SS there is %.1f ps" $name $slack $mode $setup]
        continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    lassign [pin_xy $pin] x y
    lappend targets [list hold $net_name [list $pin] $x $y BUFx2_ASAP7_75t_R]
    if {$slack < $hold_aim - $hold_step} {
        # the second buffer goes between the first and the pin: its net is found once the first is in
        lappend targets [list hold_second $name [list $pin] $x $y BUFx2_ASAP7_75t_R]
    }
    puts [format "hold: %s (%.1f ps at FF, %s mode, setup at SS %.1f ps)" $name $slack $mode $setup]
}
puts "targets: [llength $targets]"

# the buffers
set changed [dict create]
set made {}
set made_names {}
foreach name $tie_made {
    set inst [$block findInst $name]
    lappend made [list $name tie [[[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] getName] [[$inst getMaster] getName]]
    lappend made_names $name
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
}
set index 0
foreach target $targets {
    lassign $target kind net_name loads x y cell
    if {$kind eq "hold_second"} {
        # the pin's net as it is now, behind the first delay buffer
        set net_name [get_full_name [get_nets -of_objects [get_pins $net_name]]]
    }
    set name eco_${kind}_$index
    set args [list -buffer_cell $cell -net [get_nets $net_name] -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
    if {[llength $loads]} {
        lappend args -load_pins $loads
    }
    # insert_buffer makes the names unique with a number of its own and returns the instance
    set made_inst [insert_buffer {*}$args]
    if {$made_inst eq "" || $made_inst eq "NULL"} {
        error "no buffer made on $net_name"
    }
    set buffer [sta::sta_to_db_inst $made_inst]
    set name [$buffer getName]
    # the nets on both sides of the buffer, by the buffer's pins: where it goes beside the driver
    # the new net is the driver's, and the loads keep the old one
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
    lappend made [list $name $kind $net_name $cell]
    lappend made_names $name
    incr index
}
global_connect
# every cell but the new buffers stays where it is through legalization, so that no net but those
# the buffers change is routed again: on a trial where only the cells on clock nets stayed, 69 others
# moved, 262 nets lost their wires, and detailed routing stopped at a scan-enable pin without an
# access point (DRT-1231)
set new_buffers [dict create]
foreach target $made_names {
    dict set new_buffers $target 1
}
set held_in_place {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_buffers [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    lappend held_in_place $inst
}
# two sites of padding on each side of a new buffer keep it off its neighbours' pins, whose access
# points the detailed router would otherwise have to find again among wires it keeps
set_placement_padding -instances [get_cells $made_names] -left 2 -right 2
# near the target first; on 1a7e0f2's route 11 of 85 cells found no room within 20 um and 5 rows
# among the receive buffer's registers and in the banks' pin channels, and went further out
if {[catch {detailed_placement -max_displacement {20 5}} message]} {
    puts "legalization within 20 um and 5 rows failed ($message); again within 100 um and 30 rows"
    detailed_placement -max_displacement {100 30}
}
foreach inst $held_in_place {
    $inst setPlacementStatus PLACED
}
puts "cells held in place through legalization: [llength $held_in_place]"
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}

# the detailed router's last violations: the nets that each names are routed again, and a violation
# on a partition's pin gets a blockage on the pin's layer over the pin's track just outside the
# partition's edge, half a micron deep
set drc_report $::env(ECO_DRC)
if {![file exists $drc_report]} {
    error "$drc_report not found"
}
set handle [open $drc_report r]
set drc_text [read $handle]
close $handle
set violations 0
set blockages {}
set current_srcs ""
foreach line [split $drc_text "\n"] {
    if {[regexp {^violation type: (\S+)} $line -> type]} {
        incr violations
        continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> current_srcs]} continue
    if {![regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> \
            x0 y0 x1 y1 layer_name]} {
        if {[string trim $line] ne ""} {
            error "unparsed line in $drc_report: $line"
        }
        continue
    }
    set block_inst ""
    # split, not read as a list, which would take the escapes off the bus bits' brackets
    foreach src [split [string trim $current_srcs] " "] {
        if {[regexp {^net:(.*)$} $src -> net_name]} {
            # the report escapes the brackets of bus bits, as the database does
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "net $net_name of $drc_report not found"
            }
            dict set changed [$net getName] 1
        } elseif {[regexp {^inst:(.*)$} $src -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                set block_inst $inst
            }
        } else {
            error "unparsed source in $drc_report: $src"
        }
    }
    if {$block_inst eq ""} continue
    set box [$block_inst getBBox]
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    # the blockage covers the pin's track and one track either side, from the edge nearer the
    # violation outwards by half a micron
    set half [expr {[$layer getPitch] + [$layer getWidth] / 2}]
    set depth [expr {$dbu / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
            set bx0 [$box xMax]
            set bx1 [expr {[$box xMax] + $depth}]
        } else {
            set bx0 [expr {[$box xMin] - $depth}]
            set bx1 [$box xMin]
        }
        set by0 [expr {$y - $half}]
        set by1 [expr {$y + $half}]
    } else {
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
            set by0 [$box yMax]
            set by1 [expr {[$box yMax] + $depth}]
        } else {
            set by0 [expr {[$box yMin] - $depth}]
            set by1 [$box yMin]
        }
        set bx0 [expr {$x - $half}]
        set bx1 [expr {$x + $half}]
    }
    set key "$layer_name $bx0 $by0 $bx1 $by1"
    if {[lsearch -exact $blockages $key] >= 0} continue
    lappend blockages $key
    odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    puts [format "blockage on %s at %.3f %.3f to %.3f %.3f um beside %s" $layer_name [expr {double($bx0) / $dbu}] \
        [expr {double($by0) / $dbu}] [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}] [$block_inst getName]]
}
puts "violations in $drc_report: $violations; blockages beside partitions: [llength $blockages]"

set handle [open $buffer_list w]
puts $handle "# buffers of the ECO after routing (top_eco_route.tcl): instance, kind, net, cell, placed x and y in um"
foreach entry $made {
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    puts $handle [format "%s %.3f %.3f" [join $entry " "] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
puts "buffers: [llength $made]; cells moved by legalization: $moved; nets to route again: [dict size $changed]"
global_route -end_incremental -congestion_report_file build/ilkn_rx/6_eco_route${tag}_congestion.rpt

# nets without wires after the incremental route: those whose wires the router has taken up
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "nets without wires after the incremental global route: $unrouted"
# the changed nets lose their wires, so that detailed routing takes them again
set destroyed 0
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "changed net $net_name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
if {$route_all} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "wires removed: $destroyed"
# the access points are found again for every pin: on a routed database the detailed router keeps
# those it stored, and on a trial it stopped at a pin without one (DRT-1231)
pin_access
set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 64}]
# the detailed router keeps the wires it finds (on this database unchanged, it passed a fifth of
# its first iteration with 4 violations), and it can stop at a pin without an access point
# (DRT-1231) some minutes in, on a net it is routing again among wires it keeps: on the first
# trials u_buffer.g_capture[1].data[0][57]'s scan-enable pin stopped it three times in the same
# place. The router's messages are read back: the nets of every cell within 2 um of such a pin lose
# their wires, and the router starts again, up to eight times; a stop for any other reason ends
# the stage
proc clear_around {inst} {
    global block changed
    set box [$inst getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set cleared 0
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        if {[[$other getMaster] isBlock]} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
            dict set changed [$net getName] 1
        }
    }
    return $cleared
}
set restarts 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc build/ilkn_rx/7_eco_route${tag}_drc.rpt \
        -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pin_name ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name
    if {$pin_name eq "" || $restarts >= 8} {
        error "detailed routing stopped ($message) after $restarts restarts"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "detailed routing stopped at $pin_name, whose instance is not in the database"
    }
    incr restarts
    puts "detailed routing restart $restarts: no access point at $pin_name; [clear_around $inst] nets within 2 um lose their wires"
}
puts "detailed routing restarts: $restarts"
check_antennas -report_file build/ilkn_rx/7_eco${tag}_antennas.rpt

# the blockages beside the partitions were for this route alone
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[lsearch -exact $blockages $key] >= 0} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != [llength $blockages]} {
    error "blockages made: [llength $blockages], removed: $removed"
}

write_db $eco_out
