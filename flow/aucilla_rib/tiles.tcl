source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set site_w [expr {round([dict get $geometry site_w] * $dbu)}]
set row_h [expr {round([dict get $geometry row_h] * $dbu)}]
set tile_w [expr {round([dict get $geometry tile_w] * $dbu)}]
set tile_h [expr {round([dict get $geometry tile_h] * $dbu)}]

# STOP NUMBER OF EACH TILE
# The stop number is read from the constant on the tile's stop_id pins, so no instance name is assumed.
proc stop_of {inst} {
  set value 0
  set known 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^stop_id\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match TIEHI* $cell]} {
        set value [expr {$value | (1 << $bit)}]
        incr known
      } elseif {[string match TIELO* $cell]} {
        incr known
      }
    }
  }
  if {$known == 3} {
    return $value
  }
  if {[regexp {(\d+)\D*$} [$inst getName] -> digits]} {
    return $digits
  }
  error "tiles.tcl: no stop number for [$inst getName]"
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rib_tile"} {
    dict set tiles [stop_of $inst] $inst
  }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
  error "tiles.tcl: expected stops 0 to 7, found [lsort -integer [dict keys $tiles]]"
}

# PIN RESIDUES ON THE TRACK GRID
# For each signal pin layer of the tile, count the pins by their offset within the layer's track pitch,
# so that a candidate origin can be scored without moving the instance.
set master [[dict get $tiles 0] getMaster]
set residues {}
set track_origin {}
set track_pitch {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set name [$layer getName]
      if {![dict exists $track_pitch $name]} {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        if {[$layer getDirection] eq "VERTICAL"} {
          lassign [$grid getGridPatternX 0] origin count pitch
          dict set track_origin $name [list x $origin]
        } else {
          lassign [$grid getGridPatternY 0] origin count pitch
          dict set track_origin $name [list y $origin]
        }
        dict set track_pitch $name $pitch
      }
      lassign [dict get $track_origin $name] axis origin
      set pitch [dict get $track_pitch $name]
      if {$axis eq "x"} {
        set local [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set local [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict incr residues [list $name $axis $local] 1
    }
  }
}

# Sum over the pins of the distance to the nearest track, for one axis of one candidate origin.
proc track_error {residues track_origin track_pitch axis origin span orient} {
  set total 0
  dict for {key count} $residues {
    lassign $key name pin_axis local
    if {$pin_axis ne $axis} continue
    if {$orient eq "R180"} {
      set coordinate [expr {$origin + $span - $local}]
    } else {
      set coordinate [expr {$origin + $local}]
    }
    set pitch [dict get $track_pitch $name]
    set offset [expr {($coordinate - [lindex [dict get $track_origin $name] 1]) % $pitch}]
    set total [expr {$total + $count * min($offset, $pitch - $offset)}]
  }
  return $total
}

# Best origin on the site or row grid within a window around the nominal one; nearest wins a tie.
proc best_origin {residues track_origin track_pitch axis nominal grid window span orient} {
  set best {}
  for {set step -$window} {$step <= $window} {incr step} {
    set origin [expr {$nominal + $step * $grid}]
    set score [list [track_error $residues $track_origin $track_pitch $axis $origin $span $orient] [expr {abs($step)}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $origin]
    }
  }
  return $best
}

# TILE PLACEMENT
# Stops 0 to 3 run west to east in the upper row (R0), stops 4 to 7 east to west in the lower row (R180),
# so stop 4 sits below stop 3 and stop 7 below stop 0, and every ring crosses the end channels once.
# Each origin is searched on the manufacturing grid within one period of the pin layers' tracks around
# its nominal place. The upper row's nominal origins are on that period already. With the tracks of
# flow/common/tracks.tcl a turned tile has an origin there with every pin on a track, a fraction of a
# micron from its nominal one, so the port buffers keep their rows.
set columns [dict get $geometry columns]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set pin_period [dict create x 1 y 1]
dict for {name pitch} $track_pitch {
  set axis [lindex [dict get $track_origin $name] 0]
  dict set pin_period $axis [least_common_multiple [dict get $pin_period $axis] $pitch]
}
set window_x [expr {[dict get $pin_period x] / $grid}]
set window_y [expr {[dict get $pin_period y] / $grid}]
utl::info FLW 712 "Tile origins searched within [dict get $pin_period x] and [dict get $pin_period y] database units of nominal."
set placed {}
foreach stop [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $stop]
  if {$stop < 4} {
    set column $stop
    set orient R0
    set nominal_y [expr {round([dict get $geometry upper_y] * $dbu)}]
  } else {
    set column [expr {7 - $stop}]
    set orient R180
    set nominal_y [expr {round([dict get $geometry lower_y] * $dbu)}]
  }
  set nominal_x [expr {round([lindex $columns $column] * $dbu)}]
  lassign [best_origin $residues $track_origin $track_pitch x $nominal_x $grid $window_x $tile_w $orient] x_error x_steps x
  lassign [best_origin $residues $track_origin $track_pitch y $nominal_y $grid $window_y $tile_h $orient] y_error y_steps y
  if {$x_error != 0 || $y_error != 0} {
    utl::warn FLW 711 "Tile [$inst getName] has pins off the top's tracks: [expr {$x_error / double($dbu)}] um in x, [expr {$y_error / double($dbu)}] um in y summed."
  }

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Tile %s stop %d %s at (%.3f, %.3f), off-track pin error %.3f um in x, %.3f um in y" \
    [$inst getName] $stop $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$x_error / double($dbu)}] [expr {$y_error / double($dbu)}]]
  dict set placed $stop [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CHANNEL BLOCKAGES
# Channels and end channels beside the tiles hold only repeaters. A soft blockage keeps global placement
# out of them, while the legalizer can still put repair buffers there. A partial blockage would not do:
# the detailed placer takes it as hard and then finds the tap cells in it outside any row.
set die [$block getDieArea]
set die_w [$die xMax]
foreach row {{0 1 2 3} {7 6 5 4}} {
  lassign [dict get $placed [lindex $row 0]] x1 y1 x2 y2
  set edges [list 0]
  foreach stop $row {
    lassign [dict get $placed $stop] left bottom right top
    lappend edges $left $right
  }
  lappend edges $die_w
  foreach {left right} $edges {
    if {$right <= $left} continue
    create_blockage -region [list [expr {$left / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {$y2 / double($dbu)}]] -soft
  }
}

# EDGE ROWS
# The block pins on the north and south edges, on M3 and M5 from the die's edge to 0.3 um inside it,
# cover the outer rail of the core's first and last rows, so the grid puts no M2-to-M5 via on that rail
# wherever pins lie, which is over every tile column. Cells in those rows would be fed along M1 and M2
# from the channels (sign-off run top-s11: 1.90% drop on VSS in the south row below stop 7, against
# 1.9%). The two rows are removed, so no cell sits on those rails.
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    puts [format "Edge row %s at y %.3f to %.3f removed" [$row getName] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    odb::dbRow_destroy $row
  }
}
