set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# The bump array is centred on the die. Each bump column gets a VDD strap a quarter of the M9 pitch
# to its west and a VSS strap as far to its east, so every bump, of either rail, has its own rail
# within its pad. The bump pitch is a multiple of the M9 pitch, so this holds at every column.
set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_x0 [expr {($die_w - $bump_pitch * floor($die_w / $bump_pitch)) / 2.0}]
set bump_y0 [expr {($die_h - $bump_pitch * floor($die_h / $bump_pitch)) / 2.0}]

lassign $::env(TOP_M9_STRAP) m9_width m9_pitch
lassign $::env(TOP_M8_STRAP) m8_width m8_pitch
lassign $::env(TOP_M7_STRAP) m7_width m7_pitch
lassign $::env(TOP_M6_STRAP) m6_width m6_pitch
lassign $::env(TOP_M5_STRAP) m5_width m5_pitch

# First strap of a pair whose VDD centre lies at vdd_centre (modulo the pitch): the centre of whichever
# strap comes first, which pdngen takes as the offset, and which net that is.
proc first_strap {vdd_centre pitch} {
  set vdd [expr {fmod($vdd_centre + 2 * $pitch, $pitch)}]
  set vss [expr {fmod($vdd + $pitch / 2.0, $pitch)}]
  if {$vdd <= $vss} {
    return [list $vdd POWER]
  }
  return [list $vss GROUND]
}

# CORE GRID
# Rails and M5/M6 straps serve the spine, channels and edge strips. M7 to M9 run over the whole die.
define_pdn_grid -name top -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2.0 - $m5_width}] \
  -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2.0 - $m6_width}] \
  -pitch $m6_pitch -offset $::env(TOP_M6_OFFSET)
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset 0.300

lassign [first_strap [expr {$bump_y0 - $m8_pitch / 4.0}] $m8_pitch] m8_offset m8_first
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with $m8_first
lassign [first_strap [expr {$bump_x0 - $m9_pitch / 4.0}] $m9_pitch] m9_offset m9_first
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with $m9_first

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's spacing rules on V6 and V8 are wider than pdngen's default arrays, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# M7 straps over each tile are placed symmetrically about the tile's centre at the tile's own M5 pitch,
# so an R0 and an R180 copy see the same straps and the same vias onto their M6 supply pins.
set tile_master [[ord::get_db] findMaster rib_tile]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
lassign [first_strap [expr {$tile_w / 2.0}] $m7_pitch] tile_offset tile_first
# The core grid's M5 straps stop at the tile's halo. In y that halo is one row height short of the rows'
# halo (MACRO_ROWS_HALO_Y), so each strap runs past the outer rail of the first row beside a tile and
# takes its vias there. A halo equal to the rows' ended the straps on that rail, which then had no via
# over the whole tile column and was fed along M1 and M2 from the channels (sign-off run top-s11: 2.75%
# drop on VDD in the row above stop 2, against 1.9%).
lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) rows_halo_y
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set halo_y [expr {$rows_halo_y - $row_height}]
define_pdn_grid -name tile -macro -cells rib_tile -orient {R0 R180} -voltage_domains {CORE} \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $tile_offset -starts_with $tile_first
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
