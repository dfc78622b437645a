set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_depth 0.3

# ELEMENT PORTS
# Each element port goes straight to its tile's outer edge, so it is placed on the block edge right above
# or below that tile pin, on the pin's own layer. Upper-row tiles face north, lower-row tiles south.
set element_pins 0
# place_pin reports every pin it centres on a track, one line each.
suppress_message PPL 70
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "rib_tile"} continue
    if {![string match elem_* [[$iterm getMTerm] getName]]} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [$iterm getAvgXY] found x y
    set width [expr {[$shape getDX] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
      set edge_y [expr {[$die yMax] / double($dbu)}]
    } else {
      set edge_y [expr {[$die yMin] / double($dbu)}]
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$x / double($dbu)}] $edge_y] \
      -pin_size [list $width $pin_depth] -force_to_die_boundary
    incr element_pins
    break
  }
}
unsuppress_message PPL 70
puts "Placed $element_pins element port pins above and below their tiles"

# WEST EDGE AT THE SPINE
# The spine lies between the lower row's top and the upper row's bottom. The clock enters at its
# centre line, so the trunk runs straight east along the spine.
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rib_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set spine_low [expr {$spine_low / double($dbu)}]
set spine_high [expr {$spine_high / double($dbu)}]
set spine_centre [expr {($spine_low + $spine_high) / 2.0}]
# The clk pin is three M6 widths tall: an even multiple of the minimum width breaks the kit's rule
# M6.W.3 (sign-off run top-s2, DRC, at the pin's two ends).
place_pin -pin_name clk -layer M6 -location [list 0 $spine_centre] -pin_size {0.3 0.096} -force_to_die_boundary

set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend west [$bterm getName]
  }
}
set margin 1.0
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr {$spine_low + $margin}] \
  [expr {$spine_high - $margin}]]
# The pins are placed before the power grid, so the stretches of the west edge under the top's M6
# straps are left out (both layers): in run top-r5 the M6 pin s_axi_awaddr[7] lay on a VSS strap,
# the detailed route's last violation. The straps' centres follow flow/aucilla_rib/pdn.tcl.
lassign $::env(TOP_M6_STRAP) m6_width m6_pitch
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_clearance [expr {$m6_width / 2.0 + 0.25}]
set excluded {}
for {set centre [expr {$core_low + $::env(TOP_M6_OFFSET)}]} {$centre < $spine_high + $m6_pitch} \
    {set centre [expr {$centre + $m6_pitch / 2.0}]} {
  set low [expr {max($spine_low, $centre - $strap_clearance)}]
  set high [expr {min($spine_high, $centre + $strap_clearance)}]
  if {$high > $low} {
    lappend excluded -exclude [format "left:%.3f-%.3f" $low $high]
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks {*}$excluded
puts "Left [expr {[llength $excluded] / 2}] stretches under M6 straps out of the west edge"
puts "Placed [llength $west] pins on the west edge between y = $spine_low and $spine_high um"

# Every pin is fixed and the region constraint is dropped, so the flow's own pin placement finds
# nothing to do. With the constraint kept, place_pins aborts on a design whose pins are all fixed.
clear_io_pin_constraints
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
