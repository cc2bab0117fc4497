include = "signoff/rab_top.limits.toml"
design = "design.json"
# the timing audits of the flat top (clocks, constrained, exceptions, sdc) take over an hour on one thread
patience = 10

[vars]
top = "build/top/results/asap7/rab_top/base"
slice = "build/slice/results/asap7/rab_slice/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rab_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rab_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rab_slice"
lef = "$slice/rab_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/rab_slice_slow.lib", typical = "$slice/rab_slice_typ.lib", fast = "$slice/rab_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; scan_en also drives the test enable of the clock gates that synthesis adds"

# resets and the register ring
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous resets, each into its two-flip-flop reset synchronizer (u_reset_gen)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
gated_by = ["u_reset_gen.core_release"]
reason = "request flag of the top's ring node, two flip-flops of clk_core (u_sync_core), cleared synchronously by the core reset, which core_release releases"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_ack", "u_ring_node.core_free", "u_ring_node.core_alive"]
reason = "acknowledge, free and alive flags of the node's core side, two flip-flops of clk_ring (u_sync_ring)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_addr", "u_ring_node.hold_wdata"]
reason = "held by the ring side from the request until the core side's acknowledge, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_error", "u_ring_node.core_rdata"]
reason = "held by the core side until the next request, and taken on the synchronized acknowledge"

# boundary bits that the slice drives as constants
[[crossing]]
scheme = "static"
from = ["u_slice*.aw_addr", "u_slice*.ar_addr"]
reason = "bits 1:0 of a slice's burst addresses are 0 (bursts start on 4-byte addresses), so the slice's timing view has no arc into them"

# scan connections
[[crossing]]
scheme = "other"
from = ["u_slice*.scan_out", "u_ring_node.ring_alive"]
reason = "scan chain connections from the slices' chains, and from the last flip-flop of the top's clk_ring chain (u_ring_node.ring_alive in top_route's placement) to scan_out[103], which func times against clk_core; they carry data only in shift, where every clock pin takes the shift clock (scan_in is 0 in func, so no crossing starts from it)"

# scan_en into the clk_ring family in shift has no entry: the crossings check holds scan_en at 0
# ([[inserted]]), searches no path from it and fails an entry that matches nothing (top_layout_s16);
# the shift constraints bound those paths to one shift period (constraints/rab_top_shift.sdc)

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another (flow/common/scan.tcl)"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_awburst", "axi_arcache", "axi_awcache", "axi_arprot", "axi_awprot",
         "axi_arsize", "axi_awsize", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]",
         "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]",
         "axi_awlen[6]", "axi_awlen[7]", "axi_arid[1]", "axi_arid[2]"]
reason = "fixed AXI attributes: INCR bursts of 16-byte beats, len 0 to 3, cache 4'b0011, prot 3'b000, and read IDs {s, 3'b00x} (interface, AXI master port)"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "any response other than OKAY is an error, so only bit 1 of a response is read"

