# Samothrace-RAB

Samothrace-RAB (`rab_top`) is the UFS host data-unit reassembly buffer of an application processor, in ASAP7 at a 941 ps core clock. It takes DATA IN frames and Ready To Transfer requests for up to 96 tags, in any order, from the UniPro transport layer on 256-bit streams, writes each frame's payload to the host buffers that its tag's PRDT describes over a 128-bit AXI4 master, and turns each RTT into AXI reads whose data leaves as a DATA OUT frame. The top holds eight hardened `rab_slice` partitions of 12 tags each and fourteen `fakeram_256x128` SRAMs (data-in staging, data-out staging, PRDT cache).

![routed top level](runs/top_s16.png)

The design is **not signed off**. The latest layout is the top of the final RTL (68faff1), repaired on its routed wires, routed again in two passes and taken to GDS and its LEF and Liberty views on the slice of the same RTL (top_s16 on slice_s13, `runs/layout_s16.rst`, the picture above); its sign-off runs, each on its own, miss routing (7,331 violations and 610 shorts), slack (func SS setup -472.8 ps, outputs -546.1 ps, FF hold -116.3 ps), electrical (330 slew pins), clocks (14 of 22 items), IR drop (5.63%), DRC (2,246 markers of 12 judged rules), macros and levels, with LVS and mutants not run on it (the Status section below). Earlier, both levels had been taken to GDS: the slice after a timing repair on its routed database and one final routing pass (slice_eco, 27,744 violations in sign-off's count), the top on the frozen RTL with its clock generator at the spine's south end, trunks up the spine and one routing pass (top_route3, `runs/top_route3.rst`; 11,987 violations in sign-off's count). The slice's whole `signoff run` has reached its end twice, the second time with `--record` (slice_full_s6: SIGNOFF OPEN, 21 checks pass, and its figures are in `runs/signoff.csv`). The top's whole run has not: on top_route2 (top_full_s6) it was stopped in its routing check, whose trace had passed 86 GB, and on top_route3 (top_full_s8) after 93 minutes with memory and swap full, before its mutants, gate-level simulation, RTL, routing, DRC, LVS, levels and goals checks had reported; the other checks reported there, and the routing check has since reached its verdict on its own (top_routing_s8, 49 minutes, 18.3 GB), so no check of the top is left to the tool's row (`runs/top_signoff3.rst`). Run on their own since, DRC (top_drc_s9: 2,742 markers), gate-level simulation and RTL (top_sim_s9: pass), bench and goals (top_bg_s9: pass) and levels (open, as the slice's run is) have reported on top_route3 too; LVS has no verdict on its metal trace on any database of the top. The top repaired on its routed wires and routed again in two passes (top_eco, `runs/top_eco.rst`, `runs/top_eco.png`) has a much cleaner route (2,353 violations and 206 shorts in sign-off's count) but worse setup and slew, from weak buffers that the repair inserted. Repaired again with that fixed and with the divided clocks' source chains kept out of the repair (top_eco2, `runs/top_eco2.rst`, the picture above), the top has the cleanest route so far (1,769 violations and 124 shorts), hold misses at 50 endpoints (-182.4 ps) in place of 1,051, 479 slew pins, 9 of 19 clock items met, and `clk_fab` at a mean insertion of 1,007.2 ps in place of top_eco's 1,450.1 ps, but func setup at -903.7 ps, from hold cells that the shift session put on D paths; the flow now leaves those to the func session (b8f38e6), which has been run up to the route and not routed. A complete route of the slice with up to 20 router passes (slice_route3, `runs/slice_route3.rst`) was stopped after pass 4 with 4,514 violations; it wrote no database, and the slice's figures stay slice_eco's. Every miss found is in `signoff/pending`.

The databases of those runs were on a machine that has since been replaced. From the checkout the slice has been built again with a shorter clock tree (run slice_s11, `runs/rebuild_s11.rst`, `runs/slice_s11.png`): synthesized clock gates over 128 clock pins split by place and stronger root gates give `clk_core` a mean insertion of 397.2 ps at its tree in place of 458.7 ps (`runs/slice_cts_split.rst`). After the repair on its routed wires and one final routing pass, that slice misses setup by more than slice_eco did (func SS -368.5 ps against -109.8 ps, with 46,765 violations after the pass against 40,898) and hold by less (func FF -4.9 ps, shift -20.2 ps), and its clocks check, which slice_eco passed, misses on one clock pin at 61.59 ps against the 60 ps clock slew limit at TT. The top has been placed again and its trees built with views of that slice's tree (top_s11), with setup at -445.0 ps and hold at -280.9 ps after the trees' bounded repair and 249 overflowing units at global route; the databases of top_eco2 and the earlier runs named below no longer exist, and `make signoff` builds the present RTL anew with the present flow, as top_s16 was built (the stages of `make top` run one by one).

The RTL, constraints and flow have since been repaired. In the slice, each RTT read completion is credited to the oldest RTT with reads left, a failed tag's lines and requests are dropped in the slice and its partial lines no longer keep the slice busy, `XFER_COUNT` counts only since the tag's `OPEN`, positions and entry starts hold offsets up to 2^32 - 1, and `OVERRUN` is set only by the failure that it causes. At the top, 256 read descriptors shared by the slices hold the whole 16 KB data-out staging, so the staging sets the NoC read latency for every RTT size, and 16 RTT queue entries let RTTs that follow a DATA IN frame wait in the queue and not in the parser, which gives 4.0 core cycles a beat with 2 KB RTTs at 1,760 core cycles of read latency with DATA IN alongside. An RTT whose tag stopped taking RTTs while it waited for data-out space is dropped, requests count as outstanding from their AXI handshake, and the clock generator takes the core reset, for its stop and its start, only through its own two-flop sample, whose input the func constraints bound as a crossing (`tests/clock_gen_sample.sh` shows that nothing else there samples it). The `tl_` and `axi_` ports are timed at the pins against the forwarded clocks, which the tree step takes from the trees at the port registers' mean arrival (`flow/top/forward_clock.tcl`, `runs/top_forward_s12.rst`), shift mode gives `clk_ring`'s family a clock of its own, no repair clones a clock gate, and `make top` writes the top's LEF and Liberty views.

The repaired slice has been laid out (slice_s13, `runs/layout_s13.rst`, `runs/slice_s13.png`), and its whole sign-off (slice_full_s13) ends in SIGNOFF FAIL on IR drop (0.744% on VDD against 0.5%), with routing, DRC, LVS, slack, clocks and electrical open; the table gives its figures beside the earlier slices'. The top of the final RTL (68faff1) was taken on views of that slice's tree through its trees, global route and one detailed pass twice (`runs/layout_s15.rst`): top_s14 missed hold by 851.7 ps after 6,713 hold buffers, because the tree builder had cloned a trunk buffer and the framer's capture clock gate and built no tree under the clone; with the clock nets' drivers held in place while the builder runs (aa98b4c), top_s15 read setup -343.2 ps, hold -220.6 ps and 145 overflowing units at global route. top_s15 was then repaired on its routed wires and routed again (top_s16, `runs/layout_s16.rst`, flow of f802598): the shift session put 4,675 hold cells on the scan and output paths, the func session took the flow's setup from -378.1 ps to -207.7 ps and hold to -113.1 ps, and the route from a global route of every net (143 overflowing units) left 8,143 violations after two passes (1 h 20 min on 14 threads). Sign-off of its final database, check by check (top_*_s16, configuration of f802598): func SS setup -472.8 ps (3,183 endpoints) and outputs -546.1 ps, both through `HB4xp67` hold cells of the repair on the routed wires, hold -57.3 ps at SS, -80.3 ps at TT and -116.3 ps at FF, shift setup -1,470.5 ps (`scan_en`), 330 slew pins, routing 7,331 violations and 610 shorts with no open net, IR drop 5.63% on VDD at a PRDT cache SRAM, DRC 2,246 markers of 12 judged rules (top_drc_s16), and the `rab_slice` LEF in the database (the slice's tree views) differing from the routed slice's at the row ends; clocks passes 14 of 22 items (the clock generator's registers at the pin, `clk_core`'s port registers by 3.7 ps at SS, 74 clock pins over the slew limit at TT, the shift clock's spread); lock, design, bench, gate-level simulation, RTL, placement, grid, structure, crossings (after its stale `scan_en` entry was taken out), equiv, power, corners, parasitics, sdc, constrained, exceptions and goals pass. Flat, `clk_core` reaches its latest sink at 1,180.0 ps (mean 925.4 ps) against 595 ps. The top's views hold no arcs for the `tl_` and `axi_` ports, which are timed against the forwarded clocks (OpenSTA's timing model writer gives an output clock only its own tree arcs). With 256 read descriptors and 16 RTT queue entries the top synthesizes to 87,325 cells in sign-off's count, against the 45,000 that its size check allows.

