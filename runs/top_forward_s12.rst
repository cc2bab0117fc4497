Forwarded clocks from the trees, and the size of the shared read pool
=====================================================================

The top's limits now time the ``tl_`` ports against ``clk_link_out`` and the ``axi_`` ports
against ``clk_fab_out`` at the pins. Both forwarded clocks were driven from the clock roots in
the clock generator, ahead of the spine, so a neighbor saw each edge about one insertion delay
before the port registers did. ``flow/top/forward_clock.tcl`` (sourced in
``flow/top/post_cts.tcl`` after the roots' balance) moves each port's buffer onto a net of its
clock's tree near the port and adds delay buffers until the port sees the clock at the port
registers' mean arrival.

Trial (run top_fwd_s12)
-----------------------

The trial top is the RTL and flow of 1d81b3c: ``make cts-top NUM_CORES=8`` with views of a
slice built to its tree from the same commit (``make cts-slice NUM_CORES=4``, whose tree repeats
slice_s11's figures exactly: ``clk_core`` mean 397.2 ps, repair -1.8 / +2.2 ps). The top's trees
gave ``clk_core`` a mean of 998.7 ps at the top's registers, ``clk_fab`` 991.2 ps and
``clk_link`` 1,000.7 ps, with setup at -611.5 ps and hold at -306.4 ps before the bounded repair
and -325.0 ps and -349.3 ps after it (RSZ-0060 at the buffer cap). The forwarding step of
ea72511 then ran alone on that database (``4_cts.odb``), with the func constraints of ea72511
read again, once with the slow corner alone as sign-off loads it and once with both corners as
the flow does::

    forward clock: clk_fab_out from net55658 to clknet_0_clk_fab_registers_3_east_net (940.1 ps), one of 79 nets within 60 um
    forward clock: clk_fab_out at 1011.1 ps once placed, against 1008.3 ps
    forward clock: clk_link_out at 1013.0 ps once placed, against 999.2 ps

Worst port slack in ps at SS, before and after the step, slow corner alone, estimated wires:

.. list-table::
   :header-rows: 1

   * - ports
     - input setup
     - input hold
     - output setup
     - output hold
   * - ``tl_``, before
     - 1,656.9
     - -332.3
     - 1,044.9
     - 399.7
   * - ``tl_``, after
     - 1,275.7
     - 0.5
     - 1,377.7
     - 18.5
   * - ``axi_``, before
     - 746.6
     - -449.5
     - -188.7
     - 455.9
   * - ``axi_``, after
     - 375.8
     - -28.0
     - 220.3
     - 14.0

The ``axi_`` inputs' hold (-28.0 ps) is left to the flow's hold repair, which did not run in
this trial.

With both corners loaded the same database read ``axi_`` input hold -463.4 ps and output setup
-200.1 ps after the step: OpenSTA gave ``clk_fab_out`` the fast corner's latency (502.4 ps)
against slow data, the trap that sign-off avoids by loading one corner a session. A repair in
the flow's two-corner sessions would have delayed every ``axi_`` input by about 450 ps. The func
constraints therefore time these ports at the pins against the forwarded clocks only where
``SIGNOFF_MODE`` is set (sign-off and ``tests/flat_timing.tcl``), and from the port registers'
mean arrival in the flow's sessions, where the step puts the forwarded clocks' edges (91f5419).
With that, the two-corner session reads ``axi_`` input hold -78.8 ps and output setup 303.0 ps.

Not run: the step inside a complete tree step of the present top, the repair after it, routing,
and sign-off of the ports.

Size of the top with the shared read pool
-----------------------------------------

The data-out assembler now keeps 128 read descriptors (22 bits each, with a 7-bit link) in a
pool shared by the slices, in place of 12, so that reads cover the 968 core cycles of read
latency that the specification allows for 8 KB RTTs. Synthesis of the top with the present
flow (``make synth-top``, 16 s) and ``signoff run --only size``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``DFFHQNx1`` flip-flops
     - cells (sign-off's count, buffers and ties aside)
     - limit
   * - 1d81b3c, pool of 12
     - 10,419
     - 38,650
     - 45,000 (1.5 times the 30,000 planned)
   * - e004ee1, pool of 128
     - 13,960
     - 59,648
     - 45,000

The pool's storage, its 128-way read multiplexer and the links take about 21,000 cells, so the
top misses the size check. The miss is listed in ``signoff/pending``.
