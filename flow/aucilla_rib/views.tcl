source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# One corner a session, as for the tile. Driving cells stay in, since the top's clock pin is the
# chip's own clock input.
set view_corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
write_timing_model -scene $view_corner -library_name aucilla_rib_$view_corner $::env(VIEW_DIR)/aucilla_rib_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_factor 2 $::env(VIEW_DIR)/aucilla_rib.lef
}
