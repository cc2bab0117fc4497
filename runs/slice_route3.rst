Slice: repair margins and a complete route with passes
=======================================================

Run slice_route3 restarts the slice from slice_eco's first routed database (``5_route.odb``) with two changes of the flow (b05dc4c): the func repair keeps margins for the complete route that follows it (``ECO_FUNC_MARGINS`` in the Makefile: setup 40 ps, hold 15 ps, slew and capacitance 20%), and the complete route runs up to 20 of the router's passes (``ECO_ROUTE_PASSES``) in place of one. On slice_eco, the complete route after a repair without margins had taken setup from 0.0 ps to -109.8 ps, port hold from +10 ps to -12.5 ps and left 154 pins over the slew limit, and its one pass had left 40,898 violations (27,744 in sign-off's count).

Repair
------

The shift repair (hold, margin 10 ps) is the same as slice_eco's and gave the same result: 113 endpoints, 56 buffers, +10.2 ps. The func repair (``5_4_eco_func.log``) started from setup -144.7 ps (TNS -28.2 ns) and hold -7.5 ps; repair_design inserted 100 buffers in 97 nets and resized 10 cells, the setup repair resized 909 cells and cloned 3 (415 s) and ended at +6.0 ps against its 40 ps margin, and the hold repair inserted 291 buffers (137 s) and left -7.5 ps at ``queue_data[230]``'s scan input, where it had started. 6,729 cells were new, resized or moved, and 13,336 nets lost their wires for the complete route.

Two trials came first and were not kept. With the shift repair's hold margin at 30 ps, 20,321 endpoints fell short of it and the repair had added 3.1% of area after 3,580 steps without moving the worst endpoint; at 15 ps, 5,626 did. With the clock gates' SE pins freed of ``test_mode`` (``ECO_FREE_TEST_ENABLE``, so that the registers behind them are repaired too), the repair at 10 ps saw 539 endpoints and ended at -105.7 ps on ``reg_addr[4]``, which the repair without it takes to +10.2 ps.

Complete route
--------------

``5_5_eco_route.log``, 12 threads; the top's detailed route ran beside it from pass 1 to pass 3 (``runs/top_route3.rst``):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - peak memory
   * - 0
     - 46,183
     - 47 min
     - 28.4 GB
   * - 1
     - 13,588
     - 82 min
     - 31.6 GB
   * - 2
     - 12,758
     - 75 min
     - 
   * - 3
     - 5,553
     - 62 min
     - 
   * - 4
     - 4,514
     - 29 min
     - 

The run was stopped at the start of pass 5, since at about 20% fewer violations a pass the remaining passes would have run for many more hours; the router writes nothing before its last pass, so no routed database, sign-off run or view came of it, and the slice's figures stay slice_eco's. Pass 0 left more violations than slice_eco's first route (38,300), with the 909 cells that the setup repair had upsized. The five passes took 4 h 55 min, two of them beside the top's router. A complete route at this congestion needs a run of its own of more than five hours; a placement with more room (the slice is at 64% after routing) would shorten it.
