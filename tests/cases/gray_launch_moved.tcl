# the partition with the register that launches bit 0 of the write pointer's Gray count moved to the
# core's far corner, so that bit's clock and data both arrive late at the read side's synchronizer
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
    if {[regexp {^u_eb_write\.write_gray\\?\[0\\?\]} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    puts "no register of write_gray\[0\] in $::env(GOOD_ODB)"
    exit 1
}
set core [$block getCoreArea]
lassign [$register getLocation] x y
set far_x [expr {$x - [$core xMin] < [$core xMax] - $x ? [$core xMax] - [[$register getMaster] getWidth] : [$core xMin]}]
set far_y [expr {$y - [$core yMin] < [$core yMax] - $y ? [$core yMax] - [[$register getMaster] getHeight] : [$core yMin]}]
$register setLocation $far_x $far_y
puts "[$register getName] moved from ($x, $y) to ($far_x, $far_y)"

write_db $::env(BAD_ODB)
