# top level, included at the end of the Makefile

TOP_RESULTS = $(TOP_WORK)/results/asap7/rab_top/$(TOP_VARIANT)

# slice views: the routed slice's abstract, or with TOP_SLICE_VIEWS=$(SLICE_PLACED_VIEWS)
# one written from the slice's placement, so that the top can start before the slice is routed
TOP_SLICE_VIEWS ?= $(SLICE_RESULTS)
SLICE_PLACED_WORK = $(TOP_WORK)/slice_placed
SLICE_PLACED_VIEWS = $(SLICE_PLACED_WORK)/results/asap7/rab_slice/$(SLICE_VARIANT)
TOP_FLOW = $(TOP) SLICE_VIEWS=$(TOP_SLICE_VIEWS)
# margins of the top's func repair on the routed database for the detailed route of its changes
TOP_ECO_MARGINS = SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=10 SLEW_MARGIN=10 CAP_MARGIN=10

# views written from the slice's tree (4_cts), with which the top runs from synthesis through
# its first detailed route while the slice is routed; the top's repair on its routed database
# and its final steps read the routed slice's views (TOP_SLICE_VIEWS)
SLICE_CTS_WORK = $(TOP_WORK)/slice_cts
SLICE_CTS_VIEWS = $(SLICE_CTS_WORK)/results/asap7/rab_slice/$(SLICE_VARIANT)

.PHONY: slice-placed-views slice-cts-views top-early synth-top floorplan-top place-top cts-top eco-top early-top image-top bumps-top

# one session for each corner, since a session with several gives every view the slow clock-to-output
slice-placed-views: place-slice
	mkdir -p $(SLICE_PLACED_VIEWS)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc $(SLICE_PLACED_VIEWS)/
	$(SLICE) WORK_HOME=$(SLICE_PLACED_WORK) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(SLICE) WORK_HOME=$(SLICE_PLACED_WORK) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	$(SLICE) WORK_HOME=$(SLICE_PLACED_WORK) ABSTRACT_SOURCE=3_place CORNERS= CORNER=TC do-generate_abstract

# one session for each corner, from an SDC without the clock ports' driving cell, as abstract-slice
slice-cts-views: cts-slice
	mkdir -p $(SLICE_CTS_VIEWS)
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_CTS_VIEWS)/4_abstract.odb
	grep -v 'set_driving_cell.*get_ports {clk_\(core\|fab\|ring\)}' $(SLICE_RESULTS)/4_cts.sdc > $(SLICE_CTS_VIEWS)/4_abstract.sdc
	$(SLICE) WORK_HOME=$(SLICE_CTS_WORK) ABSTRACT_SOURCE=4_abstract CORNERS=slow do-generate_abstract
	$(SLICE) WORK_HOME=$(SLICE_CTS_WORK) ABSTRACT_SOURCE=4_abstract CORNERS=fast do-generate_abstract
	$(SLICE) WORK_HOME=$(SLICE_CTS_WORK) ABSTRACT_SOURCE=4_abstract CORNERS= CORNER=TC do-generate_abstract

# the top through its first detailed route on the views of the slice's tree
top-early: slice-cts-views
	$(MAKE) --no-print-directory cts-top TOP_SLICE_VIEWS=$(SLICE_CTS_VIEWS)
	$(TOP) SLICE_VIEWS=$(SLICE_CTS_VIEWS) RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(TOP) SLICE_VIEWS=$(SLICE_CTS_VIEWS) $(ROUTE_STEPS)

synth-top:
	$(TOP_FLOW) synth

floorplan-top:
	$(TOP_FLOW) floorplan

place-top:
	$(TOP_FLOW) place

# clock trees in two sessions (flow/top/cts.tcl), then the stock copy step
cts-top: place-top
	$(TOP_FLOW) RUN_SCRIPT=flow/top/cts.tcl RUN_LOG_NAME_STEM=4_0_cts_core CTS_DOMAIN=core run
	$(TOP_FLOW) RUN_SCRIPT=flow/top/cts.tcl RUN_LOG_NAME_STEM=4_1_cts CTS_DOMAIN=fab run
	$(TOP_FLOW) do-4_cts

# repair on the routed top (flow/common/eco.tcl), one session a mode as in the slice: hold in
# shift, then slew, capacitance, setup and hold in func, each after flow/top/eco_clock.tcl has
# put the clones of clock buffers back on their originals' inputs and marked the clock network
# dont_touch; then the detailed route of what the repairs changed (flow/common/eco_route.tcl,
# which writes 6_1_fill.odb). It reads the routed 5_route.odb. The setup repair gets
# -max_iterations 300, after a first try without it had slowed to about three steps a minute;
# on top_route3 the bounded repair still took 2,972 steps in 33 minutes, from -804.9 ps to
# -296.6 ps in the flow's view (run top_eco).
eco-top:
	$(TOP_FLOW) $(ECO) ECO_INPUT=5_route ECO_OUTPUT=5_4_eco_shift ECO_SDC=constraints/rab_top_shift.sdc \
	  ECO_REPAIRS=hold ECO_HOLD_SKIP_PINS=D ECO_PRE_REPAIR_TCL=flow/top/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_shift run
	$(TOP_FLOW) $(ECO) ECO_INPUT=5_4_eco_shift ECO_OUTPUT=5_4_eco ECO_SDC=constraints/rab_top_func.sdc \
	  "ECO_REPAIRS=design setup hold" ECO_PRE_REPAIR_TCL=flow/top/eco_clock.tcl $(TOP_ECO_MARGINS) \
	  ECO_DESIGN_FREE_CASE=test_mode=0 "ECO_SETUP_ARGS=-max_iterations 300 -skip_gate_cloning" \
	  RUN_LOG_NAME_STEM=5_4_eco_func run
	$(TOP_FLOW) $(ECO_ROUTE) run

early-top: place-top
	signoff run signoff/rab_top.toml --early $(TOP_RESULTS)/3_place.odb -D slice=$(TOP_SLICE_VIEWS)

image-top: place-top
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=runs/top_place.png \
	  openroad -no_init -exit flow/top/image.tcl

# feed points for the drop analysis, to be copied into the [power] table of signoff/rab_top.toml
bumps-top: floorplan-top
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS=$(TOP_WORK)/power_sources.toml \
	  openroad -no_init -exit flow/top/bumps.tcl
	@echo "feed points written to $(TOP_WORK)/power_sources.toml"
