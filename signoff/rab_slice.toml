include = "signoff/rab_slice.limits.toml"
design = "designs/rab_slice.json"

# clk_fab is clk_core divided by 2 in the top, with rising edges aligned
related_clocks = [["clk_core", "clk_fab"]]

[files]
synth = "build/slice/results/asap7/rab_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/rab_slice/base/6_final.odb"
gds = "build/slice/results/asap7/rab_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rab_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rab_slice_shift.sdc"]

# The slice holds no macro. The top's SRAMs are named for the bench, which tests the slice where it stands.
[[macro]]
name = "fakeram_256x128"

# Port budgets at the boundary: the slice's side of a core or fab port gets 376 ps, and of a
# ring port 2,000 ps; the top's channel gets the rest of the period.
[[timing.port]]
name = ["clk_core", "clk_fab", "clk_ring"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_in[11]", "scan_out[11]"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fab_rst_n", "aw_*", "w_*", "b_*", "ar_*", "read_*"]
modes = ["func"]
input_ns = [0.0, 1.506]
output_ns = [0.0, 1.506]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# wake ends at the root clock gates, which see the clock at the slice's pin, so its budget
# counts from the pin
[[timing.port]]
name = ["wake"]
modes = ["func"]
input_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "pin"

[[timing.port]]
name = ["core_rst_n", "fab_phase", "slice_index", "test_mode", "scan_*",
        "desc_*", "beat_*", "accept_*", "frame_sent", "lookup_*", "reply_*", "refill_*",
        "tags_open", "busy", "ring_wake"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift at 100 MHz: half the period on each side of every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; scan_en also drives the test enable of the clock gates that synthesis adds"

# register ring: a request is held on the ring side while its flag crosses to clk_core, and
# the response is held on the core side while the acknowledge crosses back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "request flag of the ring node, two flip-flops of clk_core (u_sync_core)"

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

[[crossing]]
scheme = "static"
from = ["slice_index"]
reason = "tied at the top to the slice's number, so it never changes while the clocks run"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another (flow/common/scan.tcl)"

[[allow]]
what = "constant_output"
names = ["accept_in[12]", "accept_in[13]", "accept_in[14]", "accept_in[15]", "accept_in[16]", "accept_in[17]",
         "accept_in[18]", "accept_in[19]", "accept_in[20]", "accept_in[21]", "accept_in[22]", "accept_in[23]",
         "accept_rtt[12]", "accept_rtt[13]", "accept_rtt[14]", "accept_rtt[15]", "accept_rtt[16]", "accept_rtt[17]",
         "accept_rtt[18]", "accept_rtt[19]", "accept_rtt[20]", "accept_rtt[21]", "accept_rtt[22]", "accept_rtt[23]",
         "lookup_tag[4]", "refill_tag[4]"]
reason = "the boundary carries 24 tags and a 5-bit local tag; at 12 tags a slice the upper flags and bit 4 are 0"

[[allow]]
what = "constant_output"
names = ["aw_addr[0]", "aw_addr[1]", "ar_addr[0]", "ar_addr[1]"]
reason = "bursts start on 4-byte addresses (interface, AXI master)"

[[allow]]
what = "unread_input"
names = ["desc_offset[0]", "desc_offset[1]"]
reason = "frame offsets are multiples of 4 bytes"

[[allow]]
what = "unread_input"
names = ["reply_entry[0]", "reply_entry[1]", "reply_entry[40]", "reply_entry[41]", "reply_entry[42]", "reply_entry[43]",
         "reply_entry[44]", "reply_entry[45]", "reply_entry[46]", "reply_entry[47]", "reply_entry[48]", "reply_entry[49]",
         "reply_entry[50]", "reply_entry[51]", "reply_entry[52]", "reply_entry[53]", "reply_entry[54]", "reply_entry[55]",
         "reply_entry[56]", "reply_entry[57]", "reply_entry[58]", "reply_entry[59]", "reply_entry[60]", "reply_entry[61]",
         "reply_entry[62]", "reply_entry[63]", "reply_entry[64]", "reply_entry[65]", "reply_entry[66]", "reply_entry[67]",
         "reply_entry[68]", "reply_entry[69]", "reply_entry[70]", "reply_entry[71]", "reply_entry[72]", "reply_entry[73]",
         "reply_entry[74]", "reply_entry[75]", "reply_entry[76]", "reply_entry[77]", "reply_entry[78]", "reply_entry[79]",
         "reply_entry[80]", "reply_entry[81]", "reply_entry[82]", "reply_entry[83]", "reply_entry[84]", "reply_entry[85]",
         "reply_entry[86]", "reply_entry[87]", "reply_entry[88]", "reply_entry[89]", "reply_entry[90]", "reply_entry[91]",
         "reply_entry[92]", "reply_entry[93]", "reply_entry[94]", "reply_entry[95]", "reply_entry[96]", "reply_entry[97]",
         "reply_entry[114]", "reply_entry[115]", "reply_entry[116]", "reply_entry[117]", "reply_entry[118]", "reply_entry[119]",
         "reply_entry[120]", "reply_entry[121]", "reply_entry[122]", "reply_entry[123]", "reply_entry[124]", "reply_entry[125]",
         "reply_entry[126]", "reply_entry[127]"]
reason = "PRDT entry fields that the slice does not use: address bits 1:0 (0) and above 39, the reserved word, byte count bits 1:0 (3) and the reserved bits above 17"
