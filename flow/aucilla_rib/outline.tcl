source [file join [file dirname [info script]] geometry.tcl]

# DIE AND CORE
# The core is the whole die less one row at the bottom and one at the top, so that the end channels,
# the spine and the edge strips all have rows, and no row's rail lies on the die's edge: there the grid
# puts no via on the rail, and in run top-r5 the bottom row's VSS rail was cut off (sign-off run
# top-s1, check grid: 285 pins).
set geometry [top_geometry]
set die_w [dict get $geometry die_w]
set die_h [dict get $geometry die_h]
set row_h [dict get $geometry row_h]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_h $die_w [expr {$die_h - $row_h}]]
puts [format "Top outline %.3f x %.3f um from a %.3f x %.3f um tile" $die_w $die_h \
  [dict get $geometry tile_w] [dict get $geometry tile_h]]
