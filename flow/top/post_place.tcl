# Setup is repaired here against ideal clocks, so that the tree starts from a placement that
# nearly closes. Hold waits for the tree. No clock gate may be cloned, since the tree step
# builds trees only on the nets that it lists before its repair, so a clone's registers would
# hang on its output with no tree (top_s13: two clones drove 205 and 264 flip-flops at 2.5 ns
# slew, and hold missed by 1.1 ns).
repair_timing_helper -setup -skip_gate_cloning
detailed_placement
check_placement -verbose
estimate_parasitics -placement
