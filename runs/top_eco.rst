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

The route in two passes
-----------------------

With ``ECO_ROUTE_PASSES = 2`` (447fb48), ``flow/common/eco_route.tcl`` routed the repaired top again from its guides on 8 threads, from 20:50, beside the top's DRC run on 6 threads. The first pass repeated the earlier one exactly (27,443 violations after 1 h 33 min), and the second worked where the first had left violations: 2,867 after 1 h 42 min more (3 h 15 min in all, 29.5 GB at most), against 18,276 after top_route3's one pass. Wire: 2,703,822 um and 924,091 vias. The router's count after the second pass, by kind and layer:

.. list-table::
   :header-rows: 1

   * - kind
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - cuts (V2 to V6)
   * - end-of-line keep-out
     - 0
     - 582
     - 172
     - 110
     - 12
     - 0
     - 3
     - 
   * - metal spacing
     - 5
     - 34
     - 692
     - 23
     - 1
     - 1
     - 1
     - 
   * - recheck
     - 9
     - 273
     - 204
     - 27
     - 1
     - 0
     - 0
     - 
   * - short
     - 0
     - 70
     - 142
     - 22
     - 2
     - 5
     - 1
     - V2 5, V3 1, V6 1
   * - end of line
     - 0
     - 128
     - 57
     - 26
     - 2
     - 1
     - 1
     - 
   * - cut spacing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - V3 92, V4 91, V5 3, V6 67

Fill, the stock final report (13 min) and the GDS followed (``make do-6_final.sdc do-6_report do-gds``; ``build/topI``).

Sign-off of the final database
------------------------------

Runs of their own on ``build/topI/results/asap7/rab_top/base`` (configuration of 447fb48 to d502e3b, beside each other):

- ``--only slack,electrical`` (top_timing_s9, 8 minutes): both open, and worse than top_route3's in setup and slew. Func at SS: setup -2,393.6 ps (3,506 of 26,898 endpoints, -1,125 ns; ``reply_entry[21]`` into ``u_slice3``), outputs -643.7 ps (``u_slice3/scan_out[7]`` to ``scan_out[43]``), hold -430.7 ps (302 of 16,479 endpoints, -45.6 ns; ``slot_base[56]`` to ``u_stage_out.address_odd[2]``), pulse width -84.5 ps (16 clock pins of ``u_prdt_cache``); at TT setup -1,808.2 ps and hold -264.2 ps; at FF setup -1,478.7 ps and hold -176.7 ps (``u_axi_master.w_credit[1]`` to ``w_ready[1]``). Shift: setup -201.4 ps at SS (``scan_en``), hold -319.5 ps at SS (66 endpoints, -7.5 ns), -247.8 ps at TT, -208.9 ps at FF. Recovery, removal and the output hold checks, which top_route3 missed (removal -31.6 ps, func FF output hold -24.2 ps, shift output hold -190.5 ps), pass. Electrical: 1,945 pins over the slew limit at SS (worst 5.516 ns at ``place46464/A``; 1,535 at TT, 1,236 at FF) and 627 outputs over the capacitance limit (worst 168.1 fF at ``wire66243/Y``), of which 607 are the slew repair's own ``wire<N>`` buffers.
- ``--only placement,grid,macros,parasitics,corners,structure,size,crossings,equiv`` (top_layout_s9, 16 minutes): all pass but ``grid``, which found 5,024 supply pins on no net (``clk_fab_gates_2_east_net_delay_651/VDD`` and the others of 2,512 clock buffers and inverters). ``equiv`` proves the repaired netlist equal to the synthesized one.
- ``--only routing`` (top_routing_s9, 64 minutes, 18.5 GB at most): 2,353 violations in 31 rule and layer pairs (692 Metal_Spacing on M3, 582 Lef58EolKeepOut on M2, 172 on M3, 142 shorts on M3, 128 Lef58SpacingEndOfLine on M2, 110 Lef58EolKeepOut on M4, 92 and 91 cut spacing on V3 and V4, 70 shorts on M2, 67 cut spacing on V6, and 21 more pairs with 57 or fewer), 206 shorts in the trace of the wires, none of 76,510 signal nets open and no wire outside the die or above M7; on top_route3 (top_routing_s8) 11,987 violations in 36 pairs and 2,080 shorts.
- ``--only clocks,sdc,constrained,exceptions`` (top_clocks_s9, 84 minutes): ``sdc``, ``constrained`` and ``exceptions`` pass; ``clocks`` passes 7 of 19 items (top_route3: 6). With the cloned trunk buffers put back, ``clk_fab``'s port registers spread by 288.6 ps at SS against 94.1 ps (top_route3: 512.4 ps), now with ``aw_ready[4]`` late (1.745 ns against a mean of 1.456 ns, 20 of 437 over); ``clk_core``'s pass at SS (33.3 ps against 47.1 ps) and miss at TT and FF by less than 9 ps (``u_stage_in.held_lo[2][89]``); the clock generator's six registers still take ``clk_core`` with no tree; 97 clock pins exceed 60 ps of slew at TT (worst 328.2 ps at ``u_prdt_cache.request_entry[2][12]``, behind the clock gate's clone that the repair leaves alone); in shift the spread is 878.1 ps at SS against 500 ps (``u_clock_gen.reset_age[2]``).
- ``--only gatesim,rtl`` on the conn variant (top_simI_s9, 9 minutes): both pass; the bench passes on the repaired final netlist, and the netlist matches the RTL.
- ``--only power,ir`` (top_power_s9, 6 minutes): power passes (211.04 mW); the drop could not be computed (``the current of clk_fab_gates_2_east_net_delay_651 ... and 2509 more cannot be counted, since their supply pins are on no supply net``).

