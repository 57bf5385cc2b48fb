# ECO on the routed top for the paths from core_clk into cfg_clk, one corner to a session
# the two-corner ECO (top_eco.tcl) leaves these paths out, since with both corners loaded cfg_clk's
# capture latency takes the other corner's delays up to the divider; here each corner is alone.
# ECO_CFG_CORNER=slow: the cells on the failing setup paths at SS take the next faster flavour,
# up to four passes, and the swaps are listed (ECO_CFG_SWAPS)
# ECO_CFG_CORNER=fast: each listed swap whose cell now misses hold at FF by more than it did before
# (or by the margin) goes back to the flavour it had, so hold at FF is never made worse
# inputs: ECO_IN_ODB, the extraction of the route (ECO_SPEF); output: ECO_OUT_ODB
set eco_in $::env(ECO_IN_ODB)
set eco_out $::env(ECO_OUT_ODB)
set eco_spef $::env(ECO_SPEF)
set eco_list $::env(ECO_CFG_SWAPS)
set mode $::env(ECO_CFG_CORNER)
if {$mode ni {slow fast}} {
    error "ECO_CFG_CORNER must be slow or fast, not $mode"
}

set ::env(LIB_CORNER) [expr {$mode eq "slow" ? "SS" : "FF"}]
source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
read_liberty build/ilkn_lane/ilkn_lane_$mode.lib
read_db $eco_in
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
read_spef $eco_spef
set block [ord::get_db_block]

# the same flavour rules as the two-corner ECO: latches, clock gates, the reset synchronizers'
# stages, the clock trees and anything held by dont_touch keep theirs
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
proc crossing_summary {tag side} {
    set paths [find_timing_paths -from [get_clocks core_clk] -to [get_clocks cfg_clk] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -from [get_clocks core_clk] -to [get_clocks cfg_clk] -path_delay $side \
        -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts [format "%-6s core_clk to cfg_clk %s wns %8s ps  failing %d" $tag $side $wns [llength $paths]]
}

if {$mode eq "slow"} {
    crossing_summary before max
    set swaps {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set paths [find_timing_paths -from [get_clocks core_clk] -to [get_clocks cfg_clk] -path_delay max \
            -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
        set names {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                lappend names [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set made 0
        foreach name [lsort -unique $names] {
            set inst [db_inst $name]
            if {$inst eq "NULL"} continue
            set kind [flavour_of $inst]
            if {$kind eq ""} continue
            lassign $kind base flavour
            set index [expr {[lsearch $flavours $flavour] + 1}]
            if {$index >= [llength $flavours]} continue
            set old [[$inst getMaster] getName]
            set new $base[lindex $flavours $index]
            replace_cell $name $new
            lappend swaps [list $name $old $new]
            incr made
        }
        puts "setup pass $pass: [llength $paths] failing endpoints, $made cells faster"
        if {$made == 0} break
    }
    crossing_summary after max
    set handle [open $eco_list w]
    puts $handle "# threshold-voltage swaps at SS on the paths from core_clk into cfg_clk (top_eco_cfg.tcl): instance, master before, master after"
    foreach swap $swaps {
        puts $handle [join $swap " "]
    }
    close $handle
    puts "ECO into cfg_clk at SS: [llength $swaps] swaps"
} else {
    # hold margin at FF, as in the two-corner ECO
    set keep_hold 5.0
    set handle [open $eco_list r]
    set first [dict create]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name old new
        if {![dict exists $first $name]} {
            dict set first $name $old
        }
    }
    close $handle
    # the slack before the swaps is not known in this session; a cell's swaps are undone where its
    # pins miss the margin, and kept where undoing them does not raise their worst slack
    set undone 0
    foreach name [dict keys $first] {
        set pins [get_pins -of_objects [get_cells $name]]
        set after [worst_slack $pins min]
        if {$after >= $keep_hold} continue
        set inst [db_inst $name]
        set now [[$inst getMaster] getName]
        replace_cell $name [dict get $first $name]
        set before [worst_slack $pins min]
        if {$before > $after} {
            incr undone
            puts [format "undone: %s back to %s (hold at FF %.1f ps with %s, %.1f ps without)" \
                $name [dict get $first $name] $after $now $before]
        } else {
            replace_cell $name $now
        }
    }
    puts "ECO into cfg_clk at FF: [dict size $first] cells swapped at SS, $undone undone for hold"
    set paths [find_timing_paths -path_delay min -group_path_count 1]
    puts [format "hold at FF after: wns %.1f ps" [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]]
}
write_db $eco_out
