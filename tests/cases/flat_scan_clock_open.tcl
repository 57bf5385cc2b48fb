# the top's netlist with lane 1's scan_clk pin on a net that nothing drives, as a clock left open
# between the partition and the top's scan clock buffers would be
set file [open $::env(GOOD_NETLIST)]
set text [read $file]
close $file

set start [string first "ilkn_lane u_lane1 (" $text]
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} {
    puts "no instance u_lane1 in $::env(GOOD_NETLIST)"
    exit 1
}
set instance [string range $text $start $end]
if {![regsub {\.scan_clk\(([^)]*)\)} $instance {.scan_clk(scan_clk_open)} instance]} {
    puts "u_lane1 has no scan_clk connection in $::env(GOOD_NETLIST)"
    exit 1
}
puts "u_lane1/scan_clk moved to the undriven net scan_clk_open"
set text [string replace $text $start $end "wire scan_clk_open;\n $instance"]

set file [open $::env(BAD_NETLIST) w]
puts -nonewline $file $text
close $file
