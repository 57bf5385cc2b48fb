source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
read_liberty build/ilkn_lane/ilkn_lane_slow.lib
read_db build/ilkn_rx/6_grt.odb
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layers_from_config ilkn_rx

# detailed routing
# the kit's technology has no antenna rules, so no diodes are planned; the check below reports on it
# the iteration limit is the stock 64 unless make passes TOP_DROUTE_END_ITER, and a report is written
# after every iteration (7_route_drc.rpt-N.rpt), so that a long run can be followed where it stands
set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 64}]
detailed_route -output_drc build/ilkn_rx/7_route_drc.rpt -droute_end_iter $end_iter \
    -drc_report_iter_step 1 -verbose 1
check_antennas -report_file build/ilkn_rx/7_antennas.rpt

write_db build/ilkn_rx/6_route.odb
