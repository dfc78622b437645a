source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# CONSTRAINTS
# Driving cells are left out of the views, and clocks are propagated once the tree exists.
# The SDC sets a variable named corner of its own, so this one has another name.
set view_corner [lindex $::env(CORNERS) 0]
set stage [string index $::env(VIEW_SOURCE) 0]
set ::abstract_view 1
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -scene $view_corner -library_name rib_tile_$view_corner $::env(VIEW_DIR)/rib_tile_$view_corner.lib
# The model leaves the SDC's derates out (0.95 early, 1.05 late in constraints/rib_tile.sdc); their
# loss at each port goes to a file that flow/common/ocv_views.py adds to the inputs' arcs.
source [file join [file dirname [info script]] .. common ocv_deltas.tcl]
write_ocv_deltas $::env(VIEW_DIR)/rib_tile_${view_corner}_ocv.txt 0.95 1.05 clk
# The obstructions are the tile's own shapes bloated by two spacings; flow/rib_tile/abstract_pins.py
# then makes the pins' own wires part of the pins in rib_tile.lef. With whole layers obstructed,
# the top's router found no access point on the pins of four of the eight instances (DRT-0073).
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_factor 2 $::env(VIEW_DIR)/rib_tile_abstract.lef
}
