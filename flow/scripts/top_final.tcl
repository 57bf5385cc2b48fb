source flow/scripts/load.tcl
source flow/scripts/procs.tcl
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x34.lib
read_liberty build/ilkn_lane/ilkn_lane_slow.lib
read_db build/ilkn_rx/6_eco_route_all.odb
set ::clock_tree_built 1
read_sdc constraints/ilkn_rx.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layers_from_config ilkn_rx

# dead drivers on nets that bear a port's name
puts "cells removed: [remove_dead_port_drivers [ord::get_db_block]]"

# fill
# each row takes the filler of its own threshold voltage
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose

# supplies
# the trunk, pads and strip leaves are dont_touch through repair, which also keeps global_connect
# off them; nothing repairs after routing, so the flag is lifted before the supplies are joined
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
global_connect

write_db build/ilkn_rx/6_final.odb

# hand-off netlist, layout and parasitics
write_def build/ilkn_rx/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
        }]
        if {$signals eq {}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only build/ilkn_rx/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/ilkn_rx/6_final.spef

read_spef build/ilkn_rx/6_final.spef
# the port budgets take their reference from the registers' mean clock arrival when the constraints
# are read, so they are read again on the extracted parasitics for the reports below
read_sdc constraints/ilkn_rx.func.sdc
set ::global_route_parasitics 1
report_clock_skew
source flow/scripts/report_timing.tcl
report_checks -through [get_pins {u_lane0/rd_data[*]}] -fields {slew cap fanout} -digits 1
