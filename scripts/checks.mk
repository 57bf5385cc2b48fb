# the project's own checks of what signoff does not judge

CHECK_OPENROAD = openroad -exit -no_init -threads 1
CHECK_LANE_ODB ?= build/ilkn_lane/4_place.odb
CHECK_TOP_ODB ?= build/ilkn_rx/4_place.odb
DEMO = build/checks/demo

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan xcheck check-vt-lane check-vt-top check-vt \
        check-floorplan-demo check-floorplan-demo-top check-floorplan-demo-track check-floorplan-demo-chain check-floorplan-demo-chain-port \
        xcheck-demo check-vt-demo checks-demo

# floorplan and scan targets
check-floorplan-lane:
	LEVEL=ilkn_lane ODB=$(CHECK_LANE_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	LEVEL=ilkn_rx ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-lane check-floorplan-top

# no control output unknown after reset
xcheck:
	scripts/xcheck/xcheck.sh

# slvt share
check-vt-lane:
	LEVEL=ilkn_lane ODB=$(CHECK_LANE_ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-vt-top:
	LEVEL=ilkn_rx ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-vt: check-vt-lane check-vt-top

# expected failures on bad inputs
# each passes only when its check fails on the edited copy, and on the item that the edit breaks
check-floorplan-demo:
	mkdir -p $(DEMO)
	GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(DEMO)/ilkn_lane_pin_moved.odb \
	    $(CHECK_OPENROAD) -log $(DEMO)/pin_moved_case.log tests/cases/floorplan_pin_moved.tcl >/dev/null
	scripts/expect_failure.sh "pins rx_data order" $(DEMO)/pin_moved.log \
	    env LEVEL=ilkn_lane ODB=$(DEMO)/ilkn_lane_pin_moved.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-demo-top:
	mkdir -p $(DEMO)
	GOOD_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(DEMO)/ilkn_rx_macro_flipped.odb \
	    $(CHECK_OPENROAD) -log $(DEMO)/macro_flipped_case.log tests/cases/floorplan_macro_flipped.tcl >/dev/null
	scripts/expect_failure.sh "macro pairing" $(DEMO)/macro_flipped.log \
	    env LEVEL=ilkn_rx ODB=$(DEMO)/ilkn_rx_macro_flipped.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-demo-track:
	mkdir -p $(DEMO)
	GOOD_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(DEMO)/ilkn_rx_macro_off_track.odb \
	    $(CHECK_OPENROAD) -log $(DEMO)/macro_off_track_case.log tests/cases/floorplan_macro_off_track.tcl >/dev/null
	scripts/expect_failure.sh "macro pins on tracks" $(DEMO)/macro_off_track.log \
	    env LEVEL=ilkn_rx ODB=$(DEMO)/ilkn_rx_macro_off_track.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-demo-chain:
	mkdir -p $(DEMO)
	GOOD_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(DEMO)/ilkn_rx_chain_cut.odb \
	    $(CHECK_OPENROAD) -log $(DEMO)/chain_cut_case.log tests/cases/floorplan_chain_cut.tcl >/dev/null
	scripts/expect_failure.sh "chain coverage" $(DEMO)/chain_cut.log \
	    env LEVEL=ilkn_rx ODB=$(DEMO)/ilkn_rx_chain_cut.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-demo-chain-port:
	mkdir -p $(DEMO)
	GOOD_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(DEMO)/ilkn_rx_chain_port_moved.odb \
	    $(CHECK_OPENROAD) -log $(DEMO)/chain_port_moved_case.log tests/cases/floorplan_chain_port_moved.tcl >/dev/null
	scripts/expect_failure.sh "pins partitions' chain outputs" $(DEMO)/chain_port_moved.log \
	    env LEVEL=ilkn_rx ODB=$(DEMO)/ilkn_rx_chain_port_moved.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

xcheck-demo:
	scripts/xcheck/xcheck_demo.sh

check-vt-demo:
	mkdir -p $(DEMO)
	GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(DEMO)/ilkn_lane_slvt.odb \
	    $(CHECK_OPENROAD) -log $(DEMO)/slvt_case.log tests/cases/vt_slvt_swapped.tcl >/dev/null
	scripts/expect_failure.sh "slvt share" $(DEMO)/slvt.log \
	    env LEVEL=ilkn_lane ODB=$(DEMO)/ilkn_lane_slvt.odb $(CHECK_OPENROAD) scripts/check_vt.tcl

checks-demo: check-floorplan-demo check-floorplan-demo-top check-floorplan-demo-track check-floorplan-demo-chain check-floorplan-demo-chain-port xcheck-demo check-vt-demo
