NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES FLOW_HOME

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

# slice
SLICE_WORK ?= build/slice
SLICE_VARIANT ?= base
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rab_slice/$(SLICE_VARIANT)
SLICE = $(ORFS) DESIGN_CONFIG=flow/slice/config.mk FLOW_VARIANT=$(SLICE_VARIANT) WORK_HOME=$(SLICE_WORK)

# top
TOP_WORK ?= build/top
TOP_VARIANT ?= base
TOP = $(ORFS) DESIGN_CONFIG=flow/top/config.mk FLOW_VARIANT=$(TOP_VARIANT) WORK_HOME=$(TOP_WORK)

.DEFAULT_GOAL := all
.PHONY: all slice synth-slice floorplan-slice global-place-slice place-slice cts-slice \
        route-slice final-slice abstract-slice check-slice early-slice image-slice top \
        signoff model clean-slice

all: slice

# the checks read the databases as they stand, so they can follow any stage
slice: place-slice
	$(MAKE) check-slice early-slice image-slice

synth-slice:
	$(SLICE) synth

floorplan-slice:
	$(SLICE) floorplan

global-place-slice:
	$(SLICE) floorplan
	$(SLICE) 3_3_place_gp

place-slice:
	$(SLICE) place

cts-slice:
	$(SLICE) cts

# Global routing by flow/common/global_route.tcl and a first detailed routing pass; then the
# repair on the routed database in one session a mode (flow/common/eco.tcl: hold in shift,
# then slew, setup and hold in func), and the final detailed route (flow/common/eco_route.tcl),
# which writes 6_1_fill.odb for the stock final steps.
ROUTE_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINISH_STEPS = do-6_final.sdc do-6_report do-gds
ECO = RUN_SCRIPT=flow/common/eco.tcl
# The func repair keeps margins for the complete route that follows it, which on slice_eco took
# setup from 0.0 ps to -109.8 ps, hold from +10 ps to -12.5 ps at the ports, and left 154 pins
# over the slew limit (slice_full_s6): 40 ps of setup, 15 ps of hold, and 20% of slew and
# capacitance.
ECO_FUNC_MARGINS = SETUP_SLACK_MARGIN=40 HOLD_SLACK_MARGIN=15 SLEW_MARGIN=20 CAP_MARGIN=20
ECO_ROUTE = RUN_SCRIPT=flow/common/eco_route.tcl ECO_OUTPUT=5_4_eco RUN_LOG_NAME_STEM=5_5_eco_route

route-slice: cts-slice
	$(SLICE) RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(SLICE) $(ROUTE_STEPS)
	$(SLICE) $(ECO) ECO_INPUT=5_route ECO_OUTPUT=5_4_eco_shift ECO_SDC=constraints/rab_slice_shift.sdc \
	  ECO_REPAIRS=hold RUN_LOG_NAME_STEM=5_4_eco_shift run
	$(SLICE) $(ECO) ECO_INPUT=5_4_eco_shift ECO_OUTPUT=5_4_eco ECO_SDC=constraints/rab_slice_func.sdc \
	  "ECO_REPAIRS=design setup hold" $(ECO_FUNC_MARGINS) RUN_LOG_NAME_STEM=5_4_eco_func run
	$(SLICE) $(ECO_ROUTE) run

final-slice: route-slice
	$(SLICE) $(FINISH_STEPS)

# Timing views, one corner a session, since a session with several gives the fast view the slow
# clock-to-output. They are written from a copy of the final SDC without the clock ports'
# driving cell, which the timing model would otherwise count into every arc.
ABSTRACT_STEM = $(SLICE_RESULTS)/6_abstract

abstract-slice: final-slice
	cp $(SLICE_RESULTS)/6_final.odb $(ABSTRACT_STEM).odb
	cp $(SLICE_RESULTS)/6_final.spef $(ABSTRACT_STEM).spef
	grep -v 'set_driving_cell.*get_ports {clk_\(core\|fab\|ring\)}' $(SLICE_RESULTS)/6_final.sdc > $(ABSTRACT_STEM).sdc
	$(SLICE) ABSTRACT_SOURCE=6_abstract CORNERS=slow do-generate_abstract
	$(SLICE) ABSTRACT_SOURCE=6_abstract CORNERS=fast do-generate_abstract
	$(SLICE) ABSTRACT_SOURCE=6_abstract CORNERS= CORNER=TC do-generate_abstract

