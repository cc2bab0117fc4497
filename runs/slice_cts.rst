Slice scan and clock tree
=========================

The slice takes scan after its floorplan (``flow/common/scan.tcl``): 19,568 flip-flops become SDFH scan flip-flops, and the four first stages of the ring node's synchronizers keep plain flip-flops. The outline counts the scan flip-flops' extra width (1,426.5 um2 on 9,908.1 um2 of synthesized cells), so the starting utilization stays at 58.0% with scan. Chains are stitched after the first global placement: 11 chains of 1,764 or 1,765 flip-flops on the ``clk_core`` family and one of 155 on ``clk_ring``.

Trial tree
----------

The first tree was built on a placement whose chains passed between clock branches only where the root changed (two lockup latches), with low-Vt BUFx12 clock buffers. The flow's hold repair after the tree did not converge and was stopped:

::

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
       11240 |       0 |   11881 |            0 |    +7.1% | -140.558 | -18436.996 | u_ring_node.core_error$_DFF_P_/SI

A copy of that tree, timed alone (``report_clock_latency``, slow corner, placement parasitics), gave the cause:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - mean insertion (ps)
     - min to max (ps)
   * - clk_core
     - 19,144
     - 526.9
     - 486.0 to 579.6
   * - clk_fab
     - 272
     - 292.4
     - 278.7 to 333.0
   * - clk_ring
     - 158
     - 163.1
     - 161.3 to 165.1

At the fast corner 7,869 shift paths (SI pins) and 609 functional paths (D pins) failed hold, down to -109 ps. The shift paths joined flip-flops under different clock gates, whose subtrees the tree builder balances only to within about 90 ps, and the functional ones crossed from ``clk_fab`` to ``clk_core``, whose trees are built apart (``u_rtt.error_q`` to ``u_rtt.credit_error``: clk_fab arrives at 243 ps, clk_core at 508 ps, slack -135 ps).

Fixes
-----

- Chains take the flip-flops of one leaf clock net together, the nets in serpentine order of their centres, and pass from one net to the next through a lockup latch (226 in the slice).
- After the tree, ``flow/common/clock_balance.tcl`` puts delay buffers after the ``clk_fab`` port until its registers' mean arrival meets ``clk_core``'s.
- The tree uses super-low-Vt BUFx12 buffers.
- The flow no longer repairs ``scan_en`` for setup in the functional mode, where it is static (19,361 SE pins had been reported as setup misses at placement).

Result
------

The tree after these fixes (``4_1_cts.log``):

::

   clock balance: clk_core 451.3 ps, clk_fab 219.9 ps after 0 delay buffers
   clock balance: clk_core 451.3 ps, clk_fab 458.2 ps after 11 delay buffers
   [INFO RSZ-0032] Inserted 3214 hold buffers.
       final |       1 |      75 |        5 |      0 |     1 |    +0.0% | -160.978 |   -78501.2 |     -259.5 |      2 | u_core_gate.u_icg/ENA

.. list-table::
   :header-rows: 1

   * - figure
     - trial tree
     - after the fixes
   * - mean clk_core insertion
     - 526.9 ps
     - 451.3 ps
   * - clk_fab against clk_core (mean)
     - -234.5 ps
     - +6.9 ps
   * - hold buffers
     - 11,881, not converged (+7.1% area)
     - 3,214, every path met with 10 ps of margin (+1.9% area)
   * - worst setup slack
     - not reached
     - -161 ps on two endpoints

The two setup misses are the enables of the root clock gates (``u_core_gate`` and ``u_fab_gate``). Their clock pins sit at the top of the tree, about 370 ps ahead of the registers' mean arrival from which the ``wake`` port's budget counts. The enable needs a register on an early branch, or a budget for ``wake`` that counts from the gate. The budget now counts from the pin (Tree of slice_route).

Tree of slice_route
-------------------

