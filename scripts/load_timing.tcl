# usage, from a check script:
#   LEVEL=ilkn_lane|ilkn_rx ODB=path [SPEF=path] [ESTIMATE=placement|global_routing] [CORNER=SS|FF] in openroad
#   LEVEL=hierarchy TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF [CORNER=SS|FF] [MODE=func|shift] in sta
set failed 0

proc judge {passed item figure} {
    global failed
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $figure"
    if {!$passed} {
        incr failed
    }
}

proc note {item figure} {
    puts "NOTE $item: $figure"
}

proc finish {} {
    global failed check_name
    puts "$check_name: $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# a few names after a count, or nothing
proc examples {names} {
    return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
}

# drivers of loaded nets that have no parasitics or only some; the timer also lists dangling outputs,
# such as the tree builder's dummy loads, which carry no net. Drivers stand one space in, and the
# loads that a partial annotation misses two
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set names {}
    foreach line [split $report "\n"] {
        if {![regexp {^ (\S.*)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} continue
        set loaded 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            if {[$edges has_next]} {
                set loaded 1
            }
            $edges finish
        }
        if {$loaded} {
            lappend names $name
        }
    }
    return $names
}

set level [setting LEVEL ""]
set corner [setting CORNER SS]
set mode [setting MODE func]
set kit $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
if {$level ni {ilkn_lane ilkn_rx hierarchy}} {
    judge 0 arguments "LEVEL is '$level', one of ilkn_lane, ilkn_rx and hierarchy expected"
    finish
}
if {$corner ni {SS FF}} {
    judge 0 arguments "CORNER is '$corner', SS or FF expected"
    finish
}
if {$mode ni {func shift}} {
    judge 0 arguments "MODE is '$mode', func or shift expected"
    finish
}
if {$level ne "hierarchy" && $mode ne "func"} {
    judge 0 arguments "MODE $mode applies to LEVEL hierarchy only, $level is timed in func mode"
    finish
}
set lane_view [dict get {SS slow FF fast} $corner]

# libraries
# one corner a session, since a divided clock's latency mixes the corners when several are loaded
# sta has no suppress_message, which the platform's message list calls
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}

# the sequential libraries are read from copies without the condition on the clock gate's falling
# arc, as signoff reads them. While scan_en holds the gate open that condition is true, and the timer
# then drops the unconditional arc beside it, which alone carries the rising edge
rename read_liberty read_kit_liberty
proc read_liberty {path} {
    if {![string match *_SEQ_* [file tail $path]]} {
        return [read_kit_liberty $path]
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        judge 0 libraries "$path has no clock gate arc with the condition to remove"
        finish
    }
    set copy [file tempfile name .lib]
    puts -nonewline $copy $text
    close $copy
    read_kit_liberty $name
    file delete $name
}
set ::env(LIB_CORNER) $corner
source $root/flow/scripts/load.tcl
rename read_liberty {}
rename read_kit_liberty read_liberty
if {$level ne "ilkn_lane"} {
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib
    read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
}

# one level from its database
if {$level ne "hierarchy"} {
    if {[info commands read_db] eq ""} {
        judge 0 arguments "LEVEL $level reads a database and runs in openroad"
        finish
    }
    set odb [setting ODB build/$level/6_final.odb]
    if {![file readable $odb]} {
        judge 0 database "$odb is missing"
        finish
    }
    if {$level eq "ilkn_rx"} {
        set lane_lib [setting LANE_LIB build/ilkn_lane/ilkn_lane_$lane_view.lib]
        if {![file readable $lane_lib]} {
            judge 0 database "the partition's view $lane_lib is missing"
            finish
        }
        read_liberty $lane_lib
    }
    read_db $odb
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        judge 0 database "$odb holds [$block getName], not $level"
        finish
    }
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5

    set spef [setting SPEF build/$level/6_final.spef]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            judge 0 parasitics "$spef is missing"
            finish
        }
        read_spef $spef
        set parasitics "from $spef"
    } else {
        set routed 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} {
                set routed 1
                break
            }
        }
        set estimate [setting ESTIMATE [expr {$routed ? "global_routing" : "placement"}]]
        estimate_parasitics -$estimate
        set parasitics "estimated from $estimate"
    }
    set design "$odb at $corner, parasitics $parasitics"
}

# both levels from their netlists
# each partition copy takes the partition's own parasitics under its instance name
if {$level eq "hierarchy"} {
    set top_netlist [setting TOP_NETLIST build/ilkn_rx/6_final.v]
    set lane_netlist [setting LANE_NETLIST build/ilkn_lane/6_final.v]
    set top_spef [setting TOP_SPEF build/ilkn_rx/6_final.spef]
    set lane_spef [setting LANE_SPEF build/ilkn_lane/6_final.spef]
    set missing {}
    foreach path [list $top_netlist $lane_netlist] {
        if {![file readable $path]} {
            lappend missing $path
        }
    }
    if {[llength $missing]} {
        judge 0 netlists "[join $missing {, }] missing"
        finish
    }
    set missing {}
    foreach path [list $top_spef $lane_spef] {
        if {$path eq "" || ![file readable $path]} {
            lappend missing [expr {$path eq "" ? "a SPEF name" : $path}]
        }
    }
    if {[llength $missing]} {
        judge 0 parasitics "flat timing needs both levels' extracted parasitics: [join $missing {, }] missing"
        finish
    }
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design ilkn_rx
    set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ilkn_lane" *] {get_full_name $cell}]]
    if {[llength $partitions] != 8} {
        judge 0 netlists "[llength $partitions] ilkn_lane instances in $top_netlist, 8 expected"
        finish
    }
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $lane_spef
    }
    set parasitics "from $top_spef, and $lane_spef for [join $partitions {, }]"
    set design "$top_netlist with $lane_netlist at $corner in $mode mode, parasitics $parasitics"
}

# the mode's constraints with the built trees
set ::clock_tree_built 1
read_sdc $root/constraints/[expr {$level eq "hierarchy" ? "ilkn_rx" : $level}].$mode.sdc
if {[string match from* $parasitics]} {
    set bare [unannotated]
    judge [expr {[llength $bare] == 0}] parasitics "[llength $bare] drivers of loaded nets without parasitics[examples $bare], $parasitics"
}
puts "design: $design"
