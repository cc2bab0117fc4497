Top clock trunks up the spine
=============================

Run top_route3 takes the frozen RTL's synthesis, floorplan, scan and the first placement steps of top_route2 (``3_2_place_iop.odb``) and places, builds the trees and routes the top again with three changes of the flow: the clock generator fixed at the spine's south end, a trunk up the spine for each clock root with its loads grouped by place, and delay chains on the phase registers' hold paths. The slices are the views of slice_eco's routed slice, as for top_route2.

The clock generator's place
---------------------------

On top_route2's placement the global placer had put the clock generator's root cells where their few data loads drew them: the fab and link muxes and the divider's counter in the west strip at y = 306 um, the core mux at (59, 6) um, while the ``clk_core`` pin is at the spine's south end (x = 180 um). ``clk_fab`` therefore left its mux 300 um from its pin and 300 um from the slices' clock pins, and reached the slices' pins at 598 to 752 ps on the estimate of ``4_1_cts.log``, against 302 to 531 ps for ``clk_core``; the whole ``clk_core`` root then took 14 delay buffers (350 ps) so that its registers met ``clk_fab``'s.

The architecture puts the clock generator at the spine's south end. ``flow/top/clock_gen_place.tcl``, run ahead of global placement with the parser's copies (``flow/top/pre_place.tcl``), sets the 14 root cells (``u_clock_gen.*`` and the one lockup latch that the ``clk_core`` port clocks) in two rows of the south channel centred on the ``clk_core`` pin and holds them ``FIRM``; in top_route3 they stand at x = 175 to 183 um, y = 2 to 3 um. The core root's two delay buffers, which stand in for the counter's clock-to-output and which the buffer removal ahead of global placement had taken out of top_route2, are kept by ``dont_touch``. A first try set ``dont_touch`` on all 14 cells, and the timing-driven placement stopped when it could not buffer the reset synchronizer's net at a register's D pin (RSZ-3006); only the buffers keep it now.

The placement repair started from -585.1 ps (1,136 endpoints, ``u_axi_master.u_ar_queue``) and ended at -279.7 ps, TNS -1,725.8 ps, 15 endpoints (``3_5_place_dp.log``), against -41.4 ps and 1 endpoint in top_place_f. The worst endpoints are ``scan_out`` ports behind the slices' ``clk_ring`` chains, which the func constraints bound to one core cycle as ring-to-core crossings (``scan_out[47]``, -279.7 ps, from ``u_slice3`` in the north-west to the south edge); sign-off had found the same path at -576.7 ps on top_route2. Global placement took 22 min and the detailed placement with its repair 21 min, on 4 threads.

Trunks up the spine
-------------------

With the tree builder's own trunk, the slices' pins (on each slice's south edge beside the spine) saw ``clk_core`` 230 ps apart from the south row to the north row, and the top's registers hung on one tree per root that spanned the die from the clock generator (about 600 ps from trunk buffer to leaf, ``runs/top_signoff.rst``). ``flow/top/cts.tcl`` now builds, for each of the three roots before the tree builder runs:

- a chain of BUFx16f up the spine, one node every 92.6 um (half a slice row, ``TRUNK_SPINE_STEP``), each node driving the next and one tap buffer beside it;
- on each band's tap, the slices' clock pins of that row, one trunk buffer for each region's registers, clock gates and SRAMs (west strip, slice columns with the spine and row channels, east strip), placed at the middle of its sinks, and feed buffers every 70 um across to a strip (``TRUNK_FEED_STEP``).

The tree builder then builds one tree below each group's trunk buffer, 49 groups in all, and ``flow/top/trunk.tcl`` delays each group and the slices' pins until every group of a root reaches the latest one's mean arrival, all groups of a root in each round with one parasitics estimate a round. SRAMs get trunks of their own in place of being hung on the nearest register leaf after the trees (on top_route2 one SRAM had hung 226 um from its leaf's driver).

A first trial on top_route2's placement (scratch folder ``build/topT``) hung the slices' pins and the groups' buffers on the spine's nodes themselves: each node's 93 um of M5 then took 60 to 70 ps on the estimate, and ``clk_core`` reached the slices' pins at 285 to 685 ps. With the tap buffers the same trial gave 305 to 582 ps, and balancing group by group took about a minute a group, which the rounds over all groups replaced.

Figures of ``4_1_cts.log`` (slow corner, placement parasitics, clocks propagated):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route2
     - top_route3
   * - ``clk_core`` at the slices' pins, south row to north row, before their delay buffers
     - 302.0 to 531.2 ps
     - 207.2 to 485.8 ps
   * - ``clk_fab`` at the slices' pins, before their delay buffers
     - 597.7 to 751.6 ps (the south row latest)
     - 266.5 to 526.2 ps
   * - mean arrival at the top's registers after the root balance (``clk_core``, ``clk_fab``, ``clk_link``)
     - 1,160.4, 1,172.5, 1,169.7 ps
     - 1,032.1, 1,027.7, 1,034.9 ps
   * - delay buffers after the ``clk_core`` and ``clk_link`` muxes (root balance)
     - 14 and 16
     - 6 and 5

