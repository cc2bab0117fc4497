Top routing on the frozen RTL
=============================

Run top_route2 takes the placement of top_place_f (RTL of 39900b6, the parser's copies fixed beside the ``tl_rx`` pins) through the trees, a bounded repair after them, routing and the final steps. The trees and routing read the views of slice_eco's routed slice.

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
