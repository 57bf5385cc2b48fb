# the top with the first 256x128 macro of bank 0 moved up by half an M4 track pitch (0.024 um), so
# that its pins lie between two tracks
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set macro [$block findInst {u_buffer.g_data\[0\].u_data_ram.u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + round(0.024 * $micron)}]
$macro setPlacementStatus FIRM

write_db $::env(BAD_ODB)
