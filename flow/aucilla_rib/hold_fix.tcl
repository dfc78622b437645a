# HOLD REPAIR BETWEEN THE RING CLOCK AND THE AXI CLOCK
# The flow's own sessions hold the slow and the fast corner together, and there OpenSTA gives the
# generated axi_clk the slow corner's latency at the fast corner as well, so the flow's view of the
# SDC leaves hold between clk and axi_clk out (constraints/aucilla_rib.sdc, mode flow). This session
# holds one corner (CORNERS) and one sign-off mode (HOLD_MODE), where that hold is timed as sign-off
# times it, and repairs it on the clock-tree database before global routing. In run top-r5 the
# scan links from the AXI registers into the counters missed hold by up to 25.4 ps at FF in sign-off
# run top-s1; the same links missed by 22.7 ps on this stage's estimate before the repair existed.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HOLD_MODE)
set ::SIGNOFF_CORNER [lindex $::env(CORNERS) 0]
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Hold to the output ports is left to the flow's and sign-off's views: with the kit's clock-gate
# model, whose clock arc has a when condition, this session puts the forwarded clock axi_clk_out about
# 80 ps later than sign-off does (s_axi_rdata at -81 ps here, passing in top-s1), and in shift mode it
# loses axi_clk's latency ahead of the gate altogether, so the mode is func.
set_false_path -hold -to [all_outputs]  ;# hold repair session only: see above
estimate_parasitics -placement
puts "Hold repair in mode $::SIGNOFF_MODE at corner $::SIGNOFF_CORNER"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format end
repair_timing -hold -hold_margin $::env(HOLD_FIX_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/4_cts.odb
