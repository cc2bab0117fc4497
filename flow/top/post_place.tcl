# Setup is repaired here against ideal clocks, so that the tree starts from a placement that
# nearly closes. Hold waits for the tree.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
