export DESIGN_NAME = rab_slice
export DESIGN_NICKNAME = rab_slice
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/slice/*.v)) \
                       rtl/common/rab_clock_gate.v \
                       rtl/common/rab_sync.v \
                       rtl/common/rab_ring_node.v
export SDC_FILE = constraints/rab_slice_func.sdc
export SLICE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/slice/synth.tcl
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SLICE_CLOCK_GATE = ICGx1_ASAP7_75t_R
export SLICE_CLOCK_GATE_MIN_FLOPS = 4

# low-Vt flops and clock buffers, regular Vt where there is slack, and super-low Vt only
# where timing needs it, within the specification's 32% of instances
export ASAP7_USE_VT = LVT RVT SLVT

# the platform assigns its own list after this file is read, so override it here: the
# platform's cells first, then DFFHQx4, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/slice/parasitics.tcl

# floorplan
export PRE_FLOORPLAN_TCL = flow/slice/floorplan.tcl
export SLICE_UTILIZATION = 58
export SLICE_ASPECT_RATIO = 1.5
export SLICE_MARGIN = 1.08
export PDN_TCL = flow/slice/pdn.tcl
export PRE_IO_PLACEMENT_TCL = flow/slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# At the placer's closest pitch the 256 beat pins stood 0.1 um apart and the routes behind them
# overflowed M2 and M4. Three M4 tracks between pins still fit the spine edge beside its straps.
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# scan: flip-flops swapped after the floorplan, chains stitched by location after the first
# global placement (flow/common/scan.tcl); chains 0 to 10 on the clk_core family, 11 on clk_ring
export SCAN_SCRIPT = flow/common/scan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export SCAN_CORE_CHAINS = 0 1 2 3 4 5 6 7 8 9 10
export SCAN_RING_CHAINS = 11
export SCAN_RING_CLOCK = clk_ring
export SCAN_EXCLUDE = *u_sync_ring.stage1* *u_sync_core.stage1*
export SCAN_LOCKUP = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_BANDS = 4

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_DETAIL_PLACE_TCL = flow/slice/post_place.tcl

# clock tree: super-low Vt BUFx12 on wires estimated on M5 (flow/slice/parasitics.tcl), since
# the slice's insertion delay counts against the clock's budget at the top
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Before the tree, flow/common/clock_gate_split.tcl splits each synthesized clock gate that
# drives more than 128 clock pins into clones by place, and gives the two root gates of the RTL
# a super-low-Vt ICGx5 in place of ICGx1: in trials of the tree step alone on the same
# placement (runs/slice_cts_split.rst) the mean clk_core insertion fell from 458.7 ps to 397.2 ps
# with the setup and hold misses before repair about as they were.
export PRE_CTS_TCL = flow/common/clock_gate_split.tcl
export CLOCK_GATE_SPLIT_MASTERS = ICG*
export CLOCK_GATE_SPLIT_MAX = 128
export CLOCK_GATE_SPLIT_SKIP = u_core_gate.* u_fab_gate.*
export CLOCK_GATE_ROOT_CELL = ICGx5_ASAP7_75t_SL
export CLOCK_BALANCE_SCRIPT = flow/common/clock_balance.tcl
export CLOCK_BALANCE = clk_fab:port:clk_fab
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_SL
# timing repair waits until the constraints are read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/slice/post_cts.tcl

# hold inside the slice reads a few ps worse in flat timing across the hierarchy
export HOLD_SLACK_MARGIN = 10

# the stage reports are read from the saved databases instead
export SKIP_REPORT_METRICS = 1

# routing
export FASTROUTE_TCL = flow/slice/fastroute.tcl
# congestion left after ten rounds goes to the detailed router, which clears local overflow,
# in place of stopping the flow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# the repairs after global routing reroute incrementally, which stops on the same overflow
# (GRT-0232), so they wait for the routed database
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
# The first detailed routing is one pass: it gives the wires from which the repair on the
# routed database (flow/common/eco.tcl) reads its parasitics. The final route follows the
# repair, from the guides (flow/common/eco_route.tcl), also in one pass, since each pass takes
# about an hour on 12 threads and 27 GB. The kit has no antenna rules, so no antenna repair
# follows routing.
export DETAILED_ROUTE_END_ITERATION = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# the hold repair on the routed database may insert the delay cells, which the platform's *xp*
# bars; the slew and setup repairs may not (flow/common/eco.tcl, tests/eco_cells.tcl)
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export ECO_REROUTE_ALL = 1
# the complete route after the repair runs the router's passes until no violation is left or
# 20 are done; one pass (slice_eco) left 40,898 violations
export ECO_ROUTE_PASSES = 20
