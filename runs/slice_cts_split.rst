Slice clock tree: clock gates split by place, stronger root gates
==================================================================

The slice's tree gave ``clk_core`` a mean insertion of about 452 ps at SS on placement
parasitics (``runs/slice_cts.rst``), most of the 595 ps that the specification gives the clock
from the top's pin. This record reads where the tree's delay goes on a rebuilt placement and
judges two changes of the tree step by trials on copies of that placement.

The placement
-------------

The slice was rebuilt from the checkout on a new machine with ``make cts-slice NUM_CORES=8``
(flow of 07736bc; run slice_s11): the synthesized cells are 9,908.1 um\ :sup:`2` as before, the
outline 114.156 x 171.180 um of core at 58.0%, and scan gives 11 chains on the ``clk_core``
family and one on ``clk_ring``. The tree step with the flow's settings gave (``4_1_cts.log``,
``clock report`` lines of ``flow/common/clock_report.tcl``, which ``flow/slice/post_cts.tcl``
now prints before and after the repair):

::

   clock report: tree clk_core 19366 pins, mean 458.7 ps, least 415.0 ps, latest 492.5 ps
   clock report: tree clk_fab 272 pins, mean 461.1 ps  (11 delay buffers after the port)
   clock report: tree clk_ring 160 pins, mean 143.6 ps
   clock report: tree worst setup -49.9 ps, worst hold -91.3 ps
   [INFO RSZ-0032] Inserted 1980 hold buffers.
   clock report: repaired worst setup 2.8 ps, worst hold 10.0 ps

against 451.9 ps and 1,774 hold buffers on slice_route's placement.

Where the delay goes
--------------------

Synthesis gives 224 clock gates from register enables besides the two root gates of the RTL
(``u_core_gate``, 2,248 clock pins behind it, and ``u_fab_gate``, 271). After placement the
largest synthesized gate drives 620 clock pins, 20 drive more than 128 and 40 more than 64. A
walk of every ``clk_core`` register's clock path in the tree (a query of ``4_1_cts.odb``, slow
corner, placement parasitics, made outside the flow) finds the registers whose path holds no
balancing buffer, which set the insertion of all others: the port and its 21 fF of wire to the
first buffer (52 to 55 ps), two buffers of the port's own tree (65 ps), the root gate ``ICGx1``
(47 to 51 ps at 55 to 61 ps of output slew), four buffer levels to a synthesized gate (about
150 ps), the gate (30 ps) and two to four levels below it (67 to 128 ps). Every other branch is
padded to that depth: the 2,029 registers directly behind the root gate take six delay buffers,
and the synthesized gate on the port's own net twelve (about 250 ps).

Trials
------

Each trial ran the flow's tree step (``do-4_1_cts``) on a copy of the same ``3_place.odb`` with
``CTS_TREE_ONLY=1`` (the clock balance and the report, no repair) and with
``flow/common/clock_gate_split.tcl`` as ``PRE_CTS_TCL``. The script divides each synthesized gate
that drives more than ``CLOCK_GATE_SPLIT_MAX`` clock pins into clones by recursive bisection of
its pins' places, each clone at the centre of its group with the gate's clock, enable and test
enable, and can give the root gates another master (``CLOCK_GATE_ROOT_CELL``). Figures are the
``clock report`` lines: ``clk_core`` at its 19,366 register clock pins, and the worst slack before
any repair.

.. list-table::
   :header-rows: 1

   * - trial
     - gates after the split
     - mean (ps)
     - latest (ps)
     - spread (ps)
     - worst setup (ps)
     - worst hold (ps)
   * - the flow's settings
     - 224
     - 458.7
     - 492.5
     - 77.5
     - -49.9
     - -91.3
   * - split at 16, clones ``ICGx2``
     - 1,213
     - 431.1
     - 477.4
     - 58.9
     - -552.8
     - -78.0
   * - split at 32
     - 674
     - 433.3
     - 482.5
     - 68.0
     - -339.4
     - -78.0
   * - split at 32, clones ``ICGx3``
     - 674
     - 429.1
     - 477.6
     - 66.4
     - -322.8
     - -78.0
   * - split at 64
     - 388
     - 419.3
     - 456.5
     - 69.0
     - -197.3
     - -63.3
   * - split at 128
     - 294
     - 422.6
     - 496.2
     - 104.3
     - -58.8
     - -78.0
   * - split at 64, root gates ``ICGx4``
     - 388
     - 401.5
     - 456.0
     - 86.3
     - -195.5
     - -63.5
   * - split at 128, root gates ``ICGx4``
     - 294
     - 409.7
     - 435.2
     - 56.1
     - -57.2
     - -77.3
   * - split at 128, root gates ``ICGx5`` super-low Vt
     - 294
     - 397.2
     - 422.0
     - 55.2
     - -56.8
     - -111.2

The finer splits shorten the tree below the gates but cost setup before repair: the enable of a
split gate now reaches every clone, and on the split at 64 the worst path runs through
``_57958_``, an ``NOR2x1`` that drives 11 clones' enables at 47.4 fF and 723 ps of slew. The
split at 128 leaves the enables nearly as they were (-58.8 ps against -49.9 ps). A stronger
root gate, whose ``ICGx1`` had shown 55 to 61 ps of output slew, takes 13 ps more off the mean
as ``ICGx4`` and 25 ps as a super-low-Vt ``ICGx5``. The trial with both (mean 397.2 ps, latest 422.0 ps, spread 55.2 ps) is 61.5 ps earlier on
the mean than the flow's settings, with setup before repair about as before and hold 20 ps
worse before repair.

Sign-off's equivalence check (``--only equiv``, signoff 1.6d, on the last trial's tree database
through a copy of ``signoff/rab_slice.toml`` whose ``odb`` names it; run equiv_trial_s11) passes
5 of 5 items with the clones and the swapped root gates in the netlist; its notes say that it
compared only with ``scan_en`` at 0 and left 12 ``scan_out`` outputs uncompared.

The flow now splits at 128 and gives the root gates ``ICGx5_ASAP7_75t_SL``
(``flow/slice/config.mk``). The slice built so (slice_s11, ``runs/rebuild_s11.rst``) keeps the
trial's tree (mean 397.2 ps) through its repair, which ended at -1.8 ps setup and +2.2 ps hold,
short of its 10 ps hold margin; on its final database sign-off's clocks check, which slice_eco
passed, finds one clock pin over the 60 ps clock slew limit at TT (61.59 ps), and its
equivalence, gate-level simulation, RTL and scan flush checks pass with the clones. The three other changes that the figures point at (a buffer at the port in place of the
port's own two-level tree, fewer levels between the root gate and the synthesized gates, and
the port-side gate's twelve delay buffers) were not tried.