With the ``wake`` budget counted from the slice's clock pin, which the root gates see, the enables met after the tree's repair. The tree of slice_route (``4_1_cts.log``) repeats the trial's figures: ``clk_core`` at 451.9 ps mean insertion and ``clk_fab`` balanced to 464.6 ps with 12 delay buffers. Setup met at +0.5 ps after repair (-85.0 ps before, at a root gate's enable) and hold at +10.0 ps with 1,774 buffers, down from 3,214.

Routing
-------

In the first trial (slice_scan) the stock placement of the spine pins stood the 256 ``beat_data`` pins 0.1 um apart, and global routing (``flow/common/global_route.tcl``, ten rounds, congestion allowed, 15% of every layer held back) overflowed beside them (148 in the final congestion report, on M2, M4 and M5). The detailed router's first pass ended with 56,464 violations and its second with 20,563 after 94 minutes, and the run was stopped.

The next pass (slice_route, e1bc0c0 and dedbce7) keeps three M4 tracks between spine pins (``PLACE_PINS_ARGS``), which brought the overflow down to 26. The first 30% of the detailed router's pass still showed 12,713 violations, as many as before, so the pins were not their cause. The first trial's violations were spread over the block and lay on M2 and M3, which carried 47% and 58% of their routing resources against 36% and 20% on M4 and M5:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   6263    481   3324     60   1377    102    218
   eolKeepOut           0  13329      0   4788      0   3560      0    342

Global routing now holds back 45% of M2, 35% of M3, 15% of M4 and 10% of M5 (``flow/slice/fastroute.tcl``). Demand moved up (M2 from 232,000 to 174,000 units, M5 from 113,000 to 190,000), with 238 overflowing units left, mostly on M2 and M4, and setup at -118.0 ps on global-route parasitics. The detailed router's first pass ended with 38,300 violations, a third fewer than before:

::

   [INFO DRT-0199]   Number of violations = 38300.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   2854    161   1290     30   1034     83    287
   eolKeepOut           0   9081      0   2148      0   2455      0    246

A run limited to two passes (``DETAILED_ROUTE_END_ITERATION=1``) was stopped by the kernel in its second pass, out of memory (the router held 26 GB beside other runs). The slice was then routed with one pass (``DETAILED_ROUTE_END_ITERATION=0``, 53 minutes on nine threads, 38,300 violations as before), without antenna repair after routing, and taken on to fill, GDS and its timing views (``make abstract-slice``), so that its database and views exist, however dirty. ``slice_route.png`` shows it: the cells leave a strip of about 10 um along the west edge empty and stand at 64% in the rest.

Sign-off run
------------

``signoff run signoff/rab_slice.toml`` on the routed slice had reported these checks when recorded (the rest, among them DRC, LVS, IR drop, gate-level simulation and mutants, were still running). Placement, size, structure, grid, crossings, parasitics and corners pass, and design passes. Slack is open:

::

   fail setup/func/SS: -0.13589 ns (at least 0), u_combiner.pick_valid$_SDFFE_PN0P_/QN to queue_data[175]$_DFF_P_/D; 1827 of 39588 endpoints miss, by 30.5 ns in all
   fail output_setup/func/SS: -0.11807 ns (at least 0), accept_rtt[8]$_SDFF_PN0_/QN to accept_rtt[8]; 2 of 432 endpoints miss, by 0.1388 ns in all
   fail hold/func/FF: -0.013661 ns (at least 0), scan_in[3] to queue_data[230]$_DFF_P_/SI; 9 of 39545 endpoints miss, by 0.03491 ns in all
   fail hold/shift/SS: -0.28562 ns (at least 0), u_ring_node.hold_wdata[8]$_DFF_P_/QN to reg_wdata[8]$_DFF_P_/D; 46 of 59380 endpoints miss, by 12.3 ns in all
   fail output_hold/shift/SS: -0.14111 ns (at least 0), u_ring_node.response_data[15]$_SDFF_PN0_/QN to scan_out[11]; 63 of 432 endpoints miss, by 3.346 ns in all

