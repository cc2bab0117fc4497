Top of the final RTL: repair on its routed wires, final route and sign-off (top_s16)
==================================================================================

Run top_s16 takes top_s15's database after its first detailed pass (``5_route.odb``; RTL of
68faff1, trees of aa98b4c, ``runs/layout_s15.rst``) through the repair on the routed top and the
final route of ``make eco-top`` (flow of f802598, unchanged since top_s15), and through the
stock final steps (``do-6_final.sdc do-6_report do-gds``), on the views of the routed slice
(slice_s13). The repair sessions ran with ``NUM_CORES=6``, the route and the final steps with
``NUM_CORES=14``; nothing else heavy ran beside them.

The repair sessions
-------------------

.. list-table::
   :header-rows: 1

   * - session
     - before (flow's view)
     - repair
     - after (flow's view)
   * - shift: hold (8 min)
     - hold -402.8 ps (the D pins counted); -351.0 ps at ``axi_wdata[38]`` with the hold of
       20,488 D pins left to func, 1,535 endpoints
     - 144 s; 4,675 hold buffers (most on paths to the outputs ``axi_wdata``, ``axi_araddr`` and
       ``tl_tx_data``); 4,679 cells new, resized or moved, 7,150 nets to route again
     - hold +10.0 ps without the D pins, -369.5 ps with them (left to the func session)
   * - func: slew, capacitance, setup, hold (2 h 56 min)
     - setup -378.1 ps (TNS -808.8 ns, 8,280 endpoints); hold -161.2 ps
     - slew and capacitance 83 s (371 buffers in 409 nets, 140 resized); setup 9,686 s (1,899
       resized, 1,609 of them to a faster threshold voltage, 23 buffers, 55 pin swaps,
       ``-max_iterations 300``); hold 461 s (102 hold buffers, RSZ-0064); 3,924 cells new,
       resized or moved, 7,503 nets to route again
     - setup -207.7 ps (``u_framer.frame_last[8]``, 1,842 endpoints), TNS -85.9 ns; hold
       -113.1 ps (``u_framer.capture[67]``)

The setup repair spent most of its 2 h 41 min on one endpoint: from its 10th to its 3,400th
step the worst path ended at ``u_framer.frame_dwords[11]``, a path from ``clk_core`` into
``clk_link``. In the flow's session both corners are loaded, and the generated ``clk_link``
then takes the fast corner's latency up to its divider, so its capture edge reaches the framer's
pins about 190 ps early in the slow view (594 ps against the pin's slow arrival of 782.8 ps,
``runs/layout_s15.rst``). Sign-off times one corner a session and does not see that part of
the miss; the repair cannot remove it either.

The route
---------

``flow/common/eco_route.tcl`` (14 threads, 14:31 to 15:51 UTC) took the wires off 123,536 nets,
routed every net globally with the flow's settings (16 min 18 s; 143 overflowing units, 82 of
them on M6, 35 on M4, 13 on M7 and 12 on M5, against top_s15's 145; 3,524,589 um) and routed
the top in detail from those guides in two passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - peak memory
   * - 0
     - 51,206
     - 26 min
     - 38.6 GB
   * - 1
     - 8,143
     - 34 min
     - 41.3 GB

top_eco2 (the top of the frozen RTL, before the read pool and RTT queue grew) had 18,541 and
2,214 after the same two passes. Of the 8,143, 3,045 are end-of-line keep-outs on M2, 1,306
metal spacings on M3, 650 end-of-line spacings on M2, 475 keep-outs on M3, 314 shorts on M2 and
281 on M3, 457 and 298 rechecks on M2 and M3, and 198 cut spacings on V3; by place, 4,957 lie
at x 300 to 350 um, the band of the top's own logic between the east slices and the SRAM column
at the east edge, 1,188 over the spine (x 150 to 200 um) and 1,117 in the west band (x 0 to
50 um) (counted from ``5_route_drc.rpt`` by 25 um columns). 3,229,939 um of wire and 1,675,122
vias. Fill and the supply connections followed (``eco: supply pins connected (4091 dont_touch
cells included)``); no antenna violation in the router's check; 201,216 um\ :sup:`2` of cells,
73% in the flow's count. The final steps (``do-6_final.sdc do-6_report do-gds``) ended at
16:04 UTC. The top has 132,050 standard cells of its own after the route (taps, fill and the
slices aside: 58,736 combinational, 39,496 repair buffers, 19,794 flip-flops, 8,798 inverters,
3,267 clock buffers, 706 clock gates), from the flow's final report.

``top_s16.png`` is the final database (``flow/top/image.tcl`` with ``TOP_IMAGE_ROUTING=1`` on
``6_final.odb``, reduced to 64 colours with ImageMagick).

The top's views
---------------

The steps of ``make top`` after the final ones wrote ``rab_top.lef`` and the three Liberty
views from ``6_final.odb``, its SPEF and its SDC without the clock ports' driving cells, one
corner a session (2 min each). The views hold arcs for the ring, scan and reset ports only
(clk_ring 215, clk_core 184) and none for the ``tl_`` and ``axi_`` ports, which the func
constraints time against the forwarded clocks ``clk_link_out`` and ``clk_fab_out``, outputs of
the block: OpenSTA's timing model writer gives those clocks only their own clock-tree arcs.
A parent that reads these views cannot time the streams or the AXI master from them.

Sign-off of the final database
------------------------------

Runs of their own on ``build/top/results/asap7/rab_top/base`` (signoff 1.6d, configuration and
constraints of f802598; ``--only``, each with its own ``--out``), started from 16:07 UTC beside
each other; DRC followed at 17:38 UTC. LVS (no verdict on any top so far), mutants and the whole
run with ``--record`` were not run.

- ``routing,antenna`` (top_routing_s16, ``-j 4``, 42 min, 24.7 GB at most in one process): routing open, 7,331 violations in
  33 rule and layer pairs (3,045 Lef58EolKeepOut on M2, 1,305 Metal_Spacing on M3, 650
  Lef58SpacingEndOfLine on M2, 475 Lef58EolKeepOut on M3, 316 on M4, 315 shorts on M2, 282 on
  M3, 198 cut spacing on V3) and 610 shorts in the trace, with none of 138,129 signal nets open
  and no wire outside the die; antenna N/A (the kit has no antenna rules).
- ``slack,electrical,corners,parasitics`` (top_timing_s16, ``-j 3``, 27 min): corners and
  parasitics pass; slack passes 30 of 42 items and electrical 1 of 13.

  .. list-table::
     :header-rows: 1

     * - mode and corner
       - setup (ps)
       - hold (ps)
       - other
     * - func SS
       - -472.8 (3,183 of 45,159 endpoints, -204.2 ns)
       - -57.3 (27 endpoints)
       - output setup -546.1 (250 of 679, ``axi_wstrb[6]``); pulse width -15.8 (``wake[2]``);
         recovery, removal, output hold met
     * - func TT
       - -48.3 (5 endpoints, ``axi_awready`` to ``aw_ready[6]``)
       - -80.3 (238)
       - output setup -41.0 (6)
     * - func FF
       - met
       - -116.3 (472, ``tl_rx_data[109]`` to ``push_data[109]``)
       - 
     * - shift SS
       - -1,470.5 (2,720, ``scan_en`` into ``u_stage_in.held_lo[0][96]``'s SE)
       - -57.3 (29)
       - 
     * - shift TT, FF
       - met
       - -80.3 (243), -116.3 (483)
       - 

  Electrical: 330 pins over the 320 ps slew limit at SS (worst 658.7 ps at ``_119765_/B``; 51
  at TT, 27 at FF) and 2 outputs over the 23.04 fF capacitance limit (``hold90330/Y`` 28.1 fF,
  ``hold89287/Y`` 27.8 fF), in both modes. Against top_eco2 (top_timing_s10) func SS setup is
  -472.8 ps for -903.7 ps, hold -57.3 ps for -182.4 ps, FF hold -116.3 ps for -200.8 ps, slew
  pins 330 for 479.
- ``placement,grid,macros,size,structure,crossings,equiv`` (top_layout_s16, ``-j 2``, 7 min):
  placement, grid, structure and equiv pass; size open (87,325 cells, pending); macros fails on
  ``lef/rab_slice`` and crossings on ``other/scan_en`` (below).
- ``power,ir`` (top_power_s16, ``-j 2``, 21 min): power passes; the drop is 5.63% on VDD
  (39.4 mV at the PRDT cache SRAM ``u_prdt_cache.u_bank1``, (363.9, 417.6) um, in the SRAM
  column at the east edge) and 4.79% on VSS, against 2.5% (top_eco2 3.97% and 3.68%).
- ``gatesim,rtl`` (top_sim_s16, ``-j 3``, 36 min): gatesim passes 24 of 24 items and rtl 6 of 6 (the final netlist against the RTL).
- ``lock,design,bench,goals,levels`` (top_misc_s16, ``-j 2``, 1 min): lock, design, bench (16 of 16)
  and goals pass; levels open: the slice's last whole run (slice_full_s13) ended in FAIL and is
  older than the top RTL files that changed after it.
- ``drc`` (top_drc_s16, ``-j 11``, 53 min, 9.6 GB at most in one process): open, 3 of 17 items
  pass. The deck ran on 570 of the die's 2,850 windows with the slices' GDS inside
  (``fakeram_256x128`` taken as its LEF pins) and found 2,246 markers of 12 rules that stock
  blocks keep: 943 of M4.S.2, 691 of V4.S.1-2-3, 254 of M4.S.1, 186 of M4.AUX.3, 120 of M5.S.2,
  19 of V3.S.2, 11 of M3.S.6, 8 of V3.S.1, 6 of M7.S.2, 4 of V3.W.1, 2 of M2.S.6 and 2 of M6.S.2;
  253,540 markers of 19 rules that stock blocks break
  too are not judged. top_eco2 had 2,274 markers of 13 rules (top_drc_s10).
- ``clocks,sdc,constrained,exceptions`` (top_clocks_s16, ``-j 3``, 97 min): sdc,
  constrained and exceptions pass; clocks passes 14 of 22 items (top_eco2 9 of 19). It misses
  the clock generator's 8 registers with no tree between them and the ``clk_core`` pin (func
  and shift), ``clk_core``'s port registers' spread at SS (50.8 ps against 47.1 ps,
  ``u_stage_in.held_lo[2][64]`` at 0.871 ns against a mean of 0.922 ns; 1 of 3 over), clock slew
  at TT (74 of 19,794 pins over 60 ps, worst 339.2 ps at ``wake[2]``, in both modes) and the shift
  clock's port registers' spread (819.5 ps at SS, 622.0 ps at TT, 512.6 ps at FF against 500 ps;
  ``u_clock_gen.reset_age[2]`` at the pin, 7 of 18,948 over). ``clk_fab``'s port registers, which
  top_eco2 missed at every corner, pass.

What the misses come from, read in the reports:

- The worst func setup path, ``link_phase`` to the address of the data-in staging SRAM
  ``u_stage_in.u_bank0_lo``, passes two ``HB4xp67`` hold cells: ``hold85642`` from the shift
  session's hold repair (present in ``5_4_eco_shift.odb``) and ``hold89287`` from the func
  session's (absent there), 0.59 ns between them at SS, ``hold89287`` driving 27.8 fF at
  643 ps of slew. The shift session leaves the hold of D pins to the func session, but not that
  of an SRAM's pins. Why the func session's hold repair chose this net was not looked into.
- The output miss at ``axi_wstrb[6]`` (against ``clk_fab_out``) passes ten ``HB4xp67`` hold
  cells; ``hold87118`` to ``hold87123`` have the numbers of the shift session's repair, whose
  first 2,000 steps went to the outputs ``axi_wdata``, ``axi_araddr`` and ``tl_tx_data`` (shift
  output hold, which that session repairs without seeing func output setup).
- Macros: the database's ``rab_slice`` master is the LEF of the slice's tree (the top runs to
  its first detailed pass on those views, ``make top-early``), whose obstructions on M1 to M5
  and the six threshold-voltage layers start at x = 1.08 um of the slice, where the routed
  slice's LEF starts them at 0.277 um (the fill at its row ends); the rest of the two LEFs is
  the same. 328 of the top's nets have M1 to M5 wiring within 20 nm of that strip in
  ``6_final.def`` (a count made once outside the project's scripts); sign-off's routing check
  reads the same database LEF and does not see what the slice holds there.
- Crossings: the entry for ``scan_en`` in shift matched nothing, since the check holds
  ``scan_en`` at 0 (``[[inserted]]``) and searches no path from it. The entry is taken out of
  ``signoff/rab_top.toml`` in the record's commit, and ``--only crossings`` on that configuration
  (top_cross_s16, 2 min) passes 11 of 11 items.

Own checks on the same databases with slice_s13's (scripts of f802598):

- ``make clock-trees`` (14 min): ``clk_core`` latest 1,180.0 ps (mean 925.4 ps; each slice over
  161.5 to 172.3 ps, slice means 876.0 to 1,039.9 ps), ``clk_fab`` 1,107.4 ps (mean 903.1 ps),
  ``clk_link`` 1,023.0 ps (mean 914.1 ps); skew ``clk_core`` 1,166.7 ps (from 13.3 ps at
  ``scan_lockup_100_1``, clocked at the clock generator), ``clk_fab`` 297.8 ps, ``clk_link``
  197.6 ps, ``clk_ring`` 285.8 ps; at crossing pairs ``clk_core`` and ``clk_fab`` differ by up
  to 224.9 ps and ``clk_core`` and ``clk_link`` by up to 271.3 ps. Both ``FAIL
  insertion_delay`` and ``FAIL skew_across_hierarchy`` (top_eco2: 1,346.5 ps latest, 1,334.0 ps
  skew).
- ``make flat-func-SS`` (10 min): setup -546.1 ps (TNS -420.5 ns), hold -57.3 ps (TNS
  -0.57 ns).
- ``make flat-func-FF``: setup +75.9 ps, hold -116.2 ps (TNS -42.7 ns). ``make flat-shift-SS``:
  setup -3,016.7 ps (``scan_en`` into the slices, as on top_route3), hold -57.3 ps. ``make flat-shift-FF``: setup -179.3 ps, hold -116.2 ps.
