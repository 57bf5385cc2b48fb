# synthesis tied each scan_out low through a buffer; stitching moves the port to the chain's last
# flop and leaves the tie and buffer on a net that keeps the port's name, which a written netlist
# would join to the port again, so those cells and nets are taken out
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        set driver [$iterm getInst]
    }
    set removed 0
    if {$driver ne ""} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        incr removed
        foreach input $inputs {
            incr removed [remove_unloaded $input]
        }
    }
    odb::dbNet_destroy $net
    return $removed
}

proc remove_dead_port_drivers {block} {
    set removed 0
    foreach net [$block getNets] {
        set port [$block findBTerm [$net getName]]
        if {$port ne "NULL" && [$port getNet] ne $net && [$net getSigType] eq "SIGNAL"} {
            incr removed [remove_unloaded $net]
        }
    }
    return $removed
}
