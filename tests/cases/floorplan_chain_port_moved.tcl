# the top with scan_out[2], one of the partitions' chain outputs, exchanged with scan_out[6] on the
# right edge, some 150 um from lane 7's chain ends
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

proc pin_box {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set near [pin_box {scan_out[2]}]
set far [pin_box {scan_out[6]}]
foreach {name box} [list {scan_out[2]} $far {scan_out[6]} $near] {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$box
    $bpin setPlacementStatus PLACED
}

write_db $::env(BAD_ODB)
