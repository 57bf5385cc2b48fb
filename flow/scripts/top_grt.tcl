source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
read_liberty build/ilkn_lane/ilkn_lane_slow.lib
read_db build/ilkn_rx/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_layers_from_config ilkn_rx
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# global route
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file build/ilkn_rx/6_grt_congestion.rpt -verbose

# repair on the routes, scan_en free as before
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect
global_route -start_incremental
puts "cells moved out of the notch: [move_out_of_notch $block]"
detailed_placement -max_displacement {2000 600}
global_route -end_incremental -congestion_report_file build/ilkn_rx/6_grt_congestion_repair.rpt
check_placement -verbose

write_db build/ilkn_rx/6_grt.odb
estimate_parasitics -global_routing
set ::global_route_parasitics 1
report_clock_skew
source flow/scripts/report_timing.tcl
report_checks -through [get_pins {u_lane0/rd_data[*]}] -fields {slew cap fanout} -digits 1
