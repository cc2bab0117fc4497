Rebuild on a new machine: the slice with its shorter tree, the top's placement and trees
=========================================================================================

The machine that held ``build/`` was replaced, and every database of the earlier runs went with
it (slice_eco, top_route3, top_eco2 and the variant ``si`` among them). Their figures stay in the
records that name them; the runs below rebuilt the slice and the top from the checkout, as
``make`` gives them, with the pinned thread counts named. Nothing else ran beside them but the
trials named and short queries.

The slice (run slice_s11)
-------------------------

``make cts-slice NUM_CORES=8`` (flow of 07736bc) synthesized, floored, scanned and placed the
slice as before: 9,908.1 um\ :sup:`2` of synthesized cells, a core of 114.156 x 171.180 um at
58.0%, 11 chains on the ``clk_core`` family and one on ``clk_ring``, in 20 minutes. Its tree gave
the figures of ``runs/slice_cts_split.rst`` (``clk_core`` mean 458.7 ps, 1,980 hold buffers after
the tree), from which the tree step was changed (b6ea4db: the synthesized clock gates over 128
clock pins split by place, the root gates ``ICGx5_ASAP7_75t_SL``). The first route of that tree
was stopped in its detailed pass, and the slice was built again from its placement with
``make abstract-slice NUM_CORES=12 ECO_ROUTE_PASSES=1`` (flow of b6ea4db): the committed
``ECO_ROUTE_PASSES`` is 20, and one final pass is what fitted beside the other runs; slice_eco
had one too.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow's view, SS unless named)
     - time
   * - tree (``4_1_cts.log``)
     - 224 gates, 20 split into 70 clones; ``clk_core`` mean 397.2 ps (366.8 to 422.0 ps),
       ``clk_fab`` 411.9 ps, ``clk_ring`` 143.6 ps; before repair setup -56.8 ps, hold -111.2 ps;
       after it setup -1.8 ps, hold +2.2 ps, where the repair stopped short of its 10 ps margin
       (RSZ-0064) with 109 hold buffers and +1.8% of area
     - 8 min 12 s
   * - global route (``5_1_grt.log``)
     - 40 overflowing units (304 on the first tree's route, 238 on slice_route); setup
       -116.4 ps, TNS -14.5 ns; hold +1.9 ps
     - 
   * - first detailed pass (``5_2_route.log``)
     - 38,667 violations (slice_route 38,300)
     - 58 min 43 s on 12 threads, 26.3 GB
   * - shift repair on the routed database
     - hold -207.4 ps before (113 endpoints); 55 hold buffers; +10.0 ps after
     - 
   * - func repair (margins 40 ps setup, 15 ps hold, 20% slew and capacitance)
     - before: setup -121.3 ps (TNS -65.4 ns), hold -16.2 ps; 96 buffers on 74 nets for slew
       and capacitance, 763 cells resized (666 to a lower Vt), 6,605 hold buffers for 6,580
       endpoints under the 15 ps margin; 7,379 cells new, resized or moved, 14,820 nets to route
       again, +5.4% of area; after, before routing: setup +14.7 ps, hold -2.7 ps
       (``u_fab_gate.u_icg/ENA``)
     - 
   * - final route, one pass (``flow/common/eco_route.tcl``)
     - wires of 58,313 nets removed and every net routed again; 46,765 violations after the pass
       (slice_eco 40,898): 9,336 end-of-line keep-outs, 3,010 shorts and 5,766 rechecks on M2,
       2,430 keep-outs and 1,624 shorts on M3, 3,392 keep-outs and 1,662 shorts on M4, 1,119 and
       1,204 cut spacings on V3 and V4; 609,005 um of wire; 13,087 um\ :sup:`2` of cells, 67%
     - 46 min 35 s on 12 threads, 27.2 GB

Fill, the stock final report, the GDS and the three timing views followed (``make
abstract-slice``); the flow's own drop analysis in ``6_report.log`` gives 13.9 mV at worst on
VDD. ``runs/slice_s11.png`` is the final database.

Sign-off of the final database (signoff 1.6d, configuration of c78f94a; ``--only`` runs side by
side, 3 or 4 cores each):

- ``slack,electrical,clocks,sdc,constrained,exceptions`` (slice_timing_s11): slack open, func SS
  setup -368.5 ps (757 of 39,658 endpoints, -59.1 ns; ``u_combiner.pick_valid`` to
  ``queue_data[150]``, whose last stage ``wire14400``, a ``BUFx2`` of the repair, drives 52.9 fF of
  routed wire at 759 ps of slew), TT setup -106.0 ps (132), func FF hold -4.9 ps (``wake`` into
  ``u_fab_gate.u_icg/ENA``), shift hold -20.2 ps at SS (``fab_rst_n``), -16.5 ps at TT and
  -18.5 ps at FF (16 endpoints); slice_eco had -109.8 ps setup and -12.5 ps func hold. Electrical
  open: 270 pins over the slew limit at SS (worst 1.235 ns), 2 over capacitance (worst 50.37 fF).
  ``sdc``, ``constrained`` and ``exceptions`` pass; ``clocks`` fails 2 of 16 items, which pass on
  slice_eco: one clock pin over the 60 ps clock slew limit at TT in both modes (61.59 ps at
  ``u_combiner.line_enable[0][239]/CLK``, 1 of 19,798 pins), a miss of the new tree, now listed.
- ``routing,placement,grid,macros,parasitics,corners,structure,size,crossings,equiv``
  (slice_layout_s11): routing open, 30,326 violations in 27 rule and layer pairs (9,255
  end-of-line keep-outs on M2) and 5,744 shorts in the trace, none of 73,604 signal nets open;
  the other checks pass (macros not applicable), equivalence with the clones and the root gates'
  new master among them.
- ``drc,lvs,antenna`` (slice_drc_s11): antenna not applicable; DRC open, 699 markers of 10 judged rules in 44 of 216
  windows (332 of M4.S.2, 191 of V4.S.1-2-3), most at the east edge near (107 to 114, 49 to
  60) um as before; the metal trace finds 1,643 shorts (slice_eco 1,815).
- ``gatesim,rtl,power,ir`` (slice_sim_s11): all four pass; the bench passes on the final
  netlist with the split gates, and the netlist matches the RTL.

The project's own checks on the same database: ``tests/scan_flush.sh`` shifts all 12 chains,
19,568 flip-flops (``PASS scan_flush``; the split gates' clones take ``scan_en`` on their test
enable as their originals do), and ``tests/slvt_share.tcl`` counts 11.26% SLVT (8,391 of 74,505
functional cells; slice_eco 12.41%), and ``tests/scan_enable.tcl`` finds all 19,568 scan flip-flops with SE from ``scan_en`` (``PASS scan_enable 19568``).

The func repair's hold count is of the same order as slice_eco2's (6,829 cells new, resized or
moved, +4.9%), the first run of the margins, so it comes from the 15 ps hold margin rather than
from the tree.

The top (run top_s11)
---------------------

``make slice-placed-views`` and ``make cts-top NUM_CORES=6`` with the placed slice's views
(``TOP_SLICE_VIEWS``) synthesized and placed the top in 37 minutes of placement: setup -115.1 ps
after the placement's repair, one endpoint (``u_top_regs.drop_events[0]``), against -279.7 ps on
top_route3 and -41.4 ps on top_place_f.

Its tree step with those views was stopped: the placed slice has no clock tree, so its timing
view gives the clock pins the delay of one unbuffered net to every register, and the trunks'
balance delayed the top's groups to 4,728 ps (``trunk: root of clk_link 4728.4 ps against
4732.8 ps after 165 delay buffers``). The views of a slice after its tree are needed for the
top's trees; the flow's ``top`` target uses the routed slice's. The tree step then ran
(``flow/top/cts.tcl`` in its two sessions, 3 threads) with views written from the slice's tree
database (``4_cts.odb`` of slice_s11, without the clock ports' driving cell, one corner a
session, as ``make abstract-slice`` writes them):

