# usage: LEVEL=ilkn_lane|ilkn_rx ODB=path openroad -exit -no_init scripts/check_floorplan.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set failed 0

proc judge {passed item figure} {
    global failed
    if {$passed} {
        puts "PASS $item: $figure"
    } else {
        puts "FAIL $item: $figure"
        incr failed
    }
}

proc finish {} {
    global failed
    puts "check_floorplan: $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# a few names after a count, or nothing
proc examples {names} {
    return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# area of the part of a region that a list of boxes covers, on the grid of their edges
proc covered_area {region boxes} {
    set clipped {}
    foreach box $boxes {
        if {[overlap $region $box]} {
            lappend clipped [clip $region $box]
        }
    }
    set xs [lsort -integer -unique [concat [lmap b $clipped {lindex $b 0}] [lmap b $clipped {lindex $b 2}]]]
    set ys [lsort -integer -unique [concat [lmap b $clipped {lindex $b 1}] [lmap b $clipped {lindex $b 3}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
            foreach box $clipped {
                if {[overlap $cell $box]} {
                    set area [expr {$area + double([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
                    break
                }
            }
        }
    }
    return $area
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# side of the die that a port's pin lies on: bottom, top, left, right, inside or unplaced
proc pin_side {bterm die} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        return unplaced
    }
    set box [lindex $boxes 0]
    lassign $die x0 y0 x1 y1
    if {[$box yMin] == $y0} { return bottom }
    if {[$box yMax] == $y1} { return top }
    if {[$box xMin] == $x0} { return left }
    if {[$box xMax] == $x1} { return right }
    return inside
}

proc pin_center_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc bus_index {name} {
    return [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
}

# settings of a config.mk: NAME = value, with or without export, continuation lines joined
proc read_config {path} {
    set settings {}
    set unparsed {}
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?|:)?=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        } else {
            lappend unparsed $line
        }
    }
    return [list $settings $unparsed]
}

# arguments
foreach name {LEVEL ODB} {
    if {![info exists ::env($name)]} {
        puts "FAIL arguments: $name is not set"
        incr failed
        finish
    }
}
set level $::env(LEVEL)
set odb $::env(ODB)
if {$level ni {ilkn_lane ilkn_rx}} {
    judge 0 arguments "unknown level $level"
    finish
}
if {![file readable $odb]} {
    judge 0 database "$odb is missing"
    finish
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
judge [expr {[$block getName] eq $level}] database "$odb holds [$block getName]"
if {[$block getName] ne $level} {
    finish
}
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
set micron [$tech getDbUnitsPerMicron]

# specification's figures
set target_utilization [dict create ilkn_lane 0.57 ilkn_rx 0.52]
# a placed database is held within two points of the target, since the outline is set from the
# first placed design and later runs move the repair buffers
set utilization_tolerance 0.02
set max_channel 12.0
set corridor_height 70.0
set top_layer [dict create ilkn_lane M6 ilkn_rx M7]
set chain_count [dict create ilkn_lane 4 ilkn_rx 8]

# instances by kind
set std_cells {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ilkn_lane"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[string match CORE* [$master getType]]} {
        lappend std_cells $inst
    }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]

# notch
# the notch is the hard placement blockage in the top left corner of the die
set notch {}
foreach blockage [$block getBlockages] {
    set box [box_list [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $box 0] == [lindex $die 0] && [lindex $box 3] == [lindex $die 3]} {
        set notch $box
    }
}

# utilization
# the top's core leaves out the notch and the partitions' footprints
set cell_area 0.0
foreach inst $std_cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set sram_area 0.0
foreach inst $srams {
    set sram_area [expr {$sram_area + [area [clip [box_list [$inst getBBox]] $core]]}]
}
set partition_area 0.0
foreach inst $partitions {
    set partition_area [expr {$partition_area + [area [clip [box_list [$inst getBBox]] $core]]}]
}
set notch_area [expr {$notch ne "" && [overlap $notch $core] ? [area [clip $notch $core]] : 0.0}]
set free_area [expr {[area $core] - $notch_area - $partition_area}]
set target [dict get $target_utilization $level]
if {$free_area <= 0} {
    judge 0 utilization "no core area outside the partitions and the notch"
} else {
    set utilization [expr {($cell_area + $sram_area) / $free_area}]
    set figure [format "%.1f%% (target %.0f%% +-%.0f)" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
    if {$level eq "ilkn_lane"} {
        append figure [format ", cells %.0f um2 over a core of %.0f um2" [expr {$cell_area / $micron / $micron}] [expr {[area $core] / $micron / $micron}]]
    } else {
        append figure [format ", cells %.0f um2 and SRAMs %.0f um2 over a core of %.0f um2 less the notch (%.0f um2) and the partitions (%.0f um2)" \
            [expr {$cell_area / $micron / $micron}] [expr {$sram_area / $micron / $micron}] [expr {[area $core] / $micron / $micron}] \
            [expr {$notch_area / $micron / $micron}] [expr {$partition_area / $micron / $micron}]]
    }
    judge [expr {abs($utilization - $target) <= $utilization_tolerance}] utilization $figure
}

# routing layers
set config [file join $root flow $level config.mk]
set limit [dict get $top_layer $level]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
if {![file readable $config]} {
    judge 0 "routing layer setting" "$config is missing"
} else {
    lassign [read_config $config] settings unparsed
    judge [expr {[llength $unparsed] == 0}] "config lines" \
        "[llength $unparsed] unparsed lines in flow/$level/config.mk[examples $unparsed]"
    if {[dict exists $settings MAX_ROUTING_LAYER]} {
        set value [dict get $settings MAX_ROUTING_LAYER]
        judge [expr {$value eq $limit}] "routing layer setting" "MAX_ROUTING_LAYER = $value in flow/$level/config.mk, $limit specified"
    } else {
        judge 0 "routing layer setting" "MAX_ROUTING_LAYER is not set in flow/$level/config.mk, $limit specified"
    }
}
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit_level} {
                lappend above "[$net getName] wire on [$layer getName]"
            }
        }
    }
}
judge [expr {[llength $above] == 0}] "layers in use" \
    "[llength $above] pins or grid wires above $limit[examples [lsort -unique $above]]"

# pins
# each port is held to its side; bus bits that must keep an order are checked from left to right
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    dict set sides [$bterm getName] [pin_side $bterm $die]
}
if {$level eq "ilkn_lane"} {
    set groups {
        {bottom {rx_data* rx_clk rx_rst_n} "SerDes ports"}
        {top {core_clk core_rst rd_pop rd_data* lane_* cfg_*} "core_clk ports"}
        {side {scan_clk scan_en test_mode scan_in* scan_out*} "scan ports"}
    }
} else {
    set leg_right [expr {[llength $partitions] ? [lindex [box_list [[lindex $partitions end] getBBox]] 2] : [lindex $die 2]}]
    set groups {
        {leg_bottom {rx_data* rx_clk* rx_rst_n*} "SerDes ports"}
        {short_top {pkt_*} "output bus"}
        {outer {core_clk core_rst_n} "chip clock and reset"}
        {outer {tx_*} "transmitter ports"}
        {outer {axi_*} "AXI4-Lite ports"}
        {outer {cfg_phase} "cfg_phase"}
        {chain_ends {scan_out\\[0\\] scan_out\\[1\\] scan_out\\[2\\] scan_out\\[3\\]} "partitions' chain outputs"}
        {outer {scan_clk scan_en test_mode scan_in* scan_out*} "test ports"}
    }
}
set edge_names [dict create bottom "bottom edge" top "top edge" side "side edges" \
    leg_bottom "bottom edge of the long leg" short_top "top edge of the short leg" outer "outer side of the short leg" \
    chain_ends "bottom edge within 10 um right of the last partition"]
