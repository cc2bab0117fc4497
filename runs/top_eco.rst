Repair on the routed top (top_eco)
==================================

Run top_eco (``build/topI``) takes top_route3's routed database (``5_route.odb``, one detailed routing pass) through the stage ``make eco-top`` (``flow/top/top.mk``, ``flow/common/eco.tcl``): hold in ``shift``, then slew, capacitance, setup and hold in ``func``, each in a session of its own on parasitics that OpenRCX extracts from the routed wires, and a detailed route of what the repairs changed (``flow/common/eco_route.tcl``). The flow is that of the commits 0230e32 to 6dc92d7; 8 threads.

Clock buffers that the tree step's repair had cloned
----------------------------------------------------

Sign-off's worst hold path on top_route3 (top_timing_s7, func SS, -330.1 ps) ran from ``u_axi_master.w_ready[1]`` to ``w_ready[7]``: the launching register took ``clk_fab`` at 484 ps, straight from the spine's tap through ``clone_1_clk_fab_registers_4_middle``, while its group's other registers took it at 1,108 ps through the group buffer's 17 delay buffers. The bounded repair after the first tree session (``4_0_cts_core``), where ``clk_fab``'s trunk buffers stood on data paths of the phase registers, had cloned two group buffers (``clone_1_clk_fab_registers_4_middle``, ``clone_1_clk_core_gates_4_middle``); the balancing that followed delayed only the originals. ``flow/top/eco_clock.tcl`` puts each clone of a clock buffer back on its original's input net before the repairs (``eco_clock: clone_1_clk_fab_registers_4_middle from clk_fab_tap_4_net to clk_fab_registers_4_middle's input clk_fab_registers_4_middle_net_delay_671_net``), and marks the 2,752 clock nets and their 2,512 buffers and inverters ``dont_touch``. A first try marked every driver of a clock net, clock gates and the clock generator's registers too, and the hold repair stopped (``RSZ-3009 insert_buffer failed on drvr_pin '_38372_/Y'``, ``u_ring_node.take`` into a clock gate's enable).

In the flow's shift view the two moves took hold from -330.1 ps to -298.2 ps before any repair.

The sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - before (flow's view)
     - repair
     - after (flow's view)
   * - shift: hold
     - hold -298.2 ps (after the clones' move), 2,417 endpoints
     - 1,208 s; 4,438 cells new, resized or moved, 8,714 nets to route again
     - hold -64.9 ps (``refill_ar_addr[18]``)
   * - func: slew, capacitance, setup, hold
     - setup -815.2 ps, TNS -247.6 ns; hold -327.1 ps; 1,078 slew and 2 capacitance violations
     - slew and capacitance 64 s (933 buffers, 208 resized); setup 1,970 s (2,972 steps, 2,010 endpoints, ``-max_iterations 300``); hold 1,753 s (3 hold buffers, ``RSZ-0064``); 5,440 cells new, resized or moved, 9,790 nets to route again
     - setup -296.6 ps (1,016 endpoints, ``u_top_regs.unexpected_events[0]``), hold -263.3 ps (``u_stage_out.address_odd[2]``), before routing

The func session lifts ``test_mode``'s case analysis for the slew repair (``ECO_DESIGN_FREE_CASE``), since the timer gives a constant net no slew and the repair would pass over the 20 loads of ``test_mode``'s inverter (3,797 ps at ``_37898_/B`` in sign-off). A first func session without the flow's cut of setup into SI spent its setup repair on the clock generator's counter at its SI pin (two steps a minute after step 590, ``makeBufferedNet failed``) and was stopped; a second, with the cut and ``-max_iterations 300``, is the one above. The hold repair of func inserted only 3 buffers: the rest of its 1,216 endpoints would have cost setup.

The incremental global route that closes each session (``global_route -end_incremental -allow_congestion``) took a few minutes in shift and more than 90 minutes in func, in the router's maze stage, while the machine's memory was full with the sign-off runs beside it.

The route
---------

``flow/common/eco_route.tcl`` then ran with the first route's wires kept (``ECO_REROUTE_ALL = 0``) and one router pass, on 8 threads from 17:55. Its pass worked over the whole die and, at 10% of it after 20 minutes, counted 414,682 violations (``Completing 10% with 414682 violations``), where top_route3's first pass had counted 1,393 at 10% after 10 minutes. At that rate the pass would have taken about three hours, so it was stopped at 18:16; ``build/topI`` keeps the repaired and globally routed database (``5_4_eco.odb``). The top's configuration now routes the repaired top again from its guides (``ECO_REROUTE_ALL = 1``), as the slice does.

That route (8 threads, from 18:16) ended its first pass after 1 h 26 min with 27,443 violations (16,265 at the pass's end and 11,178 to recheck; 24.7 GB, 2,708,069 um of wire), where top_route3's first pass had left 18,276 (12,209 and 6,067; 2,572,418 um): with 5% more wire after the repair's 933 slew buffers, its setup moves and the shift session's hold cells; where the new violations lie was not analysed. With ``ECO_ROUTE_PASSES = 1`` the router then went on into a second pass (``-droute_end_iter 1``: it counts from 0), which the time at hand could not hold; it was stopped at 19:56 and wrote nothing. ``flow/common/eco_route.tcl`` now passes ``ECO_ROUTE_PASSES - 1``. The route in two passes that followed, and the sign-off of its final database, are below.

Figures (flow's own reports, slow corner, extracted wires of the first route for nets that the repairs left, none for new nets):

.. list-table::
   :header-rows: 1

   * - figure
     - before the session (func: on the shift session's output)
     - after it, before the route
   * - func setup WNS (flow's view, SI cut)
     - -815.2 ps
     - -296.6 ps
   * - func TNS
     - -247.6 ns
     - -88.0 ns
   * - func hold WNS
     - -327.1 ps
     - -263.3 ps
   * - shift hold WNS
     - -330.1 ps
     - -64.9 ps (after the shift session)
   * - worst slew (func)
     - 3,797 ps (``_37898_/B``, behind ``test_mode``'s inverter)
     - 742 ps (the ``test_mode`` port's own net); 501 ps at clock pins of ``u_prdt_cache`` behind ``clone_1__68983_``, a clock gate's clone, which the repair leaves alone
