# POST_GLOBAL_PLACE_SKIP_IO_TCL: stitch the chains by location (flow/common/scan.tcl)
source $::env(SCAN_SCRIPT)
scan::stitch
