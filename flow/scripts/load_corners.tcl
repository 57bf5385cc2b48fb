source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# the slow and the fast corner in one session, so that repair keeps setup at SS and hold at FF
set kit $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*]] 0]
        }
    }
}
