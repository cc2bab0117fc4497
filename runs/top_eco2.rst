Repair on the routed top, with the clocks' sources kept (top_eco2)
=================================================================

Run top_eco2 (``build/topI``, variant ``clk``) takes top_route3's routed database (``5_route.odb``) through ``make eco-top`` again with the flow of 7a61d11, which adds two changes to the repair of top_eco (``runs/top_eco.rst``) and its fixes of 7d94fa5 (the list of cells not to use kept, the hold cells freed for the hold repair alone, the supply pins connected):

- ``flow/top/eco_clock.tcl`` keeps the divided clocks' source chains out of the repairs. The chain from each divider register to its clock multiplexer (``flow/top/clock_source.tcl``) is not a clock net in the database, and top_eco's hold repair had put four ``HB4xp67`` cells on ``clk_fab``'s, so that every ``clk_fab`` register took its clock about 420 ps late. The chain's data readers move onto a ``BUFx2`` branch of their own (``eco_clock_branch_0`` to ``_3``: ``hold57171``, ``_68844_/B`` and ``reset_age[0]``'s SI on ``clk_fab``'s chain; ``_68847_/A1``, ``hold57107`` and ``reset_age[2]``'s SI on ``clk_link``'s), and the chain's nets, inverters and buffers are marked ``dont_touch``.
- ``ECO_GLOBAL_ROUTE = full``: the repair sessions no longer open and close an incremental global route, which had taken about 90 minutes of top_eco's func session; ``flow/common/eco_route.tcl`` routes every net globally with the flow's settings and then routes the whole top in detail from the new guides.

Sessions of 6 threads for the repairs, 14 for the route; nothing else ran beside them but short queries.

The sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - before (flow's view)
     - repair
     - after (flow's view)
   * - shift: hold (4 min 42 s)
     - hold -330.1 ps; -298.2 ps after ``eco_clock.tcl``, 2,417 endpoints
     - 105 s; 4,823 hold buffers; 4,827 cells new, resized or moved, 9,458 nets to route again
     - hold +10.0 ps (the margin), TNS 0
   * - func: slew, capacitance, setup, hold (23 min 23 s)
     - setup -870.6 ps, TNS -238.5 ns; hold -270.9 ps; 1,076 slew and 5 capacitance violations
     - slew and capacitance 39 s (965 buffers in 986 nets, 176 resized); setup 588 s (3,057 resized, of which 2,757 to a faster threshold voltage, 22 cloned, 67 pin swaps, ``-max_iterations 300``); hold 548 s; 5,530 cells new, resized or moved, 9,349 nets to route again
     - setup -281.5 ps (``clone_1__69126_/ENA``, a clock gate's clone), TNS -51.0 ns; hold -191.4 ps (``u_framer.frame_slice[2]``, from ``clk_core`` into ``clk_link``)

Against top_eco's sessions (``runs/top_eco.rst``), with the incremental global route gone, the shift session's hold repair inserted its buffers and reached its margin in 105 s, where top_eco's had stayed at -64.9 ps after 900 s with the buffer count going back to 0 in the repair's log again and again; the func session's setup repair ended at -281.5 ps against -296.6 ps (top_eco) and -304.1 ps (the fixed repair's first func session, variant ``fix``), and its hold repair at -191.4 ps against -263.3 ps and -259.0 ps. Both sessions pass ``tests/eco_cells.tcl`` (``PASS eco_cells 0`` each), and the final database keeps the chains as built (``make check-clock-source``, below).

The func hold left at -191.4 ps is at crossings whose capture clock arrives late: ``u_rtt_queue.entry_slice[1][2]`` takes ``clk_core`` at 498 ps, ``u_framer.frame_slice[2]`` takes ``clk_link`` at 827 ps at the fast corner, behind a clock gate whose tree has long wires (``clkbuf_2_3__f__37888_`` 50.6 ps, ``wire56573`` 76.8 ps); ``u_prdt_cache.fill_window[11]`` (-133.9 ps) takes ``clk_core`` 335 ps after its launching register through ``clkbuf_2_3_0__37887_`` (165.6 ps, 90.6 fF on the net before it). The first path already holds seven hold buffers, and the repair left it there; why it added no more (setup on the same path, or its limits on a path's buffers) was not looked into. The skew itself belongs to the clock trees (``skew_across_hierarchy`` in ``signoff/pending``). Read from a query of the func session's output with the wires extracted before the repair (``report_checks -path_delay min``, the flow's two corners in one session).

The route
---------

``flow/common/eco_route.tcl`` (14 threads, from 05:24) took the wires off 59,960 nets (the repairs had already taken them off the 18,807 nets that they touched), routed every net globally with the flow's settings (24 min 30 s; 323 overflowing units, 298 of them on M6, against top_route3's 193 and 191; 2,773,475 um) and routed the top in detail from those guides in two passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - peak memory
   * - 0
     - 18,541 (12,570 at the pass's end and 5,971 to recheck)
     - 47 min
     - 32.2 GB
   * - 1
     - 2,214
     - 60 min
     - 34.1 GB

After pass 0 top_eco had 27,443 and top_route3's one pass 18,276; after pass 1 top_eco had 2,867. The 2,214 left are 549 end-of-line keep-outs on M2, 425 metal spacings on M3, 238 and 173 rechecks on M2 and M3, 213 cut spacings on V3 to V6, 145 shorts (61 on M2, 71 on M3) and 129 keep-outs on M3, with the rest under 110 a kind and layer; 2,597,474 um of wire and 863,696 vias. Fill and the supply connections followed (``eco: supply pins connected (2517 dont_touch cells included)``); no antenna violation in the router's check; 191,571 um\ :sup:`2` of cells, 70% in the flow's count. The route ended at 07:45, 2 h 21 min after the repair, against 3 h 15 min for top_eco's route from its incremental guides on 8 threads.

Sign-off of the final database
------------------------------

Runs of their own on ``build/topI/results/asap7/rab_top/clk`` (configuration and constraints of 7a61d11), started at 08:00 beside each other (``--only``, ``-D top=``):

- ``slack,electrical`` (top_timing_s10, 9 minutes): both open. Func at SS: setup -903.7 ps (2,022 of 26,898 endpoints, -282.9 ns; ``u_prdt_cache.seen_window[4][10]`` to ``fill_window[10]``), outputs -296.8 ps (12 of 679, ``u_slice3/scan_out[11]`` to ``scan_out[47]``), recovery -56.7 ps (2 of 10, the core reset synchronizer into ``u_fab_sync.stage2``), hold -182.4 ps (50 of 16,479, -4.5 ns; ``u_slice2/lookup_entry[15]`` to ``u_prdt_cache.request_entry[2][15]``), pulse width -53.1 ps (16 clock pins behind the clock gate clone ``clone_1__68983_``); removal, output hold and minimum period pass. TT: setup -189.0 ps (182), hold -128.8 ps (82). FF: setup met (+0.3 ps), hold -200.8 ps (252, ``u_prdt_cache.seen_addr[4][29]`` to ``refill_ar_addr[29]``'s D). Shift: setup -84.3 ps at SS (85 endpoints, ``scan_en``), hold -230.0 ps at SS (55, into ``u_axi_master.aw_turn[2]``'s SI), -157.9 ps at TT (141), -200.8 ps at FF (329). Electrical: 479 pins over the slew limit at SS (worst 891.6 ps at ``hold67013/Y``, an ``HB4xp67``; 110 at TT, 97 at FF), 4 outputs over their capacitance limit (worst 37.9 fF at ``hold67013/Y``); port buffers pass.
- ``routing`` (top_routing_s10, 74 minutes, 18.5 GB at most): 1,769 violations in 28 rule and layer pairs (549 Lef58EolKeepOut on M2, 424 Metal_Spacing on M3, 129 Lef58EolKeepOut on M3, 103 Lef58SpacingEndOfLine on M2, 84 Lef58EolKeepOut on M4, 83 and 78 cut spacing on V3 and V4, 71 and 62 shorts on M3 and M2, 48 cut spacing on V6) and 124 shorts in the trace, with none of 76,951 signal nets open and no wire outside the die.
- ``placement,grid,macros,parasitics,corners,structure,size,crossings,equiv`` (top_layout_s10, 18 minutes): all pass, ``grid`` among them (the supply pins of the ``dont_touch`` clock cells connected by ``eco_route.tcl``).
- ``power,ir`` (top_power_s10, 25 minutes): power passes (210.8 mW, workload at TT); the drop is 3.97% on VDD (27.8 mV at ``u_slice2``) and 3.68% on VSS, as on top_route3.
- ``clocks,sdc,constrained,exceptions`` (top_clocks_s10, 67 minutes): ``sdc``, ``constrained`` and ``exceptions`` pass; ``clocks`` passes 9 of 19 items (top_route3 6, top_eco 7). It misses the clock generator's 6 registers without a tree (func and shift), ``clk_fab``'s port registers' spread at every corner (209.6 ps at SS against 94.1 ps, ``aw_ready[4]`` at 1.217 ns against a mean of 1.007 ns; 145.5 ps at TT, 113.0 ps at FF), the shift clock's (863.0 ps at SS against 500 ps, ``u_clock_gen.reset_age[2]`` at the pin), and clock slew at TT (111 pins over 60 ps, worst 377.5 ps at ``wake[3]``).
- ``gatesim,rtl`` (top_sim_s10, 19 minutes): both pass.
- ``drc`` (top_drc_s10, 6 threads, 2 h 52 min): open, 2,274 markers of 13 judged rules in the checked windows, the slices' GDS included (1,138 of M4.S.2, 585 of V4.S.1-2-3, 204 of M4.S.1, 174 of M5.S.2, 130 of M4.AUX.3, 12 of V3.S.2, 11 of M3.S.6, 9 of V6.S.1-2-3, 5 of V3.S.1, and 2 or fewer of M2.S.6, M5.AUX.3, V3.W.1 and V5.S.1-2-3), with 233,716 markers of rules that stock blocks break too not judged; top_route3 had 2,742 of 19 rules (top_drc_s9).

The project's own checks on the same database (scripts of 7a61d11 and c0390d2):

- ``make check-clock-source``: ``PASS clock_source 0`` (top_route3's ``5_route.odb`` against the final database: ``clk_fab``'s chain ``_38929_``, ``hold57170``; ``clk_link``'s ``_37893_``); ``tests/eco_cells.tcl`` on both sessions: ``PASS eco_cells 0`` each.
- ``make clock-trees`` (18 minutes, 11.6 GB), flat at SS with slice_eco's netlist and SPEF: ``clk_core`` latest 1,346.5 ps (mean 952.9 ps; the top's registers from 12.5 ps, the clock generator's lockup latch, to 1,346.5 ps; each slice over 148 to 177 ps), ``clk_fab`` latest 1,217.0 ps (mean 1,007.2 ps, against 1,450.1 ps on top_eco: the divider's output is free of hold cells), ``clk_link`` 1,124.9 ps; skew ``clk_core`` 1,334.0 ps, ``clk_fab`` 244.9 ps, ``clk_link`` 218.6 ps, ``clk_ring`` 293.7 ps; at crossing pairs ``clk_core`` and ``clk_fab`` differ by up to 290.7 ps (top_eco 799.3 ps) and ``clk_core`` and ``clk_link`` by up to 233.5 ps. Both ``FAIL insertion_delay`` and ``FAIL skew_across_hierarchy``.
- ``make flat-func-SS`` and ``flat-func-FF`` (17 minutes each, 11 GB each): func SS setup -903.7 ps (TNS -392.8 ns), hold -187.8 ps (TNS -38.5 ns); func FF setup -52.3 ps (TNS -0.27 ns), hold -200.8 ps (TNS -29.0 ns).
- ``make flat-shift-SS`` and ``flat-shift-FF`` (14 minutes each): shift SS setup -3,251.8 ps (``scan_en`` into the slices, as on top_route3), hold -230.0 ps; shift FF setup -41.6 ps, hold -200.8 ps.

Diagnosis: func setup
---------------------

The worst setup paths carry the shift session's hold cells. On ``seen_window[4][10]`` to ``fill_window[10]`` (-903.7 ps) the data path holds 10 cells of the shift session's hold repair (``hold62747``, ``hold61560`` to ``hold61568``), 8 of them still ``HB4xp67`` and 2 resized to ``BUFx4`` by the func setup repair, and with their routed wires several take 200 to 270 ps each at SS (``hold61561`` drives 17.3 fF at 399.5 ps of slew). Counted over the 22 paths of sign-off's func SS setup report, the next three worst (-759.9, -574.6, -488.7 ps) carry 7, 6 and 6 of the shift session's cells. The shift session repaired the hold of every endpoint in its view, the D pins too, at the fast corner, with the shift mode's constraints, which hold no func setup, and it saw the new cells without wire; in ``shift`` the scan flip-flops capture SI, so the D pins' hold is the func session's, where setup is in view. The func hold left after the repair (-182.4 ps in sign-off) and the shift hold at the SI pins (-230.0 ps) are at registers whose capture clock comes late through a clock gate's subtree, as before the route.

Fix (b8f38e6): the shift session leaves the D pins' hold out of its repair (``ECO_HOLD_SKIP_PINS = D`` in ``make eco-top``; ``flow/common/eco.tcl`` cuts those hold checks for the repair alone and sets them again after it). The two repair sessions with the fix, on the same input in variant ``si`` of ``build/topI`` (4 threads, 40 minutes), gave in the flow's view: shift 1,467 hold buffers in place of 4,823, hold -251.4 ps after the session (the D pins counted again); func setup before its repair -352.8 ps (TNS -139.8 ns) in place of -870.6 ps (-238.5 ns), after it -276.0 ps (-47.1 ns) in place of -281.5 ps (-51.0 ns); func hold after it -245.4 ps (``u_framer.frame_slice[0]``) in place of -191.4 ps; ``PASS eco_cells 0``. That database was then routed by ``flow/common/eco_route.tcl`` on 12 threads (09:37 to 12:44; 2,297 violations after the second pass), finished (GDS) and timed by sign-off alone (``--only slack,electrical``, top_timing_si_s10, configuration of b8f38e6): func SS setup -616.4 ps (1,704 endpoints; ``aw_ready[3]`` into ``u_axi_master.u_aw_queue``) in place of -903.7 ps, hold -220.9 ps (208 endpoints, ``u_rtt_queue.entry_slice[1][0]`` to ``u_framer.frame_slice[0]``) in place of -182.4 ps (50), TT setup -92.3 ps, shift setup -93.8 ps, shift hold -278.3 ps at SS (237 endpoints, now at D pins, ``reg_write``), 469 slew pins and 5 capacitance outputs. Its routing, clocks and other checks have not been run; top_eco2 stays the latest top whose checks have all reported but LVS.

Against top_route3 and top_eco (sign-off, func SS unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route3
     - top_eco
     - top_eco2
   * - setup WNS, endpoints
     - -319.7 ps, 1,599
     - -2,393.6 ps, 3,506
     - -903.7 ps, 2,022
   * - hold WNS, endpoints
     - -299.7 ps, 1,051
     - -430.7 ps, 302
     - -182.4 ps, 50
   * - FF hold WNS, endpoints
     - -225.2 ps, 1,403
     - -176.7 ps
     - -200.8 ps, 252
   * - shift hold WNS (SS)
     - -330.1 ps, 1,153
     - -319.5 ps, 66
     - -230.0 ps, 55
   * - slew pins at SS, capacitance outputs
     - 1,070, 5
     - 1,945, 627
     - 479, 4
   * - routing violations, shorts (sign-off)
     - 11,987, 2,080
     - 2,353, 206
     - 1,769, 124
   * - clocks items passed
     - 6 of 19
     - 7 of 19
     - 9 of 19
   * - clk_fab mean insertion, flat
     - 
     - 1,450.1 ps
     - 1,007.2 ps