- the spine trunk reaches the slices' ``clk_core`` pins at 213.7 ps (south row) to 511.3 ps
  (north row) before the balance;
- ``flow/top/post_cts.tcl`` now prints the ``clock report`` of ``flow/common/clock_report.tcl``
  after the balance and before the repair: ``clk_core`` at the top's own 10,570 register and SRAM
  clock pins at a mean of 1,003.8 ps (from 14.8 ps at the clock generator's registers on the pin
  to 1,203.6 ps), ``clk_fab`` 1,001.8 ps over 3,197 pins, ``clk_link`` 994.2 ps over 754; setup
  -703.5 ps and hold -295.2 ps before repair.

Where the top's insertion goes: the roots are balanced against each other, and ``clk_core``
took 6 delay buffers after its multiplexer to meet ``clk_fab``'s mean (912.8 ps to 1,012.8 ps
against 1,017.3 ps on the first views; ``clk_link`` 12 buffers from 700.7 ps). ``clk_fab`` is
the latest because its slice pins see it at about 600 ps, after the divider and its own spine,
and the slice's ``clk_fab`` tree is delayed inside the slice to meet the slice's ``clk_core``
mean. Against the 595 ps budget the spine to the north row alone takes 511 ps and the slice's
tree 397 ps.

Trial: a spine of ``BUFx24_ASAP7_75t_SL`` in place of ``BUFx16f`` (``TRUNK_SPINE_CELL``, both
sessions without the repair, variant ``t24``) reached the slices' pins later, at 221.4 ps to
550.2 ps, probably since its larger input loads the node before it; the node's delay on 92.6 um of wire
is not in its drive. A second trial estimated every clock wire on M7 in place of M5
(``set_wire_rc -clock -layer M7``; M7 has 35% less resistance a micron than M5 in the
platform's figures; variant ``t7``, otherwise as the flow): the slices' pins then see
``clk_core`` at 208.9 ps to 462.4 ps, 49 ps earlier at the north row. That bounds what a spine
routed on M7 could gain, since the estimate also puts the groups' trees on M7; the router would
need the spine's nets held to that layer, which the flow does not do. Neither change was made.
The 209 to 214 ps that the south row's pins see before any spine node counts the clock
generator's path from the ``clk_core`` pin (two ``BUFx2`` and the multiplexer on the ``clk_core``
root) and the first node and tap; it was not broken down further.

