# CLOCK TREE
# clock_tree.tcl builds the trunk along the spine and the H-tree to one tap per tile column, and the
# tree builder works only below them. The SDC is read again once the tree is built, so port budgets
# follow the real register arrivals.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_TRUNK_STEP = 50
# The delay stages ahead of the top's own sinks stand for the tile's internal tree less the tree that
# the builder adds below a tap. Six is a floor: post_cts.tcl adds stages until the top's registers
# reach the tiles' mean arrival.
export TOP_CLOCK_DELAY_STAGES = 6
# Clock gates hang this many stages earlier, since a gate and the tree below it take about two stages.
export TOP_CLOCK_GATE_ADVANCE = 2
# The divider's gate, whose clock also leaves on axi_clk_out, hangs this many stages earlier still:
# its flops sit behind one more buffer, and the estimate on the first routed top (run flat-e1) put
# them at 602.2 ps against the 595 ps cap, 77 ps after the top's mean, so that hold from clk and
# from the AXI inputs in test modes failed there. Three stages (run top-r5) overshot: the AXI
# registers came about 42 ps early (flat-e2) and sign-off run top-s1 found hold misses of -21.4 ps
# (SS) to -25.4 ps (FF) on the scan links from them into clk registers. About 40 ps a stage between
# the two runs, so two stages should put them near the mean (estimate).
export TOP_CLOCK_DIVIDER_ADVANCE = 2
# The forwarded clock's chain behind the divider's gate has this many stages fewer than the delay
# stages. With the gate at stage 2 and no trim, axi_clk_out reached its port at 599.2 ps at SS in
# sign-off run top-s2, later than the 595 ps at which the AXI master clocks, so the AXI port delays
# came out easier than the specification's (check sdc, by 4.2 ps).
export TOP_CLOCK_FORWARD_TRIM = 1
export TOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
