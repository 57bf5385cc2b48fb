source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_db build/ilkn_lane/6_grt.odb
set ::clock_tree_built 1
read_sdc constraints/ilkn_lane.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layers_from_config ilkn_lane

# detailed routing
# the kit's technology has no antenna rules, so no diodes are planned; the check below reports on it
detailed_route -output_drc build/ilkn_lane/7_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file build/ilkn_lane/7_antennas.rpt

write_db build/ilkn_lane/6_route.odb