LVS (metal traced to the cells' pins, as the kit has no deck) finds 1,819 shorts, which the routing violations leave, and 162 pins exceed the 320 ps slew limit at SS. Setup reads 136 ps worse routed than after the tree, and no repair ran after routing. The shift-mode hold misses lie on the ring node's crossing registers, which share the shift clock with the core side in ``shift``; the flow repairs hold in ``func`` only, where those paths are asynchronous.

Repair on the routed database
-----------------------------

The routed slice of slice_route (its first detailed routing pass) was repaired by ``flow/common/eco.tcl`` against its own wires, extracted with the platform's OpenRCX rules, in one session a mode (run slice_eco). Cells that the repairs left alone stayed in place, and 1,831 nets lost their wires and took new guides from the incremental global router.

.. list-table::
   :header-rows: 1

   * - session
     - before
     - repairs
     - after, before routing
   * - shift, hold
     - hold -285.6 ps (113 endpoints, ``u_ring_node.hold_wdata`` to ``reg_wdata``)
     - 56 hold buffers
     - hold +10.2 ps
   * - func, slew, setup and hold
     - setup -144.7 ps (1,813 endpoints), hold -7.5 ps
     - 32 buffers on 46 nets over the 320 ps slew limit, 364 resized cells (284 of them to a lower Vt), 5 clones, 38 hold buffers
     - setup 0.0 ps, hold -7.5 ps (``scan_in[3]`` to ``queue_data[230]``, which the repair could not reach, RSZ-0064)

The setup figure before the repair is within 9 ps of sign-off's on the same database (-135.9 ps), and the shift hold figure equals it. The new nets have no parasitics until they are routed, so the figures after the repair are estimates.

Where the tree's insertion goes
-------------------------------

The slice's tree (about 451 ps mean at SS on placement parasitics, 452 ps routed) takes most of the 595 ps that the specification gives ``clk_core`` from the top's pin. A breakdown of ``4_cts.odb`` (slow corner, placement parasitics, 5% late derate, measured at the 19,366 ``clk_core`` register clock pins as ``flow/common/clock_balance.tcl`` measures) puts its deepest path, which a third of the registers take, at 11 buffers and two clock gates:

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
   * - port and 104 um of wire to the first buffer
     - 52
   * - two trunk buffers
     - 68
   * - root gate ``u_core_gate.u_icg``
     - 42
   * - four buffers to a synthesized clock gate
     - 130
   * - synthesized clock gate
     - 30
   * - four buffers to the registers
     - 128

Each BUFx12 stage costs 25 to 37 ps, and wires add 1 to 10 ps a stage. The tree builder moves the root gate from beside the port to the middle of the slice, and the ring node's ten ``clk_core`` registers on the port's net give it a two-level tree ahead of the root gate (120 ps). The 2,029 registers directly behind the root gate get six or seven delay buffers to meet the gated branches.

Trials of the tree step alone on copies of ``3_place.odb`` (no repair, same measurement):

.. list-table::
   :header-rows: 1

   * - trial
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - stock settings, as in the flow
     - 452.6
     - 493.2
     - 131
   * - sink clusters of 40 within 40 um, macro clusters of 20 within 80 um
     - 446.2
     - 492.7
     - 143
   * - same, root buffer BUFx24
     - 472.8
     - 518.4
     - 154
   * - ``-no_insertion_delay``
     - 450.2
     - 513.1
     - 406
   * - a BUFx24 beside the port driving the root gate and the ring branch, the builder's trunk removed after the tree
     - 404.3
     - 434.9
     - 117
   * - same, with the clusters above and delay chains trimmed to the unpadded mean
     - 392.2
     - 428.5
     - 129

No clock pin exceeded the 320 ps slew limit in any trial. The tree's settings alone move the mean by at most 6 ps; a trunk by script gains about 50 ps, and the path that remains (a BUFx24, the root gate, three buffers, a synthesized gate, three buffers) needs about five fewer stages to reach 250 ps. That calls for fewer gate levels (the synthesized gates' enables taking the root gate's term, or gates cloned to drive 30 to 40 registers each), which is a design change. Neither the trunk hook nor the trials' scripts are in the flow yet, and hold was not judged on them.
