Runs
====

Each run that decided something, with its stage, figures and source. Slack is setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3% uncertainty, from the flow's own report at the stage reached, with ideal clocks before the tree. Cells are standard-cell instances without taps, fill or decap. Runs before the first RTL commit were made on the working tree of that time, so they name no commit.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um\ :sup:`2`)
   * - synth16
     - slice, *T* = 16
     - tree before 6da34f0
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 69,947
     - 11,641
   * - place16
     - slice, *T* = 16
     - tree before 6da34f0
     - detailed placement
     - -16.7
     - -187.9
     - 0.0 (FF)
     - not routed
     - not routed
     - 68,048
     - 
   * - synth12
     - slice, *T* = 12
     - tree before 299f106
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 60,617
     - 9,774
   * - run1
     - slice, *T* = 12
     - 299f106
     - detailed placement
     - -69.7
     - -6,592
     - -6.2
     - not routed
     - not routed
     - 60,818
     - 9,728 (57.6%)
   * - place12
     - slice, *T* = 12
     - 2a2b2c2
     - detailed placement, setup repair after it
     - -1.5
     - -6.5
     - -5.7 (FF, ideal clocks)
     - none (global-route estimate)
     - not routed
     - 58,939
     - 9,894 synthesized (57.1%)
   * - top_place16
     - top, slices of *T* = 16 as placed abstracts
     - tree before 299f106
     - global and detailed placement
     - -1,063 before repair (worst endpoint tl_tx_valid)
     - -87,927 before repair
     - 
     - not routed
     - not routed
     - 40,683 synthesized
     - 118,430 synthesized, SRAMs included
   * - top_place12
     - top, slices of *T* = 12 with ``frame_sent`` as placed abstracts
     - RTL of 2a2b2c2, flow/top of the next commit
     - global and detailed placement
     - -482 (clk_core), -1,044 worst (port paths)
     - -21,500 (clk_core), -30,700 all
     - not judged (placed-slice views)
     - 42,492 after global route
     - not routed
     - 40,390 synthesized
     - die 350.5 x 700.9 um

   * - slice_scan
     - slice, *T* = 12, scan
     - e723469 (global route of 0f0d0ae)
     - clock tree; global route with 891 overflowing gcells (flow/common/global_route.tcl); detailed route, 56,464 violations after its first pass, still iterating when recorded
     - +3.4 placed (ideal clocks), -161.0 after the tree
     - -259.5 after the tree (2 endpoints)
     - met with 3,214 buffers (margin 10 ps)
     - 891 (M2 450, M4 382)
     - not routed
     - 63,161 placed, 67,701 after the tree
     - 58.0% at the start, 62.4% after the tree
   * - top_scan
     - top, slices as placed abstracts
     - RTL of cc0c7bf, flow of e723469
     - detailed placement with setup repair
     - -166.6 (-505.5 before repair)
     - -1,439
     - not judged (placed-slice views)
     - not routed
     - not routed
     - 75,233 with the macros
     - die from the 114.2 x 171.2 um slice
   * - top_cts
     - top, slices as views after their tree
     - 899d5d6
     - clock tree in two sessions; stopped in timing repair
     - -1,362
     - -992,142
     - 
     - not routed
     - not routed
     - 
     - 
   * - slice_route
     - slice, *T* = 12, scan
     - e1bc0c0 (spine pins three tracks apart, ``wake`` budget from the pin), global route of dedbce7
     - GDS and views after one detailed routing pass (a two-pass run was stopped by the kernel, out of memory, in its second pass); IR drop 1.86% in the flow's report
     - +2.2 placed (ideal clocks), +0.5 after the tree, -118.0 at global route
     - -5,099 at global route
     - +10.0 after the tree with 1,774 buffers (margin 10 ps)
     - 238 (M2 102, M4 131, M5 5)
     - 38,300 after the one pass
     - 60,589 placed, 68,522 after the tree
     - 58.0% at the start, 63.3% after the tree
   * - top_trunk
     - top, slices as views of slice_route's placement, then of its tree
     - RTL of 8dffa95, flow of 067d5f5
     - placement; trunks and trees (``flow/top/trunk.tcl``) without the repair after the tree; global route and detailed route in progress when recorded
     - -193.3 placed (ideal clocks)
     - -2,515 placed
     - 
     - 
     - 
     - 54,893 placed, 56,631 after the tree
     - die 373.4 x 746.7 um
   * - top_place_b
     - top, slices as views of slice_route's placement
     - 9ba8d6d (accept-map copy beside the parser, staging read registers)
     - detailed placement with setup repair
     - -67.2 (-375.4 before repair); worst endpoint ``u_parser.accepting``
     - -287.7
     - not judged (placed-slice views)
     - not routed
     - not routed
     - 56,793 placed
     - die 373.4 x 746.7 um
   * - top_place_d
     - top, as top_place_b
     - RTL of 9ba8d6d, flow of ea8d957 (accept-map copies fixed 20 um from the west edge, beside the middle of the tl_rx pins)
     - detailed placement with setup repair
     - -99.7 (-392.3 before repair); ``u_parser.accepting`` +99.8, worst ``u_stage_in.u_bank0_hi`` chip enable
     - -316.4 (6 endpoints)
     - not judged
     - not routed
     - not routed
     - 
     - die 373.4 x 746.7 um
   * - top_place_e
     - top, as top_place_b
     - RTL of 9ba8d6d, flow of 06c50b6 with the hook on, ``PARSER_COPY_OFFSET=8 PARSER_COPY_Y_SHIFT=-25``
     - detailed placement with setup repair
     - -77.7 (-337.4 before repair); ``u_parser.accepting`` +101.9, worst ``u_stage_in.u_bank0_hi`` chip enable, then -12.2
     - -172.0 (5 endpoints)
     - not judged
     - not routed
     - not routed
     - 
     - die 373.4 x 746.7 um
   * - top_place_f
     - top, as top_place_b
     - 39900b6 (the staging read decision registered), flow of 06c50b6 with the hook on as in top_place_e (the settings of the flow since)
     - detailed placement with setup repair
     - -41.4 (-319.1 before repair); ``u_parser.accepting`` +87.4, staging bank 0 chip enable +106.8, worst ``u_prdt_cache.request_seen[4]``
     - -41.4 (1 endpoint)
     - not judged
     - not routed
     - not routed
     - 
     - die 373.4 x 746.7 um
   * - slice_eco
     - slice
     - flow of ffd9163 on the first routing pass of slice_route (RTL of 9ba8d6d)
     - repair on the routed database (shift hold, then slew, setup and hold in func), final route from the guides in one pass, GDS and views
     - -109.8 routed (sign-off, func SS); 0.0 after the repair before routing, from -144.7
     - -8,149 routed
     - -12.5 (func FF, ``scan_in[3]``), -14.4 (shift); from -285.6 in shift
     - 238 (the guides of slice_route)
     - 40,898 after the pass
     - 69,564 routed
     - 64% routed
   * - top_route
     - top, slices as views of slice_route's routed database for the trees and global route, of slice_eco's for the final steps
     - placement of top_place_b (9ba8d6d), trees, routing and final steps with the flow of e1c1a98
     - trunks and trees (1,333 ps mean insertion), global route (44 min), one detailed routing pass (67 min on 12 threads, 29 GB), GDS
     - -1,077.5 at global route, no repair after the trees
     - -761,288 at global route
     - -1,377.2 at global route
     - 50,167 (M6 44,393)
     - 30,562 after the pass
     - 
     - die 373.4 x 746.7 um
   * - top_route2
     - top, slices as views of slice_eco's routed database
     - placement of top_place_f (39900b6), trees and routing with the flow of 1e1c6d6 (M6 at full capacity over the slices, bounded repair after the trees)
     - trunks and trees (about 1,160 ps mean insertion), slew repair and 3,915 hold buffers, global route (22.7 min), one detailed routing pass (69 min on 12 threads, 28.3 GB)
     - -1,051.4 at global route (-999.7 after the tree's repair)
     - -640,493 at global route
     - -1,166.2 at global route (-1,057.5 after the tree's repair, from TNS -1,021 ns to -621 ns)
     - 331 (M6 289)
     - 17,755 after the pass
     - 
     - die 373.4 x 746.7 um
   * - top_route3
     - top, slices as views of slice_eco's routed database
     - frozen RTL, floorplan and scan of top_route2 (its ``3_2_place_iop.odb``); placement, trees and routing with the flow of this record's commit (clock generator at the spine's south end, trunks up the spine, hold chains, setup repair after the trees)
     - placement (45 min on 4 threads), trees with their bounded repair (3,984 hold buffers), global route (25.8 min on 6 threads), one detailed routing pass (2 h 13 min on 6 threads, 25.6 GB), GDS
     - -279.7 at placement (``scan_out[47]``); -519.8 after the trees' repair; -597.9 at global route
     - -1,726 at placement; -49,298 at global route
     - -337.7 after the trees' repair; -343.5 at global route
     - 193 (M6 191)
     - 18,276 after the pass
     - 
     - die 373.4 x 746.7 um
   * - top_eco
     - top, slices as views of slice_eco's routed database
     - top_route3's routed ``5_route.odb``; ``make eco-top`` of 0230e32 to 6dc92d7 (clones of clock buffers put back, hold in shift, then slew, setup and hold in func, on extracted wires), in ``build/topI``
     - both repair sessions (shift about 27 min, func 2 h 43 min, of which its closing global route took about 90 min); the route with the first route's wires kept stopped at 10% of its pass (414,682 violations counted); the route from the guides, one pass (1 h 26 min on 8 threads, 24.7 GB), then stopped in its second; again from the guides in two passes (447fb48; 3 h 15 min on 8 threads, 29.5 GB), fill, final report and GDS
     - func: -815.2 before, -296.6 after the repair (flow's view, before the route); sign-off of the final database -2,393.6 (top_timing_s9; the repair's HB1xp67 slew buffers)
     - -247.6 ns before, -88.0 ns after; sign-off -1,125 ns
     - shift -330.1 before, -64.9 after; func -263.3 after; sign-off func -430.7, shift -319.5
     - not routed globally again in full
     - 27,443 after the first pass from the guides, 2,867 after the second
     - 
     - die 373.4 x 746.7 um
   * - slice_eco2
     - slice
     - slice_eco's routed ``5_route.odb``; the slice's two repair sessions of 7d94fa5 (the list of cells not to use set, hold cells freed for the hold repair alone), in ``build/sliceT``, without the route
     - shift 2.5 min, func 15 min on 4 threads
     - func: -144.7 before, +9.7 after the repair (flow's view, before the route)
     - 
     - func -7.5 after (``queue_data[230]``'s SI)
     - 
     - not routed
     - 6,829 new, resized or moved in func
     - +4.9% cell area in func
   * - top_eco2
     - top, slices as views of slice_eco's routed database
     - top_route3's routed ``5_route.odb``; ``make eco-top`` of 7a61d11 (the divided clocks' source chains kept out of the repairs, no incremental global route in the repair sessions), in ``build/topI`` variant ``clk``
     - shift 4 min 42 s and func 23 min 23 s on 6 threads; global route of every net (24 min 30 s) and two detailed passes from its guides (47 and 60 min on 14 threads, 34.1 GB), fill, final report and GDS
     - func: -870.6 before, -281.5 after the repair (flow's view); sign-off -903.7 (top_timing_s10; the shift session's HB4xp67 cells on D paths)
     - -238.5 ns before, -51.0 ns after; sign-off -282.9 ns
     - shift -330.1 before, +10.0 after; func -191.4 after; sign-off func -182.4 (50 endpoints), FF -200.8, shift -230.0
     - 323 (M6 298) at the route's global route
     - 18,541 after the first pass, 2,214 after the second; sign-off 1,769 and 124 shorts (top_routing_s10)
     - 91,099 instances without fill
     - 191,571 um\ :sup:`2` of cells; die 373.4 x 746.7 um
   * - slice_s11
     - slice, clock gates split by place, root gates ``ICGx5``
     - rebuilt from the checkout on a new machine: placement of 07736bc, tree and route of b6ea4db (``make abstract-slice NUM_CORES=12 ECO_ROUTE_PASSES=1``)
     - tree, global route, one detailed pass, the repair with margins, one final pass, GDS and views (``runs/rebuild_s11.rst``)
     - +14.7 after the repair (flow's view, before routing); sign-off -368.5 (slice_timing_s11)
     - -65.4 ns before the repair; sign-off -59.1 ns
     - +2.2 after the tree; sign-off func FF -4.9, shift SS -20.2
     - 40
     - 38,667 after the first pass, 46,765 after the final pass; sign-off LVS 1,643 shorts
     - not counted
     - 13,087 (67%) after the repair
   * - top_s11
     - top, slices as views of slice_s11's tree
     - rebuilt from the checkout: placement of 07736bc with the placed slice's views, trees of c78f94a with views of slice_s11's ``4_cts.odb``
     - placement; trees with their bounded repair; global route
     - -115.1 placed (ideal clocks); -703.5 after the trees, -445.0 after the repair; -409.3 at global route
     - -1,916 placed; -138.3 ns at global route
     - -295.2 after the trees, -280.9 after 3,969 hold buffers (the cap); -294.5 at global route
     - 249 (M6 225)
     - not routed
     - 
     - die 373.4 x 746.7 um
   * - top_fwd_s12
     - top, slices as views of a slice tree of 1d81b3c (slice_s11's figures repeated)
     - RTL and flow of 1d81b3c (``make cts-top NUM_CORES=8``); the forwarding step of ea72511 run alone on its ``4_cts.odb``
     - trees with their bounded repair; forwarded clocks moved onto the trees (``runs/top_forward_s12.rst``)
     - -611.5 after the trees, -325.0 after the repair
     - 
     - -306.4 after the trees, -349.3 after the repair (the cap)
     - 
     - not routed
     - 
     - die 373.4 x 746.7 um
   * - slice_s13
     - slice
     - RTL of 461d8ad, flow of db7f41a (``make abstract-slice NUM_CORES=10 ECO_ROUTE_PASSES=1``)
     - final route after the repair on its routed wires, whole sign-off (slice_full_s13, FAIL on IR drop)
     - -35.2 in the flow's view; -167.2 at sign-off
     - -13,120 at sign-off
     - +1.7 in the flow's view; -42.3 in shift at sign-off
     - 0
     - 51,579 in the router's count, 33,698 at sign-off; 617 markers in 44 windows
     - 76,760
     - 13,251
   * - top_s13
     - top, slices as views of slice_s13's tree
     - RTL of 461d8ad (128 read descriptors), flow of db7f41a (``make top-early NUM_CORES=5``)
     - trees, bounded repair, global route, one detailed pass (``runs/layout_s13.rst``)
     - -948.6 after the repair, -867.6 at global route
     - -107,182 at global route
     - -1,127.9 after 5,255 hold buffers (the cap)
     - 95 (M6 71)
     - 29,830 in the router's count
     - 
     - die 375.0 x 750.0 um
   * - top_s14
     - top, slices as views of slice_s13's tree
     - RTL of 68faff1 (256 read descriptors, 16 RTT queue entries), flow of b523f32 (the steps of ``make top-early``, ``NUM_CORES=8``)
     - trees, bounded repair, global route, one detailed pass (``runs/layout_s15.rst``)
     - -641.1 after the repair, -751.8 at global route
     - -214,055 at global route
     - -851.7 after 6,713 hold buffers (the cap); -924.7 at global route
     - 121 (M6 87)
     - 51,137 in the router's count
     - 
     - die 375.0 x 750.0 um
   * - top_s15
     - top, slices as views of slice_s13's tree
     - top_s14's placement, trees and route with the flow of aa98b4c (clock net drivers held ``FIRM`` for the tree builder)
     - trees, bounded repair, global route, one detailed pass (``runs/layout_s15.rst``)
     - -333.3 after the repair, -343.2 at global route
     - -125,127 at global route
     - -208.6 after 1,046 hold buffers; -220.6 at global route
     - 145 (M6 91)
     - 51,030 in the router's count
     - 
     - die 375.0 x 750.0 um
   * - top_s16
     - top, slices as slice_s13's routed views
     - top_s15's first detailed pass with ``make eco-top`` and the final steps of f802598 (repairs ``NUM_CORES=6``, route ``NUM_CORES=14``)
     - repair on the routed wires (shift, func), global route of every net, two detailed passes, GDS, the top's views; sign-off without DRC, LVS and mutants (``runs/layout_s16.rst``)
     - -207.7 after the func repair (flow's view); sign-off func SS -472.8, outputs -546.1 (top_timing_s16)
     - -204.2 ns in sign-off (3,183 endpoints)
     - -57.3 at SS, -116.3 at FF in sign-off
     - 143 (M6 82)
     - 8,143 in the router's count, 7,331 in sign-off's and 610 shorts (top_routing_s16)
     - 132,050 standard cells in the top after the route
     - 201,216 um\ :sup:`2` of cells, 73%

Records
-------

- ``tags_per_slice.rst``: the first synthesis and the choice of ``TAGS_PER_SLICE``.
- ``top_forward_s12.rst``: the forwarded clocks taken from the trees at the port registers' arrival, tried on a trial top's trees, the flow's two-corner view of pin-timed ports, and the top's cell count with the shared read pool.
- ``slice_place.rst``: the slice's first placements.

- ``top_place.rst``: the top's first placements (top_place16, top_place12).
- ``slice_cts.rst``: scan, the clock tree and its hold repair in the slice; ``slice_cts.png`` is the slice after its tree, coloured by unit.
- ``top_cts.rst``: the top's scan, placement, clock tree and trunks, and the placement of 9ba8d6d; ``top_place.png`` is top_place_f (placement density, written by ``flow/top/image.tcl`` and reduced to 64 colours with ImageMagick).
- ``slice_route.png``: the slice of slice_eco after its final routing pass (``flow/slice/image.tcl`` on ``6_final.odb``, reduced to half size and 128 colours with ImageMagick).
- ``top_route.png``: the top of top_route after its routing pass (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on ``6_final.odb``, reduced to 64 colours with ImageMagick); M7 (vertical) and M6 (horizontal) over the slices carry the top's wires.
- ``top_route.rst``: the top's trees, global and detailed routing of this pass, and the sign-off run of both levels.
- ``top_route2.rst``: the cause of the top's M6 overflow and its fix, and the frozen RTL's placement through its trees, their bounded repair, routing and GDS; ``top_route2.png`` is its routed top (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on ``6_final.odb``, reduced to 64 colours with ImageMagick).
- ``top_route3.rst``: the clock generator fixed at the spine's south end, trunks up the spine with the loads grouped by place, hold chains on the phase registers and a setup repair after the trees, through routing to GDS; ``top_route3.png`` is its routed top (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on ``6_final.odb``, reduced to 64 colours with ImageMagick).
- ``slice_route3.rst``: the slice's repair with margins for the complete route and a complete route with up to 20 passes, stopped after pass 4 (4,514 violations).
- ``top_eco.rst``: the repair stage on top_route3's routed database (``make eco-top``): the cloned clock buffers put back, the shift and func repairs and their figures, the routes, the sign-off of the final database and the cause of its setup and slew misses; ``top_eco.png`` is its routed top (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on the final database with its supply pins connected, variant ``conn``, reduced to 64 colours with ImageMagick).
- ``top_eco2.rst``: the repair stage again with the divided clocks' source chains kept out of the repairs and the route's own global route, its route in two passes, the sign-off of its final database, the flat clock trees and timing, and the cause of its setup miss (the shift session's hold cells on D paths) with the fix and its repair sessions (variant ``si``); ``top_eco2.png`` is its routed top (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on ``6_final.odb``, reduced to 64 colours with ImageMagick).
- ``top_signoff3.rst``: the sign-off of top_route3's final database: the routing check on its own, which reaches its verdict, the whole run top_full_s8 stopped for memory, LVS without a cap, and the func constraints' change on the scan inputs.
- ``top_signoff.rst``: the sign-off of top_route2's final database: the whole run (top_full_s6), how it was kept from the kernel, where it stopped, and the runs of the remaining checks.
- ``slice_cts_split.rst``: where the slice's tree puts its insertion, and trials of the tree step with the clock gates split by place and stronger root gates, from which the flow takes the split at 128 pins and ``ICGx5`` root gates.
- ``rebuild_s11.rst``: the slice and the top built again from the checkout on a new machine (slice_s11, top_s11), the top's trees with views of the slice's tree, trials of the spine's buffer and layer, and a repair session with both modes; ``slice_s11.png`` is slice_s11's final database (``flow/slice/image.tcl`` on ``6_final.odb``, reduced to half size and 128 colours with ImageMagick).
- ``layout_s13.rst``: the slice of the repaired RTL through its final route and whole sign-off (slice_full_s13), and the top through its first detailed pass on views of that slice's tree (top_s13); ``slice_s13.png`` is slice_s13's final database (``flow/slice/image.tcl`` on ``6_final.odb``, reduced to half size and 128 colours with ImageMagick).
- ``layout_s15.rst``: the top of the final RTL through its first detailed pass (top_s14), the tree builder's clones without a tree that set its hold, and the trees built again with the clock nets' drivers held in place, through global route and one detailed pass (top_s15); ``top_s15.png`` is top_s15 after that pass (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on ``5_route.odb``, reduced to 64 colours with ImageMagick).
- ``layout_s16.rst``: the top of the final RTL (top_s15) repaired on its routed wires, routed again in two passes and taken to GDS and its views (top_s16), its sign-off runs of their own and own checks, and the causes read in their reports; ``top_s16.png`` is its final database (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on ``6_final.odb``, reduced to 64 colours with ImageMagick).
- ``signoff.csv``: the figures that ``signoff run --record`` writes and its ``record`` check compares; it holds the slice's row from slice_full_s13 (written by the sign-off command, not by hand).
