# usage: LEVEL=ilkn_lane|ilkn_rx ODB=path [SPEF=path] openroad -exit -no_init scripts/check_clocks.tcl
#        LEVEL=hierarchy TOP_NETLIST=path LANE_NETLIST=path TOP_SPEF=path LANE_SPEF=path sta -exit scripts/check_clocks.tcl
set check_name check_clocks
source [file join [file dirname [info script]] load_timing.tcl]

# specification's figures, in ps
set max_rx_insertion 350.0
set max_core_insertion 595.0
set max_cfg_insertion 420.0
set max_level_skew 80.0
set max_hierarchy_skew 100.0

# a tree leaf drives a few dozen sinks; a net with more is the clock before its tree is built
set max_leaf_sinks 100

# late arrivals at a pin by clock, from each clock's edge at its source, in seconds: of the clock's
# own edges, or of the data that it launches
proc arrivals {pin transition {is_clock 1}} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) (\(clock (?:prop|ideal)\))?} [$path tag] -> clock edge mark]} continue
        if {($mark ne "") != $is_clock} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# the edge at which a register samples, or nothing for a clock gate or divider, whose output is a clock
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# sinks by clock: {clock {pin_name {arrival net level}}}, every register and macro clock pin
# a partition seen through its timing view counts as a register there, but its pin is no sink
sta::worst_slack_cmd max
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ilkn_lane"} continue
    set edge [active_edge $pin]
    if {$edge eq ""} continue
    set name [get_full_name $pin]
    set sink_level [expr {[regexp {^(u_lane\d+)/} $name -> partition] ? $partition : "top"}]
    set clocks [arrivals $pin $edge]
    dict for {clock time} $clocks {
        dict set sinks $clock $name [list $time [get_full_name [get_nets -of_objects $pin]] $sink_level]
    }
    if {![dict size $clocks]} {
        incr unclocked
    }
}
judge [expr {$unclocked == 0}] "clocked registers" "$unclocked register clock pins reached by no clock"

# figures of one group of sinks, relative to a reference arrival: {count latest_name latest earliest_name earliest}
proc spread {group reference} {
    set latest ""
    set earliest ""
    dict for {name entry} $group {
        set time [expr {[lindex $entry 0] - $reference}]
        if {$latest eq "" || $time > [lindex $latest 1]} {
            set latest [list $name $time]
        }
        if {$earliest eq "" || $time < [lindex $earliest 1]} {
            set earliest [list $name $time]
        }
    }
    return [list [dict size $group] {*}$latest {*}$earliest]
}

proc sinks_of {clock {sink_level *}} {
    global sinks
    if {![dict exists $sinks $clock]} {
        return {}
    }
    return [dict filter [dict get $sinks $clock] script {name entry} {string match $sink_level [lindex $entry 2]}]
}

# a tree is built when no net carries more than a leaf's share of the clock's sinks
proc tree_built {clock} {
    global max_leaf_sinks
    set loads {}
    dict for {name entry} [sinks_of $clock] {
        dict incr loads [lindex $entry 1]
    }
    set widest ""
    set most 0
    dict for {net count} $loads {
        if {$count > $most} {
            set most $count
            set widest $net
        }
    }
    set built [expr {$most > 0 && $most <= $max_leaf_sinks}]
    judge $built "$clock tree" [expr {$built ? "$most sinks at most on one net" :
        $most == 0 ? "no registers measured" : "ideal: $most sinks on $widest, no tree built yet, so insertion and skew can't be measured"}]
    return $built
}

proc insertion {item group reference limit origin} {
    lassign [spread $group $reference] count latest_name latest
    judge [expr {[ps $latest] <= $limit}] "$item insertion" \
        [format "%s ps from %s to %s (at most %.0f), %d sinks" [ps $latest] $origin $latest_name $limit $count]
}

proc skew {item group limit} {
    lassign [spread $group 0] count latest_name latest earliest_name earliest
    judge [expr {[ps [expr {$latest - $earliest}]] <= $limit}] "$item skew" \
        [format "%s ps (at most %.0f) between %s and %s, %d sinks" [ps [expr {$latest - $earliest}]] $limit $earliest_name $latest_name $count]
}

