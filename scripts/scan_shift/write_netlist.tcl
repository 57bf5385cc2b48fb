source flow/scripts/load.tcl
read_db $::env(SCAN_ODB)

# physical cells (taps, fillers, decaps) have no signal pins and no simulation model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
