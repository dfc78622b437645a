# Footprint check for a threshold-voltage swap (flow/common/eco_vt_swap.tcl): a master may take the
# place of another on a routed database only with the same size, the same pins with the same shapes,
# and the same obstructions on routing and cut layers. The threshold-voltage layers are the
# difference between the two, so they are not compared. Stops with an error otherwise.
# Refusal case: tests/cases/vt_twin_mismatch.tcl (make vt-twin-fails).

proc vt_twin_shapes {boxes} {
  set shapes {}
  foreach box $boxes {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc check_same_footprint {master other_master} {
  set name [$master getName]
  set other [$other_master getName]
  if {[$master getWidth] != [$other_master getWidth] || [$master getHeight] != [$other_master getHeight]} {
    utl::error FLW 761 "VT swap: $name and $other differ in size"
  }
  if {[llength [$master getMTerms]] != [llength [$other_master getMTerms]]} {
    utl::error FLW 762 "VT swap: $name and $other differ in their pins"
  }
  foreach mterm [$master getMTerms] {
    set other_mterm [$other_master findMTerm [$mterm getName]]
    if {$other_mterm eq "NULL"} {
      utl::error FLW 762 "VT swap: $other has no pin [$mterm getName]"
    }
    set shapes [vt_twin_shapes [join [lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
    set other_shapes [vt_twin_shapes [join [lmap mpin [$other_mterm getMPins] { $mpin getGeometry }]]]
    if {$shapes ne $other_shapes} {
      utl::error FLW 763 "VT swap: pin [$mterm getName] differs between $name and $other"
    }
  }
  if {[vt_twin_shapes [$master getObstructions]] ne [vt_twin_shapes [$other_master getObstructions]]} {
    utl::error FLW 764 "VT swap: obstructions differ between $name and $other"
  }
}
