# HOLD ECO SESSION
# Read by flow/common/eco_timing.tcl in the top's hold ECO (mk/top.mk, top-hold), a session that holds
# the fast corner alone and the sign-off mode func (SIGNOFF_MODE, SIGNOFF_CORNER), where hold between
# clk and axi_clk is timed as sign-off times it.
source [file join [file dirname [info script]] .. .. constraints aucilla_rib.sdc]
# Hold to the output ports is left to the flow's and sign-off's views: in such a session the
# forwarded clock axi_clk_out arrives about 80 ps later than sign-off puts it, as in
# flow/aucilla_rib/hold_fix.tcl, so a repair there would act on a false miss.
set_false_path -hold -to [all_outputs]