set claimed {}
foreach group $groups {
    lassign $group place patterns title
    set count 0
    set wrong {}
    foreach name [dict keys $sides] {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || $name in $claimed} continue
        lappend claimed $name
        incr count
        set side [dict get $sides $name]
        switch $place {
            side { set ok [expr {$side in {left right}}] }
            leg_bottom { set ok [expr {$side eq "bottom" && [pin_center_x [$block findBTerm $name]] < $leg_right}] }
            short_top { set ok [expr {$side eq "top" && [pin_center_x [$block findBTerm $name]] > $leg_right}] }
            outer { set ok [expr {$side eq "right"}] }
            chain_ends {
                set x [pin_center_x [$block findBTerm $name]]
                set ok [expr {$side eq "bottom" && $x > $leg_right && $x < $leg_right + 10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
            }
            default { set ok [expr {$side eq $place}] }
        }
        if {!$ok} {
            lappend wrong "$name ($side)"
        }
    }
    judge [expr {$count > 0 && [llength $wrong] == 0}] "pins $title" \
        "[expr {$count - [llength $wrong]}] of $count on the [dict get $edge_names $place][examples $wrong]"
}
set strays [lmap name [dict keys $sides] { expr {$name in $claimed ? [continue] : $name} }]
judge [expr {[llength $strays] == 0}] "pins assigned" "[llength $strays] ports outside every interface[examples $strays]"

# SerDes bit order: bit 0 at the left, and at the top no lane's pins among another lane's
set serdes [lsort -integer -index 0 [lmap name [dict keys $sides] {
    expr {[string match rx_data* $name] ? [list [bus_index $name] [pin_center_x [$block findBTerm $name]]] : [continue]}
}]]
set disorder 0
for {set i 1} {$i < [llength $serdes]} {incr i} {
    if {[lindex $serdes $i 1] <= [lindex $serdes [expr {$i - 1}] 1]} {
        incr disorder
    }
}
judge [expr {[llength $serdes] > 0 && $disorder == 0}] "pins rx_data order" \
    "[llength $serdes] bits, $disorder out of order from bit 0 at the left"
if {$level eq "ilkn_rx"} {
    set spans {}
    foreach name [dict keys $sides] {
        if {[regexp {^rx_data\[(\d+)\]$} $name -> bit]} {
            set lane [expr {$bit / 32}]
        } elseif {![regexp {^rx_(?:clk|rst_n)\[(\d+)\]$} $name -> lane]} {
            continue
        }
        set x [pin_center_x [$block findBTerm $name]]
        if {![dict exists $spans $lane]} {
            dict set spans $lane [list $x $x]
        }
        lassign [dict get $spans $lane] low high
        dict set spans $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
    set interleaved 0
    for {set lane 1} {$lane < 8} {incr lane} {
        if {![dict exists $spans $lane] || ![dict exists $spans [expr {$lane - 1}]] ||
            [lindex [dict get $spans $lane] 0] <= [lindex [dict get $spans [expr {$lane - 1}]] 1]} {
            incr interleaved
        }
    }
    judge [expr {$interleaved == 0}] "pins lane order" "$interleaved of 7 lane boundaries with pins of two lanes mixed or missing"
}

# partition corridor
# the partition keeps its own signals off M6 in its upper 70 um: no signal pin or special wire
# there, and a routing blockage on M6 over the whole corridor, which the abstract leaves out
if {$level eq "ilkn_lane"} {
    set m6 [$tech findLayer M6]
    set corridor [list [lindex $die 0] [expr {[lindex $die 3] - round($corridor_height * $micron)}] [lindex $die 2] [lindex $die 3]]
    set intruders {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m6 && [overlap [box_list $box] $corridor]} {
                    lappend intruders [$bterm getName]
                }
            }
        }
    }
    judge [expr {[llength $intruders] == 0}] "corridor pins" "[llength $intruders] signal pins on M6 in the upper 70 um[examples $intruders]"
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $m6 && [overlap [box_list $wire] $corridor]} {
                    incr wired
                }
            }
        }
    }
    set macro_shapes 0
    foreach inst [concat $srams $partitions] {
        if {[overlap [box_list [$inst getBBox]] $corridor]} {
            incr macro_shapes
        }
    }
    judge [expr {$wired == 0 && $macro_shapes == 0}] "corridor wires" "$wired signal wires on M6 and $macro_shapes macros in the upper 70 um"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6} {
            lappend blocked [box_list $box]
        }
    }
    set share [expr {[covered_area $corridor $blocked] / [area $corridor]}]
    judge [expr {$share >= 0.9999}] "corridor blockage" [format "%.1f%% of the upper 70 um blocked on M6 for the partition's own routing" [expr {100 * $share}]]
}

