# the partition with one gearbox register clocked straight from the rx_clk pin, off the tree, as a
# clock pin left on the root net by an edit would be
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set register ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match u_gearbox.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    puts "no gearbox register in $::env(GOOD_ODB)"
    exit 1
}
set clock_pin [$register findITerm CLK]
set root [[$block findBTerm rx_clk] getNet]
puts "[$register getName]/CLK moved from [[$clock_pin getNet] getName] to [$root getName]"
$clock_pin disconnect
$clock_pin connect $root

write_db $::env(BAD_ODB)
