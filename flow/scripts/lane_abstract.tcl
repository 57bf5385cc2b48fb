set ::writing_timing_model 1
source flow/scripts/load.tcl
read_db build/ilkn_lane/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/ilkn_lane.func.sdc
read_spef build/ilkn_lane/6_final.spef

# the corridor's blockage is the partition's own rule; the top routes through it
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# one corner a session, since a view written with several loaded takes the slow clock-to-output
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ilkn_lane_$view build/ilkn_lane/ilkn_lane_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef build/ilkn_lane/ilkn_lane.lef
}
