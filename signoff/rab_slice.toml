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

[[timing.port]]
name = ["core_rst_n", "wake", "fab_phase", "slice_index", "test_mode", "scan_*",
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