check-slice:
	SLICE_PLACED=$(SLICE_RESULTS)/3_place.odb SLICE_SYNTH=$(SLICE_RESULTS)/1_synth.odb \
	  SLICE_CONFIG=flow/slice/config.mk openroad -no_init -exit tests/check_floorplan.tcl

early-slice:
	signoff run signoff/rab_slice.toml --early $(SLICE_RESULTS)/3_place.odb

image-slice:
	QT_QPA_PLATFORM=offscreen SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_IMAGE=runs/slice_place.png \
	  openroad -no_init -exit flow/slice/image.tcl

# the top's flow: through its first detailed route on the views of the slice's tree (top-early in
# flow/top/top.mk), then its repair on the routed database and its final steps on the routed
# slice's views, and the top's own LEF and timing views, written as the slice's are; the typical view reads the slice's typical view, which the top's
# configuration does not list
TOP_ABSTRACT_STEM = $(TOP_RESULTS)/6_abstract

top: top-early abstract-slice
	$(MAKE) --no-print-directory eco-top
	$(TOP_FLOW) $(FINISH_STEPS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ABSTRACT_STEM).odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ABSTRACT_STEM).spef
	grep -v 'set_driving_cell.*get_ports {clk_\(core\|ring\)}' $(TOP_RESULTS)/6_final.sdc > $(TOP_ABSTRACT_STEM).sdc
	$(TOP_FLOW) ABSTRACT_SOURCE=6_abstract CORNERS=slow do-generate_abstract
	$(TOP_FLOW) ABSTRACT_SOURCE=6_abstract CORNERS=fast do-generate_abstract
	$(TOP_FLOW) ABSTRACT_SOURCE=6_abstract CORNERS= CORNER=TC \
	  'ADDITIONAL_LIBS=$$(SRAM_LIB) $$(SLICE_VIEWS)/rab_slice_typ.lib' do-generate_abstract

signoff: top
	signoff run signoff/rab_slice.toml
	signoff run signoff/rab_top.toml
	$(MAKE) --no-print-directory own-checks

# the project's own checks of what signoff does not measure (tests/README.rst); each runs
# on its own, so that one miss does not hide the others
OWN_CHECKS = check-four-state check-long-bench check-clock-gen-sample check-slvt check-utilization scan-flush check-scan-enable check-eco-cells check-clock-source \
             flat-timing clock-trees check-idle-power
.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

check-four-state:
	bash tests/four_state_reset.sh

# testbench cases too long for the bench's runs (tests/long_bench.sh)
check-long-bench:
	bash tests/long_bench.sh

# the clock generator's registers take the core reset only through their own sample
check-clock-gen-sample:
	bash tests/clock_gen_sample.sh

check-slvt:
	ODB="$(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb*8" openroad -no_init -exit tests/slvt_share.tcl

check-utilization:
	ODB=$(TOP_RESULTS)/6_final.odb UTIL_MAX=60 openroad -no_init -exit tests/utilization_channels.tcl

scan-flush:
	tests/scan_flush.sh $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb

# the structure behind the functional mode's false paths into the scan inputs
check-scan-enable:
	ODB="$(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb" openroad -no_init -exit tests/scan_enable.tcl

# cells of the list not to use (DONT_USE_CELLS of both configurations) that the repairs on the
# routed databases brought in, one
# repair session a check (flow/common/eco.tcl makes the same check as it runs)
ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ECO_CELLS = DONT_USE="$(ECO_DONT_USE)" ALLOW="hold*:HB*" openroad -no_init -exit tests/eco_cells.tcl
check-eco-cells:
	BEFORE=$(SLICE_RESULTS)/5_route.odb AFTER=$(SLICE_RESULTS)/5_4_eco_shift.odb $(ECO_CELLS)
	BEFORE=$(SLICE_RESULTS)/5_4_eco_shift.odb AFTER=$(SLICE_RESULTS)/5_4_eco.odb $(ECO_CELLS)
	BEFORE=$(TOP_RESULTS)/5_route.odb AFTER=$(TOP_RESULTS)/5_4_eco_shift.odb $(ECO_CELLS)
	BEFORE=$(TOP_RESULTS)/5_4_eco_shift.odb AFTER=$(TOP_RESULTS)/5_4_eco.odb $(ECO_CELLS)

# the divided clocks' source chains in the top's clock generator, ahead of the repairs on the
# routed database and in the final database (flow/top/clock_source.tcl)
check-clock-source:
	BEFORE=$(TOP_RESULTS)/5_route.odb AFTER=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit tests/clock_source.tcl

