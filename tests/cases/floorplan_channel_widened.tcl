# the top with the last partition moved 10 um to the right, so that its channel to lane 6 is 14 um
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set partition [$block findInst u_lane7]
if {$partition eq "NULL"} {
    puts "no u_lane7 in $::env(GOOD_ODB)"
    exit 1
}
lassign [$partition getLocation] x y
set status [$partition getPlacementStatus]
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 10 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
$partition setPlacementStatus $status
puts "u_lane7 moved from ($x, $y) to ([lindex [$partition getLocation] 0], $y)"

write_db $::env(BAD_ODB)
