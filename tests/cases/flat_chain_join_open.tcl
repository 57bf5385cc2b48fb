# the top's netlist with the first chain's join from lane 0 into lane 1 left open: lane 1's
# scan_in[0] is on a net that nothing drives, as a stitching edit that dropped a load would leave it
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
if {![regsub {(\.scan_in\(\{[^\}]*,\s*)([^,\}]+)(\}\))} $instance {\1scan_join_open\3} instance]} {
    puts "u_lane1 has no scan_in bus in $::env(GOOD_NETLIST)"
    exit 1
}
puts "u_lane1/scan_in\[0\] moved to the undriven net scan_join_open"
set text [string replace $text $start $end "wire scan_join_open;\n $instance"]

set file [open $::env(BAD_NETLIST) w]
puts -nonewline $file $text
close $file