## Targets and results

Figures come from the runs named, on the commits named; the run table is in `runs/README.rst`. The figures of slice_s11 come from `make abstract-slice NUM_CORES=12 ECO_ROUTE_PASSES=1` with the flow of b6ea4db and from sign-off runs (signoff 1.6d) with the configuration of c78f94a; those of top_s11 from the top's placement and tree steps of c78f94a (`runs/rebuild_s11.rst`). The bench and coverage figures of both levels come from the RTL of 0274ed7 (top_func14 and slice_func14, `signoff run signoff/NAME.toml --only lock,design,bench,coverage`), and the figures of slice_s13 from `make abstract-slice NUM_CORES=10 ECO_ROUTE_PASSES=1` with the flow of db7f41a on the slice RTL of 461d8ad, which has not changed since, and from its whole sign-off slice_full_s13 (configuration of db7f41a), and the top's mutant figures from 39900b6, on the RTL before the repair (`--only mutants` on 82b7188 was still in its equivalence proofs after 100 minutes and gave no verdict here; CI runs it); the slice's mutant figures come from the bench of the commit that added its tests for the survivors (`--only mutants`, after slice_full_s5), on the RTL before the repair, and have not been run on the repaired RTL. The slice's layout figures come from run `slice_eco` (flow of ffd9163 on the first routing pass of `slice_route`), the routed top's from `top_route` (RTL of 9ba8d6d, flow of ffd9163) and `top_route2` (placement of top_place_f on the frozen RTL 39900b6, flow of 1e1c6d6), and the top's placement on the frozen RTL from `top_place_f` (39900b6, flow of e1c1a98). The top's sign-off figures come from the whole run top_full_s8 on top_route3's final database (configuration of e001035) and the routing check top_routing_s8 on the same database (506e87f), with DRC from the run on top_route3's database alone (top_drc_s9, 447fb48; `runs/top_signoff3.rst`) and LVS from the runs on top_route2's and top_route3's (top_lvs_s6, 2ad6f18, `runs/top_signoff.rst`; top_lvs_s8); the own checks' figures on top_route2 from the scripts of ecb1118, and on top_route3 from those of b05dc4c (clock trees) and 5c48758 (flat timing, scan enable). The figures of top_eco (repair stage of 0230e32 to 6dc92d7, route of 447fb48) come from top_timing_s9, top_layout_s9, top_power_s9, top_routing_s9 and top_grid_s9 (sign-off configuration and constraints of 5c48758), and those of the fixed repair from slice_eco2 (7d94fa5). The figures of top_eco2 (`make eco-top` and route of 7a61d11) come from top_timing_s10, top_routing_s10, top_layout_s10, top_power_s10, top_clocks_s10 and top_sim_s10 (configuration and constraints of 7a61d11) and from `make clock-trees` and `make flat-timing` (its four sessions run one by one) with the scripts of c0390d2. The figures of top_s16 (RTL of 68faff1; its placement and trees from top_s15, flow of aa98b4c; repair, route, final steps and views with the flow of f802598, unchanged since) come from top_routing_s16, top_timing_s16, top_layout_s16, top_power_s16, top_sim_s16, top_misc_s16, top_clocks_s16 and top_drc_s16 (configuration and constraints of f802598) and from `make clock-trees` and the four sessions of `make flat-timing` with the scripts of f802598; the crossings figure from top_cross_s16, on the configuration of the commit that records them.