# the cfg_clk divider's output: the input of the cell on which the divided clock is defined
proc divider_output {} {
    set source [lindex [get_property [get_clocks cfg_clk] sources] 0]
    set input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]
    return [lindex $input 0]
}

puts "late arrivals at $corner with propagated clocks, derates included"

# lane partition
if {$level eq "ilkn_lane"} {
    if {[tree_built rx_clk]} {
        insertion rx_clk [sinks_of rx_clk] 0 $max_rx_insertion "the partition pin rx_clk"
        skew rx_clk [sinks_of rx_clk] $max_level_skew
    }
    if {[tree_built core_clk]} {
        lassign [spread [sinks_of core_clk] 0] count latest_name latest
        note "core_clk insertion" "[ps $latest] ps from the partition pin core_clk to $latest_name, judged from the top's port through the hierarchy"
        skew core_clk [sinks_of core_clk] $max_level_skew
    }
}

# top level, the partitions as their timing views
if {$level eq "ilkn_rx"} {
    set core_built [tree_built core_clk]
    if {$core_built} {
        insertion "core_clk top" [sinks_of core_clk] 0 $max_core_insertion "the port core_clk"
        skew "core_clk top" [sinks_of core_clk] $max_level_skew
    }
    set cfg_built [tree_built cfg_clk]
    if {$cfg_built} {
        set divider [divider_output]
        set reference [dict get [arrivals $divider rise 0] core_clk]
        insertion cfg_clk [sinks_of cfg_clk] $reference $max_cfg_insertion "the divider output [get_full_name $divider]"
        skew cfg_clk [sinks_of cfg_clk] $max_level_skew
    }
    if {$core_built && $cfg_built} {
        skew "cfg_clk to core_clk balance" [dict merge [sinks_of core_clk] [sinks_of cfg_clk]] $max_level_skew
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ilkn_lane" *] -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        set times {}
        dict for {clock time} [arrivals $pin rise] {
            lappend times "$clock [ps $time] ps"
        }
        note "partition pin [get_full_name $pin]" [join $times {, }]
    }
}

# both levels flat
if {$level eq "hierarchy"} {
    if {[tree_built core_clk]} {
        insertion "core_clk hierarchy" [sinks_of core_clk] 0 $max_core_insertion "the port core_clk"
        skew "core_clk hierarchy" [sinks_of core_clk] $max_hierarchy_skew
        foreach sink_level [concat top $partitions] {
            skew "core_clk $sink_level" [sinks_of core_clk $sink_level] $max_level_skew
        }
    }
    if {[tree_built cfg_clk]} {
        set divider [divider_output]
        set reference [dict get [arrivals $divider rise 0] core_clk]
        insertion cfg_clk [sinks_of cfg_clk] $reference $max_cfg_insertion "the divider output [get_full_name $divider]"
        skew cfg_clk [sinks_of cfg_clk] $max_level_skew
        skew "cfg_clk to core_clk balance" [dict merge [sinks_of core_clk top] [sinks_of cfg_clk]] $max_level_skew
    }

    # each lane's rx_clk counts from the net that enters its partition, taken at that net's driver
    foreach partition $partitions {
        set net [get_nets -of_objects [get_pins $partition/rx_clk]]
        set driver ""
        foreach pin [get_pins -of_objects $net -filter "direction == output"] {
            if {![get_property $pin is_hierarchical]} {
                set driver $pin
            }
        }
        foreach clock [lmap clock [all_clocks] {get_name $clock}] {
            if {$clock in {core_clk cfg_clk} || ![dict size [sinks_of $clock $partition]]} continue
            if {$driver eq ""} {
                set reference 0.0
                set origin "the port [get_full_name [get_ports -of_objects $net]]"
            } else {
                set reference [dict get [arrivals $driver rise] $clock]
                set origin "[get_full_name $driver], the driver of $partition/rx_clk"
            }
            if {[tree_built $clock]} {
                insertion $clock [sinks_of $clock $partition] $reference $max_rx_insertion $origin
                skew $clock [sinks_of $clock $partition] $max_level_skew
            }
        }
    }
}

finish