# bumps every 50 um on each rail, listed by flow/top/bumps.tcl (make bumps-top)
[power]
sources.VDD = [
  ["M9", 30.200, 17.356],
  ["M9", 30.200, 23.356],
  ["M9", 30.200, 29.356],
  ["M9", 40.200, 17.356],
  ["M9", 40.200, 23.356],
  ["M9", 40.200, 29.356],
  ["M9", 30.200, 67.356],
  ["M9", 30.200, 73.356],
  ["M9", 30.200, 79.356],
  ["M9", 40.200, 67.356],
  ["M9", 40.200, 73.356],
  ["M9", 40.200, 79.356],
  ["M9", 30.200, 117.356],
  ["M9", 30.200, 123.356],
  ["M9", 30.200, 129.356],
  ["M9", 40.200, 117.356],
  ["M9", 40.200, 123.356],
  ["M9", 40.200, 129.356],
  ["M9", 30.200, 167.356],
  ["M9", 30.200, 173.356],
  ["M9", 30.200, 179.356],
  ["M9", 40.200, 167.356],
  ["M9", 40.200, 173.356],
  ["M9", 40.200, 179.356],
  ["M9", 30.200, 217.356],
  ["M9", 30.200, 223.356],
  ["M9", 30.200, 229.356],
  ["M9", 40.200, 217.356],
  ["M9", 40.200, 223.356],
  ["M9", 40.200, 229.356],
  ["M9", 30.200, 267.356],
  ["M9", 30.200, 273.356],
  ["M9", 30.200, 279.356],
  ["M9", 40.200, 267.356],
  ["M9", 40.200, 273.356],
  ["M9", 40.200, 279.356],
  ["M9", 30.200, 317.356],
  ["M9", 30.200, 323.356],
  ["M9", 30.200, 329.356],
  ["M9", 40.200, 317.356],
  ["M9", 40.200, 323.356],
  ["M9", 40.200, 329.356],
  ["M9", 30.200, 367.356],
  ["M9", 30.200, 373.356],
  ["M9", 30.200, 379.356],
  ["M9", 40.200, 367.356],
  ["M9", 40.200, 373.356],
  ["M9", 40.200, 379.356],
  ["M9", 30.200, 417.356],
  ["M9", 30.200, 423.356],
  ["M9", 30.200, 429.356],
  ["M9", 40.200, 417.356],
  ["M9", 40.200, 423.356],
  ["M9", 40.200, 429.356],
  ["M9", 30.200, 467.356],
  ["M9", 30.200, 473.356],
  ["M9", 30.200, 479.356],
  ["M9", 40.200, 467.356],
  ["M9", 40.200, 473.356],
  ["M9", 40.200, 479.356],
  ["M9", 30.200, 517.356],
  ["M9", 30.200, 523.356],
  ["M9", 30.200, 529.356],
  ["M9", 40.200, 517.356],
  ["M9", 40.200, 523.356],
  ["M9", 40.200, 529.356],
  ["M9", 30.200, 567.356],
  ["M9", 30.200, 573.356],
  ["M9", 30.200, 579.356],
  ["M9", 40.200, 567.356],
  ["M9", 40.200, 573.356],
  ["M9", 40.200, 579.356],
  ["M9", 30.200, 617.356],
  ["M9", 30.200, 623.356],
  ["M9", 30.200, 629.356],
  ["M9", 40.200, 617.356],
  ["M9", 40.200, 623.356],
  ["M9", 40.200, 629.356],
  ["M9", 30.200, 667.356],
  ["M9", 30.200, 673.356],
  ["M9", 30.200, 679.356],
  ["M9", 40.200, 667.356],
  ["M9", 40.200, 673.356],
  ["M9", 40.200, 679.356],
  ["M9", 30.200, 717.356],
  ["M9", 30.200, 723.356],
  ["M9", 40.200, 717.356],
  ["M9", 40.200, 723.356],
  ["M9", 80.200, 17.356],
  ["M9", 80.200, 23.356],
  ["M9", 80.200, 29.356],
  ["M9", 90.200, 17.356],
  ["M9", 90.200, 23.356],
  ["M9", 90.200, 29.356],
  ["M9", 80.200, 67.356],
  ["M9", 80.200, 73.356],
  ["M9", 80.200, 79.356],
  ["M9", 90.200, 67.356],
  ["M9", 90.200, 73.356],
  ["M9", 90.200, 79.356],
  ["M9", 80.200, 117.356],
  ["M9", 80.200, 123.356],
  ["M9", 80.200, 129.356],
  ["M9", 90.200, 117.356],
  ["M9", 90.200, 123.356],
  ["M9", 90.200, 129.356],
  ["M9", 80.200, 167.356],
  ["M9", 80.200, 173.356],
  ["M9", 80.200, 179.356],
  ["M9", 90.200, 167.356],
  ["M9", 90.200, 173.356],
  ["M9", 90.200, 179.356],
  ["M9", 80.200, 217.356],
  ["M9", 80.200, 223.356],
  ["M9", 80.200, 229.356],
  ["M9", 90.200, 217.356],
  ["M9", 90.200, 223.356],
  ["M9", 90.200, 229.356],
  ["M9", 80.200, 267.356],
  ["M9", 80.200, 273.356],
  ["M9", 80.200, 279.356],
  ["M9", 90.200, 267.356],
  ["M9", 90.200, 273.356],
  ["M9", 90.200, 279.356],
  ["M9", 80.200, 317.356],
  ["M9", 80.200, 323.356],
  ["M9", 80.200, 329.356],
  ["M9", 90.200, 317.356],
  ["M9", 90.200, 323.356],
  ["M9", 90.200, 329.356],
  ["M9", 80.200, 367.356],
  ["M9", 80.200, 373.356],
  ["M9", 80.200, 379.356],
  ["M9", 90.200, 367.356],
  ["M9", 90.200, 373.356],
  ["M9", 90.200, 379.356],
  ["M9", 80.200, 417.356],
  ["M9", 80.200, 423.356],
  ["M9", 80.200, 429.356],
  ["M9", 90.200, 417.356],
  ["M9", 90.200, 423.356],
  ["M9", 90.200, 429.356],
  ["M9", 80.200, 467.356],
  ["M9", 80.200, 473.356],
  ["M9", 80.200, 479.356],
  ["M9", 90.200, 467.356],
  ["M9", 90.200, 473.356],
  ["M9", 90.200, 479.356],
  ["M9", 80.200, 517.356],
  ["M9", 80.200, 523.356],
  ["M9", 80.200, 529.356],
  ["M9", 90.200, 517.356],
  ["M9", 90.200, 523.356],
  ["M9", 90.200, 529.356],
  ["M9", 80.200, 567.356],
  ["M9", 80.200, 573.356],
  ["M9", 80.200, 579.356],
  ["M9", 90.200, 567.356],
  ["M9", 90.200, 573.356],
  ["M9", 90.200, 579.356],
  ["M9", 80.200, 617.356],
  ["M9", 80.200, 623.356],
  ["M9", 80.200, 629.356],
  ["M9", 90.200, 617.356],
  ["M9", 90.200, 623.356],
  ["M9", 90.200, 629.356],
  ["M9", 80.200, 667.356],
  ["M9", 80.200, 673.356],
  ["M9", 80.200, 679.356],
  ["M9", 90.200, 667.356],
  ["M9", 90.200, 673.356],
  ["M9", 90.200, 679.356],
  ["M9", 80.200, 717.356],
  ["M9", 80.200, 723.356],
  ["M9", 90.200, 717.356],
  ["M9", 90.200, 723.356],
  ["M9", 130.200, 17.356],
  ["M9", 130.200, 23.356],
  ["M9", 130.200, 29.356],
  ["M9", 140.200, 17.356],
  ["M9", 140.200, 23.356],
  ["M9", 140.200, 29.356],
  ["M9", 130.200, 67.356],
  ["M9", 130.200, 73.356],
  ["M9", 130.200, 79.356],
  ["M9", 140.200, 67.356],
  ["M9", 140.200, 73.356],
  ["M9", 140.200, 79.356],
  ["M9", 130.200, 117.356],
  ["M9", 130.200, 123.356],
  ["M9", 130.200, 129.356],
  ["M9", 140.200, 117.356],
  ["M9", 140.200, 123.356],
  ["M9", 140.200, 129.356],
  ["M9", 130.200, 167.356],
  ["M9", 130.200, 173.356],
  ["M9", 130.200, 179.356],
  ["M9", 140.200, 167.356],
  ["M9", 140.200, 173.356],
  ["M9", 140.200, 179.356],
  ["M9", 130.200, 217.356],
  ["M9", 130.200, 223.356],
  ["M9", 130.200, 229.356],
  ["M9", 140.200, 217.356],
  ["M9", 140.200, 223.356],
  ["M9", 140.200, 229.356],
  ["M9", 130.200, 267.356],
  ["M9", 130.200, 273.356],
  ["M9", 130.200, 279.356],
  ["M9", 140.200, 267.356],
  ["M9", 140.200, 273.356],
  ["M9", 140.200, 279.356],
  ["M9", 130.200, 317.356],
  ["M9", 130.200, 323.356],
  ["M9", 130.200, 329.356],
  ["M9", 140.200, 317.356],
  ["M9", 140.200, 323.356],
  ["M9", 140.200, 329.356],
  ["M9", 130.200, 367.356],
  ["M9", 130.200, 373.356],
  ["M9", 130.200, 379.356],
  ["M9", 140.200, 367.356],
  ["M9", 140.200, 373.356],
  ["M9", 140.200, 379.356],
  ["M9", 130.200, 417.356],
  ["M9", 130.200, 423.356],
  ["M9", 130.200, 429.356],
  ["M9", 140.200, 417.356],
  ["M9", 140.200, 423.356],
  ["M9", 140.200, 429.356],
  ["M9", 130.200, 467.356],
  ["M9", 130.200, 473.356],
  ["M9", 130.200, 479.356],
  ["M9", 140.200, 467.356],
  ["M9", 140.200, 473.356],
  ["M9", 140.200, 479.356],
  ["M9", 130.200, 517.356],
  ["M9", 130.200, 523.356],
  ["M9", 130.200, 529.356],
  ["M9", 140.200, 517.356],
  ["M9", 140.200, 523.356],
  ["M9", 140.200, 529.356],
  ["M9", 130.200, 567.356],
  ["M9", 130.200, 573.356],
  ["M9", 130.200, 579.356],
  ["M9", 140.200, 567.356],
  ["M9", 140.200, 573.356],
  ["M9", 140.200, 579.356],
  ["M9", 130.200, 617.356],
  ["M9", 130.200, 623.356],
  ["M9", 130.200, 629.356],
  ["M9", 140.200, 617.356],
  ["M9", 140.200, 623.356],
  ["M9", 140.200, 629.356],
  ["M9", 130.200, 667.356],
  ["M9", 130.200, 673.356],
  ["M9", 130.200, 679.356],
  ["M9", 140.200, 667.356],
  ["M9", 140.200, 673.356],
  ["M9", 140.200, 679.356],
  ["M9", 130.200, 717.356],
  ["M9", 130.200, 723.356],
  ["M9", 140.200, 717.356],
  ["M9", 140.200, 723.356],
  ["M9", 180.200, 17.356],
  ["M9", 180.200, 23.356],
  ["M9", 180.200, 29.356],
  ["M9", 190.200, 17.356],
  ["M9", 190.200, 23.356],
  ["M9", 190.200, 29.356],
  ["M9", 180.200, 67.356],
  ["M9", 180.200, 73.356],
  ["M9", 180.200, 79.356],
  ["M9", 190.200, 67.356],
  ["M9", 190.200, 73.356],
  ["M9", 190.200, 79.356],
  ["M9", 180.200, 117.356],
  ["M9", 180.200, 123.356],
  ["M9", 180.200, 129.356],
  ["M9", 190.200, 117.356],
  ["M9", 190.200, 123.356],
  ["M9", 190.200, 129.356],
  ["M9", 180.200, 167.356],
  ["M9", 180.200, 173.356],
  ["M9", 180.200, 179.356],
  ["M9", 190.200, 167.356],
  ["M9", 190.200, 173.356],
  ["M9", 190.200, 179.356],
  ["M9", 180.200, 217.356],
  ["M9", 180.200, 223.356],
  ["M9", 180.200, 229.356],
  ["M9", 190.200, 217.356],
  ["M9", 190.200, 223.356],
  ["M9", 190.200, 229.356],
  ["M9", 180.200, 267.356],
  ["M9", 180.200, 273.356],
  ["M9", 180.200, 279.356],
  ["M9", 190.200, 267.356],
  ["M9", 190.200, 273.356],
  ["M9", 190.200, 279.356],
  ["M9", 180.200, 317.356],
  ["M9", 180.200, 323.356],
  ["M9", 180.200, 329.356],
  ["M9", 190.200, 317.356],
  ["M9", 190.200, 323.356],
  ["M9", 190.200, 329.356],
  ["M9", 180.200, 367.356],
  ["M9", 180.200, 373.356],
  ["M9", 180.200, 379.356],
  ["M9", 190.200, 367.356],
  ["M9", 190.200, 373.356],
  ["M9", 190.200, 379.356],
  ["M9", 180.200, 417.356],
  ["M9", 180.200, 423.356],
  ["M9", 180.200, 429.356],
  ["M9", 190.200, 417.356],
  ["M9", 190.200, 423.356],
  ["M9", 190.200, 429.356],
  ["M9", 180.200, 467.356],
  ["M9", 180.200, 473.356],
  ["M9", 180.200, 479.356],
  ["M9", 190.200, 467.356],
  ["M9", 190.200, 473.356],
  ["M9", 190.200, 479.356],
  ["M9", 180.200, 517.356],
  ["M9", 180.200, 523.356],
  ["M9", 180.200, 529.356],
  ["M9", 190.200, 517.356],
  ["M9", 190.200, 523.356],
  ["M9", 190.200, 529.356],
  ["M9", 180.200, 567.356],
  ["M9", 180.200, 573.356],
  ["M9", 180.200, 579.356],
  ["M9", 190.200, 567.356],
  ["M9", 190.200, 573.356],
  ["M9", 190.200, 579.356],
  ["M9", 180.200, 617.356],
  ["M9", 180.200, 623.356],
  ["M9", 180.200, 629.356],
  ["M9", 190.200, 617.356],
  ["M9", 190.200, 623.356],
  ["M9", 190.200, 629.356],
  ["M9", 180.200, 667.356],
  ["M9", 180.200, 673.356],
  ["M9", 180.200, 679.356],
  ["M9", 190.200, 667.356],
  ["M9", 190.200, 673.356],
  ["M9", 190.200, 679.356],
  ["M9", 180.200, 717.356],
  ["M9", 180.200, 723.356],
  ["M9", 190.200, 717.356],
  ["M9", 190.200, 723.356],
  ["M9", 230.200, 17.356],
  ["M9", 230.200, 23.356],
  ["M9", 230.200, 29.356],
  ["M9", 240.200, 17.356],
  ["M9", 240.200, 23.356],
  ["M9", 240.200, 29.356],
  ["M9", 230.200, 67.356],
  ["M9", 230.200, 73.356],
  ["M9", 230.200, 79.356],
  ["M9", 240.200, 67.356],
  ["M9", 240.200, 73.356],
  ["M9", 240.200, 79.356],
  ["M9", 230.200, 117.356],
  ["M9", 230.200, 123.356],
  ["M9", 230.200, 129.356],
  ["M9", 240.200, 117.356],
  ["M9", 240.200, 123.356],
  ["M9", 240.200, 129.356],
  ["M9", 230.200, 167.356],
  ["M9", 230.200, 173.356],
  ["M9", 230.200, 179.356],
  ["M9", 240.200, 167.356],
  ["M9", 240.200, 173.356],
  ["M9", 240.200, 179.356],
  ["M9", 230.200, 217.356],
  ["M9", 230.200, 223.356],
  ["M9", 230.200, 229.356],
  ["M9", 240.200, 217.356],
  ["M9", 240.200, 223.356],
  ["M9", 240.200, 229.356],
  ["M9", 230.200, 267.356],
  ["M9", 230.200, 273.356],
  ["M9", 230.200, 279.356],
  ["M9", 240.200, 267.356],
  ["M9", 240.200, 273.356],
  ["M9", 240.200, 279.356],
  ["M9", 230.200, 317.356],
  ["M9", 230.200, 323.356],
  ["M9", 230.200, 329.356],
  ["M9", 240.200, 317.356],
  ["M9", 240.200, 323.356],
  ["M9", 240.200, 329.356],
  ["M9", 230.200, 367.356],
  ["M9", 230.200, 373.356],
  ["M9", 230.200, 379.356],
  ["M9", 240.200, 367.356],
  ["M9", 240.200, 373.356],
  ["M9", 240.200, 379.356],
  ["M9", 230.200, 417.356],
  ["M9", 230.200, 423.356],
  ["M9", 230.200, 429.356],
  ["M9", 240.200, 417.356],
  ["M9", 240.200, 423.356],
  ["M9", 240.200, 429.356],
  ["M9", 230.200, 467.356],
  ["M9", 230.200, 473.356],
  ["M9", 230.200, 479.356],
  ["M9", 240.200, 467.356],
  ["M9", 240.200, 473.356],
  ["M9", 240.200, 479.356],
  ["M9", 230.200, 517.356],
  ["M9", 230.200, 523.356],
  ["M9", 230.200, 529.356],
  ["M9", 240.200, 517.356],
  ["M9", 240.200, 523.356],
  ["M9", 240.200, 529.356],
  ["M9", 230.200, 567.356],
  ["M9", 230.200, 573.356],
  ["M9", 230.200, 579.356],
  ["M9", 240.200, 567.356],
  ["M9", 240.200, 573.356],
  ["M9", 240.200, 579.356],
  ["M9", 230.200, 617.356],
  ["M9", 230.200, 623.356],
  ["M9", 230.200, 629.356],
  ["M9", 240.200, 617.356],
  ["M9", 240.200, 623.356],
  ["M9", 240.200, 629.356],
  ["M9", 230.200, 667.356],
  ["M9", 230.200, 673.356],
  ["M9", 230.200, 679.356],
  ["M9", 240.200, 667.356],
  ["M9", 240.200, 673.356],
  ["M9", 240.200, 679.356],
  ["M9", 230.200, 717.356],
  ["M9", 230.200, 723.356],
  ["M9", 240.200, 717.356],
  ["M9", 240.200, 723.356],
  ["M9", 280.200, 17.356],
  ["M9", 280.200, 23.356],
  ["M9", 280.200, 29.356],
  ["M9", 290.200, 17.356],
  ["M9", 290.200, 23.356],
  ["M9", 290.200, 29.356],
  ["M9", 280.200, 67.356],
  ["M9", 280.200, 73.356],
  ["M9", 280.200, 79.356],
  ["M9", 290.200, 67.356],
  ["M9", 290.200, 73.356],
  ["M9", 290.200, 79.356],
  ["M9", 280.200, 117.356],
  ["M9", 280.200, 123.356],
  ["M9", 280.200, 129.356],
  ["M9", 290.200, 117.356],
  ["M9", 290.200, 123.356],
  ["M9", 290.200, 129.356],
  ["M9", 280.200, 167.356],
  ["M9", 280.200, 173.356],
  ["M9", 280.200, 179.356],
  ["M9", 290.200, 167.356],
  ["M9", 290.200, 173.356],
  ["M9", 290.200, 179.356],
  ["M9", 280.200, 217.356],
  ["M9", 280.200, 223.356],
  ["M9", 280.200, 229.356],
  ["M9", 290.200, 217.356],
  ["M9", 290.200, 223.356],
  ["M9", 290.200, 229.356],
  ["M9", 280.200, 267.356],
  ["M9", 280.200, 273.356],
  ["M9", 280.200, 279.356],
  ["M9", 290.200, 267.356],
  ["M9", 290.200, 273.356],
  ["M9", 290.200, 279.356],
  ["M9", 280.200, 317.356],
  ["M9", 280.200, 323.356],
  ["M9", 280.200, 329.356],
  ["M9", 290.200, 317.356],
  ["M9", 290.200, 323.356],
  ["M9", 290.200, 329.356],
  ["M9", 280.200, 367.356],
  ["M9", 280.200, 373.356],
  ["M9", 280.200, 379.356],
  ["M9", 290.200, 367.356],
  ["M9", 290.200, 373.356],
  ["M9", 290.200, 379.356],
  ["M9", 280.200, 417.356],
  ["M9", 280.200, 423.356],
  ["M9", 280.200, 429.356],
  ["M9", 290.200, 417.356],
  ["M9", 290.200, 423.356],
  ["M9", 290.200, 429.356],
  ["M9", 280.200, 467.356],
  ["M9", 280.200, 473.356],
  ["M9", 280.200, 479.356],
  ["M9", 290.200, 467.356],
  ["M9", 290.200, 473.356],
  ["M9", 290.200, 479.356],
  ["M9", 280.200, 517.356],
  ["M9", 280.200, 523.356],
  ["M9", 280.200, 529.356],
  ["M9", 290.200, 517.356],
  ["M9", 290.200, 523.356],
  ["M9", 290.200, 529.356],
  ["M9", 280.200, 567.356],
  ["M9", 280.200, 573.356],
  ["M9", 280.200, 579.356],
  ["M9", 290.200, 567.356],
  ["M9", 290.200, 573.356],
  ["M9", 290.200, 579.356],
  ["M9", 280.200, 617.356],
  ["M9", 280.200, 623.356],
  ["M9", 280.200, 629.356],
  ["M9", 290.200, 617.356],
  ["M9", 290.200, 623.356],
  ["M9", 290.200, 629.356],
  ["M9", 280.200, 667.356],
  ["M9", 280.200, 673.356],
  ["M9", 280.200, 679.356],
  ["M9", 290.200, 667.356],
  ["M9", 290.200, 673.356],
  ["M9", 290.200, 679.356],
  ["M9", 280.200, 717.356],
  ["M9", 280.200, 723.356],
  ["M9", 290.200, 717.356],
  ["M9", 290.200, 723.356],
  ["M9", 330.200, 17.356],
  ["M9", 330.200, 23.356],
  ["M9", 330.200, 29.356],
  ["M9", 340.200, 17.356],
  ["M9", 340.200, 23.356],
  ["M9", 340.200, 29.356],
  ["M9", 330.200, 67.356],
  ["M9", 330.200, 73.356],
  ["M9", 330.200, 79.356],
  ["M9", 340.200, 67.356],
  ["M9", 340.200, 73.356],
  ["M9", 340.200, 79.356],
  ["M9", 330.200, 117.356],
  ["M9", 330.200, 123.356],
  ["M9", 330.200, 129.356],
  ["M9", 340.200, 117.356],
  ["M9", 340.200, 123.356],
  ["M9", 340.200, 129.356],
  ["M9", 330.200, 167.356],
  ["M9", 330.200, 173.356],
  ["M9", 330.200, 179.356],
  ["M9", 340.200, 167.356],
  ["M9", 340.200, 173.356],
  ["M9", 340.200, 179.356],
  ["M9", 330.200, 217.356],
  ["M9", 330.200, 223.356],
  ["M9", 330.200, 229.356],
  ["M9", 340.200, 217.356],
  ["M9", 340.200, 223.356],
  ["M9", 340.200, 229.356],
  ["M9", 330.200, 267.356],
  ["M9", 330.200, 273.356],
  ["M9", 330.200, 279.356],
  ["M9", 340.200, 267.356],
  ["M9", 340.200, 273.356],
  ["M9", 340.200, 279.356],
  ["M9", 330.200, 317.356],
  ["M9", 330.200, 323.356],
  ["M9", 330.200, 329.356],
  ["M9", 340.200, 317.356],
  ["M9", 340.200, 323.356],
  ["M9", 340.200, 329.356],
  ["M9", 330.200, 367.356],
  ["M9", 330.200, 373.356],
  ["M9", 330.200, 379.356],
  ["M9", 340.200, 367.356],
  ["M9", 340.200, 373.356],
  ["M9", 340.200, 379.356],
  ["M9", 330.200, 417.356],
  ["M9", 330.200, 423.356],
  ["M9", 330.200, 429.356],
  ["M9", 340.200, 417.356],
  ["M9", 340.200, 423.356],
  ["M9", 340.200, 429.356],
  ["M9", 330.200, 467.356],
  ["M9", 330.200, 473.356],
  ["M9", 330.200, 479.356],
  ["M9", 340.200, 467.356],
  ["M9", 340.200, 473.356],
  ["M9", 340.200, 479.356],
  ["M9", 330.200, 517.356],
  ["M9", 330.200, 523.356],
  ["M9", 330.200, 529.356],
  ["M9", 340.200, 517.356],
  ["M9", 340.200, 523.356],
  ["M9", 340.200, 529.356],
  ["M9", 330.200, 567.356],
  ["M9", 330.200, 573.356],
  ["M9", 330.200, 579.356],
  ["M9", 340.200, 567.356],
  ["M9", 340.200, 573.356],
  ["M9", 340.200, 579.356],
  ["M9", 330.200, 617.356],
  ["M9", 330.200, 623.356],
  ["M9", 330.200, 629.356],
  ["M9", 340.200, 617.356],
  ["M9", 340.200, 623.356],
  ["M9", 340.200, 629.356],
  ["M9", 330.200, 667.356],
  ["M9", 330.200, 673.356],
  ["M9", 330.200, 679.356],
  ["M9", 340.200, 667.356],
  ["M9", 340.200, 673.356],
  ["M9", 340.200, 679.356],
  ["M9", 330.200, 717.356],
  ["M9", 330.200, 723.356],
  ["M9", 340.200, 717.356],
  ["M9", 340.200, 723.356]
]
sources.VSS = [
  ["M9", 15.200, 42.356],
  ["M9", 15.200, 48.356],
  ["M9", 15.200, 54.356],
  ["M9", 5.200, 42.356],
  ["M9", 5.200, 48.356],
  ["M9", 5.200, 54.356],
  ["M9", 15.200, 92.356],
  ["M9", 15.200, 98.356],
  ["M9", 15.200, 104.356],
  ["M9", 5.200, 92.356],
  ["M9", 5.200, 98.356],
  ["M9", 5.200, 104.356],
  ["M9", 15.200, 142.356],
  ["M9", 15.200, 148.356],
  ["M9", 15.200, 154.356],
  ["M9", 5.200, 142.356],
  ["M9", 5.200, 148.356],
  ["M9", 5.200, 154.356],
  ["M9", 15.200, 192.356],
  ["M9", 15.200, 198.356],
  ["M9", 15.200, 204.356],
  ["M9", 5.200, 192.356],
  ["M9", 5.200, 198.356],
  ["M9", 5.200, 204.356],
  ["M9", 15.200, 242.356],
  ["M9", 15.200, 248.356],
  ["M9", 15.200, 254.356],
  ["M9", 5.200, 242.356],
  ["M9", 5.200, 248.356],
  ["M9", 5.200, 254.356],
  ["M9", 15.200, 292.356],
  ["M9", 15.200, 298.356],
  ["M9", 15.200, 304.356],
  ["M9", 5.200, 292.356],
  ["M9", 5.200, 298.356],
  ["M9", 5.200, 304.356],
  ["M9", 15.200, 342.356],
  ["M9", 15.200, 348.356],
  ["M9", 15.200, 354.356],
  ["M9", 5.200, 342.356],
  ["M9", 5.200, 348.356],
  ["M9", 5.200, 354.356],
  ["M9", 15.200, 392.356],
  ["M9", 15.200, 398.356],
  ["M9", 15.200, 404.356],
  ["M9", 5.200, 392.356],
  ["M9", 5.200, 398.356],
  ["M9", 5.200, 404.356],
  ["M9", 15.200, 442.356],
  ["M9", 15.200, 448.356],
  ["M9", 15.200, 454.356],
  ["M9", 5.200, 442.356],
  ["M9", 5.200, 448.356],
  ["M9", 5.200, 454.356],
  ["M9", 15.200, 492.356],
  ["M9", 15.200, 498.356],
  ["M9", 15.200, 504.356],
  ["M9", 5.200, 492.356],
  ["M9", 5.200, 498.356],
  ["M9", 5.200, 504.356],
  ["M9", 15.200, 542.356],
  ["M9", 15.200, 548.356],
  ["M9", 15.200, 554.356],
  ["M9", 5.200, 542.356],
  ["M9", 5.200, 548.356],
  ["M9", 5.200, 554.356],
  ["M9", 15.200, 592.356],
  ["M9", 15.200, 598.356],
  ["M9", 15.200, 604.356],
  ["M9", 5.200, 592.356],
  ["M9", 5.200, 598.356],
  ["M9", 5.200, 604.356],
  ["M9", 15.200, 642.356],
  ["M9", 15.200, 648.356],
  ["M9", 15.200, 654.356],
  ["M9", 5.200, 642.356],
  ["M9", 5.200, 648.356],
  ["M9", 5.200, 654.356],
  ["M9", 15.200, 692.356],
  ["M9", 15.200, 698.356],
  ["M9", 15.200, 704.356],
  ["M9", 5.200, 692.356],
  ["M9", 5.200, 698.356],
  ["M9", 5.200, 704.356],
  ["M9", 55.200, 42.356],
  ["M9", 55.200, 48.356],
  ["M9", 55.200, 54.356],
  ["M9", 65.200, 42.356],
  ["M9", 65.200, 48.356],
  ["M9", 65.200, 54.356],
  ["M9", 55.200, 92.356],
  ["M9", 55.200, 98.356],
  ["M9", 55.200, 104.356],
  ["M9", 65.200, 92.356],
  ["M9", 65.200, 98.356],
  ["M9", 65.200, 104.356],
  ["M9", 55.200, 142.356],
  ["M9", 55.200, 148.356],
  ["M9", 55.200, 154.356],
  ["M9", 65.200, 142.356],
  ["M9", 65.200, 148.356],
  ["M9", 65.200, 154.356],
  ["M9", 55.200, 192.356],
  ["M9", 55.200, 198.356],
  ["M9", 55.200, 204.356],
  ["M9", 65.200, 192.356],
  ["M9", 65.200, 198.356],
  ["M9", 65.200, 204.356],
  ["M9", 55.200, 242.356],
  ["M9", 55.200, 248.356],
  ["M9", 55.200, 254.356],
  ["M9", 65.200, 242.356],
  ["M9", 65.200, 248.356],
  ["M9", 65.200, 254.356],
  ["M9", 55.200, 292.356],
  ["M9", 55.200, 298.356],
  ["M9", 55.200, 304.356],
  ["M9", 65.200, 292.356],
  ["M9", 65.200, 298.356],
  ["M9", 65.200, 304.356],
  ["M9", 55.200, 342.356],
  ["M9", 55.200, 348.356],
  ["M9", 55.200, 354.356],
  ["M9", 65.200, 342.356],
  ["M9", 65.200, 348.356],
  ["M9", 65.200, 354.356],
  ["M9", 55.200, 392.356],
  ["M9", 55.200, 398.356],
  ["M9", 55.200, 404.356],
  ["M9", 65.200, 392.356],
  ["M9", 65.200, 398.356],
  ["M9", 65.200, 404.356],
  ["M9", 55.200, 442.356],
  ["M9", 55.200, 448.356],
  ["M9", 55.200, 454.356],
  ["M9", 65.200, 442.356],
  ["M9", 65.200, 448.356],
  ["M9", 65.200, 454.356],
  ["M9", 55.200, 492.356],
  ["M9", 55.200, 498.356],
  ["M9", 55.200, 504.356],
  ["M9", 65.200, 492.356],
  ["M9", 65.200, 498.356],
  ["M9", 65.200, 504.356],
  ["M9", 55.200, 542.356],
  ["M9", 55.200, 548.356],
  ["M9", 55.200, 554.356],
  ["M9", 65.200, 542.356],
  ["M9", 65.200, 548.356],
  ["M9", 65.200, 554.356],
  ["M9", 55.200, 592.356],
  ["M9", 55.200, 598.356],
  ["M9", 55.200, 604.356],
  ["M9", 65.200, 592.356],
  ["M9", 65.200, 598.356],
  ["M9", 65.200, 604.356],
  ["M9", 55.200, 642.356],
  ["M9", 55.200, 648.356],
  ["M9", 55.200, 654.356],
  ["M9", 65.200, 642.356],
  ["M9", 65.200, 648.356],
  ["M9", 65.200, 654.356],
  ["M9", 55.200, 692.356],
  ["M9", 55.200, 698.356],
  ["M9", 55.200, 704.356],
  ["M9", 65.200, 692.356],
  ["M9", 65.200, 698.356],
  ["M9", 65.200, 704.356],
  ["M9", 105.200, 42.356],
  ["M9", 105.200, 48.356],
  ["M9", 105.200, 54.356],
  ["M9", 115.200, 42.356],
  ["M9", 115.200, 48.356],
  ["M9", 115.200, 54.356],
  ["M9", 105.200, 92.356],
  ["M9", 105.200, 98.356],
  ["M9", 105.200, 104.356],
  ["M9", 115.200, 92.356],
  ["M9", 115.200, 98.356],
  ["M9", 115.200, 104.356],
  ["M9", 105.200, 142.356],
  ["M9", 105.200, 148.356],
  ["M9", 105.200, 154.356],
  ["M9", 115.200, 142.356],
  ["M9", 115.200, 148.356],
  ["M9", 115.200, 154.356],
  ["M9", 105.200, 192.356],
  ["M9", 105.200, 198.356],
  ["M9", 105.200, 204.356],
  ["M9", 115.200, 192.356],
  ["M9", 115.200, 198.356],
  ["M9", 115.200, 204.356],
  ["M9", 105.200, 242.356],
  ["M9", 105.200, 248.356],
  ["M9", 105.200, 254.356],
  ["M9", 115.200, 242.356],
  ["M9", 115.200, 248.356],
  ["M9", 115.200, 254.356],
  ["M9", 105.200, 292.356],
  ["M9", 105.200, 298.356],
  ["M9", 105.200, 304.356],
  ["M9", 115.200, 292.356],
  ["M9", 115.200, 298.356],
  ["M9", 115.200, 304.356],
  ["M9", 105.200, 342.356],
  ["M9", 105.200, 348.356],
  ["M9", 105.200, 354.356],
  ["M9", 115.200, 342.356],
  ["M9", 115.200, 348.356],
  ["M9", 115.200, 354.356],
  ["M9", 105.200, 392.356],
  ["M9", 105.200, 398.356],
  ["M9", 105.200, 404.356],
  ["M9", 115.200, 392.356],
  ["M9", 115.200, 398.356],
  ["M9", 115.200, 404.356],
  ["M9", 105.200, 442.356],
  ["M9", 105.200, 448.356],
  ["M9", 105.200, 454.356],
  ["M9", 115.200, 442.356],
  ["M9", 115.200, 448.356],
  ["M9", 115.200, 454.356],
  ["M9", 105.200, 492.356],
  ["M9", 105.200, 498.356],
  ["M9", 105.200, 504.356],
  ["M9", 115.200, 492.356],
  ["M9", 115.200, 498.356],
  ["M9", 115.200, 504.356],
  ["M9", 105.200, 542.356],
  ["M9", 105.200, 548.356],
  ["M9", 105.200, 554.356],
  ["M9", 115.200, 542.356],
  ["M9", 115.200, 548.356],
  ["M9", 115.200, 554.356],
  ["M9", 105.200, 592.356],
  ["M9", 105.200, 598.356],
  ["M9", 105.200, 604.356],
  ["M9", 115.200, 592.356],
  ["M9", 115.200, 598.356],
  ["M9", 115.200, 604.356],
  ["M9", 105.200, 642.356],
  ["M9", 105.200, 648.356],
  ["M9", 105.200, 654.356],
  ["M9", 115.200, 642.356],
  ["M9", 115.200, 648.356],
  ["M9", 115.200, 654.356],
  ["M9", 105.200, 692.356],
  ["M9", 105.200, 698.356],
  ["M9", 105.200, 704.356],
  ["M9", 115.200, 692.356],
  ["M9", 115.200, 698.356],
  ["M9", 115.200, 704.356],
  ["M9", 155.200, 42.356],
  ["M9", 155.200, 48.356],
  ["M9", 155.200, 54.356],
  ["M9", 165.200, 42.356],
  ["M9", 165.200, 48.356],
  ["M9", 165.200, 54.356],
  ["M9", 155.200, 92.356],
  ["M9", 155.200, 98.356],
  ["M9", 155.200, 104.356],
  ["M9", 165.200, 92.356],
  ["M9", 165.200, 98.356],
  ["M9", 165.200, 104.356],
  ["M9", 155.200, 142.356],
  ["M9", 155.200, 148.356],
  ["M9", 155.200, 154.356],
  ["M9", 165.200, 142.356],
  ["M9", 165.200, 148.356],
  ["M9", 165.200, 154.356],
  ["M9", 155.200, 192.356],
  ["M9", 155.200, 198.356],
  ["M9", 155.200, 204.356],
  ["M9", 165.200, 192.356],
  ["M9", 165.200, 198.356],
  ["M9", 165.200, 204.356],
  ["M9", 155.200, 242.356],
  ["M9", 155.200, 248.356],
  ["M9", 155.200, 254.356],
  ["M9", 165.200, 242.356],
  ["M9", 165.200, 248.356],
  ["M9", 165.200, 254.356],
  ["M9", 155.200, 292.356],
  ["M9", 155.200, 298.356],
  ["M9", 155.200, 304.356],
  ["M9", 165.200, 292.356],
  ["M9", 165.200, 298.356],
  ["M9", 165.200, 304.356],
  ["M9", 155.200, 342.356],
  ["M9", 155.200, 348.356],
  ["M9", 155.200, 354.356],
  ["M9", 165.200, 342.356],
  ["M9", 165.200, 348.356],
  ["M9", 165.200, 354.356],
  ["M9", 155.200, 392.356],
  ["M9", 155.200, 398.356],
  ["M9", 155.200, 404.356],
  ["M9", 165.200, 392.356],
  ["M9", 165.200, 398.356],
  ["M9", 165.200, 404.356],
  ["M9", 155.200, 442.356],
  ["M9", 155.200, 448.356],
  ["M9", 155.200, 454.356],
  ["M9", 165.200, 442.356],
  ["M9", 165.200, 448.356],
  ["M9", 165.200, 454.356],
  ["M9", 155.200, 492.356],
  ["M9", 155.200, 498.356],
  ["M9", 155.200, 504.356],
  ["M9", 165.200, 492.356],
  ["M9", 165.200, 498.356],
  ["M9", 165.200, 504.356],
  ["M9", 155.200, 542.356],
  ["M9", 155.200, 548.356],
  ["M9", 155.200, 554.356],
  ["M9", 165.200, 542.356],
  ["M9", 165.200, 548.356],
  ["M9", 165.200, 554.356],
  ["M9", 155.200, 592.356],
  ["M9", 155.200, 598.356],
  ["M9", 155.200, 604.356],
  ["M9", 165.200, 592.356],
  ["M9", 165.200, 598.356],
  ["M9", 165.200, 604.356],
  ["M9", 155.200, 642.356],
  ["M9", 155.200, 648.356],
  ["M9", 155.200, 654.356],
  ["M9", 165.200, 642.356],
  ["M9", 165.200, 648.356],
  ["M9", 165.200, 654.356],
  ["M9", 155.200, 692.356],
  ["M9", 155.200, 698.356],
  ["M9", 155.200, 704.356],
  ["M9", 165.200, 692.356],
  ["M9", 165.200, 698.356],
  ["M9", 165.200, 704.356],
  ["M9", 205.200, 42.356],
  ["M9", 205.200, 48.356],
  ["M9", 205.200, 54.356],
  ["M9", 215.200, 42.356],
  ["M9", 215.200, 48.356],
  ["M9", 215.200, 54.356],
  ["M9", 205.200, 92.356],
  ["M9", 205.200, 98.356],
  ["M9", 205.200, 104.356],
  ["M9", 215.200, 92.356],
  ["M9", 215.200, 98.356],
  ["M9", 215.200, 104.356],
  ["M9", 205.200, 142.356],
  ["M9", 205.200, 148.356],
  ["M9", 205.200, 154.356],
  ["M9", 215.200, 142.356],
  ["M9", 215.200, 148.356],
  ["M9", 215.200, 154.356],
  ["M9", 205.200, 192.356],
  ["M9", 205.200, 198.356],
  ["M9", 205.200, 204.356],
  ["M9", 215.200, 192.356],
  ["M9", 215.200, 198.356],
  ["M9", 215.200, 204.356],
  ["M9", 205.200, 242.356],
  ["M9", 205.200, 248.356],
  ["M9", 205.200, 254.356],
  ["M9", 215.200, 242.356],
  ["M9", 215.200, 248.356],
  ["M9", 215.200, 254.356],
  ["M9", 205.200, 292.356],
  ["M9", 205.200, 298.356],
  ["M9", 205.200, 304.356],
  ["M9", 215.200, 292.356],
  ["M9", 215.200, 298.356],
  ["M9", 215.200, 304.356],
  ["M9", 205.200, 342.356],
  ["M9", 205.200, 348.356],
  ["M9", 205.200, 354.356],
  ["M9", 215.200, 342.356],
  ["M9", 215.200, 348.356],
  ["M9", 215.200, 354.356],
  ["M9", 205.200, 392.356],
  ["M9", 205.200, 398.356],
  ["M9", 205.200, 404.356],
  ["M9", 215.200, 392.356],
  ["M9", 215.200, 398.356],
  ["M9", 215.200, 404.356],
  ["M9", 205.200, 442.356],
  ["M9", 205.200, 448.356],
  ["M9", 205.200, 454.356],
  ["M9", 215.200, 442.356],
  ["M9", 215.200, 448.356],
  ["M9", 215.200, 454.356],
  ["M9", 205.200, 492.356],
  ["M9", 205.200, 498.356],
  ["M9", 205.200, 504.356],
  ["M9", 215.200, 492.356],
  ["M9", 215.200, 498.356],
  ["M9", 215.200, 504.356],
  ["M9", 205.200, 542.356],
  ["M9", 205.200, 548.356],
  ["M9", 205.200, 554.356],
  ["M9", 215.200, 542.356],
  ["M9", 215.200, 548.356],
  ["M9", 215.200, 554.356],
  ["M9", 205.200, 592.356],
  ["M9", 205.200, 598.356],
  ["M9", 205.200, 604.356],
  ["M9", 215.200, 592.356],
  ["M9", 215.200, 598.356],
  ["M9", 215.200, 604.356],
  ["M9", 205.200, 642.356],
  ["M9", 205.200, 648.356],
  ["M9", 205.200, 654.356],
  ["M9", 215.200, 642.356],
  ["M9", 215.200, 648.356],
  ["M9", 215.200, 654.356],
  ["M9", 205.200, 692.356],
  ["M9", 205.200, 698.356],
  ["M9", 205.200, 704.356],
  ["M9", 215.200, 692.356],
  ["M9", 215.200, 698.356],
  ["M9", 215.200, 704.356],
  ["M9", 255.200, 42.356],
  ["M9", 255.200, 48.356],
  ["M9", 255.200, 54.356],
  ["M9", 265.200, 42.356],
  ["M9", 265.200, 48.356],
  ["M9", 265.200, 54.356],
  ["M9", 255.200, 92.356],
  ["M9", 255.200, 98.356],
  ["M9", 255.200, 104.356],
  ["M9", 265.200, 92.356],
  ["M9", 265.200, 98.356],
  ["M9", 265.200, 104.356],
  ["M9", 255.200, 142.356],
  ["M9", 255.200, 148.356],
  ["M9", 255.200, 154.356],
  ["M9", 265.200, 142.356],
  ["M9", 265.200, 148.356],
  ["M9", 265.200, 154.356],
  ["M9", 255.200, 192.356],
  ["M9", 255.200, 198.356],
  ["M9", 255.200, 204.356],
  ["M9", 265.200, 192.356],
  ["M9", 265.200, 198.356],
  ["M9", 265.200, 204.356],
  ["M9", 255.200, 242.356],
  ["M9", 255.200, 248.356],
  ["M9", 255.200, 254.356],
  ["M9", 265.200, 242.356],
  ["M9", 265.200, 248.356],
  ["M9", 265.200, 254.356],
  ["M9", 255.200, 292.356],
  ["M9", 255.200, 298.356],
  ["M9", 255.200, 304.356],
  ["M9", 265.200, 292.356],
  ["M9", 265.200, 298.356],
  ["M9", 265.200, 304.356],
  ["M9", 255.200, 342.356],
  ["M9", 255.200, 348.356],
  ["M9", 255.200, 354.356],
  ["M9", 265.200, 342.356],
  ["M9", 265.200, 348.356],
  ["M9", 265.200, 354.356],
  ["M9", 255.200, 392.356],
  ["M9", 255.200, 398.356],
  ["M9", 255.200, 404.356],
  ["M9", 265.200, 392.356],
  ["M9", 265.200, 398.356],
  ["M9", 265.200, 404.356],
  ["M9", 255.200, 442.356],
  ["M9", 255.200, 448.356],
  ["M9", 255.200, 454.356],
  ["M9", 265.200, 442.356],
  ["M9", 265.200, 448.356],
  ["M9", 265.200, 454.356],
  ["M9", 255.200, 492.356],
  ["M9", 255.200, 498.356],
  ["M9", 255.200, 504.356],
  ["M9", 265.200, 492.356],
  ["M9", 265.200, 498.356],
  ["M9", 265.200, 504.356],
  ["M9", 255.200, 542.356],
  ["M9", 255.200, 548.356],
  ["M9", 255.200, 554.356],
  ["M9", 265.200, 542.356],
  ["M9", 265.200, 548.356],
  ["M9", 265.200, 554.356],
  ["M9", 255.200, 592.356],
  ["M9", 255.200, 598.356],
  ["M9", 255.200, 604.356],
  ["M9", 265.200, 592.356],
  ["M9", 265.200, 598.356],
  ["M9", 265.200, 604.356],
  ["M9", 255.200, 642.356],
  ["M9", 255.200, 648.356],
  ["M9", 255.200, 654.356],
  ["M9", 265.200, 642.356],
  ["M9", 265.200, 648.356],
  ["M9", 265.200, 654.356],
  ["M9", 255.200, 692.356],
  ["M9", 255.200, 698.356],
  ["M9", 255.200, 704.356],
  ["M9", 265.200, 692.356],
  ["M9", 265.200, 698.356],
  ["M9", 265.200, 704.356],
  ["M9", 305.200, 42.356],
  ["M9", 305.200, 48.356],
  ["M9", 305.200, 54.356],
  ["M9", 315.200, 42.356],
  ["M9", 315.200, 48.356],
  ["M9", 315.200, 54.356],
  ["M9", 305.200, 92.356],
  ["M9", 305.200, 98.356],
  ["M9", 305.200, 104.356],
  ["M9", 315.200, 92.356],
  ["M9", 315.200, 98.356],
  ["M9", 315.200, 104.356],
  ["M9", 305.200, 142.356],
  ["M9", 305.200, 148.356],
  ["M9", 305.200, 154.356],
  ["M9", 315.200, 142.356],
  ["M9", 315.200, 148.356],
  ["M9", 315.200, 154.356],
  ["M9", 305.200, 192.356],
  ["M9", 305.200, 198.356],
  ["M9", 305.200, 204.356],
  ["M9", 315.200, 192.356],
  ["M9", 315.200, 198.356],
  ["M9", 315.200, 204.356],
  ["M9", 305.200, 242.356],
  ["M9", 305.200, 248.356],
  ["M9", 305.200, 254.356],
  ["M9", 315.200, 242.356],
  ["M9", 315.200, 248.356],
  ["M9", 315.200, 254.356],
  ["M9", 305.200, 292.356],
  ["M9", 305.200, 298.356],
  ["M9", 305.200, 304.356],
  ["M9", 315.200, 292.356],
  ["M9", 315.200, 298.356],
  ["M9", 315.200, 304.356],
  ["M9", 305.200, 342.356],
  ["M9", 305.200, 348.356],
  ["M9", 305.200, 354.356],
  ["M9", 315.200, 342.356],
  ["M9", 315.200, 348.356],
  ["M9", 315.200, 354.356],
  ["M9", 305.200, 392.356],
  ["M9", 305.200, 398.356],
  ["M9", 305.200, 404.356],
  ["M9", 315.200, 392.356],
  ["M9", 315.200, 398.356],
  ["M9", 315.200, 404.356],
  ["M9", 305.200, 442.356],
  ["M9", 305.200, 448.356],
  ["M9", 305.200, 454.356],
  ["M9", 315.200, 442.356],
  ["M9", 315.200, 448.356],
  ["M9", 315.200, 454.356],
  ["M9", 305.200, 492.356],
  ["M9", 305.200, 498.356],
  ["M9", 305.200, 504.356],
  ["M9", 315.200, 492.356],
  ["M9", 315.200, 498.356],
  ["M9", 315.200, 504.356],
  ["M9", 305.200, 542.356],
  ["M9", 305.200, 548.356],
  ["M9", 305.200, 554.356],
  ["M9", 315.200, 542.356],
  ["M9", 315.200, 548.356],
  ["M9", 315.200, 554.356],
  ["M9", 305.200, 592.356],
  ["M9", 305.200, 598.356],
  ["M9", 305.200, 604.356],
  ["M9", 315.200, 592.356],
  ["M9", 315.200, 598.356],
  ["M9", 315.200, 604.356],
  ["M9", 305.200, 642.356],
  ["M9", 305.200, 648.356],
  ["M9", 305.200, 654.356],
  ["M9", 315.200, 642.356],
  ["M9", 315.200, 648.356],
  ["M9", 315.200, 654.356],
  ["M9", 305.200, 692.356],
  ["M9", 305.200, 698.356],
  ["M9", 305.200, 704.356],
  ["M9", 315.200, 692.356],
  ["M9", 315.200, 698.356],
  ["M9", 315.200, 704.356],
  ["M9", 355.200, 42.356],
  ["M9", 355.200, 48.356],
  ["M9", 355.200, 54.356],
  ["M9", 365.200, 42.356],
  ["M9", 365.200, 48.356],
  ["M9", 365.200, 54.356],
  ["M9", 355.200, 92.356],
  ["M9", 355.200, 98.356],
  ["M9", 355.200, 104.356],
  ["M9", 365.200, 92.356],
  ["M9", 365.200, 98.356],
  ["M9", 365.200, 104.356],
  ["M9", 355.200, 142.356],
  ["M9", 355.200, 148.356],
  ["M9", 355.200, 154.356],
  ["M9", 365.200, 142.356],
  ["M9", 365.200, 148.356],
  ["M9", 365.200, 154.356],
  ["M9", 355.200, 192.356],
  ["M9", 355.200, 198.356],
  ["M9", 355.200, 204.356],
  ["M9", 365.200, 192.356],
  ["M9", 365.200, 198.356],
  ["M9", 365.200, 204.356],
  ["M9", 355.200, 242.356],
  ["M9", 355.200, 248.356],
  ["M9", 355.200, 254.356],
  ["M9", 365.200, 242.356],
  ["M9", 365.200, 248.356],
  ["M9", 365.200, 254.356],
  ["M9", 355.200, 292.356],
  ["M9", 355.200, 298.356],
  ["M9", 355.200, 304.356],
  ["M9", 365.200, 292.356],
  ["M9", 365.200, 298.356],
  ["M9", 365.200, 304.356],
  ["M9", 355.200, 342.356],
  ["M9", 355.200, 348.356],
  ["M9", 355.200, 354.356],
  ["M9", 365.200, 342.356],
  ["M9", 365.200, 348.356],
  ["M9", 365.200, 354.356],
  ["M9", 355.200, 392.356],
  ["M9", 355.200, 398.356],
  ["M9", 355.200, 404.356],
  ["M9", 365.200, 392.356],
  ["M9", 365.200, 398.356],
  ["M9", 365.200, 404.356],
  ["M9", 355.200, 442.356],
  ["M9", 355.200, 448.356],
  ["M9", 355.200, 454.356],
  ["M9", 365.200, 442.356],
  ["M9", 365.200, 448.356],
  ["M9", 365.200, 454.356],
  ["M9", 355.200, 492.356],
  ["M9", 355.200, 498.356],
  ["M9", 355.200, 504.356],
  ["M9", 365.200, 492.356],
  ["M9", 365.200, 498.356],
  ["M9", 365.200, 504.356],
  ["M9", 355.200, 542.356],
  ["M9", 355.200, 548.356],
  ["M9", 355.200, 554.356],
  ["M9", 365.200, 542.356],
  ["M9", 365.200, 548.356],
  ["M9", 365.200, 554.356],
  ["M9", 355.200, 592.356],
  ["M9", 355.200, 598.356],
  ["M9", 355.200, 604.356],
  ["M9", 365.200, 592.356],
  ["M9", 365.200, 598.356],
  ["M9", 365.200, 604.356],
  ["M9", 355.200, 642.356],
  ["M9", 355.200, 648.356],
  ["M9", 355.200, 654.356],
  ["M9", 365.200, 642.356],
  ["M9", 365.200, 648.356],
  ["M9", 365.200, 654.356],
  ["M9", 355.200, 692.356],
  ["M9", 355.200, 698.356],
  ["M9", 355.200, 704.356],
  ["M9", 365.200, 692.356],
  ["M9", 365.200, 698.356],
  ["M9", 365.200, 704.356]
]