What is left of the insertion is the slices' own trees: ``clk_core`` reaches the north row's pins at 486 ps, and the slice's timing view adds its own 370 ps (the ``clk_core`` groups all meet at 856.4 ps, the slices' latest), and ``clk_fab``'s slice registers come at 1,011.5 ps. Against the 595 ps budget, the slice's tree is now the larger part.

Phase registers and the repair after the trees
----------------------------------------------

The clock generator's counter runs on the ``clk_core`` pin's own edge, ahead of every tree, and feeds the phase registers on the trees, so their hold missed by about a tree's insertion (-1,057.5 ps on top_route2, which the general hold repair had not reached). ``flow/top/post_cts.tcl`` now puts a chain of BUFx2 ahead of each D pin listed in ``TOP_HOLD_CHAIN_PINS`` until its hold slack reaches the margin: ``link_phase`` from -720.5 ps to +9.6 ps with 35 buffers, ``fab_phase`` from -861.7 ps to -23.9 ps with 38 (and more in the last round, which the log does not print). Their setup starts a tree's insertion early, so it keeps what the chains take.

The bounded repair then ran repair_design (97 buffers in 74 nets), a setup repair (``TOP_CTS_SETUP_REPAIR = 1``, new in this pass) and the hold repair up to 5% of the instances in new buffers:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
   * - after the trees and repair_design
     - -659.2
     - -501.3
   * - after the setup repair (210 buffers, 1,388 cells resized)
     - -519.8 (TNS -46.4 ns, 1,087 endpoints)
     - 
   * - after the hold repair (3,984 buffers, ended at the cap)
     - -519.8
     - -337.7 (``u_axi_master.w_ready[7]`` scan input)

The worst setup endpoint is the counter itself (``u_clock_gen.u_link_mux.clk0``): its reset comes from the core reset synchronizer, which the trees clock about 1 ns after the counter's edge, more than the 941 ps period. The architecture's insertion budget (595 ps) would leave that path within the period; with the slices' trees as they are, it is not.

Global route
------------

Global routing (``flow/common/global_route.tcl``, 25.8 min on 6 threads) leaves 193 overflowing units, 191 of them on M6 (331 on top_route2, 289 on M6), and 2,740,140 um of wire. On the global routes' parasitics (``5_1_grt.log``) setup reads -597.9 ps with a TNS of -49.3 ns and hold -343.5 ps, against -1,051.4 ps, -640.5 ns and -1,166.2 ps on top_route2 at the same stage.

On the same database with placement parasitics (an OpenSTA report on ``5_1_grt.odb`` made outside the flow, one session), the top's register and SRAM clock pins see ``clk_core`` at a mean of 983.9 ps (up to 1,086.0 ps; 14.9 ps at the clock generator's own root-clocked registers), ``clk_fab`` at 1,047.4 ps and ``clk_link`` at 1,030.4 ps (968.6 to 1,086.0 ps). The worst setup endpoints are the clock generator's root-clocked registers, which take their reset and the scan chain from registers on the trees (``u_clock_gen.u_link_mux.clk0`` -513.4 ps at its scan input, -314.2 ps at ``u_fab_mux.clk0``, -272.9 ps at ``reset_age[0]``), then a clone of a ``clk_link`` clock gate's enable in the framer (-426.6 ps), the ``scan_out`` ports behind the slices' ring chains (-379.5 ps at ``scan_out[47]``) and the AXI read queue (-226.5 ps). Hold misses by up to 335.9 ps on scan inputs between ``clk_core`` and ``clk_fab`` registers in the AXI master, 217.9 ps in the framer on ``clk_link``, 179.4 ps at ``fab_phase`` and 103.3 ps in the top's ring node.

The clock generator's counter belongs at the root, since its outputs are the divided clocks, so every path between it and the trees spans a tree's insertion. At the architecture's 595 ps that fits in the 941 ps period; at about 1,000 ps it does not. The next pass needs a shorter slice tree (its own 370 to 480 ps) before the top's trunks can meet the budget.

Detailed route and GDS
----------------------

The one detailed routing pass ran beside the slice's complete route (slice_route3), on 6 threads and with 24 GB of swap added under ``/var/cache`` for the two routers together; it took 2 h 13 min and 25.6 GB at its peak, and left 18,276 violations (17,755 on top_route2 after its pass on 12 threads). Fill, the final steps and the GDS followed (``make ... do-6_1_fill ... do-gds``). The flow's own supply analysis in ``6_report.log``, which feeds the grid from its default sources rather than the bumps that sign-off reads, gives 8.58% on VDD and 8.07% on VSS, against 7.23% and 6.92% for top_route2 in the same report.

