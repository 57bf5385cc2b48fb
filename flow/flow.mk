# physical flow: ORFS synthesis, then the project's own OpenROAD stages

FLOW_THREADS ?= 8
include flow/synth.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS='$(SYNTH_DONT_USE)'
OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/picture.tcl

LANE_RTL = $(wildcard rtl/common/*.v) $(wildcard rtl/lane/*.v)
TOP_RTL = $(LANE_RTL) $(wildcard rtl/top/*.v)
LANE_SYNTH = build/ilkn_lane/orfs/results/asap7/ilkn_lane/base/1_synth.odb
TOP_SYNTH = build/ilkn_rx/orfs/results/asap7/ilkn_rx/base/1_synth.odb
TOP_NETLIST = build/ilkn_rx/orfs/results/asap7/ilkn_rx/base/1_2_yosys.v
LANE_ABSTRACT = build/ilkn_lane/ilkn_lane.lef
TOP_ABSTRACT = build/ilkn_rx/ilkn_rx.lef

.PHONY: lane-synth lane-place lane-cts lane-grt lane-route lane-views top-cts top-grt top-route top-views flow-route top-netlist top-synth top-place flow-place FORCE

# each stage depends on a stamp of its sources' contents, so a fresh checkout with an old
# build/ reruns only the stages whose sources changed
STAMP = scripts/stamp.sh
build/%.inputs: FORCE
	@$(STAMP) $@ $(INPUTS)

build/ilkn_lane/synth.inputs: INPUTS = $(LANE_RTL) constraints/ilkn_lane.func.sdc flow/ilkn_lane/config.mk flow/synth.mk
build/ilkn_lane/floorplan.inputs: INPUTS = flow/scripts/lane_floorplan.tcl flow/scripts/procs.tcl flow/scripts/load.tcl
build/ilkn_lane/pdn.inputs: INPUTS = flow/scripts/lane_pdn.tcl
build/ilkn_lane/place.inputs: INPUTS = flow/scripts/lane_place.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_lane.func.sdc flow/ilkn_lane/config.mk
build/ilkn_lane/cts.inputs: INPUTS = flow/scripts/lane_cts.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_lane.func.sdc flow/ilkn_lane/config.mk
build/ilkn_lane/abstract.inputs: INPUTS = flow/scripts/lane_abstract.tcl
build/ilkn_lane/grt.inputs: INPUTS = flow/scripts/lane_grt.tcl flow/scripts/lane_shift_hold.tcl flow/scripts/load_corners.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_lane.func.sdc constraints/ilkn_lane.shift.sdc flow/ilkn_lane/config.mk
build/ilkn_lane/route.inputs: INPUTS = flow/scripts/lane_route.tcl flow/scripts/procs.tcl constraints/ilkn_lane.func.sdc flow/ilkn_lane/config.mk
build/ilkn_lane/final.inputs: INPUTS = flow/scripts/lane_final.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_lane.func.sdc
build/%/gds.inputs: INPUTS = flow/scripts/gds.sh
build/ilkn_rx/synth.inputs: INPUTS = $(TOP_RTL) constraints/ilkn_rx.func.sdc flow/ilkn_rx/config.mk flow/synth.mk
build/ilkn_rx/floorplan.inputs: INPUTS = flow/scripts/top_floorplan.tcl flow/scripts/procs.tcl flow/scripts/load.tcl
build/ilkn_rx/pdn.inputs: INPUTS = flow/scripts/top_pdn.tcl
build/ilkn_rx/place.inputs: INPUTS = flow/scripts/top_place.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_rx.func.sdc flow/ilkn_rx/config.mk
build/ilkn_rx/cts.inputs: INPUTS = flow/scripts/top_cts.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_rx.func.sdc flow/ilkn_rx/config.mk
build/ilkn_rx/grt.inputs: INPUTS = flow/scripts/top_grt.tcl flow/scripts/load_corners.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_rx.func.sdc flow/ilkn_rx/config.mk
build/ilkn_rx/route.inputs: INPUTS = flow/scripts/top_route.tcl flow/scripts/procs.tcl constraints/ilkn_rx.func.sdc flow/ilkn_rx/config.mk
build/ilkn_rx/extract.inputs: INPUTS = flow/scripts/top_extract.tcl
build/ilkn_rx/eco.inputs: INPUTS = flow/scripts/top_eco.tcl flow/scripts/top_eco_cfg.tcl flow/scripts/load_corners.tcl flow/scripts/load.tcl flow/scripts/procs.tcl constraints/ilkn_rx.func.sdc constraints/ilkn_rx.shift.sdc
build/ilkn_rx/eco_route.inputs: INPUTS = flow/scripts/top_eco_route.tcl flow/scripts/load_corners.tcl flow/scripts/load.tcl flow/scripts/procs.tcl constraints/ilkn_rx.func.sdc constraints/ilkn_rx.shift.sdc
build/ilkn_rx/views.inputs: INPUTS = flow/scripts/top_views.tcl flow/scripts/load.tcl constraints/ilkn_rx.func.sdc
build/ilkn_rx/final.inputs: INPUTS = flow/scripts/top_final.tcl flow/scripts/procs.tcl flow/scripts/report_timing.tcl constraints/ilkn_rx.func.sdc
build/%/picture.inputs: INPUTS = flow/scripts/picture.tcl

# lane partition
# ORFS judges its own results by date alone, so they are cleared first
$(LANE_SYNTH): build/ilkn_lane/synth.inputs
	$(ORFS) DESIGN_CONFIG=flow/ilkn_lane/config.mk WORK_HOME=build/ilkn_lane/orfs clean_synth
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/ilkn_lane/config.mk WORK_HOME=build/ilkn_lane/orfs synth

build/ilkn_lane/2_floorplan.odb: $(LANE_SYNTH) build/ilkn_lane/floorplan.inputs
	LANE_SYNTH_ODB=$(LANE_SYNTH) $(OPENROAD) -log build/ilkn_lane/2_floorplan.log flow/scripts/lane_floorplan.tcl

build/ilkn_lane/3_pdn.odb: build/ilkn_lane/2_floorplan.odb build/ilkn_lane/pdn.inputs
	$(OPENROAD) -log build/ilkn_lane/3_pdn.log flow/scripts/lane_pdn.tcl

build/ilkn_lane/4_place.odb: build/ilkn_lane/3_pdn.odb build/ilkn_lane/place.inputs
	$(OPENROAD) -log build/ilkn_lane/4_place.log flow/scripts/lane_place.tcl

build/ilkn_lane/5_cts.odb: build/ilkn_lane/4_place.odb build/ilkn_lane/cts.inputs
	$(OPENROAD) -log build/ilkn_lane/5_cts.log flow/scripts/lane_cts.tcl

build/ilkn_lane/6_grt.odb: build/ilkn_lane/5_cts.odb build/ilkn_lane/grt.inputs
	$(OPENROAD) -log build/ilkn_lane/6_grt.log flow/scripts/lane_grt.tcl
	$(OPENROAD) -log build/ilkn_lane/6_grt_shift.log flow/scripts/lane_shift_hold.tcl

build/ilkn_lane/6_route.odb: build/ilkn_lane/6_grt.odb build/ilkn_lane/route.inputs
	$(OPENROAD) -log build/ilkn_lane/6_route.log flow/scripts/lane_route.tcl

build/ilkn_lane/6_final.odb: build/ilkn_lane/6_route.odb build/ilkn_lane/final.inputs
	$(OPENROAD) -log build/ilkn_lane/6_final.log flow/scripts/lane_final.tcl

build/ilkn_lane/6_final.gds: build/ilkn_lane/6_final.odb build/ilkn_lane/gds.inputs
	flow/scripts/gds.sh ilkn_lane build/ilkn_lane/6_final.def $@ > build/ilkn_lane/6_gds.log 2>&1

# the top is built against the routed partition's views, each corner written in a session of its
# own, since with several corners loaded the fast view takes the slow clock-to-output
$(LANE_ABSTRACT): build/ilkn_lane/6_final.odb build/ilkn_lane/abstract.inputs
	LIB_CORNER=SS $(OPENROAD) -log build/ilkn_lane/abstract.log flow/scripts/lane_abstract.tcl
	LIB_CORNER=TT $(OPENROAD) -log build/ilkn_lane/abstract_typical.log flow/scripts/lane_abstract.tcl
	LIB_CORNER=FF $(OPENROAD) -log build/ilkn_lane/abstract_fast.log flow/scripts/lane_abstract.tcl

runs/ilkn_lane_place.png: build/ilkn_lane/4_place.odb build/ilkn_lane/picture.inputs
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.05 $(PICTURE)

lane-synth: $(LANE_SYNTH)
lane-place: build/ilkn_lane/4_place.odb runs/ilkn_lane_place.png
lane-cts: build/ilkn_lane/5_cts.odb
lane-grt: build/ilkn_lane/6_grt.odb
lane-route: build/ilkn_lane/6_final.odb build/ilkn_lane/6_final.gds runs/ilkn_lane_route.png
lane-views: $(LANE_ABSTRACT) build/ilkn_lane/6_final.gds

runs/ilkn_lane_route.png: build/ilkn_lane/6_final.odb build/ilkn_lane/picture.inputs
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 $(PICTURE)

# top
# the top's netlist needs nothing of the partition but its ports; the database made from it, and
# placement, take the partition's outline and pins, which its later stages keep, so they wait for its
# views without following their changes; the top's trees onwards follow its timing
$(TOP_NETLIST): build/ilkn_rx/synth.inputs
	$(ORFS) DESIGN_CONFIG=flow/ilkn_rx/config.mk WORK_HOME=build/ilkn_rx/orfs clean_synth
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/ilkn_rx/config.mk WORK_HOME=build/ilkn_rx/orfs \
	    $(TOP_NETLIST)

$(TOP_SYNTH): $(TOP_NETLIST) | $(LANE_ABSTRACT)
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/ilkn_rx/config.mk WORK_HOME=build/ilkn_rx/orfs \
	    LANE_ABSTRACT_LEF=$(abspath $(LANE_ABSTRACT)) synth

build/ilkn_rx/2_floorplan.odb: $(TOP_SYNTH) build/ilkn_rx/floorplan.inputs | $(LANE_ABSTRACT)
	TOP_SYNTH_ODB=$(TOP_SYNTH) $(OPENROAD) -log build/ilkn_rx/2_floorplan.log flow/scripts/top_floorplan.tcl

build/ilkn_rx/3_pdn.odb: build/ilkn_rx/2_floorplan.odb build/ilkn_rx/pdn.inputs
	$(OPENROAD) -log build/ilkn_rx/3_pdn.log flow/scripts/top_pdn.tcl

# the top's placement runs at its own fixed thread count, since global placement's result depends
# on it: the placement routed on b691132 was made on six threads
TOP_PLACE_THREADS ?= 6
build/ilkn_rx/4_place.odb: build/ilkn_rx/3_pdn.odb build/ilkn_rx/place.inputs
	openroad -exit -no_init -threads $(TOP_PLACE_THREADS) -log build/ilkn_rx/4_place.log flow/scripts/top_place.tcl

runs/ilkn_rx_place.png: build/ilkn_rx/4_place.odb build/ilkn_rx/picture.inputs
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 $(PICTURE)

build/ilkn_rx/5_cts.odb: build/ilkn_rx/4_place.odb build/ilkn_rx/cts.inputs $(LANE_ABSTRACT)
	$(OPENROAD) -log build/ilkn_rx/5_cts.log flow/scripts/top_cts.tcl

build/ilkn_rx/6_grt.odb: build/ilkn_rx/5_cts.odb build/ilkn_rx/grt.inputs
	$(OPENROAD) -log build/ilkn_rx/6_grt.log flow/scripts/top_grt.tcl

# the top's detailed route runs alone, at its own fixed thread count, and ends after 20 iterations
# with the violations that remain: on b691132's placement iterations 13 to 20 took the count from 58
# to 34 at 4 to 6 minutes each, nearly on one thread (1 h 56 min in all at 12 threads beside another
# flow); on d231336 the iterations after 12 ran on one thread in the tile at the strip's mouth, 5 to
# 38 minutes each
TOP_ROUTE_THREADS ?= 12
TOP_DROUTE_END_ITER ?= 20
build/ilkn_rx/6_route.odb: build/ilkn_rx/6_grt.odb build/ilkn_rx/route.inputs
	$(if $(TOP_DROUTE_END_ITER),TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER)) openroad -exit -no_init \
	    -threads $(TOP_ROUTE_THREADS) -log build/ilkn_rx/6_route.log flow/scripts/top_route.tcl

# the ECO round swaps threshold voltages on the extracted routes; the routes stay as they are.
# A session with both corners takes every function-mode path but those from core_clk into cfg_clk;
# sessions of one corner and mode each then take those paths and the port registers' clock leaves
# at SS, undo what that did to hold at FF, take hold in shift mode at FF, and undo what that did to
# setup at SS (top_eco_cfg.tcl)
build/ilkn_rx/6_route.spef: build/ilkn_rx/6_route.odb build/ilkn_rx/extract.inputs
	$(OPENROAD) -log build/ilkn_rx/6_extract.log flow/scripts/top_extract.tcl

ECO_STEP = ECO_SPEF=build/ilkn_rx/6_route.spef $(OPENROAD) -log build/ilkn_rx/6_eco_$(1).log flow/scripts/top_eco_cfg.tcl
build/ilkn_rx/6_eco.odb: build/ilkn_rx/6_route.odb build/ilkn_rx/6_route.spef build/ilkn_rx/eco.inputs \
	    | $(LANE_ABSTRACT)
	ECO_OUT_ODB=build/ilkn_rx/6_eco_both.odb $(OPENROAD) -log build/ilkn_rx/6_eco.log flow/scripts/top_eco.tcl
	ECO_CFG_STEP=faster ECO_IN_ODB=build/ilkn_rx/6_eco_both.odb ECO_OUT_ODB=build/ilkn_rx/6_eco_faster.odb \
	    ECO_CFG_SWAPS=build/ilkn_rx/6_eco_faster_swaps.txt $(call ECO_STEP,faster)
	ECO_CFG_STEP=hold_check ECO_IN_ODB=build/ilkn_rx/6_eco_faster.odb ECO_OUT_ODB=build/ilkn_rx/6_eco_hold_check.odb \
	    ECO_CFG_SWAPS=build/ilkn_rx/6_eco_faster_swaps.txt $(call ECO_STEP,hold_check)
	ECO_CFG_STEP=shift_hold ECO_IN_ODB=build/ilkn_rx/6_eco_hold_check.odb ECO_OUT_ODB=build/ilkn_rx/6_eco_shift_hold.odb \
	    ECO_CFG_SWAPS=build/ilkn_rx/6_eco_shift_swaps.txt $(call ECO_STEP,shift_hold)
	ECO_CFG_STEP=setup_check ECO_IN_ODB=build/ilkn_rx/6_eco_shift_hold.odb ECO_OUT_ODB=$@ \
	    ECO_CFG_SWAPS=build/ilkn_rx/6_eco_shift_swaps.txt $(call ECO_STEP,setup_check)

# the ECO with cells after the swaps (top_eco_route.tcl): tie cells split by load, buffers for slew
# and setup, delay buffers on the last hold misses, and a blockage beside a partition's pin where
# the route's last violations lay. The flow's stage (6_eco_route_all.odb) takes up every signal
# wire and routes the whole top again from the global routes: on 1a7e0f2's route that ended
# without a violation after 13 iterations, where the route alone left 8. Routing only the changed
# nets on the routed database (6_eco_route.odb, not a stage of the flow) stalled at 124 with the
# ties, hold buffers and blockage alone (runs/rtl_mends.rst, "Cells after routing")
ECO_ROUTE = ECO_IN_ODB=build/ilkn_rx/6_eco.odb ECO_SPEF=build/ilkn_rx/6_route.spef \
	    ECO_SHIFT_LIST=build/ilkn_rx/6_eco_route_shift.txt ECO_DRC=build/ilkn_rx/7_route_drc.rpt
build/ilkn_rx/6_eco_route_shift.txt: build/ilkn_rx/6_eco.odb build/ilkn_rx/6_route.spef \
	    build/ilkn_rx/eco_route.inputs | $(LANE_ABSTRACT)
	ECO_ROUTE_STEP=shift_targets $(ECO_ROUTE) $(OPENROAD) -log build/ilkn_rx/6_eco_route_shift.log \
	    flow/scripts/top_eco_route.tcl
build/ilkn_rx/6_eco_route.odb: build/ilkn_rx/6_eco_route_shift.txt build/ilkn_rx/6_route.odb
	ECO_ROUTE_STEP=insert $(ECO_ROUTE) ECO_OUT_ODB=$@ ECO_BUFFERS=build/ilkn_rx/6_eco_route_cells.txt \
	    $(if $(TOP_DROUTE_END_ITER),TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER)) openroad -exit -no_init \
	    -threads $(TOP_ROUTE_THREADS) -log build/ilkn_rx/6_eco_route.log flow/scripts/top_eco_route.tcl

# the flow's stage: the cells, the slew and setup buffers, and the whole top routed again from the
# global routes (ECO_ROUTE_ALL)
build/ilkn_rx/6_eco_route_all.odb: build/ilkn_rx/6_eco_route_shift.txt build/ilkn_rx/6_route.odb
	ECO_ROUTE_STEP=insert ECO_ROUTE_ALL=1 $(ECO_ROUTE) ECO_OUT_ODB=$@ \
	    ECO_BUFFERS=build/ilkn_rx/6_eco_route_all_cells.txt \
	    $(if $(TOP_DROUTE_END_ITER),TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER)) openroad -exit -no_init \
	    -threads $(TOP_ROUTE_THREADS) -log build/ilkn_rx/6_eco_route_all.log flow/scripts/top_eco_route.tcl

build/ilkn_rx/6_final.odb: build/ilkn_rx/6_eco_route_all.odb build/ilkn_rx/final.inputs
	$(OPENROAD) -log build/ilkn_rx/6_final.log flow/scripts/top_final.tcl

build/ilkn_rx/6_final.gds: build/ilkn_rx/6_final.odb build/ilkn_lane/6_final.gds build/ilkn_rx/gds.inputs
	flow/scripts/gds.sh ilkn_rx build/ilkn_rx/6_final.def $@ $(abspath $(LANE_ABSTRACT)) \
	    $(abspath build/ilkn_lane/6_final.gds) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef > build/ilkn_rx/6_gds.log 2>&1

# the top's views, each corner in a session of its own as for the partition
$(TOP_ABSTRACT): build/ilkn_rx/6_final.odb $(LANE_ABSTRACT) build/ilkn_rx/views.inputs
	LIB_CORNER=SS $(OPENROAD) -log build/ilkn_rx/views.log flow/scripts/top_views.tcl
	LIB_CORNER=TT $(OPENROAD) -log build/ilkn_rx/views_typical.log flow/scripts/top_views.tcl
	LIB_CORNER=FF $(OPENROAD) -log build/ilkn_rx/views_fast.log flow/scripts/top_views.tcl

runs/ilkn_rx_route.png: build/ilkn_rx/6_final.odb build/ilkn_rx/picture.inputs
	PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 $(PICTURE)

top-netlist: $(TOP_NETLIST)
top-synth: $(TOP_SYNTH)
top-place: build/ilkn_rx/4_place.odb runs/ilkn_rx_place.png
top-cts: build/ilkn_rx/5_cts.odb
top-grt: build/ilkn_rx/6_grt.odb
top-route: build/ilkn_rx/6_final.odb build/ilkn_rx/6_final.gds runs/ilkn_rx_route.png
top-views: $(TOP_ABSTRACT)

flow-place: lane-place top-place
flow-route: lane-route lane-views top-route top-views
