# scan shift through every chain of the final netlists; the databases may be named on make's command line
SCAN_LANE_ODB ?= build/ilkn_lane/6_final.odb
SCAN_TOP_ODB ?= build/ilkn_rx/6_final.odb

.PHONY: scan-shift-lane scan-shift-top scan-shift scan-shift-demo

scan-shift-lane:
	SCAN_LANE_ODB=$(SCAN_LANE_ODB) scripts/scan_shift/scan_shift.sh lane

scan-shift-top:
	SCAN_LANE_ODB=$(SCAN_LANE_ODB) SCAN_TOP_ODB=$(SCAN_TOP_ODB) scripts/scan_shift/scan_shift.sh top

scan-shift: scan-shift-lane scan-shift-top

# a chain broken in a copy of the partition's netlist must fail the check
scan-shift-demo:
	SCAN_LANE_ODB=$(SCAN_LANE_ODB) scripts/scan_shift/scan_shift_demo.sh