# standard-cell power of the idle and workload runs on the final netlists
check-idle-power:
	TOP_NETLIST=$(TOP_RESULTS)/6_final.odb SLICE_NETLIST=$(SLICE_RESULTS)/6_final.odb \
	  TOP_SPEF=$(TOP_RESULTS)/6_final.spef SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  IDLE_POWER_JOBS=2 bash tests/idle_power.sh

# flat timing of the top with the slice's netlist and parasitics in all eight instances, one
# mode and corner a session (tests/README.rst); the clock trees are measured in the func sessions
FLAT = TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
       SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef
FLAT_RUNS = func-SS func-FF shift-SS shift-FF

flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix flat-,$(FLAT_RUNS))

flat-%:
	$(FLAT) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_CHECKS=timing FLAT_OUT=build/flat_timing/$* sta -no_init -threads 3 -exit tests/flat_timing.tcl

clock-trees:
	$(FLAT) MODE=func CORNER=SS FLAT_OUT=build/flat_timing/clocks_SS sta -no_init -threads 3 -exit tests/clock_tree.tcl

model:
	bash model/murphi/run.sh

clean-slice:
	rm -rf $(SLICE_WORK)

include flow/top/top.mk

# continuous integration: function checks of both levels, the slice through global
# placement with its floorplan check, and early constraint checks of both levels
CI_SLICE_WORK = build/ci/slice
CI_SLICE_RESULTS = $(CI_SLICE_WORK)/results/asap7/rab_slice/$(SLICE_VARIANT)
CI_TOP_WORK = build/ci/top
CI_TOP_RESULTS = $(CI_TOP_WORK)/results/asap7/rab_top/$(TOP_VARIANT)
CI_CHECKS ?= lock,design,bench,coverage

.PHONY: ci ci-function ci-flow

# The top's mutant check is left to its whole sign-off run: with 256 read descriptors its two
# Yosys proof preparations each passed 20 GB resident and 33 GB virtual, still mapping after
# 32 minutes, which a machine of 47 GB without swap cannot hold side by side
ci:
	signoff lock
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	signoff run signoff/rab_top.toml --only $(CI_CHECKS) -j 4 --out build/signoff/ci_top
	signoff run signoff/rab_slice.toml --only lock,design,bench,coverage -j 3 --out build/signoff/ci_slice
	FOUR_STATE_OUT=build/ci/four_state bash tests/four_state_reset.sh
	LONG_BENCH_OUT=build/ci/long_bench bash tests/long_bench.sh
	CLOCK_GEN_SAMPLE_OUT=build/ci/clock_gen_sample bash tests/clock_gen_sample.sh

ci-flow:
	$(MAKE) --no-print-directory global-place-slice SLICE_WORK=$(CI_SLICE_WORK)
	SLICE_PLACED=$(CI_SLICE_RESULTS)/3_3_place_gp.odb SLICE_SYNTH=$(CI_SLICE_RESULTS)/1_synth.odb \
	  SLICE_CONFIG=flow/slice/config.mk openroad -no_init -exit tests/check_floorplan.tcl
	signoff run signoff/rab_slice.toml --early $(CI_SLICE_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_slice_early
	ODB=$(CI_SLICE_RESULTS)/3_3_place_gp.odb openroad -no_init -exit tests/slvt_share.tcl
	SCAN_FLUSH_WORK=build/ci/flush tests/scan_flush.sh $(CI_SLICE_RESULTS)/3_3_place_gp.odb
	ODB=$(CI_SLICE_RESULTS)/3_3_place_gp.odb openroad -no_init -exit tests/scan_enable.tcl
	$(SLICE) WORK_HOME=$(CI_SLICE_WORK) ABSTRACT_SOURCE=3_3_place_gp CORNERS=slow do-generate_abstract
	$(SLICE) WORK_HOME=$(CI_SLICE_WORK) ABSTRACT_SOURCE=3_3_place_gp CORNERS=fast do-generate_abstract
	$(SLICE) WORK_HOME=$(CI_SLICE_WORK) ABSTRACT_SOURCE=3_3_place_gp CORNERS= CORNER=TC do-generate_abstract
	$(MAKE) --no-print-directory synth-top TOP_WORK=$(CI_TOP_WORK) TOP_SLICE_VIEWS=$(CI_SLICE_RESULTS)
	signoff run signoff/rab_top.toml --early $(CI_TOP_RESULTS)/1_2_yosys.v -D slice=$(CI_SLICE_RESULTS) --out build/signoff/ci_top_early
