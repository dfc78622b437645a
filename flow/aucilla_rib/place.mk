# PLACEMENT
export PLACE_DENSITY = 0.55
# The placer's congestion estimate is ruled by the dense pin fields at the tile edges. Its routability
# passes took eight minutes on the first placement, so they stay off until global routing asks for them.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_report.tcl
export SKIP_REPORT_METRICS = 1

# SCAN CHAINS
export POST_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/common/scan_stitch.tcl
export SCAN_FLOP_MASTERS = SDFH*
export SCAN_CHAINS = 2
export SCAN_FIRST_INDEX = 32
export SCAN_LOCKUP_CELL =
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
