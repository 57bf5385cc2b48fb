source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_db build/ilkn_rx/6_route.odb
set_layers_from_config ilkn_rx
set block [ord::get_db_block]

# violations left at the iteration cap
set report [open build/ilkn_rx/7_route_drc.rpt]
set violations 0
set names {}
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend names $name
            }
        }
    }
}
close $report

# pins that an earlier attempt found without an access point beside the old wires (DRT-1231); their
# nets lose their wires too, as the router then reaches them afresh
set stuck_pins {}
if {[file exists build/ilkn_rx/route_clean_pins.txt]} {
    set file [open build/ilkn_rx/route_clean_pins.txt]
    set stuck_pins [split [string trim [read $file]] "\n"]
    close $file
}
foreach pin_name $stuck_pins {
    if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
        error "unreadable pin '$pin_name' in build/ilkn_rx/route_clean_pins.txt"
    }
    # the log may give the name with or without the escapes of its brackets
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
        error "pin $pin_name of an earlier attempt not found"
    }
    set net [[$inst findITerm $mterm_name] getNet]
    if {$net ne "NULL"} {
        lappend names [$net getName]
    }
}

# the violations' signal nets are routed again in the guides that global routing left
set rerouted {}
foreach name [lsort -unique $names] {
    # the router's report gives bus names without the escapes of their brackets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name of a routing violation not found"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend rerouted $net
}
puts "violations left by detailed routing: $violations, signal nets routed again: [llength $rerouted]"
if {$violations > 0} {
    if {![llength $rerouted]} {
        error "the $violations violations left by detailed routing involve supply nets alone"
    }
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc build/ilkn_rx/7_route_clean_drc.rpt -droute_end_iter 16 -verbose 1
}

write_db build/ilkn_rx/6_route_clean.odb
