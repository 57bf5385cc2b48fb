# extraction of a routed top in a session of its own, since extract_parasitics rewrites the wires of
# the session it runs in; the ECO round reads the SPEF with the database it came from
set odb [expr {[info exists ::env(EXTRACT_ODB)] ? $::env(EXTRACT_ODB) : "build/ilkn_rx/6_route.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "build/ilkn_rx/6_route.spef"}]
read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
