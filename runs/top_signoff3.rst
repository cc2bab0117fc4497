Sign-off of top_route3
======================

These runs judge top_route3's final database (``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v`` of the frozen RTL 39900b6, flow of b05dc4c, with the views of slice_eco's routed slice), with the configuration of the commit named at each run. The machine has 47 GB; swap files of 64 to 87 GB were added under ``/var/cache`` for these runs (not part of the repository).

The routing check on its own (top_routing_s8)
---------------------------------------------

In the whole run on top_route2 (top_full_s6) the routing check's trace had passed 86.3 GB after 110 minutes without a verdict, beside the DRC windows of the same run, and the check had stood as a row of the tool. Run on its own on top_route3 (``signoff run signoff/rab_top.toml -D top=build/topH/results/asap7/rab_top/base -j 4 --only routing``, configuration of 506e87f), it reached its verdict in 49 minutes, with 18.3 GB at most in any one process (``/usr/bin/time``):

::

   figures: wire_length_um=2.5724e+06
   inside: 0 signal nets have a wire or pin wholly outside the die
   opens: 0 of 69506 signal nets open
   shorts: 2080 shorts: _05487_ to net57491 on M2 at 3.969 345.717 um, ...
   rules/Lef58EolKeepOut/M2: 4575 in .../routing/violations.txt
   rules/Short/M2: 1465
   rules/Metal_Spacing/M3: 1268
   rules/Lef58SpacingEndOfLine/M2: 747
   top_layer: 0 nets above M7

