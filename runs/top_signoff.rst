Sign-off of the routed top on the frozen RTL
============================================

These runs judge top_route2's final database (``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v`` of the frozen RTL 39900b6, with the views of slice_eco's routed slice). The configuration is that of ecb1118; the later runs add ``patience = 10`` to ``signoff/rab_top.toml``.

Memory
------

The machine has 47 GB. The earlier whole runs of the top (top_full_s4, top_full_s5, top_rest_s5) ended when the kernel stopped the sign-off process itself, which carries the most memory and had inherited the run script's ``oom_score_adj``. In these runs the sign-off process was set to 0 and each process that it started to 1000, so that the kernel would end a tool before it ended the run, and swap files of 54 GB in all were added to the machine (neither is part of the repository). The mutants' proof in Yosys was ended so once again (at 21 GB), and the check passed with its note, as it does in the project's test command.

The whole run (top_full_s6)
---------------------------

``signoff run signoff/rab_top.toml -j 11 --record`` started at 23:12 and was stopped at 01:03, 110 minutes in, when its own process held 39.7 GB in memory and 46.6 GB in swap and the swap was almost full. The routing check's trace of the top's wires was the only check then running in that process; it had grown steadily from 3 GB at the start. DRC had finished 402 of its 570 windows.

Checks that reported before the stop (the tool's lines, shortened):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  placement    4 of 4 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  grid         7 of 7 items passed, 278 s
   PASS  crossings    11 of 11 items passed, 305 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  power        4 of 4 items passed, 615 s
   PASS  macros       11 of 11 items passed, 697 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  parasitics   3 of 3 items passed, 809 s
   OPEN  electrical   1 of 13 items passed, 810 s
   OPEN  slack        21 of 42 items passed, 823 s
   PASS  corners      11 of 11 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 1573 s
   OPEN  ir           0 of 2 items passed, 1951 s
   PASS  rtl          6 of 6 items passed, 3014 s
   ERROR constrained  0 of 1 items passed, 4483 s
   ERROR exceptions   0 of 1 items passed, 4483 s
   OPEN  clocks       0 of 1 items passed, 4484 s
   ERROR sdc          0 of 1 items passed, 4484 s

- Mutants: 27 of 30 caught over all modules and 19 of 20 in control, as in the project's test command.
- Slack and electrical give the figures of top_timing_s5 (``--only slack,electrical`` on the same database): func SS setup -1,269.6 ps (3,792 of 27,002 endpoints), hold -1,186.0 ps, output setup -576.7 ps and hold -94.7 ps, recovery -196.6 ps, pulse width -203.8 ps; 1,508 pins over the slew limit at SS.
- IR drop, now with all 1,288 feed points on their straps, was analysed on both rails for the first time: ``drop/VDD: 4.7946 % (at most 2.5), 33.6 mV at wire55161 (28.566, 522.99)`` and ``drop/VSS: 4.6917 %``. Read from the check's ``VDD.voltage.csv``, 4,080 of 374,434 cell supply pins lie beyond 2.5%, and the worst pin of each 25 um square reads 20 to 34 mV in the top's own logic all over the die (the west strip at y = 425 to 525 um, the east strip at y = 150 to 575 um, the spine), not at a few places. The top's grid below M7 (M5 straps of 0.12 um every 5.4 um, M6 of 0.288 um every 21.6 um) is the first suspect; it has not been analysed by layer.
- The timing audits behind constrained, exceptions, clocks and sdc ended at the time-out of 60 minutes (``patience = 3`` for a top), still writing their tables, on a machine that was then swapping.

Runs of the remaining checks
----------------------------

With ``patience = 10`` (commit on the run's branch, since landed), one check group a run:

- ``--only lvs`` (top_lvs_s6), with the run's virtual memory capped at 22 GB so that it could not stop the other runs: ``gds/wires``, ``gds/cells``, ``wells``, ``devices`` and ``ports`` pass (0 of 1,310 ports lack their label); the trace of the metal to the pins then stopped with ``MemoryError`` at 18.8 GB (``Unable to allocate 974. MiB for an array with shape (127698134,)``). It was not run without the cap, since the routing check's trace of the same database had passed 86 GB.
- ``--only levels,goals,faults`` (top_misc_s6) and ``--only bench,goals`` (top_goals_s6): levels is open (``rab_slice: build/signoff/slice_full_s5/report.json says FAIL``), faults N/A (no ``[[fault]]``), bench 16 of 16 and goals 2 of 2 (4.0 core cycles a beat both ways).
- ``--only drc`` (top_drc_s6, ``-j 10``, 2 hours 17 minutes beside other runs): the GDS holds the database's wires and cells, and the deck ran its 258 rules on 570 of the die's 2,850 windows of 10 um, with the slices' GDS inside. It found 2,714 markers of 18 rules that stock blocks keep, and 234,233 markers of rules that stock blocks break too, which are not judged:

  ::

     OPEN  drc          3 of 21 items passed, 8223 s
             fail rule/M4.S.2: 1194 of 'Min. horizontal spacing between M4 : 40nm' at (28.18, 566.56) in rab_top, ...
             fail rule/M4.S.1: 252 of 'Min. vertical spacing between M4 : 24nm' at (30.19, 365.33) in rab_top, ...
             fail rule/M4.AUX.3: 222 of 'M4 may not bend' at (29.95, 362.33) in rab_top, ...
             fail rule/M5.S.2: 190 of 'Min. vertical spacing between M5 : 40nm' at (167.20, 285.24) in rab_top, ...
             note: the deck ran on 570 of the die's 2850 windows; --seed draws others
             note: 234233 markers lie in 18 rules that stock blocks break too, and are not judged

  The others are V4.S.1-2-3 (710), V6.S.1-2-3 (50), V5.S.1-2-3 (22), M3.S.6 (17) and ten rules with 12 markers or fewer. The M4 and V4 rules carry 2,380 of the 2,714. By the check's ``violations.txt`` they are spread over the die, with 1,644 between x = 150 and 250 um, around the spine. The routing pass left 17,755 violations in the router's own count; whether any of these markers come from the grid or from a macro's abstract rather than from the unfinished route has not been checked.

The project's own checks on the final netlists
----------------------------------------------

The scripts of ecb1118 on top_route2's and slice_eco's final netlists and SPEF (``TOP_WORK=build/topG``), one session each:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time, peak memory
   * - ``make flat-func-SS``
     - setup -1,291.7 ps (TNS -1,017.1 ns; top to slice -1,291.7, slice to top -1,273.1, within the top -621.6, inside a slice -272.6), hold -1,186.0 ps
     - about 20 min
   * - ``make flat-func-FF``
     - setup -573.1 ps (``scan_in[83]`` into ``u_slice6``; inside a slice +132.5), hold -756.1 ps (TNS -798.8 ns)
     - 21 min, 12.4 GB
   * - ``make flat-shift-SS``
     - first run: setup -326.9 ps, hold -1,183.3 ps, 306,145 endpoints unconstrained; again with the clock gates' SE pins free (see below): setup -2,064.7 ps (30,837 endpoints, TNS -20,076 ns, ``scan_en`` into ``u_slice2``), hold -1,183.3 ps, none unconstrained
     - 9 min, 8.6 GB; 14 min, 12.3 GB
   * - ``make flat-shift-FF``
     - first run: setup +1,649.1 ps, hold -752.5 ps, 306,145 endpoints unconstrained; again: setup +489.8 ps, hold -752.5 ps (TNS -995.6 ns), none unconstrained
     - 10 min, 8.7 GB; 13 min, 12.2 GB
   * - ``make check-idle-power``
     - 16.6% (idle 21.945 mW, full load 132.445 mW), over 15%
     - 65 min, 10.9 GB

In ``shift`` the first runs timed hold at 39,492 endpoints and listed the others as unconstrained: data pins of the top's registers (``u_prdt_cache.seen_addr``, the accept maps), the enables of the slices' clock gates and 88 of the 104 ``scan_out`` ports. The cause: ``test_mode``'s case analysis holds each clock gate's SE pin at 1, and OpenSTA then passes no rising edge through the kit's ``ICGx1``, so every register behind a gate that ``test_mode`` forces on was untimed (38,521 endpoints on the slice's final netlist alone; none with those SE pins free). The script now leaves those SE pins free in ``shift`` and holds every other load of ``test_mode`` at its value (``flow/common/free_test_enable.tcl``: 27 pins held, 16 gates' SE pins free in the flat top). With every register timed, shift setup at SS misses by 2,064.7 ps, all of it on paths from ``scan_en``: the placement repair of both levels built ``scan_en`` as daisy chains (on the worst path 23 buffers and 2.8 ns in the top, then 31 buffers and 3.9 ns in the slice, each driving 30 to 60 flip-flops), after the half shift period that the constraints give the port. A fanout tree for ``scan_en`` at both levels is the fix; it needs the slice and the top placed again.

Idle power: the top's own cells draw 15.044 mW idle, 53.8% of their 27.986 mW at full load, with 3,813 of the top's 10,662 registers clocked in the idle window and 9 of its 233 clock gates open; the slices draw 6.901 mW idle (6.6% of 104.460 mW), with no root gate open and 85 of each slice's 19,798 registers clocked. A breakdown of the same idle activity by instance name (the power script's own steps in OpenSTA with a sum by name pattern, run once outside the repository) gives the top's 15.044 mW as 7.319 mW in the 1,672 cells of the clock trunks and trees (``clkbuf*``, ``root_*``, the trunk's delay cells), 4.371 mW in its 10,662 registers, 2.780 mW in 17,065 placement and repair buffers (``place*``, ``wire*`` and the port buffers), 0.405 mW in other logic, 0.169 mW in its 233 clock gates and 1 uW in the 3,915 hold buffers. On the placed netlists, without parasitics or trees, the top's cells had drawn 1.503 mW idle, so the rise came with the trees, the hold and slew buffers and the wires' parasitics; how it divides among them, and which of the top's registers run while idle, has not been measured.
- ``--only clocks,constrained,exceptions,sdc`` (top_audit_s6, ``patience = 10``, 2 hours 48 minutes; its audit processes ran at ``oom_score_adj`` 0, since the kernel had ended the audit of a first attempt beside other runs):

  ::

     PASS  exceptions   3 of 3 items passed, 10081 s
     OPEN  clocks       8 of 19 items passed, 10082 s
             fail port_skew/func/SS/clk_core: 0.19897 ns (at most 0.04705), u_stage_in.side_slice[0][0]$_DFFE_PP_/CLK at 1.365, mean 1.166; 6 of 8 port registers over
             fail port_skew/func/SS/clk_fab: 0.28278 ns (at most 0.0941), u_axi_master.u_ar_queue.entries[0][32]$_DFF_P_/CLK at 0.8379, mean 1.121; 259 of 439 port registers over
             fail slew/func/TT: 515.3 ps (at most 60), stage_beat_data[109]$_DFF_P_/CLK; 80 of 10662 pins over
     PASS  constrained  19 of 19 items passed, 10082 s
     PASS  sdc          21 of 21 items passed, 10084 s

  The other misses are the same port skews at TT and FF, the shift clock's port skew (910.7 ps against 500 ps at SS, ``u_clock_gen.u_link_mux.clk0`` at 0.191 ns against a mean of 1.102 ns) and the same slew in shift. The clock arrival that the check reports for clk_core at SS is 1.166 ns on average.

The slice's recorded run (slice_full_s6)
----------------------------------------

``signoff run signoff/rab_slice.toml -j 4 --record`` on slice_eco's final database (configuration of ecb1118 without the record row, 2 hours 12 minutes beside the runs above) ended in ``SIGNOFF OPEN rab_slice (not signed off): 21 passed; open: routing, drc, lvs, slack, electrical``. Mutants now pass (26 caught, 4 survived and 1 equivalent over all modules; 17 caught, 1 hung and 2 survived in control); the open checks give the figures of slice_full_s5, on the same database. It wrote 19 figures of the slice to ``runs/signoff.csv`` (``N/A record 19 figures were written to runs/signoff.csv, not compared``).
