# ECO on the routed top by threshold-voltage swaps alone
# slew misses take a faster flavour on their nets' drivers first, and the strip's clock leaves
# whose registers miss hold from the partitions a faster one on their pad chains last
# the kit's three flavours of a cell share one footprint and pin shapes, so a swap needs no new
# placement or routing; setup misses at SS take the next faster flavour on their paths, hold misses at
# FF the next slower one, and each swap is kept only where the other side of the same pin keeps its
# margin. A buffer-inserting round with incremental and detailed routing was tried on b6b539b and not
# kept: its bounded incremental global route and the detailed router's first pass had not ended after
# 40 minutes on four threads
# inputs: the routed database and its extraction, written in a session of its own (top_extract.tcl),
# since extraction rewrites the wires of the session it runs in
set eco_in [expr {[info exists ::env(ECO_IN_ODB)] ? $::env(ECO_IN_ODB) : "build/ilkn_rx/6_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/ilkn_rx/6_route.spef"}]
set eco_out [expr {[info exists ::env(ECO_OUT_ODB)] ? $::env(ECO_OUT_ODB) : "build/ilkn_rx/6_eco.odb"}]
set eco_log [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "build/ilkn_rx/6_eco_swaps.txt"}]

source flow/scripts/load_corners.tcl
source flow/scripts/procs.tcl
foreach corner {slow fast} {
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_256x34.lib
    read_liberty -corner $corner build/ilkn_lane/ilkn_lane_$corner.lib
}
read_db $eco_in
# the routes' parasitics come before the constraints, whose port budgets take their reference from
# the registers' mean clock arrival when they are read; read before the parasitics, they had hold
# at FF 3.8 ps better here than sign-off on one input path of b691132's route (pkt_ready into
# u_out.g_chunk[2].held[1])
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
# the paths from core_clk into cfg_clk are left out of the swaps, as out of repair at global route:
# with both corners in this session, cfg_clk's capture latency takes the other corner's delays up
# to the divider (on 5729768 setup at SS into cfg_clk read -175.4 ps here and +116.8 ps at SS
# alone). The final stage and sign-off time them, one corner at a time
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set block [ord::get_db_block]

# margins that a swap must leave on the other side: setup at SS, hold at FF; hold is also repaired
# up to its margin
set keep_setup 10.0
set keep_hold 5.0