| target | limit | measured | run (commit) |
|---|---|---|---|
| DATA IN throughput, workload | at most 4.0 core cycles a beat | 4.0000, with reads answered 968 core cycles after their AR handshake and writes 28 to 38 core cycles after their last W; 4.0000 with 4 KB RTTs at 1,488 and with 2 KB RTTs at 1,760 core cycles of read latency alongside | bench (0274ed7) |
| DATA OUT throughput, workload | at most 4.0 core cycles a beat | 4.0000, at the same latencies, with 8 KB, 4 KB and 2 KB RTTs, and with 2 KB RTTs alone on a tag in every slice | bench (0274ed7) |
| top cells | synthesized at most 45,000 (1.5 times the 30,000 planned), buffers and ties aside | not met: 87,325 with 256 read descriptors and 16 RTT queue entries (59,648 with 128 descriptors and 8 entries, 38,650 with 12 descriptors) | `--only size` on top_s14's synthesis (68faff1; e004ee1 and 1d81b3c before) |
| code coverage, rab_top | 90% of lines and branches | 99.9% of lines, 99.3% of branches | `--only coverage` (0274ed7) |
| code coverage, rab_slice | 90% of lines and branches | 100% of lines, 99.5% of branches | `--only coverage` (0274ed7) |
| mutants caught by the bench, rab_top | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 (90%) and 19 of 20 (95%) | `--only mutants` (39900b6, before the repair); the same in the whole run top_full_s6. No verdict on the repaired RTL: CI of db7f41a (128 descriptors) ran the check and ended without a failure, but its figures were not kept, and on 68faff1 (top_mut14, `-j 4`) the check was stopped after 32 minutes with its two proof preparations in Yosys still mapping at about 20 GB resident each, so `make ci` no longer runs it |
| mutants caught by the bench, rab_slice | 85% over all modules, 70% in control | 26 of 30 (86.7%) and 18 of 20 (90%); in the whole run slice_full_s6 26 caught, 4 survived and 1 equivalent over all modules, 17 caught, 1 hung and 2 survived in control (check passes); 23 of 30 and 14 of 20 before the bench's new checks | `--only mutants`; slice_full_s6 (ecb1118); slice_full_s5 before; on the repaired RTL the whole run slice_full_s13 passes the check (86.7% and 90%, 6 survivors) |
| slice setup slack at placement, SS, ideal clocks, scan in | no worse than -47 ps | +2.2 ps | `slice_route` (e1bc0c0) |
| top's own placed setup slack, SS | no worse than -47 ps | -41.4 ps (one endpoint, `u_prdt_cache.request_seen[4]`) | `top_place_f` (39900b6) |
| slice cells | synthesized at most 72,000 | 56,956 synthesized in sign-off's count; 60,589 placed with scan, 69,564 routed | `--only size` on `make synth-slice` (82b7188); `slice_route`, `slice_eco` |
| slice utilization at the start, scan included | 58% | 58.0% (64% routed) | `slice_route`, `slice_eco` |
| slice routing | no overflow, no DRC violation | not met: 238 overflowing units at global route; 40,898 violations after the final route's one pass, 27,744 in sign-off's count, with none of 68,342 signal nets open; slice_s11 (the repair with margins, one final pass): 40 overflowing units at global route, 46,765 violations after the final pass; slice_s13 (repaired RTL): no overflow at global route, 51,579 violations after the final pass, 33,698 in sign-off's count (9,762 Lef58EolKeepOut on M2) and 6,537 shorts, none of 75,881 signal nets open | `slice_eco`, slice_full_s5; `slice_s11` (b6ea4db); `slice_s13` (flow of db7f41a), slice_full_s13 |
| slice routed, sign-off timing | no negative slack | not met: func SS setup -109.8 ps (575 endpoints, -8.1 ns), output -24.4 ps; func FF hold -12.5 ps (3, `scan_in[3]`); shift hold -14.4 ps (21 at FF); from -135.9 ps setup and -285.6 ps shift hold before the repair; the same with the func constraints' exceptions on SI (5c48758); slice_s11: func SS setup -368.5 ps (757 endpoints, -59.1 ns), TT -106.0 ps; func FF hold -4.9 ps (1, `wake`); shift hold -20.2 ps at SS; slice_s13: func SS setup -167.2 ps (380 endpoints, -13.1 ns), output -82.5 ps, TT -15.3 ps; func FF hold -0.5 ps (1, `aw_ready`); shift hold -42.3 ps at SS (18, `fab_rst_n`) | whole run slice_full_s13 (db7f41a); `signoff run --only slack,electrical,clocks,parasitics,corners` on `slice_eco` (configuration of ffd9163); `--only slack,constrained,exceptions` slice_timing_s8d; `--only slack,electrical,clocks,sdc,constrained,exceptions` on `slice_s11` (slice_timing_s11, c78f94a) |
| slice slew and capacitance | 320 ps, 23.04 fF | not met: 154 pins over the slew limit at SS (worst 823.7 ps), 12 over the capacitance limit; slice_s11: 270 over the slew limit at SS (worst 1.235 ns), 2 over capacitance (worst 50.37 fF); slice_s13: 192 over the slew limit at SS (worst 1.128 ns), none over capacitance | same run; slice_timing_s11; slice_full_s13 |
| top routing | no overflow, no DRC violation | not met: `top_s16` (final RTL; repair on the routed wires, global route of every net with 143 overflowing units, two passes): 8,143 in the router's count, 7,331 in sign-off's in 33 rule and layer pairs (3,045 Lef58EolKeepOut on M2, 1,305 Metal_Spacing on M3) and 610 shorts, none of 138,129 signal nets open; earlier, 50,167 overflowing units at global route (44,393 on M6) and 30,562 violations after one pass in `top_route`; with M6 at full capacity over the slices, 331 overflowing units at global route and 17,755 violations after one pass (69 min on 12 threads, 28.3 GB); sign-off's routing check gave no verdict on it in the whole run, whose trace passed 86 GB; with the trunks up the spine, 193 overflowing units at global route and 18,276 violations after one pass (2 h 13 min on 6 threads beside the slice's route), and in sign-off's routing check 11,987 violations in 36 rule and layer pairs (4,575 Lef58EolKeepOut on M2, 1,465 shorts on M2) and 2,080 shorts in the trace, with none of 69,506 signal nets open; after the repair on the routed wires and a route from the guides in two passes (`top_eco`), 2,867 in the router's count and in sign-off's check 2,353 violations in 31 rule and layer pairs (692 Metal_Spacing on M3, 582 Lef58EolKeepOut on M2) and 206 shorts, with none of 76,510 signal nets open; `top_eco2` (repair with the clocks' sources kept, global route of every net with 323 overflowing units, two passes): 2,214 in the router's count, 1,769 in sign-off's in 28 rule and layer pairs (549 Lef58EolKeepOut on M2, 424 Metal_Spacing on M3) and 124 shorts, none of 76,951 signal nets open | `top_route`, `top_route2` (1e1c6d6), top_full_s6; `top_route3` (b05dc4c), top_routing_s8 (506e87f); `top_eco` (447fb48), top_routing_s9; `top_eco2` (7a61d11), top_routing_s10; `top_s16` (f802598), top_routing_s16 |
| top DRC and LVS | no marker; no open, short or missing label | not met: on `top_s16` 2,246 markers of 12 judged rules in 570 windows, the slices' GDS included (943 of M4.S.2, 691 of V4.S.1-2-3; top_drc_s16, f802598), LVS not run on it; earlier, on `top_route3` 2,742 markers of 19 judged rules in 570 of the die's 2,850 windows, the slices' GDS included (1,144 of M4.S.2, 717 of V4.S.1-2-3; top_drc_s9, 447fb48); on `top_eco2` 2,274 of 13 (1,138 of M4.S.2, 585 of V4.S.1-2-3; top_drc_s10, 7a61d11); on `top_route2` 2,714 of 18 (1,194 of M4.S.2, 710 of V4.S.1-2-3); LVS: the GDS holds the database's wires and cells, every n-well reaches a tap and all 1,310 ports carry their labels; the metal trace to the pins stopped for memory (MemoryError at 18.8 GB under a cap of 22 GB) | top_drc_s6, top_lvs_s6 on `top_route2` (2ad6f18) |
| top routed, sign-off timing | no negative slack | not met: top_s16 (final RTL, repaired on its routed wires and routed again): func SS setup -472.8 ps (3,183 endpoints, -204.2 ns; `link_phase` to a staging SRAM's address through two hold cells), outputs -546.1 ps (250, `axi_wstrb[6]`), hold -57.3 ps (27), pulse width -15.8 ps, TT setup -48.3 ps and hold -80.3 ps, FF hold -116.3 ps (472), shift setup -1,470.5 ps (`scan_en`), recovery, removal and output hold met; on the frozen RTL, with slew and hold repair after the trees only: func SS setup -1,269.6 ps (3,792 endpoints, -832.3 ns), hold -1,186.0 ps (3,668, -354.2 ns), outputs -576.7 ps (setup) and -94.7 ps (hold), recovery -196.6 ps, pulse width -203.8 ps; shift hold -1,183.3 ps, shift setup met; top_route3 (trunks up the spine, b05dc4c; top_timing_s7): setup -779.5 ps (1,618 endpoints, -123.5 ns; -478.6 ps into the clock generator's counter among registers), hold -330.1 ps (1,105, -69.5 ns), outputs -270.0 ps, removal -31.6 ps, pulse width -43.4 ps, shift setup -194.0 ps; with `scan_in` at 0 and the paths into SI bounded to a core cycle in func (e001035): setup -319.7 ps (1,599 endpoints, -119.5 ns; the core reset synchronizer into the clk_fab divider), hold -299.7 ps (1,051), outputs -270.0 ps, TT setup -74.4 ps, FF setup met, FF hold -225.2 ps, shift hold -330.1 ps; top_eco (top_route3 repaired on its routed wires without the list of cells not to use, routed again): setup -2,393.6 ps (3,506 endpoints), hold -430.7 ps (302), shift hold -319.5 ps (66), removal and output hold met; top_eco2 (repaired with the clocks' sources kept): setup -903.7 ps (2,022 endpoints, -282.9 ns; the shift session's hold cells on D paths), hold -182.4 ps (50), outputs -296.8 ps, recovery -56.7 ps, TT setup -189.0 ps, FF setup met, FF hold -200.8 ps (252), shift setup -84.3 ps, shift hold -230.0 ps (55), removal and output hold met | whole run top_full_s6 on `top_route2` (ecb1118), as `--only slack,electrical` (top_timing_s5); `--only slack,electrical` top_timing_s7 on `top_route3` (b05dc4c); whole run top_full_s8 on `top_route3` (e001035); top_timing_s9 on `top_eco` (447fb48); top_timing_s10 on `top_eco2` (7a61d11); top_timing_s16 on `top_s16` (f802598) |
| top slew and capacitance | 320 ps, 92.16 fF | not met: top_s16: 330 pins over the slew limit at SS (worst 658.7 ps), 2 over capacitance (28.1 fF at a hold cell against its 23.04 fF); earlier, 1,508 pins over the slew limit at SS (worst 4.68 ns), 4 over the capacitance limit (worst 103.7 fF), with no repair after routing; top_route3: 1,070 pins over the slew limit at SS (worst 3.797 ns, the inverter of `test_mode`), 5 over capacitance (worst 57.4 fF); top_eco2: 479 over the slew limit at SS (worst 891.6 ps at a hold cell), 4 over capacitance (worst 37.9 fF) | top_full_s6 on `top_route2`; top_timing_s7 and top_full_s8 on `top_route3`; top_timing_s10 on `top_eco2`; top_timing_s16 on `top_s16` |
| scan chains | at most about 2,000 flip-flops, separate clk_core and clk_ring chains | slice: 11 of 1,764 to 1,765 and one of 155 | `slice_route` |
| scan flush through every chain | every chain shifts its length | top with the slices: 104 chains, 166,959 flip-flops pass on the final databases (`make scan-flush`; 166,954 on `top_route`); slice alone: 12 chains, 19,568 flip-flops; slice_s11 alone, with its split clock gates: 12 chains, 19,568 flip-flops | `top_route2`, `slice_eco`; `slice_s11` (`tests/scan_flush.sh`, ad3403b) |
| four-state reset | no control output unknown after reset | 0 of 15,932 samples unknown (`tests/four_state_reset.sh`) | 39900b6 |
| clk_core insertion delay | at most 595 ps | not met: on `top_s16` with slice_s13 1,180.0 ps at the latest sink, 925.4 ps mean, clk_fab 1,107.4 ps, clk_link 1,023.0 ps; earlier, 1,656.7 ps at the latest sink, 1,241.0 ps mean, flat at SS (`make clock-trees`); clk_fab 1,346.6 ps and clk_link 1,206.1 ps against 714 ps (on `top_route`: 1,947.6, 1,435.7 and 1,397.9 ps); on `top_route3` (trunks up the spine) 1,286.3 ps at the latest sink, 965.5 ps mean, clk_fab 1,144.0 ps, clk_link 1,194.6 ps; on `top_eco2` 1,346.5 ps at the latest sink, 952.9 ps mean, clk_fab 1,217.0 ps (mean 1,007.2 ps), clk_link 1,124.9 ps | `top_route2` with `slice_eco`; `top_route3` (b05dc4c) with `slice_eco`; `top_eco2` (c0390d2) with `slice_eco`; `top_s16` with `slice_s13` (f802598) |
| skew within each clock and at crossings | at most 100 ps (30 ps design target) | not met: on `top_s16` clk_core 1,166.7 ps (from a scan lockup latch at the clock generator; each slice about 165 ps), clk_fab 297.8 ps, clk_link 197.6 ps, clk_ring 285.8 ps, up to 271.3 ps between clk_core and clk_link at crossing pairs; earlier, clk_core 1,464.9 ps (each slice about 200 ps), clk_fab 510.8 ps, clk_link 230.7 ps, clk_ring 303.5 ps; up to 595.2 ps between clk_core and clk_link at crossing pairs (on `top_route`: 1,726.4 ps and 769.3 ps); on `top_route3` clk_core 1,273.6 ps (from the clock generator's own lockup latch at 12.7 ps; each slice about 160 ps), clk_fab 620.8 ps, clk_link 237.6 ps, clk_ring 337.7 ps, up to 446.3 ps between clk_core and clk_fab at crossing pairs; on `top_eco2` clk_core 1,334.0 ps, clk_fab 244.9 ps, clk_link 218.6 ps, clk_ring 293.7 ps, up to 290.7 ps between clk_core and clk_fab and 233.5 ps between clk_core and clk_link at crossing pairs | same runs |
| IR drop | 3% of each rail, 2.5% of it for the top | not met at the top: on top_s16 VDD 5.63% (39.4 mV at a PRDT cache SRAM at the east edge) and VSS 4.79% (top_power_s16); earlier, VDD 4.79% (33.6 mV) and VSS 4.69% (32.8 mV) at the project's 1,288 feed points, 4,080 cell supply pins beyond 2.5% in the top's own logic; on top_route3 VDD 3.97% (27.8 mV, at u_slice2) and VSS 3.68% (25.7 mV); the slice passed on slice_eco and misses on slice_s13: VDD 0.744% (5.21 mV at a hold buffer at the south-east corner) and VSS 0.667% against its 0.5% | top_full_s6 on `top_route2`; top_full_s8 on `top_route3`; slice_full_s5; slice_full_s13 |
| idle against full-load standard-cell power | at most 15% | not met: 16.6% on the final netlists with their SPEF (idle 21.945 mW, full 132.445 mW; the top's own cells 15.044 mW idle, 53.8% of their full load); 12.4% on the placed netlists without parasitics or trees | `make check-idle-power TOP_WORK=build/topG` on `top_route2` with `slice_eco` (ecb1118); `tests/idle_power.sh` (5ea1e71) |
| SLVT share | at most 32% | 11.82% of 618,483 functional cells, the top with eight slices (`make check-slvt`; 11.91% on `top_route`); 12.41% in the slice; 11.26% in slice_s11 (8,391 of 74,505) | `top_route2`, `slice_eco`; `slice_s11` (`tests/slvt_share.tcl`, ad3403b) |
| top utilization and channels | channels at most 12 um | 11.34% utilization of the free core, widest channel 11.892 um (`make check-utilization`) | `top_route2` |
| flat timing across the hierarchy | no negative slack | not met: on `top_s16` with slice_s13 func SS setup -546.1 ps, hold -57.3 ps, func FF hold -116.2 ps (setup met), shift SS setup -3,016.7 ps (`scan_en`), hold -57.3 ps, shift FF setup -179.3 ps, hold -116.2 ps (`make flat-timing`, its four sessions, f802598); earlier, func SS setup -1,291.7 ps, hold -1,186.0 ps; func FF setup -573.1 ps, hold -756.1 ps; shift SS setup -2,064.7 ps (`scan_en`'s daisy chains), hold -1,183.3 ps; shift FF hold -752.5 ps, with every register timed (the clock gates' SE pins kept free of `test_mode`'s case analysis); on `top_route3` with the func constraints of 5c48758: func SS setup -319.8 ps (within the top and into the slices; inside a slice -125.2 ps), hold -299.7 ps; func FF setup +35.3 ps, hold -225.2 ps; shift SS setup -3,371.7 ps (`scan_en` into the slices), hold -330.1 ps; shift FF setup -103.5 ps, hold -225.2 ps (before the change func SS setup read -1,143.4 ps from `scan_in[95]`); on `top_eco2`: func SS setup -903.7 ps, hold -187.8 ps; func FF setup -52.3 ps, hold -200.8 ps; shift SS setup -3,251.8 ps, hold -230.0 ps; shift FF setup -41.6 ps, hold -200.8 ps | `make flat-timing TOP_WORK=build/topG` on `top_route2` with `slice_eco` (ecb1118); `make flat-timing TOP_WORK=build/topH` on `top_route3` (5c48758); `make flat-timing TOP_WORK=build/topI TOP_VARIANT=clk` on `top_eco2` (c0390d2) |

## Status

Sign-off runs of this pass. The slice's whole run on its final database (slice_full_s5, slice_eco) reached its end: lock, placement, size, structure, grid, design, crossings, equiv, coverage, parasitics, corners, bench, power, IR drop, gate-level simulation, exceptions, constrained, clocks, sdc, RTL and levels pass; LVS, DRC, routing, slack, electrical and mutants miss. Its second whole run with `--record` on the same database (slice_full_s6, configuration of ecb1118) ended in SIGNOFF OPEN: 21 checks pass, mutants now among them with the bench's new tests, routing, DRC, LVS, slack and electrical stay open with the same figures, and it wrote the slice's 19 figures to `runs/signoff.csv`. The top has no row there. The top's whole run on top_route2's final database (top_full_s6, configuration of ecb1118) passed lock, size, design, structure, bench, placement, coverage, grid, crossings, equiv, power, macros, gate-level simulation, parasitics, corners, mutants and RTL, and missed electrical, slack and IR drop; its four timing audits (clocks, constrained, exceptions, sdc) ended at their 60-minute time-out, and it was stopped after 110 minutes in its routing check, whose trace held 86.3 GB (39.7 GB in memory, 46.6 GB in swap), with DRC at 402 of its 570 windows. Runs of their own then gave DRC (2,714 markers, top_drc_s6), LVS up to its metal trace (top_lvs_s6), levels (open, since the slice's run fails), goals (pass) and faults (none listed), and, with `patience = 10`, the timing audits (top_audit_s6, 2 hours 48 minutes): exceptions, constrained and sdc pass, and clocks misses on the port registers' skew (clk_core 199.0 ps against 47.1 ps, clk_fab 282.8 ps against 94.1 ps) and on clock slew at TT (515.3 ps). In that whole run the top's routing check reached no verdict; run on its own on top_route3 it did (below). The top's whole run needs more than 47 GB; these runs kept the kernel from ending the sign-off process by giving it an `oom_score_adj` of 0 and every tool that it starts 1000, and the machine had 54 GB of swap added (`runs/top_signoff.rst`).

Sign-off of top_route3 (`runs/top_signoff3.rst`). The routing check on its own (top_routing_s8, 49 minutes, 18.3 GB at most) gives 11,987 violations in 36 rule and layer pairs and 2,080 shorts, with no open net and no wire outside the die. The whole run top_full_s8 (configuration of e001035) passed lock, size, design, structure, placement, grid, bench, crossings, coverage, equiv, parasitics, power, corners, macros, exceptions, constrained and sdc, and missed electrical (1,070 slew pins at SS), slack (func SS setup -319.7 ps, hold -299.7 ps), IR drop (3.97% on VDD) and clocks (6 of 19 items); it was stopped after 93 minutes with memory and 87 GB of swap nearly full, two of the mutant check's proofs in Yosys holding 36.7 and 25.7 GB, before mutants, gate-level simulation, RTL, routing, DRC, LVS, levels and goals had reported. Gate-level simulation and RTL pass on their own (top_sim_s9), as do the bench and goals (top_bg_s9); levels stays open, since the slice's whole run is OPEN. DRC on its own (top_drc_s9, 2 h 48 min, 8.1 GB at most) gives 2,742 markers of 19 judged rules in 570 of the die's 2,850 windows, spread over the die (no 20 um square holds more than 103). For that run the func constraints hold `scan_in` at 0, as the interface states, and bound the paths from registers into the scan flip-flops' SI pins to one core cycle without clock latency and without hold check, which `tests/scan_enable.tcl` proves safe (every SE pin is `scan_en` through buffers); before that change func setup had read -779.5 ps from `scan_in[95]` into a slice's ring chain.

Repair on the routed top (`make eco-top`, run top_eco, `runs/top_eco.rst`). The stage puts back two trunk buffers that the tree step's repair had cloned (their registers took `clk_fab` up to 630 ps early, sign-off's worst hold path), then repairs hold in `shift` and slew, setup and hold in `func` on the extracted wires. On top_route3 it took the flow's func setup from -815.2 ps to -296.6 ps and shift hold from -330.1 ps to -64.9 ps before routing; func hold stays at -263.3 ps. Its route, which kept the first route's wires, counted 414,682 violations at 10% of its pass and was stopped; routed again from its guides in two passes (3 h 15 min on 8 threads), it left 2,867 violations in the router's count, against 18,276 after top_route3's one pass. Sign-off of its final database (top_timing_s9, top_layout_s9, top_power_s9; configuration of 447fb48 to d502e3b) found it worse than top_route3 in setup and slew: func SS setup -2,393.6 ps, hold -430.7 ps, 1,945 slew pins up to 5.516 ns and 627 capacitance misses, with recovery, removal and the output hold checks met and shift hold at -319.5 ps (66 endpoints). The cause is in the repair: it never set the platform's list of cells not to use, and its slew repair buffered long nets with 848 `HB1xp67` hold cells (`wire66243` drives 168.1 fF with 3.28 ns of slew), which it saw without wire before the route. The grid check also found 5,024 supply pins of 2,512 clock cells on no net, since `global_connect` passes over the cells that `flow/top/eco_clock.tcl` marks `dont_touch`. Both are fixed in the flow (7d94fa5; `tests/eco_cells.tcl`, `make check-eco-cells`), and the slice's repair sessions run again with the fix pass the new check (run slice_eco2); the top's repair and route with the fix followed as top_eco2 (below).

Repair with the clocks' sources kept (run top_eco2, `runs/top_eco2.rst`). The repair with the list kept had put hold cells on the `clk_fab` divider's output, which registers of `clk_core` read as data, ahead of the clock multiplexer (four `HB4xp67` in top_eco, every `clk_fab` register about 420 ps late). `flow/top/eco_clock.tcl` now moves those readers onto a branch of their own and marks the chain from each divider register to its multiplexer `dont_touch` (`flow/top/clock_source.tcl`; own check `make check-clock-source`, which fails on top_eco and passes on top_eco2), and the repair sessions leave the global routing to the route, which routes every net globally first (`ECO_GLOBAL_ROUTE = full`). On top_route3's routed database the shift session took 5 minutes and met its hold margin, the func session 23 minutes (setup -870.6 to -281.5 ps, hold to -191.4 ps in its view), and the route 2 h 21 min on 14 threads (2,214 violations after two passes). Sign-off of the final database (configuration of 7a61d11): routing 1,769 violations and 124 shorts, none open; placement, grid, macros, parasitics, corners, structure, size, crossings, equiv, power, gate-level simulation, RTL, sdc, constrained and exceptions pass; clocks 9 of 19; IR drop 3.97%; slack misses func SS setup by 903.7 ps, hold by 182.4 ps (50 endpoints) and shift hold by 230.0 ps; 479 slew pins. Flat, `clk_fab` reaches its registers at a mean of 1,007.2 ps (top_eco 1,450.1 ps). The setup miss comes from the shift session: its hold repair, which sees no func setup, delayed D paths with `HB4xp67` cells whose routed wires cost 200 to 270 ps each at SS. The shift session now leaves the D pins' hold to the func session (b8f38e6); run up to the route in variant `si`, it starts func at -352.8 ps in place of -870.6 ps. That database has not been routed. DRC on top_eco2 gives 2,274 markers of 13 judged rules (top_drc_s10). top_route3 stays the database of the top's whole runs (top_full_s8) and of its DRC (top_drc_s9); top_eco2 was the latest routed top of the frozen RTL, and top_s16 (above) is the routed top of the final RTL.

RTL freeze: the RTL is frozen at 39900b6, on a die of 373.356 x 746.712 um (0.279 mm2) with slices of 116.316 x 173.34 um. Later RTL changes need a reason from a report, a review or a failing test; the repairs named at the top of this page each come with a testbench case that fails on the frozen RTL (the `OVERRUN` change aside, which no case reaches). The routed top (top_route) was built from the RTL of 9ba8d6d, which differs from the frozen RTL only in the data-in staging's registered read decision; top_route2 takes the frozen RTL's placement through its trees and routing.

Closed: the specification and interface (`doc/`), the review table with its covering runs, the Murphi models (`make model`), full-size RTL of both levels, a self-checking bench of twelve runs with 99% coverage at both levels, constraints for `func` and `shift`, full scan by the project's own odb script (`flow/common/scan.tcl`), the slice's placement and clock tree, the top's placement within its target (`flow/top/parser_place.tcl` fixes the parser's accept-map copies beside the `tl_rx` pins), the top's clock trunks by script (`flow/top/trunk.tcl`), the repair on the routed database (`flow/common/eco.tcl`, one mode a session), and the project's own checks (`tests/README.rst`).

