# Samothrace-RAB

Samothrace-RAB (`rab_top`) is the UFS host data-unit reassembly buffer of an application processor, in ASAP7 at a 941 ps core clock. It takes DATA IN frames and Ready To Transfer requests for up to 96 tags, in any order, from the UniPro transport layer on 256-bit streams, writes each frame's payload to the host buffers that its tag's PRDT describes over a 128-bit AXI4 master, and turns each RTT into AXI reads whose data leaves as a DATA OUT frame. The top holds eight hardened `rab_slice` partitions of 12 tags each and fourteen `fakeram_256x128` SRAMs (data-in staging, data-out staging, PRDT cache).

![placed top level](runs/top_place.png)

The design is **not signed off**. RTL, bench, model checks, constraints, scan, the slice's layout to GDS (after one detailed routing pass, with 38,300 violations left), and the top's placement and clock trunks exist; the top is not routed, and `signoff run` has run on the slice only in part (see Status).

## Targets and results

Figures come from the runs named, on the commits named; the run table is in `runs/README.rst`. The bench, coverage and mutant figures of `rab_top` come from commit 5ea1e71 (`signoff run signoff/rab_top.toml --only lock,design,bench,coverage,mutants`, RTL of 9ba8d6d) and those of `rab_slice` from the same commit (`--only lock,design,bench,coverage`). The slice's flow figures come from run `slice_route` (e1bc0c0, global route of dedbce7), the top's placement from `top_place_b` (9ba8d6d) and its clock trunks from `top_trunk` (RTL of 8dffa95, flow of 067d5f5).

| target | limit | measured | run (commit) |
|---|---|---|---|
| DATA IN throughput, workload | at most 4.0 core cycles a beat | 4.0000 | bench (5ea1e71) |
| DATA OUT throughput, workload | at most 4.0 core cycles a beat | 4.0000 | bench (5ea1e71) |
| code coverage, rab_top | 90% of lines and branches | 99.9% of lines, 99.4% of branches | `--only coverage` (5ea1e71) |
| code coverage, rab_slice | 90% of lines and branches | 100% of lines, 99.6% of branches | `--only coverage` (5ea1e71) |
| mutants caught by the bench, rab_top | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 (90%) and 19 of 20 (95%) | `--only mutants` (5ea1e71) |
| slice setup slack at placement, SS, ideal clocks, scan in | no worse than -47 ps | +2.2 ps | `slice_route` (e1bc0c0) |
| slice after its clock tree, SS | no negative slack | setup +0.5 ps, hold +10.0 ps at the flow's 10 ps margin with 1,774 buffers; -118.0 ps at global route | `slice_route` |
| slice cells | synthesized at most 72,000 | 60,589 placed with scan, 68,522 after the tree | `slice_route` |
| slice utilization at the start, scan included | 58% | 58.0% (63.3% after the tree) | `slice_route` |
| slice routing | no overflow, no DRC violation | 238 overflowing units at global route; 38,300 violations after the detailed router's first pass | `slice_route` |
| slice routed, sign-off timing | no negative slack | func SS setup -135.9 ps (1,827 endpoints), func FF hold -13.7 ps (9), shift hold -285.6 ps (ring to core registers); no repair after routing | `signoff run` on slice_route, partial (configuration of e1bc0c0) |
| top's own placed setup slack, SS | no worse than -47 ps | not met: -67.2 ps (u_parser.accepting) | `top_place_b` (9ba8d6d) |
| scan chains | at most about 2,000 flip-flops, separate clk_core and clk_ring chains | slice: 11 of 1,764 to 1,765 and one of 155 | `slice_route` |
| scan flush through every chain | every chain shifts its length | slice: 12 chains, 19,568 flip-flops pass on its routed database (`tests/scan_flush.sh`); top not run | `slice_route` (e1bc0c0) |
| four-state reset | no control output unknown after reset | 0 of 15,932 samples unknown (`tests/four_state_reset.sh`) | 9ba8d6d |
| clk_core insertion delay | at most 595 ps | not met: 452 ps mean in the slice alone, about 1,290 ps at the top | `slice_route`, `top_trunk` |
| skew within each clock and at crossings | at most 100 ps (30 ps design target) | means of the top's registers, gated registers and slices' registers within 10 ps; slices' clock pins within 32 ps (clk_core) and 27 ps (clk_fab); flat measurement not run | `top_trunk` |
| idle against full-load standard-cell power | at most 15% | 12.4% on the placed netlists (no parasitics, no trees) | `tests/idle_power.sh` (5ea1e71) |
| SLVT share | at most 32% | 12.2% of the routed slice's cells | `slice_route` |
| every other target (IR drop, DRC, LVS, flat timing) | | not measured yet | |

## Status

Closed: the specification and interface (`doc/`), the review table with its covering runs, the Murphi models (`make model`), full-size RTL of both levels, a self-checking bench of twelve runs with 99% coverage at both levels, constraints for `func` and `shift`, full scan by the project's own odb script (`flow/common/scan.tcl`), the slice's placement and clock tree (its root gates' enables meet since the `wake` budget counts from the clock pin), the top's clock trunks by script (`flow/top/trunk.tcl`), and the project's own checks (`tests/README.rst`).

Open, each listed in `signoff/pending` with its figure:

- the top's own placed timing (-67.2 ps): the parser and its accept-map copies need a placement region in the west strip;
- the top's clock insertion (about 1,290 ps against 595 ps): the roots stand in the south-east corner, and the trunk up the spine is the builder's long-wire repair;
- the slice's detailed routing: its first pass leaves 38,300 violations on M2 to M4, and each pass takes close to an hour on nine threads; its routed timing misses (-135.9 ps setup, shift hold -285.6 ps) without a repair after routing;
- routing of the top, GDS, the hand-off views and the full `signoff run` of both levels, and with them flat timing, skew across the hierarchy, IR drop, and idle power on the final netlists.

## Building

The tools are those installed on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator, OpenROAD, Icarus Verilog for the four-state check, and `rumur` for `make model` (Debian packages `iverilog` and `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` of `rab_top` and `lock,design,bench,coverage` of `rab_slice`, the four-state reset check, the slice through global placement with scan and `tests/check_floorplan.tcl`, the SLVT share and scan flush of that placement, and `signoff run --early` of both levels |
| `make place-slice`, `make place-top`, `make cts-top` | synthesis, floorplan, scan and placement of each level, with the slice's views for the top; the top's clock trees |
| `make model` | both Murphi models (outside CI) |
| `make signoff` | every level to GDS, the full `signoff run` of both levels and `make own-checks`, which include flat timing, the clock trees across the hierarchy and idle power (not yet run to its end) |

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