# partition abstract as the top sees it
# an M6 obstruction in the corridor is allowed only over the supply straps, with their spacing
if {$level eq "ilkn_rx"} {
    set lane_master [[ord::get_db] findMaster ilkn_lane]
    if {$lane_master eq "NULL"} {
        judge 0 "corridor in abstract" "no ilkn_lane master in the database"
    } else {
        set m6 [$tech findLayer M6]
        set corridor [list 0 [expr {[$lane_master getHeight] - round($corridor_height * $micron)}] [$lane_master getWidth] [$lane_master getHeight]]
        set supply {}
        foreach mterm [$lane_master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m6} {
                        lassign [box_list $box] x0 y0 x1 y1
                        lappend supply [list [expr {$x0 - 100}] [expr {$y0 - 100}] [expr {$x1 + 100}] [expr {$y1 + 100}]]
                    }
                }
            }
        }
        set signal_pins 0
        foreach mterm [$lane_master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m6 && [overlap [box_list $box] $corridor]} {
                        incr signal_pins
                    }
                }
            }
        }
        set foreign 0.0
        set obstructions 0
        foreach box [$lane_master getObstructions] {
            if {[$box getTechLayer] ne $m6 || ![overlap [box_list $box] $corridor]} continue
            incr obstructions
            set part [clip [box_list $box] $corridor]
            set foreign [expr {$foreign + [area $part] - [covered_area $part $supply]}]
        }
        judge [expr {$signal_pins == 0 && $foreign == 0}] "corridor in abstract" \
            [format "%d M6 obstructions in the upper 70 um, %.2f um2 of them off the supply straps, %d signal pins on M6" \
                $obstructions [expr {$foreign / $micron / $micron}] $signal_pins]
    }
}