Open, each listed in `signoff/pending` with its figure:

- the repaired RTL, constraints and flow (named at the top of this page) are laid out as slice_s13 and top_s16, and neither passes sign-off (their figures above); with 256 read descriptors and 16 RTT queue entries the top synthesizes to 87,325 cells against the 45,000 that its size check allows; on top_s16 the repair on the routed wires costs setup through its hold cells (the shift session repairs the hold of SRAM pins and outputs without seeing func setup), the route leaves 7,331 violations in sign-off's count (4,957 of the router's 8,143 lie in the top's logic beside the SRAM column), the database carries the slice's tree-stage LEF, and the top's Liberty views have no arcs for the `tl_` and `axi_` ports;
- routing at both levels: the slice leaves 40,898 violations after a pass of about an hour on 12 threads and 27 GB, and top_route 30,562 over 44,393 units of M6 overflow beside the spine. The global router had halved M6 over the slices (VIA67 is wider than 0.8 of the M6 pitch, and the slices obstruct M5); `flow/top/fastroute.tcl` takes M6 out of that rule, and top_route2 leaves 331 overflowing units at global route and 17,755 violations after its one detailed pass;
- the slice's routed timing (-109.8 ps setup, slew up to 823.7 ps), which needs a second repair round and a cleaner route; slice_s11, repaired with the margins and routed in one final pass, misses setup by 368.5 ps at a repair buffer whose wire the route detoured (52.9 fF), with 270 slew pins;
- the clock trees: the top's trunks give about 1,160 ps of mean insertion against 595 ps (top_route2); with the clock generator fixed at the spine's south end and trunks up the spine (top_route3, `runs/top_route3.rst`, routed to GDS) 965.5 ps flat at SS (1,286.3 ps at the latest sink), with sign-off setup -779.5 ps in place of -1,269.6 ps and hold -330.1 ps in place of -1,186.0 ps (top_timing_s7), and -319.7 ps and -299.7 ps with the func constraints' present exceptions on the scan inputs (top_full_s8), where the worst path is the core reset synchronizer, clocked at the end of the tree, into the `clk_fab` divider, clocked at the pin; the slice's tree alone takes 452 ps, of which the tree step's settings remove at most 6 ps and a trunk by script about 50 ps (`runs/slice_cts.rst`); hold at the clock generator's phase registers (-1,057.5 ps) and the setup left by skew between trunks wait for that work;
- the top's repair on its routed wires (`make eco-top`): top_eco2's func setup (-903.7 ps) is lost to the shift session's hold cells on D paths; the fixed sessions (variant `si`, b8f38e6) wait for their route and sign-off, and func hold (-182.4 ps) and shift hold (-230.0 ps) stay at registers behind clock gates whose subtrees deliver the clock late (`runs/top_eco2.rst`);
- the top's IR drop: 4.79% against 2.5% on top_route2 and 3.97% on top_route3, spread over the top's own logic; the grid below M7 is the first suspect, not yet analysed by layer;
- idle power at 16.6% against 15% on the final netlists, where the top's own cells draw 15.0 mW idle; flat timing misses in both modes and at both corners (on top_route3 func SS setup -319.8 ps, hold -299.7 ps, shift SS setup -3,371.7 ps from `scan_en`'s daisy chains), and the clock trees measured flat miss by far (clk_core 1,656.7 ps at the latest sink, 1,464.9 ps of skew).

