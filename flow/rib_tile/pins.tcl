set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_low [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
set core_high [list [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# Centre lines of the VDD and VSS strap pairs as pdn.tcl draws them. Pins on M5 and M6 keep clear
# of these lines, so that their wires run straight into the core on their own layer.
proc strap_centres {low high band pitch} {
  set first [expr {$low + fmod($high - $low - $band, $pitch) / 2.0 + $band / 2.0}]
  set centres {}
  for {set centre $first} {$centre + $band / 2.0 <= $high + 1e-6} {set centre [expr {$centre + $pitch}]} {
    lappend centres $centre
  }
  return $centres
}

# Track positions on one layer between two coordinates, every step-th track, clear of straps.
proc pin_slots {layer from to step straps clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$grid eq "NULL"} {
    error "pins: no tracks on $layer"
  }
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set slots {}
  set count 0
  foreach position $positions {
    set value [expr {double($position) / $dbu}]
    if {$value < $from || $value > $to} {
      continue
    }
    if {$count % $step != 0} {
      incr count
      continue
    }
    incr count
    set free 1
    foreach centre $straps {
      if {abs($value - $centre) < $clearance} {
        set free 0
      }
    }
    if {$free} {
      lappend slots [list $value $layer]
    }
  }
  return $slots
}

proc pin_size {layer along_x} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set length [expr {max(0.3, [$tech_layer getArea] / $width)}]
  if {$along_x} {
    return [list $length $width]
  }
  return [list $width $length]
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Bit b of a W-bit bus sorts at (b + 0.5) / W, so every bus spreads over the whole edge.
proc spread_order {names} {
  set widths {}
  foreach name $names {
    regsub {\[[0-9]+\]$} $name {} bus
    dict incr widths $bus
  }
  set keyed {}
  foreach name $names {
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
    regsub {\[[0-9]+\]$} $name {} bus
    lappend keyed [list [expr {($bit + 0.5) / [dict get $widths $bus]}] $name]
  }
  return [lmap item [lsort -real -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $item 1}]
}

# Spread pins evenly over a sorted slot list along a short edge.
proc place_on_short_edge {names slots y} {
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    error "pins: $count pins for $available slots at y = $y"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $available / $count)}]] x layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [pin_size $layer 0] -force_to_die_boundary
    incr index
  }
}

lassign $::env(TILE_M5_STRAP) m5_width m5_spacing m5_pitch
lassign $::env(TILE_M6_STRAP) m6_width m6_spacing m6_pitch
set m5_band [expr {2.0 * $m5_width + $m5_spacing}]
set m6_band [expr {2.0 * $m6_width + $m6_spacing}]
set m5_straps [strap_centres [lindex $core_low 0] [lindex $core_high 0] $m5_band $m5_pitch]
set m6_straps [strap_centres [lindex $core_low 1] [lindex $core_high 1] $m6_band $m6_pitch]
set m5_clearance [expr {$m5_band / 2.0 + 0.2}]
set m6_clearance [expr {$m6_band / 2.0 + 0.2}]
set corner_keepout 2.0

# RING PINS
# Each out pin on one long edge faces its in pin on the other at the same height, bit-major
# with the four rings side by side, from the inner (south) edge up to at most half the height.
set ring_slots [concat \
  [pin_slots M4 $corner_keepout [expr {$die_height / 2.0}] 3 {} 0] \
  [pin_slots M6 $corner_keepout [expr {$die_height / 2.0}] 3 $m6_straps $m6_clearance]]
set ring_slots [lsort -real -index 0 $ring_slots]
set pairs {}
for {set bit 0} {$bit < [llength [port_bits cw_in0*]]} {incr bit} {
  lappend pairs [list "cw_out0\[$bit\]" "cw_in0\[$bit\]"]
  lappend pairs [list "cw_out1\[$bit\]" "cw_in1\[$bit\]"]
  lappend pairs [list "ccw_in0\[$bit\]" "ccw_out0\[$bit\]"]
  lappend pairs [list "ccw_in1\[$bit\]" "ccw_out1\[$bit\]"]
}
if {[llength $pairs] > [llength $ring_slots]} {
  error "pins: [llength $pairs] ring pin pairs for [llength $ring_slots] slots in the inner half"
}
set index 0
foreach pair $pairs {
  lassign [lindex $ring_slots $index] y layer
  lassign $pair east west
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -pin_size [pin_size $layer 1] -force_to_die_boundary
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size [pin_size $layer 1] -force_to_die_boundary
  incr index
}
utl::info FLW 701 "Ring pins: [llength $pairs] pairs from y = [lindex [lindex $ring_slots 0] 0] to [lindex [lindex $ring_slots [expr {$index - 1}]] 0] um."

# ELEMENT PINS ON THE OUTER EDGE
set low_x $corner_keepout
set high_x [expr {$die_width - $corner_keepout}]
set outer_slots [lsort -real -index 0 [concat \
  [pin_slots M3 $low_x $high_x 3 {} 0] \
  [pin_slots M5 $low_x $high_x 3 $m5_straps $m5_clearance]]]
place_on_short_edge [spread_order [port_bits elem_*]] $outer_slots $die_height

# CLOCK AND SPINE PINS ON THE INNER EDGE
# The clock takes the M5 track nearest the centre, and the other pins spread on both sides of it.
set centre [expr {$die_width / 2.0}]
set clock_slots [lsort -real -index 2 [lmap slot [pin_slots M5 $low_x $high_x 1 $m5_straps $m5_clearance] {
  list {*}$slot [expr {abs([lindex $slot 0] - $centre)}]
}]]
lassign [lindex $clock_slots 0] clock_x
# The lower row turns the tile 180 degrees, and its width is not a multiple of the M5 pitch, so there
# the pin lies off the top's tracks. Three pitches wide, it always spans one of them (a pin of minimum
# width had no access point in two lower tiles, DRT-0073).
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set m5_pitch_um [expr {double([lindex [$m5_grid getGridPatternX 0] end]) / $dbu}]
lassign [pin_size M5 0] clock_width clock_length
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] \
  -pin_size [list [expr {$clock_width + 2 * $m5_pitch_um}] $clock_length] -force_to_die_boundary
set inner_names {}
foreach pattern {spine_* rst_n stop_id* scan_* test_mode} {
  lappend inner_names {*}[port_bits $pattern]
}
set inner_slots {}
foreach slot [lsort -real -index 0 [concat \
  [pin_slots M3 $low_x $high_x 3 {} 0] \
  [pin_slots M5 $low_x $high_x 3 $m5_straps $m5_clearance]]] {
  if {abs([lindex $slot 0] - $clock_x) > 0.5} {
    lappend inner_slots $slot
  }
}
place_on_short_edge [spread_order $inner_names] $inner_slots 0

# Every signal port must have been placed by the rules above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 702 "Port [$bterm getName] has no pin rule."
  }
}
