export DESIGN_NAME = rab_top
export DESIGN_NICKNAME = rab_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE = constraints/rab_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# hardened slice, from the slice flow's abstract
SLICE_VIEWS ?= build/slice/results/asap7/rab_slice/base
export SLICE_LEF = $(SLICE_VIEWS)/rab_slice.lef
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/rab_slice_slow.lib
export SLICE_FAST_LIB = $(SLICE_VIEWS)/rab_slice_fast.lib
export SLICE_GDS = $(SLICE_VIEWS)/6_final.gds

# SRAMs from the kit, with a typical view only
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS = $(SLICE_GDS)

# synthesis, as for the slice
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/top/synth.tcl
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export TOP_CLOCK_GATE = ICGx1_ASAP7_75t_R
export TOP_CLOCK_GATE_MIN_FLOPS = 4
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# corners for timing repair; the slice's views are read per corner, the SRAM's typical view at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_FAST_LIB)
export LAYER_PARASITICS_FILE = flow/top/parasitics.tcl

# floorplan
export PRE_FLOORPLAN_TCL = flow/top/outline.tcl
export MACRO_PLACEMENT_TCL = flow/top/macros.tcl
export PDN_TCL = flow/top/pdn.tcl
export PRE_IO_PLACEMENT_TCL = flow/top/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# scan: as in the slice (flow/common/scan.tcl); chains 96 to 102 on the clk_core family and
# 103 on clk_ring, the slices' chains passing straight through their own ports
export SCAN_SCRIPT = flow/common/scan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export SCAN_CORE_CHAINS = 96 97 98 99 100 101 102
export SCAN_RING_CHAINS = 103
export SCAN_RING_CLOCK = clk_ring
export SCAN_EXCLUDE = *u_sync_ring.stage1* *u_sync_core.stage1*
export SCAN_LOCKUP = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_BANDS = 4

# placement
export PLACE_DENSITY = 0.60
# The parser's accept-map copies are fixed beside the tl_rx pins before global placement, 8 um
# from the west edge and 25 um south of the pins' middle, away from the staging logic to the
# north (trials top_place_d to top_place_f in the run records).
export PRE_GLOBAL_PLACE_TCL = flow/top/pre_place.tcl
export PARSER_COPY_PATTERNS = parser_in_map* parser_rtt_map* drain_copy*
export PARSER_COPY_OFFSET = 8
export PARSER_COPY_Y_SHIFT = -25
export PARSER_COPY_COLUMNS = 12
export PARSER_COPY_PITCH = 2.0
export PARSER_COPY_HALO = $(MACRO_ROWS_HALO_X)
# The clock generator's root cells are fixed in the south channel at the clk_core pin before
# global placement (flow/top/clock_gen_place.tcl).
export CLOCK_GEN_PATTERNS = u_clock_gen.*
export CLOCK_GEN_PORT = clk_core
export CLOCK_GEN_COLUMNS = 6
export CLOCK_GEN_PITCH = 1.5
export CLOCK_GEN_HALO = $(MACRO_ROWS_HALO_X)
export POST_DETAIL_PLACE_TCL = flow/top/post_place.tcl
export TOP_SDC = $(SDC_FILE)

