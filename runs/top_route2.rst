Top routing on the frozen RTL
=============================

Run top_route2 takes the placement of top_place_f (RTL of 39900b6, the parser's copies fixed beside the ``tl_rx`` pins) through the trees, a bounded repair after them, global routing, one detailed routing pass and the final steps to GDS, with the views of slice_eco's routed slice.

M6 over the slices
------------------

In top_route the global router gave M6 over each slice 3 tracks in a global-routing cell where M7 had 8, and 44,393 of the 50,167 overflowing units lay on M6. The cause is a rule of the global router, not the tracks, the grid or a blockage. A layer whose default via is wider than 0.8 of its pitch counts as a transition layer, and such a layer gets half its capacity wherever a macro obstructs the layer below. VIA67 is 54 nm wide on M6, whose pitch is 64 nm, and the slice's abstract obstructs all of M5, so M6 dropped from 8 tracks to 4 over every slice, and the layer adjustment of 0.10 took it to 3. M7 sits on no obstructed layer and kept 8.

The router reads only the vias marked ``OR_DEFAULT`` once any via carries that property, so ``flow/top/fastroute.tcl`` now marks every default via except VIA67. On a scratch copy of top_route's ``4_cts.odb`` with four two-pin nets, routed with the top's settings (11 s, 1.2 GB), the capacity that the router computes per cell changed only on M6:

.. list-table::
   :header-rows: 1

   * - cell in the row at y = 253.9 um
     - M6 before
     - M6 after
     - M7
   * - slice 1, middle (x = 85.5 um)
     - 3
     - 7
     - 8
   * - slice 1, beside the spine (x = 163.6 um)
     - 3
     - 7
     - 8
   * - the spine (x = 172.1 um)
     - 7
     - 7
     - 8
   * - open core south of slice 0
     - 8
     - 8
     - 8

Over the 428 cells of that row across slices 1 and 5, M6 went from 406 cells of 3 and 22 of 7 to 428 of 7. The router's resource table (GRT-0053) gives M6 6,536,873 derated units in place of 4,174,359, and M2 to M5 and M7 stay as they were. The M6 straps of the grid (0.288 um at a 21.6 um pitch) cost about one track in one or two cell rows a pitch. By the same rule M5 is halved over the SRAMs, whose obstruction ends at M4; that was left as it is.

Trees and the repair after them
-------------------------------

``flow/top/cts.tcl`` and ``flow/top/trunk.tcl`` built the trunks as in top_route. The script's lines (``4_1_cts.log``, slow corner, placement parasitics) put the slices' ``clk_core`` pins at 515.3 to 532.3 ps and their ``clk_fab`` pins at 673.1 to 751.6 ps, and the three clocks' registers meet at about 1,160 ps of mean insertion:

::

   trunk: u_slice6/clk_core 515.3 ps, 17.0 ps before the latest
   trunk: u_slice0/clk_core 532.3 ps, 0.0 ps before the latest
   trunk: u_slice2/clk_fab 673.2 ps, 78.4 ps before the latest
   clock balance: clk_core 1160.4 ps, clk_fab 1172.5 ps after 2 delay buffers
   clock balance: clk_core 1160.4 ps, clk_link 1169.7 ps after 3 delay buffers

The repair after the trees (``flow/top/post_cts.tcl``, ``TOP_CTS_REPAIR = bounded``) mended 73 slew and one capacitance violation (93 buffers, 9 resized cells) and then hold:

::

   [INFO RSZ-0046] Found 8023 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -1057.544 | -1021237.750 | link_phase$_DFF_P_/D
       final |      18 |    3915 |            0 |    +0.2% | -1057.544 | -621500.625 | link_phase$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3915 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Left unbounded, the hold repair had taken 35 minutes and 3,070 steps for half of the total, and ``-max_iterations`` did not bound it, so the repair stops at 5% of the instances in new buffers (``TOP_CTS_HOLD_BUFFER_PERCENT``) and the script catches the error that ends it. Hold stays at -1,057.5 ps on the phase registers of the clock generator (``link_phase``, ``fab_phase``, ``slice_fab_phase``), which the divider's counter at the root drives about 1 ns before the tree delivers their own clock; the repair did not reach them in 870 steps. Setup after the repair reads -999.7 ps on placement parasitics, set by skew between the trunks.

Global routing
--------------

With M6 at its full capacity the global route of the same eight congestion rounds took 22.7 minutes in place of 44, and the overflow fell from 50,167 units to 331 (``5_1_grt.log``):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2705651        376509           13.92%             0 /  0 /  0
   M3             3434985        913331           26.59%             0 /  0 /  0
   M4             2606437        330279           12.67%             1 /  0 / 31
   M5             2738676        609206           22.24%             0 /  1 /  7
   M6             6536873       1028600           15.74%             6 /  0 / 289
   M7             6381216       1312906           20.57%             1 /  1 /  4
   Total         24403838       4570831           18.73%             8 /  2 / 331

M6 now carries 1,028,600 units of demand against 782,129 in top_route, taken from M4 and M5 over the strips. On global-route parasitics setup reads -1,051.4 ps (TNS -640.5 ns) and hold -1,166.2 ps, against -1,077.5 ps and -1,377.2 ps in top_route.

Detailed routing
----------------

One pass (``DETAILED_ROUTE_END_ITERATION = 0``) took 69 minutes on 12 threads with a peak of 28.3 GB and left 17,755 violations, against 30,562 in top_route (``5_2_route.log``):

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    224      0    304      0     54      0    141      0
   EOL                  0    730      0    187      0     55      0     12      0      3      0      3
   Metal Spacing        3    370      0   1208      0     61      0     45      0      9      0      3
   Recheck              9   2779      0   1913      0    638      0    361      0    181      0     21
   Short                0   1387     54    578     10    110     26    459     14    165      7     53
   eolKeepOut           0   4506      0    640      0    261      0    129      0     33      0      9

Four fifths of them (14,298) lie on M2 and M3, in the top's own logic, and 480 on M6 and M7. The wires total 2,613 mm, 1,328 mm of them on M6 and M7.

The final steps (fill, the flow's final report and the GDS merge) followed. The report's first run was stopped by the kernel for lack of memory, beside a run of the project's test command, and ran again alone. Its drop analysis, on its default bump pattern of 140 um rather than the project's feed points, gives a worst drop of 45.5 mV on VDD and 43.6 mV on VSS. Sign-off's judgement of this database is in ``top_signoff.rst``.
