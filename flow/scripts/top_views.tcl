set ::writing_timing_model 1
source flow/scripts/load.tcl
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
set view [dict get {SS slow TT typical FF fast} $corner]
read_liberty build/ilkn_lane/ilkn_lane_$view.lib
read_db build/ilkn_rx/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
read_spef build/ilkn_rx/6_final.spef

# one corner a session, since a view written with several loaded takes the slow clock-to-output
write_timing_model -library_name ilkn_rx_$view build/ilkn_rx/ilkn_rx_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef build/ilkn_rx/ilkn_rx.lef
}