# notch keep-out
# the notch spans the whole long leg; it is blocked on every layer that the top routes on, holds no row, cell or grid wire, and the
# partitions lie below it
if {$level eq "ilkn_rx"} {
    set leg_top [lindex [lsort -integer [concat 0 [lmap inst $partitions {lindex [box_list [$inst getBBox]] 3}]]] end]
    if {$notch eq ""} {
        judge 0 "notch" "no placement blockage in the top left corner of the die"
    } else {
        lassign $notch x0 y0 x1 y1
        judge [expr {$x1 >= $leg_right && $y0 >= $leg_top}] "notch" \
            [format "%.2f x %.2f um from (%.2f, %.2f), long leg to x %.2f, partitions to y %.2f" \
                [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0] [um $leg_right] [um $leg_top]]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $limit_level} continue
            set blocked {}
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] eq $layer} {
                    lappend blocked [box_list $box]
                }
            }
            set share [expr {[covered_area $notch $blocked] / [area $notch]}]
            judge [expr {$share >= 0.9999}] "notch [$layer getName]" [format "%.1f%% blocked" [expr {100 * $share}]]
        }
        set rows 0
        foreach row [$block getRows] {
            if {[overlap [box_list [$row getBBox]] $notch]} {
                incr rows
            }
        }
        set cells 0
        foreach inst [$block getInsts] {
            if {[$inst isPlaced] && [overlap [box_list [$inst getBBox]] $notch]} {
                incr cells
            }
        }
        set grid 0
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[overlap [box_list $wire] $notch]} {
                        incr grid
                    }
                }
            }
        }
        judge [expr {$rows == 0 && $cells == 0 && $grid == 0}] "notch contents" "$rows rows, $cells cells, $grid grid shapes"
    }
}

