# usage: [CORNER=SS|FF] [MODE=func|shift] TOP_NETLIST=path LANE_NETLIST=path TOP_SPEF=path LANE_SPEF=path sta -exit scripts/check_flat_timing.tcl
set check_name check_flat_timing
set ::env(LEVEL) hierarchy
source [file join [file dirname [info script]] load_timing.tcl]

# registers by clock
set counts {}
foreach clock [all_clocks] {
    lappend counts "[get_name $clock] [llength [all_registers -clock $clock]]"
}
note registers "[llength [all_registers]] in all, [join $counts {, }]"

# every register clocked and every endpoint constrained
# the flags are check_setup's, in order: no input delay, no output delay, several clocks, no clock,
# unconstrained endpoints, loops and generated clocks. Each finding is a message and its pins
foreach {item flags text} {
    clocks {0 0 0 1 0 0 0} "register clock pins without a clock"
    endpoints {0 0 0 0 1 0 0} "unconstrained endpoints"
} {
    set names {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
        lappend names {*}[lrange $finding 1 end]
    }
    judge [expr {[llength $names] == 0}] $item "[llength $names] $text[examples $names]"
}

# worst slack of each path group, setup and hold
# the groups are the capture clocks, and the timer's own groups for max delays, clock gates and
# asynchronous pins
sta::worst_slack_cmd max
set timed 0
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        incr timed
        set slack [ps [$end slack]]
        judge [expr {$slack >= 0}] "$check $group" "$slack ps at [get_full_name [$end pin]]"
    }
}
judge [expr {$timed > 0}] "paths" "$timed setup and hold checks timed at $corner in $mode mode"
foreach {check delay} {setup max hold min} {
    puts [format "%s: worst %s ps, total negative %s ps" $check [ps [sta::worst_slack_cmd $delay]] [ps [sta::total_negative_slack_cmd $delay]]]
}

finish
