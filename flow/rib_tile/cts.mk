# CLOCK TREE
# The tree is built from BUFx12 alone, with clock wires estimated on M5. Non-default rules are
# left off, because repair_timing on a tree that has them can stop with ODB-0445.
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so port budgets follow the real register arrivals.
export TILE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export SCAN_REORDER_TCL = $(COMMON_FLOW)/scan_reorder.tcl

# HOLD MARGIN
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone. A margin above
# that costs a hold buffer on each scan link whose own slack lies in between (about 1,400 at 10 ps).
export HOLD_SLACK_MARGIN = 6

# ROOT DELAY
# Mean register arrival at SS from the tile's clock pin. With the 200 ps trunk and about 20 ps
# of half spread, 300 keeps the latest register near 520 ps, which leaves 75 ps under the
# 595 ps cap for the trunk that is not yet built.
export TILE_CLOCK_MEAN = 300