The supply pins of the final database were then connected by a stage of their own (``flow/common/eco_connect.tcl`` as ``RUN_SCRIPT`` on ``6_1_fill.odb``, in the variant ``conn`` of ``build/topI``, with its own final report and GDS: ``eco: supply pins connected (2514 dont_touch cells included)``; its counting part was then moved into a procedure of its own unchanged, which finds 5,024 supply pins on no net in the base variant's final database and none in the conn variant's). The GDS and the wires are the same. ``--only grid,ir`` on the conn variant (top_grid_s9, 20 minutes, 3.7 GB at most): ``grid`` passes 7 of 7, and the drop is 3.97% on VDD (27.8 mV at ``u_slice2``, (106.98, 471.73) um) and 3.68% on VSS, as on top_route3.

Diagnosis
---------

The setup and slew misses sit on the repair's own buffers. The worst path goes ``place46465`` (BUFx5) into ``wire66243``, an ``HB1xp67``, which drives 168.1 fF with 3.28 ns of slew into ``place46464`` (2.03 ns there). ``HB1xp67`` is a hold cell that the platform's list of cells not to use bars (``*xp*``), and ``flow/common/eco.tcl`` never set that list: each of the flow's own steps sets it in its session (``set_dont_use $::env(DONT_USE_CELLS)``), and the repair, a session of its own, did not. Compared cell by cell (``tests/eco_cells.tcl``), top_eco's func session brought in 848 ``HB1xp67`` cells through its slew repair (``wire<N>``, ``load_slew<N>``), and resized 241 scan flip-flops, 13 gates and a clock gate to cells of the list; the database also holds 1,139 more ``HB`` cells under the hold repair's names (``hold<N>``) after the session than before, although the hold repair's log reports 3 hold buffers inserted. The shift session brought in only hold cells. Before the route the repair saw those nets without wire, as its description says of new nets (``flow/common/eco.tcl``), so the weak buffers showed 742 ps of slew at most in its own report; on the routed wires they show 5.5 ns. slice_eco's func session did the same on a smaller scale (27 ``HB1xp67``, 4 scan flip-flops; 12 outputs over the capacitance limit in slice_full_s6, worst 38.6 fF at ``wire14932/Y``).

The divided clock's source: flat at SS on the conn variant's netlist and SPEF with slice_eco's (``make clock-trees TOP_WORK=build/topI TOP_VARIANT=conn``, scripts of 5c48758, 17 minutes, 11.8 GB), ``clk_fab`` reaches its registers at 1,403.9 to 1,744.5 ps (mean 1,450.1 ps), against 523.2 to 1,144.0 ps (mean 1,031.0 ps) on top_route3, while ``clk_core`` is about as before (mean 957.3 ps, latest 1,412.6 ps; top_route3: 965.5 and 1,286.3 ps). Every crossing pair from ``clk_core`` to ``clk_fab`` now differs by 348.2 to 648.9 ps, and from ``clk_fab`` to ``clk_core`` by -799.3 to -402.2 ps. The cause is on the divider's output: in top_route3 the divider register ``u_clock_gen.u_fab_mux.clk0`` reached the clock multiplexer through one hold buffer (``hold57170``, BUFx2) and an inverter; in top_eco four ``HB4xp67`` hold cells (``hold62381``, ``hold62382`` of the shift session, ``hold68410``, ``hold68411`` of the func session) stand on that net too. The hold repair took the divider's output for data, since registers of ``clk_core`` read it, and delayed the source of every ``clk_fab`` register. The fixed repair inserts the same cells (its shift session repeats the earlier one), so the divider's output net has to be kept out of the hold repair, with the registers that read it as data on a branch of their own, before the top is repaired again; this is not done yet.

The supply pins: eco_clock.tcl marks the clock network's buffers and inverters ``dont_touch``, and ``global_connect`` passes over such cells; the 2,512 that the tree step had added after the last connection kept their supply pins on no net.

Fixes (7d94fa5): ``flow/common/eco.tcl`` sets the list, frees the delay cells ``HB1xp67`` to ``HB4xp67`` for the hold repair alone (``ECO_HOLD_CELLS`` in both configurations), and stops with an error if a repair brought in a cell of the list (strictly before the hold repair, with the hold repair's ``hold<N>`` cells admitted after it); ``flow/common/eco_route.tcl`` connects the supply pins with the ``dont_touch`` marks lifted for the connection and fails if a pin is left on no net (``flow/common/eco_connect.tcl``). The slice's two repair sessions, run again with the fix on slice_eco's routed database in a scratch folder (run slice_eco2, ``build/sliceT``, 4 threads, without the route), pass ``tests/eco_cells.tcl``; in the flow's view before the route its func session took setup from -144.7 ps to +9.7 ps (6,829 cells new, resized or moved, +4.9% of cell area, 313 hold buffers) and left hold at -7.5 ps (``queue_data[230]``'s SI) and slew up to 443 ps. The top's repair and route with the fix have not been run: they took 3 h 10 min and 3 h 15 min here.
