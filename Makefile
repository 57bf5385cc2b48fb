SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RTL := $(wildcard rtl/common/*.v) $(wildcard rtl/lane/*.v) $(wildcard rtl/top/*.v)
SIM_MODELS := $(wildcard tb/models/*.v)

.PHONY: all lint model-test model ci signoff

all: flow-route

# rtl lint
lint:
	mkdir -p $(BUILD) && verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module ilkn_rx \
	    $(RTL) $(SIM_MODELS) $(KIT_CELLS) 2>&1 | tee $(BUILD)/lint.log | grep -E "^%Error" && exit 1 || true

# reference model
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# protocol models, outside ci
model:
	$(MAKE) -C model/murphi model

include flow/flow.mk

# continuous integration
ci:
	scripts/ci.sh

include scripts/checks.mk
include scripts/coverage.mk
include scripts/scan_shift.mk
include scripts/metrics.mk

# placed database against constraints, macros and supplies
.PHONY: check-place-lane check-place-top check-place-demo
check-place-lane:
	scripts/check_place.sh ilkn_lane build/ilkn_lane/4_place.odb

check-place-top:
	scripts/check_place.sh ilkn_rx build/ilkn_rx/4_place.odb

check-place-demo:
	mkdir -p build/checks/demo
	cat constraints/ilkn_lane.func.sdc tests/cases/sdc_unmatched.tcl > build/checks/demo/unmatched.sdc
	scripts/expect_failure.sh "sdc" build/checks/demo/unmatched.log \
	    env CHECK_SDC=build/checks/demo/unmatched.sdc scripts/check_place.sh ilkn_lane build/ilkn_lane/4_place.odb

# white-box check of the partition at the depth in use and the range's ends
.PHONY: lane-unit
lane-unit:
	scripts/lane_unit.sh 30
	scripts/lane_unit.sh 16

# every level to GDS and its views, then the sign-off command and the own checks; each step runs
# even when one before it fails, and the target fails if any did. Under make -j the partition's
# sign-off and the checks of the RTL run while the top is built
SIGNOFF_RTL_CHECKS = lane-unit coverage xcheck coverage-demo
SIGNOFF_FLOW_CHECKS = check-vt check-floorplan check-place-lane check-place-top scan-shift metrics checks-demo \
                      scan-shift-demo metrics-demo
.PHONY: signoff-lane signoff-top signoff-rtl-checks signoff-flow-checks
signoff:
	$(MAKE) --no-print-directory -k signoff-lane signoff-top signoff-rtl-checks signoff-flow-checks

signoff-lane: lane-route lane-views
	signoff run signoff/ilkn_lane.toml --out build/signoff/ilkn_lane -j 8

signoff-top: flow-route
	signoff run signoff/ilkn_rx.toml --out build/signoff/ilkn_rx -j 8

signoff-rtl-checks:
	status=0; \
	for check in $(SIGNOFF_RTL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

signoff-flow-checks: flow-route
	status=0; \
	for check in $(SIGNOFF_FLOW_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
