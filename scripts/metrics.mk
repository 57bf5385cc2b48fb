# clock, gray bus and flat timing targets that signoff does not judge

METRICS_OPENROAD = openroad -exit -no_init -threads 2
METRICS_STA = sta -no_splash -exit -threads 2
METRICS_LANE_ODB ?= build/ilkn_lane/6_final.odb
METRICS_TOP_ODB ?= build/ilkn_rx/6_final.odb
METRICS_LANE_NETLIST ?= build/ilkn_lane/6_final.v
METRICS_TOP_NETLIST ?= build/ilkn_rx/6_final.v
METRICS_LANE_SPEF ?= build/ilkn_lane/6_final.spef
METRICS_TOP_SPEF ?= build/ilkn_rx/6_final.spef
CHECK_LANE_ODB ?= build/ilkn_lane/4_place.odb
CHECK_TOP_ODB ?= build/ilkn_rx/4_place.odb
METRICS_DEMO = build/metrics/demo
FLAT = TOP_NETLIST=$(METRICS_TOP_NETLIST) LANE_NETLIST=$(METRICS_LANE_NETLIST) \
       TOP_SPEF=$(METRICS_TOP_SPEF) LANE_SPEF=$(METRICS_LANE_SPEF)

.PHONY: check-clocks-lane check-clocks-top check-clocks-hierarchy check-clocks \
        check-gray-skew-lane check-gray-skew-hierarchy check-gray-skew \
        check-flat-timing-slow check-flat-timing-fast check-flat-timing-shift-slow check-flat-timing-shift-fast \
        check-flat-timing metrics \
        check-clocks-demo check-clocks-demo-spef check-gray-skew-demo check-flat-timing-demo \
        check-utilization-demo check-channel-demo metrics-demo

# insertion delay and skew, each level alone and both flat
check-clocks-lane:
	LEVEL=ilkn_lane ODB=$(METRICS_LANE_ODB) SPEF=$(METRICS_LANE_SPEF) $(METRICS_OPENROAD) scripts/check_clocks.tcl

check-clocks-top:
	LEVEL=ilkn_rx ODB=$(METRICS_TOP_ODB) SPEF=$(METRICS_TOP_SPEF) $(METRICS_OPENROAD) scripts/check_clocks.tcl

check-clocks-hierarchy:
	LEVEL=hierarchy $(FLAT) $(METRICS_STA) scripts/check_clocks.tcl

check-clocks: check-clocks-lane check-clocks-top check-clocks-hierarchy

# bit-to-bit skew of the gray buses, in the partition alone and in each of its places
check-gray-skew-lane:
	LEVEL=ilkn_lane ODB=$(METRICS_LANE_ODB) SPEF=$(METRICS_LANE_SPEF) $(METRICS_OPENROAD) scripts/check_gray_skew.tcl

check-gray-skew-hierarchy:
	LEVEL=hierarchy $(FLAT) $(METRICS_STA) scripts/check_gray_skew.tcl

check-gray-skew: check-gray-skew-lane check-gray-skew-hierarchy

# setup and hold across the levels, in each mode
check-flat-timing-slow:
	CORNER=SS MODE=func $(FLAT) $(METRICS_STA) scripts/check_flat_timing.tcl

check-flat-timing-fast:
	CORNER=FF MODE=func $(FLAT) $(METRICS_STA) scripts/check_flat_timing.tcl

check-flat-timing-shift-slow:
	CORNER=SS MODE=shift $(FLAT) $(METRICS_STA) scripts/check_flat_timing.tcl

check-flat-timing-shift-fast:
	CORNER=FF MODE=shift $(FLAT) $(METRICS_STA) scripts/check_flat_timing.tcl

check-flat-timing: check-flat-timing-slow check-flat-timing-fast check-flat-timing-shift-slow check-flat-timing-shift-fast

metrics: check-clocks check-gray-skew check-flat-timing

# expected failures on bad inputs
# an edited database has no extracted parasitics, so the edits are judged on estimated ones
check-clocks-demo:
	mkdir -p $(METRICS_DEMO)
	GOOD_ODB=$(METRICS_LANE_ODB) BAD_ODB=$(METRICS_DEMO)/ilkn_lane_off_tree.odb \
	    $(METRICS_OPENROAD) -log $(METRICS_DEMO)/off_tree_case.log tests/cases/clock_sink_off_tree.tcl >/dev/null
	scripts/expect_failure.sh "rx_clk skew" $(METRICS_DEMO)/off_tree.log \
	    env LEVEL=ilkn_lane ODB=$(METRICS_DEMO)/ilkn_lane_off_tree.odb SPEF= ESTIMATE=placement \
	    $(METRICS_OPENROAD) scripts/check_clocks.tcl

