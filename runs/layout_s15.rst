Top of the final RTL through its first detailed pass
====================================================

The top of 68faff1 (256 read descriptors, 16 RTT queue entries, the clock generator's own
sample of the core reset) ran from synthesis through its trees, global route and one detailed
routing pass on views of slice_s13's tree (run top_s14, flow of b523f32, the steps of
``make top-early`` called one by one with ``NUM_CORES=8``). Its trees showed that the tree
builder clones clock gates and trunk buffers and builds no tree under a clone. The trees were
built again from the same placement with the clock nets' drivers held in place while the builder
runs (run top_s15, flow of this record's commit), and that run went on through global route and
one detailed pass. Neither database is signed off: both are trials of the flow on the final RTL.

Top (top_s14)
-------------

Synthesis 87,325 cells in sign-off's count (top_size28). Effective utilization 70.9% with the
slices, die 374.976 x 749.952 um. Global placement took 22 min; the placement's setup repair
(247 s, ``-skip_gate_cloning``) ended at -90.7 ps on ``aw_ready[6]`` (1 endpoint), with no
clone. The trees were built in the two sessions of ``flow/top/cts.tcl``, and the second was run
again without the setup repair after the trees (``TOP_CTS_SETUP_REPAIR=0``, b523f32), since
that repair had taken 16 minutes for its first 20 steps on the enable of a cloned gate
(``clone_1__171027_/ENA``, -641 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - after the trees
     - -769.2
     - -889.4
     - ``clk_core`` mean 933.7 ps, 16.8 to 1,760.8 ps (``u_framer.capture[230]``)
   * - slew repair, hold repair (5% cap)
     - -641.1
     - -851.7 at ``u_framer.capture[148]``, 6,713 hold buffers (RSZ-0060, the cap)
     - 4,563 hold endpoints at the start
   * - global route (16 min)
     - -751.8 (TNS -214,055)
     - -924.7
     - 121 overflow (87 on M6)
   * - first detailed pass
     - 
     - 
     - 51,137 violations, 46 min, 35.3 GB

``clk_fab`` had a mean of 927.4 ps (latest 1,110.3 ps), ``clk_link`` 936.1 ps (spread
109.6 ps) and ``clk_ring`` 556.6 ps; the forwarding step put ``clk_fab_out`` at 964.8 ps against
927.8 ps at its 437 port registers and ``clk_link_out`` at 937.3 ps against 933.4 ps.

Cause: clones without a tree
----------------------------

The hold miss at ``u_framer.capture[148]`` (from ``u_framer.stage_header`` on ``clk_link``,
read on ``4_1_cts.odb`` with placement parasitics) had its capture clock at 1,743.0 ps: the
trunk buffer ``clk_core_gates_4_east`` reached a clone ``clone_1_clk_core_gates_4_east``, which
drove ``clone_1__171196_``, a clone of the framer's capture clock gate at (34.3, 346.1) um,
whose output net had 201 clock pins and no buffer at all (155.6 fF, 2,353.5 ps of slew,
1,036 ps through the gate). The original gate ``_171196_`` at (310.0, 355.1) um kept 57 pins
behind its own tree. The same placement had no clone (``3_place.odb``); ``4_0_cts_core.odb`` had
five and ``4_1_cts.odb`` seven.

The tree builder clones, for each clock net that it is given, the net's driver and every clock
gate below it once for each group of sinks that a long Steiner edge parts from the rest, and
moves each to the middle of its group. With the clock nets named (``-clk_nets``), as the top's
flow names its trunk nets and the clock gates' output nets, a clone's new net is on no list, so
no tree is built on it. The builder leaves a driver alone when it is fixed, so
``flow/top/cts.tcl`` now holds the drivers of the session's clock nets and every clock gate
``FIRM`` while the builder runs, and sets them ``PLACED`` again before the detailed placement.
The top's large gates then keep all their pins behind one tree.

Top (top_s15)
-------------

The trees were built again on top_s14's ``3_place.odb`` (same RTL and placement) with the
drivers held: 743 instances in the core session and 720 in the fab session, and no instance
named ``clone_*`` after either.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - after the trees
     - -334.2
     - -301.0
     - ``clk_core`` mean 930.7 ps, 16.8 to 1,138.8 ps (``scan_lockup_96_93``)
   * - slew repair, hold repair (5% cap)
     - -333.3
     - -208.6 at ``stage_beat_data[111]/SI``, 1,046 hold buffers (RSZ-0064: not all within margin)
     - hold TNS from -310.2 ns to -8.8 ns
   * - global route (20 min)
     - -343.2 (TNS -125,127)
     - -220.6
     - 145 overflow (91 on M6, 34 on M7)
   * - first detailed pass
     - 
     - 
     - 51,030 violations, 51 min, 35.7 GB

``clk_fab`` has a mean of 930.7 ps, ``clk_link`` 924.9 ps (785.1 to 966.7 ps) and ``clk_ring``
575.6 ps; the forwarding step puts ``clk_fab_out`` at 942.9 ps against 933.3 ps at its 437
port registers and ``clk_link_out`` at 948.6 ps against 938.4 ps (19 delay buffers). The
two tree sessions and their repair took 64 minutes (05:20 to 06:24 UTC).

What is left, read on ``4_1_cts.odb`` with placement parasitics:

- Hold at ``stage_beat_data[111]/SI`` (-208.7 ps): a scan hop from ``wake[3]``, which
  ``flow/top/trunk.tcl`` clocks from the spine's tap with the slices' pins at 465.1 ps, into a
  register at 933.9 ps. It is a shift path; the func constraints of sign-off cut hold into SI,
  and the repair on the routed top repairs it in its shift session.
- Setup from ``clk_core`` into ``clk_link`` (-336.3 ps at ``u_framer.frame_dwords[11]``): the
  capture clock reaches the pin at 594 ps in the path, against 782.8 ps as the pin's slow
  arrival, since the flow's session loads both corners and gives the generated ``clk_link`` the
  fast corner's latency up to its divider. Sign-off, one corner a session, does not see this
  part of the miss.
- Clock gating checks from ``frame_valid`` (-299.2 ps at ``_171078_``) and ``r_slice[2]``
  (-199.3 ps), the ``axi_awready`` input into ``aw_ready[6]`` (-231.7 ps), and the bound from
  the slices' ``clk_ring`` scan chains to ``scan_out`` (-168.7 ps at ``scan_out[47]``).
- Overflow at global route lies where top_s13's did: 96 reported regions, 68 of them at x 160
  to 200 um and y 240 to 360 um, over the spine beside slice row 1, on nets such as
  ``slice_w_data``, ``reply_entry``, ``slice_ar_slot`` and ``u_framer.capture``.

The repair on the routed top (``make eco-top``) and its route have not been run on top_s15.
``top_s15.png`` is its database after the first detailed pass (``flow/top/image.tcl`` with
``TOP_IMAGE_ROUTING=1`` on ``5_route.odb``, reduced to 64 colours with ImageMagick).