# clock tree
# timing repair waits until the constraints are read again against the built tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Buffers every 100 um in place of the builder's default halve the depth of the register
# trees, and macro sinks (the slices' clock pins, and the clock gates, which the builder counts
# as macros) in clusters of at most four within 30 um give each slice pin a branch of its own.
export CTS_TREE_ARGS = -distance_between_buffers 100 -macro_clustering_size 4 -macro_clustering_max_diameter 30
export CTS_TRUNK_CELL = BUFx12_ASAP7_75t_SL
# Each root runs up the spine in nodes every half slice row (flow/top/cts.tcl), with feed buffers
# every 70 um across to the strips; on top_route2 the tree builder's own trunk from a root in the
# west strip brought clk_fab to the slices' pins at 750 ps and clk_core at 530 ps.
export TRUNK_SPINE_STEP = 92.6
export TRUNK_FEED_STEP = 70
export TRUNK_SPINE_CELL = BUFx16f_ASAP7_75t_SL
export SRAM_MASTER = fakeram_256x128
export TOP_TRUNK_SCRIPT = flow/top/trunk.tcl
export TRUNK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_BALANCE_SCRIPT = flow/common/clock_balance.tcl
export CLOCK_BALANCE = clk_fab:pin:u_clock_gen.u_fab_mux.u_mux/Y clk_link:pin:u_clock_gen.u_link_mux.u_mux/Y
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_SL
# each forwarded clock leaves from its tree at its port registers' arrival, the nets within
# 60 um of its port buffer tried first
export FORWARD_CLOCK_SCRIPT = flow/top/forward_clock.tcl
export FORWARD_CLOCKS = clk_fab_out:clk_fab:axi_* clk_link_out:clk_link:tl_*
export FORWARD_CLOCK_RADIUS = 60
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export POST_CTS_TCL = flow/top/post_cts.tcl
# The stock repair after the trees stalled (top_trunk: -871.8 ps at parser_drop, 2,040
# endpoints, where single registers sit far from their trunk's mean), and without it the routed
# top missed hold by 1,355.6 ps (top_route). Unbounded, the hold repair took 35 minutes for
# half of -1,021 ns over 8,023 endpoints (top_route2), so it stops at 5% new buffers.
export TOP_CTS_REPAIR = bounded
export TOP_CTS_HOLD_BUFFER_PERCENT = 5
# Setup waits for the repair on the routed top. After the trees of top_s14 the bounded setup
# repair took 16 minutes for its first 20 steps, all on the enable of a clock gate that the tree
# builder had cloned (-641 ps, 3,127 endpoints), and on top_s13 it spent 82 minutes on the core
# reset into the clock generator, which the constraints now bound as a crossing.
export TOP_CTS_SETUP_REPAIR = 0
# the phase registers that the clock generator's counter feeds from the clk_core pin's edge
export TOP_HOLD_CHAIN_PINS = fab_phase$$_DFF_P_/D link_phase$$_DFF_P_/D
export HOLD_SLACK_MARGIN = 10

# routing
# congestion left after ten rounds goes to the detailed router, which clears local overflow,
# in place of stopping the flow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 8 -congestion_report_iter_step 4 -allow_congestion -verbose
export GRT_CLEAR_NDR = 1
# the repairs after global routing reroute incrementally, which stops on the same overflow
# (GRT-0232), so they wait for the routed database
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/top/fastroute.tcl
# One detailed routing pass: global routing leaves overflow on M6 over the slices beside the
# spine, and the router's later passes could not be given the time or the memory beside the
# slice's own route. The kit has no antenna rules, so no antenna repair follows.
export DETAILED_ROUTE_END_ITERATION = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# After the repair on the routed database (eco-top in flow/top/top.mk) the top is routed again
# from its guides, as the slice is: with the first route's wires kept, the router's pass had
# counted 414,682 violations at 10% of the die after 20 minutes, against 1,393 in the first
# route's pass (run top_eco). Two passes: the first pass from the guides took 1 h 26 min on 8
# threads and left 27,443 violations (top_eco), more than the first route's single pass
# (18,276); the second pass works only where the first left violations.
# the hold repair on the routed database may insert the delay cells, which the platform's *xp*
# bars; the slew and setup repairs may not (flow/common/eco.tcl, tests/eco_cells.tcl)
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export ECO_REROUTE_ALL = 1
export ECO_ROUTE_PASSES = 2
# the route after the repair makes its own guides by a global route of every net, in place of
# the repair session's incremental one (flow/common/eco.tcl)
export ECO_GLOBAL_ROUTE = full

# final report: M8 and M9 get the extraction rules' resistance, which the platform leaves out
export PRE_FINAL_REPORT_TCL = flow/top/final_report.tcl