Trial: a repair session that sees both modes. OpenSTA's modes (``read_sdc -mode shift`` of the
shift constraints after the func constraints, and ``define_scene`` for the shift mode at each
corner) loaded in an ORFS session on the slice's tree database, and the next
``estimate_parasitics -placement`` ended the session with an assertion in the parasitics
estimator (``est::ParasiticsCapacitance``, index out of range). The repair on the routed
database stays in one session a mode.

The bounded repair after the trees (``TOP_CTS_REPAIR = bounded``) then ran repair_design (65
buffers in 47 nets), the setup repair, which stayed near -531 ps at
``u_axi_master.u_ar_queue.entries[0][35]`` for more than 1,000 of its steps over about two hours
and ended at -445.0 ps (19 buffers, 1,127 cells resized, 983 of them to a faster threshold
voltage), and the hold repair, which found 4,179 endpoints, inserted 3,969 buffers and stopped at
its cap (RSZ-0060) with hold at -280.9 ps. On top_route3 the same steps had ended at -519.8 ps
and -337.7 ps with 3,984 hold buffers.

Global routing of the result (``flow/common/global_route.tcl``, 8 threads, the tree views'
LEF) leaves 249 overflowing units, 225 of them on M6 (top_route3 193 and 191), and 2,749,848 um
of wire; on the global routes' parasitics setup reads -409.3 ps (TNS -138.3 ns) and hold
-294.5 ps, against -597.9 ps and -343.5 ps on top_route3 at the same stage. The top was not
routed in detail.