``top_route3.png`` is the routed top (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on ``6_final.odb``, reduced to 64 colours with ImageMagick).

Clock trees measured flat
-------------------------

``make clock-trees TOP_WORK=build/topH`` (``tests/clock_tree.tcl``, OpenSTA on the final netlists and SPEF of top_route3 and slice_eco, SS, 22 min, 11.8 GB):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route2
     - top_route3
   * - ``clk_core``, latest sink and mean
     - 1,656.7 ps, 1,241.0 ps
     - 1,286.3 ps, 965.5 ps
   * - ``clk_core`` slice means
     - 1,201.4 to 1,299.7 ps
     - 906.5 to 1,023.1 ps
   * - ``clk_core`` spread
     - 1,464.9 ps (191.8 ps at ``u_clock_gen.reset_age``)
     - 1,273.6 ps (12.7 ps at ``scan_lockup_98_57``, the lockup latch that the ``clk_core`` pin clocks)
   * - ``clk_fab``, ``clk_link``, latest sink
     - 1,346.6 ps, 1,206.1 ps
     - 1,144.0 ps, 1,194.6 ps
   * - ``clk_fab``, ``clk_link``, ``clk_ring`` spread
     - 510.8, 230.7, 303.5 ps
     - 620.8, 237.6, 337.7 ps
   * - ``clk_core`` against ``clk_fab`` and ``clk_link`` at crossing pairs
     - 483.6 ps, 595.2 ps
     - 446.3 ps, 283.8 ps

The insertion fell by 370 ps at the latest ``clk_core`` sink and by 276 ps on the mean, and still misses 595 ps by 691 ps. The spreads are set by single registers: the clock generator's root-clocked cells at one end, and at the other the scan lockup latches (``scan_lockup_96_81`` latest for ``clk_core``) and, for ``clk_fab``, ``u_axi_master.grant_count`` at 523.2 ps.

Sign-off timing
---------------

``signoff run signoff/rab_top.toml -D top=build/topH/results/asap7/rab_top/base --only slack,electrical -j 6 --out build/signoff/top_timing_s7`` (9 min; the slices by their slice_eco views):

.. list-table::
   :header-rows: 1

   * - item
     - top_route2 (top_full_s6)
     - top_route3 (top_timing_s7)
   * - setup, func, SS
     - -1,269.6 ps, 3,792 endpoints, -832.3 ns
     - -779.5 ps, 1,618 endpoints, -123.5 ns
   * - hold, func, SS
     - -1,186.0 ps, 3,668 endpoints, -354.2 ns
     - -330.1 ps, 1,105 endpoints, -69.5 ns
   * - output setup, func, SS
     - -576.7 ps
     - -270.0 ps (``scan_out[47]``)
   * - recovery and removal, func, SS
     - recovery -196.6 ps
     - removal -31.6 ps (``u_reset_gen.fab_open``)
   * - pulse width, func, SS
     - -203.8 ps
     - -43.4 ps (16 clock pins)
   * - setup and hold, func, FF
     - setup -370.6 ps
     - setup -330.6 ps, hold -225.2 ps
   * - shift, SS
     - hold -1,183.3 ps; setup met
     - setup -194.0 ps (``scan_en`` at the scan flip-flops' SE), hold -330.1 ps, output hold -190.5 ps (``scan_out[103]``)
   * - pins over the slew limit, SS
     - 1,508 (worst 4.68 ns)
     - 1,070 (worst 3.797 ns at ``_37898_/B``)

The worst setup path is a scan input port into a slice's chain, which the func constraints time at one core cycle (``scan_in[95]`` to ``u_slice7/scan_in[11]``). Among registers the worst are the clock generator's counter (-478.6 ps from a lockup latch on the trees; -319.7 ps from the core reset synchronizer), ``channel_north`` into the slices (-299.1 ps) and ``u_slice3`` into the AXI write queue (-275.3 ps). Hold misses are scan inputs between the ``clk_core`` and ``clk_fab`` registers of the AXI master (``w_ready``) and paths into the PRDT refill address at FF, which the bounded hold repair after the trees (capped at 5% of the instances) did not reach. Nothing was repaired after routing.

Flat timing
-----------

``make flat-func-SS TOP_WORK=build/topH`` (``tests/flat_timing.tcl`` with slice_eco's netlist and SPEF in all eight slices, 19 min, 11.6 GB): setup -1,143.4 ps, TNS -237.1 ns (top_route2: -1,291.7 ps, -1,017.1 ns), hold -330.1 ps (-1,186.0 ps). By where the worst path of each endpoint starts and ends: top to slice -1,143.4 ps (``scan_in[95]`` into ``u_slice7``'s ring chain, a path that the func constraints bound to one core cycle), within the top -478.6 ps, slice to top -278.3 ps, and inside a slice -125.2 ps (-272.6 ps on top_route2, against -109.8 ps in the slice's own sign-off).
