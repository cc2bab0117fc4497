# Samothrace-RAB

Samothrace-RAB (`rab_top`) is the UFS host data-unit reassembly buffer of an application processor, in ASAP7 at a 941 ps core clock. It takes DATA IN frames and Ready To Transfer requests for up to 96 tags, in any order, from the UniPro transport layer on 256-bit streams, writes each frame's payload to the host buffers that its tag's PRDT describes over a 128-bit AXI4 master, and turns each RTT into AXI reads whose data leaves as a DATA OUT frame. The top holds eight hardened `rab_slice` partitions of 12 tags each and fourteen `fakeram_256x128` SRAMs (data-in staging, data-out staging, PRDT cache).

![placed top level](runs/top_place.png)

The design is **not signed off**. RTL, bench, model checks, constraints, scan and the flow through the slice's clock tree exist; the slice was being routed and the top's clock tree is open when these figures were taken (see Status).

## Targets and results

Figures come from the runs named, on the commits named; the run table is in `runs/README.rst`. The bench, coverage and mutant figures come from commit ee57eb5 (`signoff run signoff/rab_top.toml --only lock,design,bench,coverage,mutants`, and `--only lock,design,bench,coverage` of `rab_slice`). The flow figures come from the slice run of commit 0f0d0ae (placement and tree of e723469) and the top placement of cc0c7bf.

| target | limit | measured | run (commit) |
|---|---|---|---|
| DATA IN throughput, workload | at most 4.0 core cycles a beat | 4.0000 | bench (ee57eb5) |
| DATA OUT throughput, workload | at most 4.0 core cycles a beat | 4.0000 | bench (ee57eb5) |
| code coverage, rab_top | 90% of lines and branches | 99.9% of lines, 99.4% of branches | `--only coverage` (e7b5c88) |
| code coverage, rab_slice | 90% of lines and branches | 100% of lines, 99.6% of branches | `--only coverage` (e7b5c88) |
| mutants caught by the bench, rab_top | 85% of 30 over all modules, 70% of 20 in control | 93.3% and 95% | `--only mutants` (ee57eb5) |
| slice setup slack at placement, SS, ideal clocks, scan in | no worse than -47 ps | +3.4 ps (-32.0 before the placement repair) | `slice_scan` (e723469) |
| slice after its clock tree, SS | no negative slack | -161 ps on the two root clock gates' enables, every other path met; hold met with 3,214 buffers | `slice_scan` (e723469) |
| slice cells | synthesized at most 72,000 | 60,617 synthesized, 63,161 placed with scan, 67,701 after the tree | `slice_scan` (e723469) |
| slice utilization at the start, scan included | 58% | 58.0% | `slice_scan` (e723469) |
| scan chains | at most about 2,000 flip-flops, separate clk_core and clk_ring chains | slice: 11 of 1,764 to 1,765 and one of 155; top: 7 of 1,295 to 1,296 and one of 123 | `slice_scan`, `top_scan` |
| scan flush through every chain | every chain shifts its length | slice: 12 chains, 19,568 flip-flops pass (`tests/scan_flush.sh`); top not run | `slice_scan` |
| four-state reset | no control output unknown after reset | 0 of 15,932 samples unknown (`tests/four_state_reset.sh`) | CI (029a486) |
| clk_core insertion delay | at most 595 ps | not met: 451 ps mean in the slice alone, 1,300 ps at the top | `slice_scan`, `top_cts` |
| clk_fab against clk_core at crossing registers | at most 100 ps (30 ps design target) | slice: 6.9 ps between means; top: 126 ps (clk_link 301 ps) | `slice_scan`, `top_cts` |
| top's own placed setup slack, SS | no worse than -47 ps | not met: -166.6 ps (-1,025 ps and -450 ps paths of the last pass removed in the RTL) | `top_scan` (cc0c7bf) |
| SLVT share | at most 32% | 7.7% of the slice's placed cells | `slice_scan` |
| every other target (routing, IR drop, DRC, LVS, idle power, flat timing) | | not measured yet | |

## Status

Closed: the specification and interface (`doc/`), the review table with its covering runs, the Murphi models (`make model`), full-size RTL of both levels with the port gates on their own clocks, a self-checking bench of twelve runs with 99% coverage at both levels, constraints for `func` and `shift`, full scan by the project's own odb script (`flow/common/scan.tcl`), the slice's placement and clock tree, and the project's own checks (`tests/README.rst`).

Open, each listed in `signoff/pending` with its figure:

- the slice's root clock gate enables (-161 ps after the tree) and its congested spine edge (891 overflowing gcells at global route);
- the top's clock tree: the tree builder crashes when it takes every clock at once, and built in two sessions it gives 1,300 ps of insertion, so no routing of the top was started (`runs/top_cts.rst`);
- the top's own placed timing (-166.6 ps) and the spine's congestion;
- routing, GDS, the hand-off views and the full `signoff run` of both levels, and with them idle power, flat timing, skew across the hierarchy and IR drop.

## Building

The tools are those installed on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, OpenROAD, Icarus Verilog for the four-state check, and `rumur` for `make model` (Debian packages `iverilog` and `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` of `rab_top` and `lock,design,bench,coverage` of `rab_slice`, the four-state reset check, the slice through global placement with scan and `tests/check_floorplan.tcl`, the SLVT share and scan flush of that placement, and `signoff run --early` of both levels |
| `make place-slice`, `make place-top`, `make cts-top` | synthesis, floorplan, scan and placement of each level, with the slice's views for the top; the top's clock trees |
| `make model` | both Murphi models (outside CI) |
| `make signoff` | every level to GDS, the full `signoff run` of both levels and `make own-checks` (not yet run to its end) |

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
