Top scan, placement and clock tree
==================================

The top was synthesized from the RTL of cc0c7bf (port gates on their own clocks, the RTT open bit over two stages, PRDT tag bits cut to the tag count) and placed with views written from the slice's placement. Scan gives it 9,193 scan flip-flops in seven ``clk_core`` family chains of 1,295 or 1,296 and one ``clk_ring`` chain of 123, with three lockup latches (this placement still stitched by clock branch, before the chains were grouped by leaf clock net); the reset synchronizers and the two port gate registers (asynchronous clears) stay out of the chains.

Placement
---------

Setup at the slow corner with ideal clocks, before and after the placement repair (``3_5_place_dp.log``):

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -505.534 |   -65821.8 |   -29068.0 |    448 | u_parser.accepting$_SDFFE_PN0P_/D
    final |      80 |    1407 |      125 |     23 |    97 |    +0.0% | -166.570 |    -1595.7 |    -1438.9 |     11 | u_parser.accepting$_SDFFE_PN0P_/D

The port paths of the last pass (-1,025 ps at ``tl_rx_ready``) and the RTT open bit (-450 ps) are gone. What is left is set by distance:

- ``accept_in_map`` to ``u_parser.accepting`` (clk_core to clk_link, one core cycle): 510 ps of the path are buffered wire from the map registers beside the slices to the parser in the west strip, slack -169.7 ps.
- ``u_stage_in.u_bank2_lo`` read data to ``stage_beat_data``: 361 ps and 251 ps of wire after the SRAM's 240 ps clock-to-output, slack -142.2 ps.
- ``u_prdt_cache.owner`` to the PRDT SRAM's address: 377 ps of wire to the east strip, slack -135.1 ps.

Each needs a register at the far end (the map beside the parser, read data beside its SRAM, the address beside its SRAM) or the logic placed beside its SRAM, which is RTL and floorplan work for the next pass.

Clock tree
----------

The stock tree step crashed on the top, in every form tried (with and without sink clustering, clock-net repair and obstruction awareness, with low-Vt buffers, and with wider buffer distances):

::

   [INFO CTS-0010]  Clock net "_36119_" has 12 sinks.
   Signal 11 received
    3# cts::TritonCTS::cloneClockGaters(odb::dbNet*, std::set<odb::Point, ...>&)

Each clock domain alone built its tree, and a second ``clock_tree_synthesis`` in one session stopped with CTS-0065 (a characterization table out of range). ``flow/top/cts.tcl`` therefore builds ``clk_core``, ``clk_ring`` and ``clk_link`` in one session and ``clk_fab`` in a second, listing every domain's root and gated nets from the placed database, without dummy loads (the second session had crashed in ``placeDummyCell``). The first session of this run still used dummy loads.

The trees built so are far from the budget (``4_1_cts.log``, slow corner, placement parasitics):

::

   clock balance: clk_core 1300.5 ps, clk_fab 1426.9 ps after 0 delay buffers
   clock balance: clk_core 1300.5 ps, clk_link 1601.4 ps after 0 delay buffers
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1362.206 |  -343670.4 |  -992141.5 |   2335 | u_axi_master.write_outstanding\[52\]$_SDFFE_PN0P_/D

The tree builder puts the clock gates, the SRAMs and the slices' clock pins (123 sinks) on one macro tree under ``clk_core_root`` and balances the registers behind the gates against it, so the top's registers see 1,300 ps of insertion against 595 ps for the whole path, and the divided clocks arrive 126 and 301 ps after ``clk_core``. The run was stopped during its timing repair (2,335 failing endpoints), and the top was not routed. The next pass builds the top's trunk by script (roots at the spine's south end, taps beside each slice and each SRAM strip) and hangs the SRAM clocks on the register tree, as the specification's tree budget assumes.

Notes for the next pass
-----------------------

A trial of the flat timing script (``tests/flat_timing.tcl``, on placed databases with a scratch tree, so no figure of it describes the design) showed two things that the top's tree and sign-off must handle. The tree builder, given ``-clk_nets``, cloned the clock muxes ``u_fab_mux.u_mux`` (three clones) and ``u_link_mux.u_mux`` (one), and the SDC defines ``clk_fab`` and ``clk_link`` on the original pins only, so 2,026 register clock pins lost their clock. In ``shift``, with ``test_mode`` at 1, OpenSTA kept only the falling edge at the output of every ``ICGx1`` (seen at ``u_slice0/u_core_gate.u_icg``). Sign-off's own shift timing was not checked for the same effect.