## Building

The tools are those installed on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, OpenROAD, Icarus Verilog for the four-state check, and `rumur` for `make model` (Debian packages `iverilog` and `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,coverage` of both levels, the four-state reset check, the testbench case too long for the bench's runs (`tests/long_bench.sh`), the clock generator's reset sample (`tests/clock_gen_sample.sh`), the slice through global placement with scan and `tests/check_floorplan.tcl`, the SLVT share, scan flush and scan enable structure of that placement, and `signoff run --early` of both levels |
| `make place-slice`, `make place-top`, `make cts-top` | synthesis, floorplan, scan and placement of each level, with the slice's views for the top; the top's clock trees |
| `make model` | both Murphi models (outside CI) |
| `make signoff` | every level to GDS with its LEF and Liberty views, the full `signoff run` of both levels and `make own-checks`, which include flat timing, the clock trees across the hierarchy and idle power; on a machine of 47 GB the top's whole run does not reach its end (top_full_s6 and top_full_s8 were stopped for memory; see Status) |

`build/` holds every result and is not committed; one command rebuilds it from the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `top/`, `slice/`, and `common/` wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | the testbench `rab_tb` and the reference model |
| `model/murphi/` | the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks by level |
| `signoff/` | sign-off configuration, the specification's locked limits, and open items |
| `doc/` | specification, interface, slice boundary, microarchitecture, design review, model check |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | the project's own checks |