proc eco_summary {tag} {
    foreach {corner side} {slow max fast min} {
        foreach group {core_clk cfg_clk} {
            set worst [find_timing_paths -path_group $group -path_delay $side -corner $corner -group_path_count 1]
            set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
            set failing [find_timing_paths -path_group $group -path_delay $side -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            puts [format "%-6s %-4s %-8s %-3s wns %8s ps  failing %d" $tag $corner $group $side $wns [llength $failing]]
        }
    }
}

# the flavours from slowest to fastest; latches, clock gates, the reset synchronizers' stages, the
# clock trees and anything held by dont_touch keep theirs. Flops take part: on b691132's route the
# hold misses at FF had a launching flop and a hold buffer already at the slowest flavour between
# them, and most slew misses at SS were on flops' outputs
set flavours {R L SL}
proc flavour_of {inst} {
    if {[$inst isDoNotTouch]} {
        return ""
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} {
        return ""
    }
    if {[regexp {^(DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $name]} {
        return ""
    }
    if {[regexp {_sync\.stage[0-9]} [$inst getName]]} {
        return ""
    }
    # the clock generator's cells and every cell that drives a clock net belong to the trees; a
    # flop's clock pin alone does not keep it out
    if {[string match u_clocking.* [$inst getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    return [list $base $flavour]
}

# the database's instance of a cell named as timing names it: the database escapes the brackets
# of a flattened name (a register's bit), so a lookup by the timing name alone finds no flop: on
# b691132's route that had kept every flop out of the swaps
proc db_inst {name} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        return "NULL"
    }
    return [sta::sta_to_db_inst $cell]
}
# a swap changes the delays through every pin of its cell, and a flop's setup and hold times
# with them, so its guard reads them all
proc cell_pins {pin_name} {
    return [get_pins -of_objects [get_cells -of_objects [get_pins $pin_name]]]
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

# one pass: every cell that drives a point of a path under the target moves one flavour in the given
# direction, where the other side at its pins keeps its margin afterwards or does not get worse
proc swap_pass {side corner step guard_side guard target} {
    global block flavours swaps
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $target]
    # the drivers are gathered first, since a swap updates timing and frees the paths found
    set names {}
    set seen [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend names [list $name [get_full_name $pin]]
        }
    }
    set failing [llength $paths]
    set made 0
    foreach entry $names {
        lassign $entry name pin_name
        set inst [db_inst $name]
        if {$inst eq "NULL"} continue
        set kind [flavour_of $inst]
        if {$kind eq ""} continue
        lassign $kind base flavour
        set index [expr {[lsearch $flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $flavours]} continue
        set new $base[lindex $flavours $index]
        if {[[ord::get_db] findMaster $new] eq "NULL"} continue
        set old [[$inst getMaster] getName]
        set before [worst_slack [cell_pins $pin_name] $guard_side]
        replace_cell $name $new
        set after [worst_slack [cell_pins $pin_name] $guard_side]
        if {$after < $guard && $after < $before} {
            replace_cell $name $old
        } else {
            lappend swaps [list $name $old $new]
            incr made
        }
    }
    return [list $failing $made]
}

# slew: the driver of each net with a pin over its slew limit takes the next faster flavour,
# up to two steps, where hold at its pins keeps its margin or does not get worse
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
proc slew_pass {guard} {
    global block flavours swaps
    set drivers {}
    set pins [slew_pins]
    foreach pin $pins {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend drivers [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]]
        }
    }
    set made 0
    foreach entry [lsort -unique $drivers] {
        lassign $entry name pin_name
        set inst [db_inst $name]
        if {$inst eq "NULL"} continue
        set kind [flavour_of $inst]
        if {$kind eq ""} continue
        lassign $kind base flavour
        set index [expr {[lsearch $flavours $flavour] + 1}]
        if {$index >= [llength $flavours]} continue
        set old [[$inst getMaster] getName]
        set before [worst_slack [cell_pins $pin_name] min]
        replace_cell $name $base[lindex $flavours $index]
        set after [worst_slack [cell_pins $pin_name] min]
        if {$after < $guard && $after < $before} {
            replace_cell $name $old
        } else {
            lappend swaps [list $name $old $base[lindex $flavours $index]]
            incr made
        }
    }
    return [list [llength $pins] $made]
}

eco_summary before
set swaps {}
for {set pass 0} {$pass < 2} {incr pass} {
    lassign [slew_pass $keep_hold] over made
    puts "slew pass $pass: $over pins over their slew limit, $made drivers faster"
    if {$made == 0} break
}
puts "pins over their slew limit after the slew passes: [llength [slew_pins]]"
for {set pass 0} {$pass < 4} {incr pass} {
    lassign [swap_pass max slow 1 min $keep_hold 0] failing made
    puts "setup pass $pass: $failing failing endpoints, $made cells faster"
    if {$made == 0} break
}
for {set pass 0} {$pass < 4} {incr pass} {
    lassign [swap_pass min fast -1 max $keep_setup $keep_hold] failing made
    puts "hold pass $pass: $failing endpoints under $keep_hold ps, $made cells slower"
    if {$made == 0} break
}
# strip clocks: the strip's registers capture the partitions' outputs, whose paths have no cell at
# the top to slow; where they miss hold at FF, the pad chain and leaf buffer that clock their leaf
# take the next faster flavour, so that the leaf clocks earlier. A leaf's swaps are kept only where
# setup into its registers at SS keeps its margin and hold from its registers within core_clk at FF
# keeps its margin or does not get worse (the paths from them into cfg_clk are read with the slow
# latency up to the divider at FF in this two-corner session, so they are left to sign-off)
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}
# the clock stage holds the trunk's cells by dont_touch against repair, which also bars a swap
proc swap_held {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}
proc strip_chain {leaf} {
    set chain [list $leaf]
    set inst $leaf
    while {1} {
        set driver [driver_inst [[$inst findITerm A] getNet]]
        if {$driver eq "NULL" || ![string match clk_pad_strip_* [$driver getName]]} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}
proc strip_hold_pass {} {
    global block flavours swaps keep_setup keep_hold
    set leaves [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max 0 -path_group core_clk] {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell eq ""} continue
        set clock_iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set leaf [driver_inst [$clock_iterm getNet]]
        if {$leaf eq "NULL" || ![regexp {^clk_strip_[0-9_]+$} [$leaf getName]]} continue
        dict set leaves [$leaf getName] 1
    }
    set made 0
    foreach name [dict keys $leaves] {
        set leaf [$block findInst $name]
        # the leaf's pins through its net's name, which has no escaped characters, unlike the registers'
        set clock_pins [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] \
            -filter "direction==input"]
        set data_pins {}
        foreach pin $clock_pins {
            foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $other lib_pin_name] eq "D"} {
                    lappend data_pins $other
                }
            }
        }
        if {[llength $clock_pins] == 0} continue
        set into_before [worst_slack $data_pins min]
        set from_before [find_timing_paths -from $clock_pins -path_delay min -corner fast \
            -path_group core_clk -group_path_count 1]
        set from_before [expr {[llength $from_before] ? [get_property [lindex $from_before 0] slack] : 1e9}]
        set changed {}
        foreach inst [strip_chain $leaf] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} continue
            set index [expr {[lsearch $flavours $flavour] + 1}]
            if {$index >= [llength $flavours]} continue
            set faster [[ord::get_db] findMaster $base[lindex $flavours $index]]
            if {$faster eq "NULL"} continue
            swap_held $inst $faster
            lappend changed [list $inst $master [$faster getName]]
        }
        if {[llength $changed] == 0} continue
        set setup_after [worst_slack $data_pins max]
        set into_after [worst_slack $data_pins min]
        set from_after [find_timing_paths -from $clock_pins -path_delay min -corner fast \
            -path_group core_clk -group_path_count 1]
        set from_after [expr {[llength $from_after] ? [get_property [lindex $from_after 0] slack] : 1e9}]
        if {$setup_after < $keep_setup || ($from_after < $keep_hold && $from_after < $from_before)} {
            foreach entry $changed {
                lassign $entry inst old new
                swap_held $inst [[ord::get_db] findMaster $old]
            }
            puts [format "strip leaf %s: not kept (hold into it %.1f to %.1f ps, setup into it %.1f ps, hold from it %.1f ps)" \
                $name $into_before $into_after $setup_after $from_after]
        } else {
            foreach entry $changed {
                lassign $entry inst old new
                lappend swaps [list [$inst getName] $old $new]
                incr made
            }
            puts [format "strip leaf %s: %d clock cells faster (hold into it %.1f to %.1f ps, setup into it %.1f ps, hold from it %.1f ps)" \
                $name [llength $changed] $into_before $into_after $setup_after $from_after]
        }
    }
    return [list [dict size $leaves] $made]
}
for {set pass 0} {$pass < 2} {incr pass} {
    lassign [strip_hold_pass] leaves made
    puts "strip clock pass $pass: $leaves leaves with hold misses at FF, $made clock cells faster"
    if {$made == 0} break
}
eco_summary after
puts "pins over their slew limit at the end: [llength [slew_pins]]"

set handle [open $eco_log w]
puts $handle "# threshold-voltage swaps of the ECO (top_eco.tcl): instance, master before, master after"
foreach swap $swaps {
    puts $handle [join $swap " "]
}
close $handle
puts "ECO: [llength $swaps] swaps"
write_db $eco_out