36 rule and layer pairs hold 11,987 violations in all (the router's own count after its one pass had been 18,276). The row of the tool is closed; the check's misses are now a row of their own figures.

The whole run (top_full_s8)
---------------------------

``signoff run signoff/rab_top.toml -D top=build/topH/results/asap7/rab_top/base -j 5 --record`` (configuration of e001035, with the ``func`` constraints of that commit) ran from 15:02 for 93 minutes and was stopped with memory and 87 GB of swap nearly full: two of the mutant check's proofs in Yosys held 36.7 GB and 25.7 GB, and DRC had finished 15 of its 570 windows. A first try of the same run had failed ``crossings`` (``other/scan_in: matches no crossing that an earlier entry has not taken``), since ``func`` now holds ``scan_in`` at 0; the scan entry of ``signoff/rab_top.toml`` no longer names it, and ``--only crossings`` (top_xing_s8) then passed 11 of 11. The checks that reported before the stop:

::

   PASS  lock, size, design, structure, placement, grid, bench, crossings, coverage, equiv,
         parasitics, power, corners, macros, exceptions, constrained, sdc
   OPEN  electrical   1 of 13 items passed
   OPEN  slack        26 of 42 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  clocks       6 of 19 items passed
   figures (slack): setup/func/SS -0.31973 ns, u_reset_gen.u_core_sync.stage2 to u_clock_gen.u_fab_mux.clk0/D; 1599 of 26898 endpoints miss, by 119.5 ns in all
   drop/VDD: 3.9691 % (at most 2.5), 27.8 mV at u_slice2 (106.98, 471.726); drop/VSS: 3.6763 %

Mutants, gate-level simulation, RTL, routing, DRC, LVS, levels, goals and faults had not reported, and the run wrote no record. The other slack misses: func SS hold -299.7 ps (1,051 endpoints, ``u_axi_master.grant_count[3]`` to ``w_ready[7]``), output setup -270.0 ps (``u_slice3/scan_out[11]`` to ``scan_out[47]``), removal -31.6 ps, pulse width -43.4 ps; TT setup -74.4 ps (``channel_north[7]`` into ``u_slice4``); FF hold -225.2 ps and output hold -24.2 ps; shift setup -194.0 ps (``scan_en``), hold -330.1 ps and output hold -190.5 ps. The clock misses: the clock generator's six registers on the ``clk_core`` pin with no tree, the port registers' spread (``clk_fab`` 512.4 ps against 94.1 ps at SS, at ``aw_ready[3]``, whose trunk buffer the tree step's repair had cloned; ``clk_core`` 50.3 ps against 47.1 ps; shift 885.3 ps against 500 ps), and 102 clock pins over 60 ps at TT.

The constraints' change
-----------------------

Against top_timing_s7 (same database, configuration of 506e87f), the worst func setup paths had been ``scan_in[95]`` into ``u_slice7``'s ring chain (-779.5 ps) and a lockup latch into the clock generator's counter at its SI pin (-478.6 ps), which the func constraints timed as one-core-cycle paths although the interface holds ``scan_in`` at 0 in that mode and ``scan_en`` at 0 selects D at every scan flip-flop. With ``scan_in`` held at 0 alone, top_timing_s8h gave -478.6 ps; with the paths from registers into SI bounded to one core cycle without clock latency and their hold left to ``shift`` (e001035, proved by ``tests/scan_enable.tcl``), the whole run gives -319.7 ps, now on a register path: the reset synchronizer's output, clocked at the end of the tree (about 1 ns), into the ``clk_fab`` divider, clocked at the ``clk_core`` pin. A first form with a full false path into SI failed the slice's ``constrained`` check (slice_timing_s8: ``crossings/func: clk_core to clk_fab: no bound on the paths to u_rtt.error_q$_SDFF_PN0_/SI``); with the bound the slice's setup stays at -109.8 ps (slice_timing_s8c), but a hold cut on every path into SI then failed ``port_hold`` (``12 ports are timed against a clock for setup, with hold cut``: the ``scan_in`` ports), so in the slice the hold cut now starts at registers, and the ports keep their hold check; with that (slice_timing_s8d) ``constrained`` passes and the slice's slack figures are those of slice_full_s6. That run's ``exceptions`` check failed (``3 of 10 exceptions have no reason``) at lines that had moved, since the file was edited while it ran; run again on the committed file (slice_timing_s8e, 5c48758, ``--only constrained,exceptions,sdc`` on slice_eco's final database), ``exceptions``, ``constrained`` and ``sdc`` pass. The synthesized top has no scan flip-flop, and CI's early check failed on the SI pins' pattern (early_top_s8: ``pin '*/SI' not found``), so the exceptions now stand inside a test for scan flip-flops (5c48758); the early checks of the synthesized top and of the slice's placement then pass (early_top_s8, early_slice_s8). On top_route3's final database with the committed file (top_sdc_s8, 5c48758, ``--only constrained,exceptions,sdc``, 69 minutes) ``exceptions``, ``constrained`` and ``sdc`` pass, with 20,938 endpoints under exceptions.

LVS on its own (top_lvs_s8)
---------------------------

On top_route2 (top_lvs_s6) the trace of the metal to the pins had stopped with ``MemoryError`` at 18.8 GB under a cap of 22 GB. ``--only lvs`` on top_route3 without a cap (configuration of e001035, from 16:35) wrote the layout's DEF and netlists and the wires' shapes (44.6 MB) in its first minute; the trace inside the sign-off process then grew by about 1 GB a minute, held 61 GB after 68 minutes (29 GB in memory, 32 GB in swap) and had reported nothing. It was stopped then, since the top's repair run beside it needed the memory, and LVS of the top has no verdict.

DRC on its own (top_drc_s9)
---------------------------

``signoff run signoff/rab_top.toml -D top=build/topH/results/asap7/rab_top/base -j 6 --only drc`` (configuration of 447fb48) ran for 2 h 48 min beside the top's route of top_eco on 8 threads, with 8.1 GB at most in one process. The GDS holds the database's wires and cells (``gds/wires``, ``gds/cells`` pass), and the deck ran its 258 rules on 570 of the die's 2,850 windows, with the slices' GDS inside (``fakeram_256x128`` taken as its LEF pins). It found 2,742 markers of 19 rules that stock blocks keep, where top_route2 had 2,714 of 18 (top_drc_s6), and 230,881 markers of 18 rules that stock blocks break too, which are not judged:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - first place named (um)
   * - M4.S.2 (horizontal spacing, 40 nm)
     - 1,144
     - (24.11, 360.20)
   * - V4.S.1-2-3 (V4 spacing, 33 nm)
     - 717
     - (24.83, 367.09)
   * - M4.S.1 (vertical spacing, 24 nm)
     - 302
     - (24.79, 360.48)
   * - M4.AUX.3 (M4 may not bend)
     - 232
     - (24.55, 365.04)
   * - M5.S.2 (vertical spacing, 40 nm)
     - 186
     - (171.04, 255.48)
   * - V6.S.1-2-3 (V6 spacing, 45 nm)
     - 43
     - (167.50, 279.28)
   * - V5.S.1-2-3 (V5 spacing, 33 nm)
     - 31
     - (167.56, 281.68)
   * - M3.S.6 (corner to corner, 20 nm)
     - 19
     - (35.67, 365.21)
   * - M5.S.1
     - 14
     - (24.86, 379.05)
   * - V3.S.2, M5.AUX.3, M6.AUX.3
     - 10 each
     - 
   * - V4.W.1, V3.S.1, M6.S.2, M2.S.6, M6.S.1, M7.S.2, V3.W.1
     - 7, 4, 4, 3, 2, 2, 2
     - 

The judged markers are spread over the die: counted in squares of 20 um from the check's list of markers (``drc/violations.txt``), none holds more than 103 (x 180 to 200 um, y 600 to 620 um, on the spine), the next 93 (x 100 to 120, y 480 to 500, inside a slice). The markers were not mapped to the router's own violations.

Bench, goals and levels on their own (top_bg_s9)
------------------------------------------------

``--only bench,goals,levels`` on top_route3 (configuration of d502e3b, ``-j 4``): the bench's 16 items pass in 81 s (4 core cycles a beat in both directions, also over 4 KB data units), both goals pass on those figures, and ``levels`` stays open, since the slice's whole run that it reads (slice_full_s6) says OPEN. A first try with ``--only levels,goals`` failed goals (``this run measured no figure bench_rx_core_cycles_per_beat``), since the goals' figures come from the bench.

Gate-level simulation and RTL on their own (top_sim_s9)
-------------------------------------------------------

``--only gatesim,rtl`` on top_route3 (configuration and constraints of 5c48758, ``-j 4``, 10 minutes): both pass, gatesim 24 of 24 items (the bench on the synthesized and the final netlist, from three random starts and from all ones) and rtl 6 of 6 (the final netlist against the RTL). With these, and bench, goals and levels (top_bg_s9), DRC (top_drc_s9) and routing (top_routing_s8), every check of the top has reported on top_route3's database but mutants, which ran on the frozen RTL (39900b6 and top_full_s6), and LVS, whose metal trace has not reached a verdict.