# partitions and channels
if {$level eq "ilkn_rx"} {
    set names [lmap inst $partitions {$inst getName}]
    set expected [lmap i {0 1 2 3 4 5 6 7} {string cat u_lane $i}]
    judge [expr {$names eq $expected}] "partition order" "left to right: $names"
    set rows [lsort -unique [lmap inst $partitions {lindex [$inst getLocation] 1}]]
    judge [expr {[llength $rows] == 1}] "partition row" "[llength $partitions] partitions at [llength $rows] heights"
    for {set i 1} {$i < [llength $partitions]} {incr i} {
        set left [lindex $partitions [expr {$i - 1}]]
        set right [lindex $partitions $i]
        set gap [um [expr {[lindex [box_list [$right getBBox]] 0] - [lindex [box_list [$left getBBox]] 2]}]]
        judge [expr {$gap >= 0 && $gap <= $max_channel}] "channel [$left getName] [$right getName]" \
            [format "%.2f um (at most %.0f)" $gap $max_channel]
    }
}

# macro orientation
# pins face the side where the signal pins sit after orientation; in each bank row, a macro with
# pins on the right and the next one with pins on the left, mirror images, make a pair
proc pin_face {inst} {
    set box [box_list [$inst getBBox]]
    set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [box_list [$iterm getBBox]] x0 y0 x1 y1
        set sum [expr {$sum + ($x0 + $x1) / 2.0}]
        incr count
    }
    return [expr {$count == 0 ? "none" : ($sum / $count < $middle ? "left" : "right")}]
}
if {$level eq "ilkn_rx"} {
    set data_rams [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [lmap inst $srams {expr {[string match *256x128 [[$inst getMaster] getName]] ? $inst : [continue]}}]]
    set side_rams [lmap inst $srams {expr {[string match *256x34 [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set banks {}
    foreach inst $data_rams {
        dict lappend banks [lindex [$inst getLocation] 1] $inst
    }
    set bank_rows [lsort -integer [dict keys $banks]]
    judge [expr {[llength $data_rams] == 8 && [llength $bank_rows] == 2 &&
        [llength [dict get $banks [lindex $bank_rows 0]]] == 4}] "macro banks" \
        "[llength $data_rams] 256x128 macros in [llength $bank_rows] rows"
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    set paired {}
    foreach y $bank_rows {
        set row [dict get $banks $y]
        for {set i 0} {$i < [llength $row] - 1} {incr i} {
            set left [lindex $row $i]
            set right [lindex $row [expr {$i + 1}]]
            if {[pin_face $left] ne "right" || [pin_face $right] ne "left"} continue
            set gap [um [expr {[lindex [box_list [$right getBBox]] 0] - [lindex [box_list [$left getBBox]] 2]}]]
            set mirrored [expr {[dict get $mirror [$left getOrient]] eq [$right getOrient]}]
            judge [expr {$mirrored && $gap > 0}] "macro pair [$left getName] [$right getName]" \
                [format "%s and %s, pins facing across a %.2f um channel" [$left getOrient] [$right getOrient] $gap]
            lappend paired $left $right
            incr i
        }
    }
    set single [lmap inst $data_rams {expr {$inst in $paired ? [continue] : "[$inst getName] ([$inst getOrient], pins [pin_face $inst])"}}]
    judge [expr {[llength $single] == 0}] "macro pairing" "[llength $single] of [llength $data_rams] 256x128 macros outside a facing pair[examples $single]"
    set beside 0
    foreach inst $side_rams {
        lassign [box_list [$inst getBBox]] x0 y0 x1 y1
        foreach y $bank_rows {
            set row_box [box_list [[lindex [dict get $banks $y] 0] getBBox]]
            if {$y0 >= [lindex $row_box 1] && $y0 < [lindex $row_box 3]} {
                incr beside
                break
            }
        }
    }
    judge [expr {[llength $side_rams] == 2 && $beside == 2}] "sideband macros" "$beside of [llength $side_rams] 256x34 macros in a bank's row"

    # the macros' pins are horizontal M4 bars, which the router reaches only when each lies on an
    # M4 track
    set block [ord::get_db_block]
    set m4 [[ord::get_db_tech] findLayer M4]
    set grid [$block findTrackGrid $m4]
    set tracks [dict create]
    foreach y [$grid getGridY] {
        dict set tracks $y 1
    }
    set off_track {}
    set pins 0
    foreach inst $srams {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            incr pins
            lassign [box_list [$iterm getBBox]] x0 y0 x1 y1
            if {($y0 + $y1) % 2 != 0 || ![dict exists $tracks [expr {($y0 + $y1) / 2}]]} {
                lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    judge [expr {$pins > 0 && [llength $off_track] == 0}] "macro pins on tracks" \
        "[llength $off_track] of $pins SRAM signal pins off the M4 tracks[examples $off_track]"
}

# scan
# the reset synchronizers' flops have an asynchronous reset, no scan twin, and stay off the chains
set flops 0
set scan_flops 0
set synchronizer_flops 0
set stitched 0
foreach inst $std_cells {
    set name [[$inst getMaster] getName]
    if {[string match DFFASR* $name]} {
        incr synchronizer_flops
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        incr flops
        if {[string match SDF* $name]} {
            incr scan_flops
            if {[[$inst findITerm SI] getNet] ne "NULL"} {
                incr stitched
            }
        }
    }
}
judge [expr {$flops > 0 && $scan_flops == $flops}] "scan flops" \
    "$scan_flops of $flops flops are scan flops, $synchronizer_flops reset synchronizer flops left out"

# chains
# each chain is followed from its scan_in port to a scan_out port through scan flops (SI to QN),
# lockup latches (D to Q) and the partitions' chains of the same index, taken as given. Repair
# shares and splits scan nets with the function, so from each element's output every buffer and
# inverter is followed, and exactly one scan input must be reached
proc next_elements {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list end [$bterm getName] NULL]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$master eq "ilkn_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list partition $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
            } elseif {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst [[$inst findITerm QN] getNet]]
            } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
                lappend found [list latch $inst [[$inst findITerm Q] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc element_name {kind element} {
    return [expr {$kind eq "end" ? $element : [$element getName]}]
}

set complete 0
set on_chain {}
set expected_chains [dict get $chain_count $level]
for {set index 0} {$index < $expected_chains} {incr index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL"} {
        judge 0 "chain $index" "no port scan_in\[$index\]"
        continue
    }
    set net [$start getNet]
    set counts [dict create flop 0 latch 0 partition 0]
    set end ""
    set fault ""
    set visited {}
    while {$end eq "" && $fault eq ""} {
        set found [expr {$net eq "NULL" ? {} : [next_elements $net]}]
        if {[llength $found] == 0} {
            set fault "reaches no scan input or scan_out[expr {$net eq "NULL" ? "" : " from net [$net getName]"}]"
            break
        }
        if {[llength $found] > 1} {
            set fault "forks into [llength $found] scan inputs from net [$net getName][examples [lmap entry $found {element_name {*}[lrange $entry 0 1]}]]"
            break
        }
        lassign [lindex $found 0] kind element net
        if {$kind eq "end"} {
            set end $element
        } elseif {[dict exists $visited $element]} {
            set fault "returns to [$element getName]"
        } else {
            dict set visited $element 1
            dict incr counts $kind
            if {$kind eq "flop"} {
                dict incr on_chain $element
            }
        }
    }
    set through [format "%d scan flops, %d lockup latches and %d partitions" \
        [dict get $counts flop] [dict get $counts latch] [dict get $counts partition]]
    if {$end eq "scan_out\[$index\]"} {
        incr complete
        judge [expr {[dict get $counts flop] + [dict get $counts partition] > 0}] "chain $index" "scan_in\[$index\] to $end through $through"
    } elseif {$end ne ""} {
        judge 0 "chain $index" "scan_in\[$index\] ends on $end through $through"
    } else {
        judge 0 "chain $index" "scan_in\[$index\] $fault after $through"
    }
}
set chained [dict size $on_chain]
set twice [llength [lmap {flop count} $on_chain {expr {$count > 1 ? $flop : [continue]}}]]
set reason [expr {$stitched == 0 ? ", no scan flop has SI connected: the flow has no stitching stage yet" : ""}]
judge [expr {$complete == $expected_chains && $chained == $scan_flops && $twice == 0 && $scan_flops > 0}] "chain coverage" \
    "$complete of $expected_chains chains complete, $chained of $scan_flops scan flops on a chain, $twice on two$reason"

finish
