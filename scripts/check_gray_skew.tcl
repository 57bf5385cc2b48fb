# usage: LEVEL=ilkn_lane ODB=path [SPEF=path] openroad -exit -no_init scripts/check_gray_skew.tcl
#        LEVEL=hierarchy TOP_NETLIST=path LANE_NETLIST=path TOP_SPEF=path LANE_SPEF=path sta -exit scripts/check_gray_skew.tcl
set check_name check_gray_skew
source [file join [file dirname [info script]] load_timing.tcl]

# specification's figure, in ps
set max_bit_skew 100.0

# latest arrival at a pin of any path that a clock starts, data or clock, from that clock's edge
proc arrival {pin clock_name is_clock} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) (\(clock (?:prop|ideal)\))?} [$path tag] -> clock edge mark]} continue
            if {$clock ne $clock_name || ($mark ne "") != $is_clock} continue
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
            set found [expr {$found eq "" ? $time : max($found, $time)}]
        }
        $paths finish
    }
    return $found
}

proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

# clocks whose data or clock edges reach a pin
proc clocks_at {pin is_clock} {
    set found {}
    foreach clock [all_clocks] {
        if {[arrival $pin [get_name $clock] $is_clock] ne ""} {
            lappend found [get_name $clock]
        }
    }
    return $found
}

# registers that drive a pin, through buffers and logic
proc launchers {pin depth} {
    global registers
    set found {}
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[get_property $driver is_hierarchical]} continue
        set cell [get_cells -of_objects $driver]
        if {[dict exists $registers [get_full_name $cell]]} {
            lappend found [get_full_name $cell]
        } elseif {$depth > 0} {
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                lappend found {*}[launchers $input [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# first synchronizer stages by bus
# every cdc_sync wrapper holds one stage1 register a bit; a bus is a wrapper of more than one bit
sta::worst_slack_cmd max
set buses {}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
    if {[regexp {^(.*)\.stage1\[(\d+)\]} [get_full_name $cell] -> bus bit]} {
        dict set buses $bus $bit $cell
    }
}

# a bus is a Gray bus when every bit is launched from a register of a Gray count
set gray 0
dict for {bus bits} $buses {
    set launchers {}
    set times {}
    set launch_clocks {}
    set capture_clocks {}
    dict for {bit cell} $bits {
        set data [pin_of $cell D]
        set clock_pin [pin_of $cell CLK]
        lappend launchers {*}[launchers $data 8]
        set capture [clocks_at $clock_pin 1]
        set launch [lmap clock [clocks_at $data 0] {expr {$clock in $capture ? [continue] : $clock}}]
        lappend capture_clocks {*}$capture
        lappend launch_clocks {*}$launch
        if {[llength $capture] != 1 || [llength $launch] != 1} continue
        set launched [arrival $data [lindex $launch 0] 0]
        set captured [arrival $clock_pin [lindex $capture 0] 1]
        dict set times $bit [expr {$launched - $captured}]
    }
    set launchers [lsort -unique $launchers]
    set non_gray [lmap name $launchers {expr {[string match -nocase *gray* $name] ? [continue] : $name}}]
    if {[llength $non_gray]} {
        note "bus $bus" "[dict size $bits] bits launched from [llength $launchers] registers, not a Gray count[examples $non_gray]"
        continue
    }
    incr gray
    set launch_clocks [lsort -unique $launch_clocks]
    set capture_clocks [lsort -unique $capture_clocks]
    if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1 || [dict size $times] != [dict size $bits]} {
        judge 0 "gray $bus" "can't be measured: launched by {$launch_clocks}, captured by {$capture_clocks}, [dict size $times] of [dict size $bits] bits timed"
        continue
    }

    # each bit's data arrival against its own first stage's clock arrival
    set order [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $order 0 1] earliest_bit earliest
    lassign [lrange $order end-1 end] latest_bit latest
    set skew [ps [expr {$latest - $earliest}]]
    judge [expr {$skew <= $max_bit_skew}] "gray $bus" \
        [format "%s ps bit to bit (at most %.0f), %d bits from %s to %s, bit %s latest, bit %s earliest" \
            $skew $max_bit_skew [dict size $bits] $launch_clocks $capture_clocks $latest_bit $earliest_bit]
}
judge [expr {$gray > 0}] "gray buses" "$gray Gray buses found among [dict size $buses] synchronizer buses"

finish
