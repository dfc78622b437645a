source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC, because a load set later is timed wrongly until then.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
# The SDC drops the margins that it keeps for the flow before extraction (constraints/rib_tile.sdc).
set ::parasitics_extracted 1
read_sdc $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew and capacitance are repaired first, on the extracted loads. Buffer removal is skipped, because
# its slew estimate crashed on this database (signal 11 in estimateSlewsAfterBufferRemoval).
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent, default 0) keep new nets clear of the limits, because
# their wires are estimated here and routed afterwards. With ECO_TIMING = 0 only slew and
# capacitance are repaired: the top's flow sessions time no hold between clk and axi_clk (see
# flow/aucilla_rib/hold_fix.tcl), so a hold repair here would act on a partial view.
set eco_slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 0}]
set eco_cap_margin [expr {[env_var_exists_and_non_empty ECO_CAP_MARGIN] ? $::env(ECO_CAP_MARGIN) : 0}]
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
if {![env_var_equals ECO_TIMING 0]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# LEGALIZATION
# Cells that the repair left alone are held in place, so that only new and resized cells move. These
# keep a site clear on each side, because a new cell that abuts an old one can take the last access
# point of the old one's pin (DRT-1231 in the router).
set held {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] > 0} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, resized or moved loses its wires and is routed afresh.
# Their neighbours' nets go too: with the old wires in place, pins beside a new cell had no access
# point left (DRT-1231 on scan enable pins, in a fresh session as well).
set changed {}
set rows [dict create]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  dict lappend rows [expr {[lindex [$inst getLocation] 1] / $row_height}] $inst
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
    continue
  }
  lappend changed $inst
}
set reach [expr {$dbu}]
set affected [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[lindex [$inst getLocation] 1] / $row_height}]
  dict set affected [$inst getName] $inst
  for {set other_row [expr {$row - 1}]} {$other_row <= $row + 1} {incr other_row} {
    if {![dict exists $rows $other_row]} {
      continue
    }
    foreach other [dict get $rows $other_row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
        dict set affected [$other getName] $other
      }
    }
  }
}
set changed_cells [llength $changed]
set changed_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# A neighbour keeps its clock wires, so that the trees stay as they were timed. With
# ECO_NEIGHBOUR_MAX_PINS set, a neighbour's net of more pins keeps its wires too (tried on the top in
# run top-e2, where it did not prevent the DRT-1231 below).
set neighbour_max_pins [expr {[env_var_exists_and_non_empty ECO_NEIGHBOUR_MAX_PINS] ? $::env(ECO_NEIGHBOUR_MAX_PINS) : 1000000000}]
set kept_neighbour_nets 0
dict for {name inst} $affected {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $changed_nets [$net getName]]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $neighbour_max_pins} {
        incr kept_neighbour_nets
        continue
      }
      dict set changed_nets [$net getName] $net
    }
  }
}
utl::info FLW 751 "Timing ECO: $kept_neighbour_nets neighbours' nets of more than $neighbour_max_pins pins keep their wires."

# With ECO_REROUTE = all, every signal net but the clock nets loses its wires and keeps its guides.
# With only the nets above, the router stopped twice on scan enable pins of unchanged flops without
# access point (DRT-1231, runs tile-e2 and tile-e3); a full detailed route on the incremental guides
# avoids that at the cost of the router's full time.
# With ECO_REROUTE = every, the clock nets lose theirs as well, so that the router starts from the
# state in which the flow's own detailed route found every pin: on the top (runs top-e1 and top-e2),
# with only the changed cells' nets to route, the fresh router found no access point on the scan
# enable pin of an unchanged flop 45 um from every changed cell (DRT-1231), among the wires that stayed.
if {[env_var_equals ECO_REROUTE all] || [env_var_equals ECO_REROUTE every]} {
  set kept_types [expr {[env_var_equals ECO_REROUTE every] ? {POWER GROUND} : {POWER GROUND CLOCK}}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni $kept_types} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 750 "Timing ECO: $changed_cells new, resized or moved cells and [expr {[dict size $affected] - $changed_cells}] neighbours; [dict size $changed_nets] nets to route, $destroyed of them lose their wires."
global_route -end_incremental

# HAND-OVER TO THE ROUTER
# The flow's own detailed route runs in a fresh session on this database. Within this session, the
# router stopped on pins whose access points a new neighbour had taken (DRT-1231), and a second
# detailed_route here left 903 violations.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
