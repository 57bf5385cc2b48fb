# the partition with unconnected buffers added until they cover a tenth of its core, as spare cells
# that were never counted in the outline would
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

set core [$block getCoreArea]
set target [expr {0.1 * ([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil($target / $area))}]
for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master "spare_buffer_$i"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "$count buffers added"

write_db $::env(BAD_ODB)
