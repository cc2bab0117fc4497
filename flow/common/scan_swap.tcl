# POST_FLOORPLAN_TCL: swap the flip-flops for scan flip-flops (flow/common/scan.tcl)
source $::env(SCAN_SCRIPT)
scan::swap
