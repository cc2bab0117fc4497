Slice and top laid out from the repaired RTL
============================================

The slice of 461d8ad (RTT read credit to the oldest RTT with reads left, failed tags' lines and
requests dropped, 31-bit positions) was built through its final route with the flow of db7f41a
(run slice_s13, ``make abstract-slice NUM_CORES=10 ECO_ROUTE_PASSES=1``), and its whole sign-off
ran on the final database (slice_full_s13, ``signoff run signoff/rab_slice.toml --record -j 8``).
The top of the same RTL, with 128 read descriptors, ran through its trees, global route and one
detailed routing pass on views of that slice's tree (run top_s13, ``make top-early
NUM_CORES=5``). The top's RTL has changed since (256 read descriptors, 3f990d8), so top_s13 is a
trial of the flow and its database is not signed off.

Slice (slice_s13)
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - trees
     - ``clk_core`` mean 427.7 ps (385.8 to 460.3 ps), ``clk_fab`` 441.8 ps, ``clk_ring`` 209.1 ps, 6 min 22 s
   * - repair after the trees
     - setup -23.3 ps, 3,189 hold buffers (+1.9% area)
   * - global route
     - no overflow (M3 at 74.2%), setup -44.6 ps, hold -113.0 ps
   * - first detailed pass
     - 43,445 violations, 33 min 19 s, 26.2 GB
   * - repair on the routed wires
     - shift hold 8.0 to 11.2 ps; func setup -112.8 to -35.2 ps, hold -86.7 to +1.7 ps (7,706 cells changed, 15,383 nets routed again)
   * - final pass
     - 51,579 violations in the router's count, 68% utilization (13,325 um\ :sup:`2` of cells)

Sign-off of the final database (slice_full_s13) ended in SIGNOFF FAIL. Lock, placement, size,
structure, design, grid, coverage, crossings, bench, parasitics, corners, equiv, power,
exceptions, constrained, sdc, gate-level simulation, mutants and RTL pass. IR drop fails, since
no row lists it: 0.744% on VDD (5.21 mV at the hold buffer hold14275, (114.02, 4.59) um, at the
south-east corner) and 0.667% on VSS, against 0.5%. These stay open::

    setup/func/SS : -0.16721 ns, _101661_/QN to u_combiner.merge_full$_DFFE_PP_/D; 380 of 39778 endpoints miss
    output_setup/func/SS : -0.082529 ns, ar_addr[23]$_SDFFE_PP0P_/QN to ar_addr[23]
    hold/shift/SS : -0.042297 ns, fab_rst_n to fab_rst_q$_DFF_P_/D; 18 of 59500 endpoints miss
    slew/func/SS : 192 pins over; worst _063521_/A 1.128 ns (at most 0.32)
    slew/func/TT : 374.31 ps (at most 60), u_hazard.entry_tag[1][2]$_DFF_P_/CLK; 33 of 19858 pins over
    shorts : 1579 shorts: ..., VDD to VSS to _000271_ to _000602_, ...

Routing holds 33,698 violations in sign-off's count (9,762 Lef58EolKeepOut on M2, 3,721 on M4,
3,176 shorts on M2, 2,589 Lef58EolKeepOut on M3) and 6,537 shorts in the trace, with none of
75,881 signal nets open. DRC on 44 of the 216 windows gives 617 markers of 10 judged rules
(268 of M4.S.2, 164 of V4.S.1-2-3, 72 of M4.S.1, 58 of M4.AUX.3, 40 of M5.S.2). The record
check wrote the slice's 19 figures to ``runs/signoff.csv``. ``runs/slice_s13.png`` is the final
database (``flow/slice/image.tcl`` on ``6_final.odb``, reduced to half size and 128 colours with
ImageMagick).

The final pass leaves more violations than slice_s11's (46,765), and the repair on the routed
wires changed 7,706 cells, so most of them come from that repair's reroute of 15,383 nets in a
single pass. Not tried here: more passes, or a repair with fewer changes.

Top (top_s13)
-------------

Die 374.976 x 749.952 um at 69.5% effective utilization with the slices. Placement took 13 min,
its repair 274 s. The trees (``4_1_cts.log``) give ``clk_core`` a mean of 1,180.4 ps
(16.8 to 2,034.0 ps), ``clk_fab`` 1,154.7 ps, ``clk_link`` 1,171.4 ps and ``clk_ring``
580.4 ps, and the forwarding step puts ``clk_fab_out`` at 1,156.9 ps against 1,151.6 ps at the
437 port registers and ``clk_link_out`` at 1,377.8 ps against 1,326.5 ps, with 37 delay buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - after the trees
     - -1,158.0
     - -1,127.9
     -
   * - bounded repair (82 min)
     - -948.6 at ``u_clock_gen.reset_age[0]``
     - -1,127.9 at ``u_framer.capture[255]``, 5,255 hold buffers (RSZ-0060, the cap)
     - 1,503 setup endpoints left
   * - global route
     - -867.6 (TNS -107,182)
     - 
     - 95 overflow (71 on M6)
   * - first detailed pass
     - 
     - 
     - 29,830 violations, 52 min, 31.1 GB

The setup repair spent most of its time on ``core_sync_n`` into the clock generator: the core
reset synchronizer is clocked at the end of the ``clk_core`` tree and the clock generator's
``reset_age`` and counter at the pin, so that path is short of about one insertion delay. This is
a timing miss of the design that the layout cannot remove.