check-clocks-demo-spef:
	mkdir -p $(METRICS_DEMO)
	scripts/expect_failure.sh "parasitics" $(METRICS_DEMO)/clocks_no_spef.log \
	    env LEVEL=hierarchy $(FLAT) TOP_SPEF= $(METRICS_STA) scripts/check_clocks.tcl

check-gray-skew-demo:
	mkdir -p $(METRICS_DEMO)
	GOOD_ODB=$(METRICS_LANE_ODB) BAD_ODB=$(METRICS_DEMO)/ilkn_lane_gray_moved.odb \
	    $(METRICS_OPENROAD) -log $(METRICS_DEMO)/gray_moved_case.log tests/cases/gray_launch_moved.tcl >/dev/null
	scripts/expect_failure.sh "gray u_eb_read.u_write_sync" $(METRICS_DEMO)/gray_moved.log \
	    env LEVEL=ilkn_lane ODB=$(METRICS_DEMO)/ilkn_lane_gray_moved.odb SPEF= ESTIMATE=placement \
	    $(METRICS_OPENROAD) scripts/check_gray_skew.tcl

check-flat-timing-demo:
	mkdir -p $(METRICS_DEMO)
	scripts/expect_failure.sh "parasitics" $(METRICS_DEMO)/flat_no_spef.log \
	    env CORNER=SS MODE=func $(FLAT) LANE_SPEF= $(METRICS_STA) scripts/check_flat_timing.tcl
	GOOD_NETLIST=$(METRICS_TOP_NETLIST) BAD_NETLIST=$(METRICS_DEMO)/ilkn_rx_scan_clock_open.v \
	    $(METRICS_STA) tests/cases/flat_scan_clock_open.tcl >$(METRICS_DEMO)/scan_clock_open_case.log
	scripts/expect_failure.sh "clocks" $(METRICS_DEMO)/flat_scan_clock_open.log \
	    env CORNER=SS MODE=shift $(FLAT) TOP_NETLIST=$(METRICS_DEMO)/ilkn_rx_scan_clock_open.v \
	    $(METRICS_STA) scripts/check_flat_timing.tcl
	GOOD_NETLIST=$(METRICS_TOP_NETLIST) BAD_NETLIST=$(METRICS_DEMO)/ilkn_rx_chain_join_open.v \
	    $(METRICS_STA) tests/cases/flat_chain_join_open.tcl >$(METRICS_DEMO)/chain_join_open_case.log
	scripts/expect_failure.sh "endpoints" $(METRICS_DEMO)/flat_chain_join_open.log \
	    env CORNER=SS MODE=shift $(FLAT) TOP_NETLIST=$(METRICS_DEMO)/ilkn_rx_chain_join_open.v \
	    $(METRICS_STA) scripts/check_flat_timing.tcl

# utilization and channels are judged by check_floorplan.tcl on the placed databases
check-utilization-demo:
	mkdir -p $(METRICS_DEMO)
	GOOD_ODB=$(CHECK_LANE_ODB) BAD_ODB=$(METRICS_DEMO)/ilkn_lane_cells_added.odb \
	    $(METRICS_OPENROAD) -log $(METRICS_DEMO)/cells_added_case.log tests/cases/floorplan_cells_added.tcl >/dev/null
	scripts/expect_failure.sh "utilization" $(METRICS_DEMO)/cells_added.log \
	    env LEVEL=ilkn_lane ODB=$(METRICS_DEMO)/ilkn_lane_cells_added.odb $(METRICS_OPENROAD) scripts/check_floorplan.tcl

check-channel-demo:
	mkdir -p $(METRICS_DEMO)
	GOOD_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(METRICS_DEMO)/ilkn_rx_channel_widened.odb \
	    $(METRICS_OPENROAD) -log $(METRICS_DEMO)/channel_widened_case.log tests/cases/floorplan_channel_widened.tcl >/dev/null
	scripts/expect_failure.sh "channel u_lane6 u_lane7" $(METRICS_DEMO)/channel_widened.log \
	    env LEVEL=ilkn_rx ODB=$(METRICS_DEMO)/ilkn_rx_channel_widened.odb $(METRICS_OPENROAD) scripts/check_floorplan.tcl

metrics-demo: check-clocks-demo check-clocks-demo-spef check-gray-skew-demo check-flat-timing-demo \
              check-utilization-demo check-channel-demo
