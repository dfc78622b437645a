# ROUTING TRACKS FOR BOTH LEVELS
# The platform's track script, read at run time, with the preferred-direction offset of M5 and M6
# changed. The tile's ring pins lie on M4 and M6 tracks and its edge pins on M3 and M5 tracks. A
# tile turned by 180 degrees maps a track at offset o to -o, so the turned pins land on the top's
# tracks only where, for each pair of pin layers on one axis, 2 * o1 and 2 * o2 agree modulo the
# greatest common divisor of the two pitches. The kit's offsets break that on both axes:
#   y: M4 at 0.012 (pitch 0.048) and M6 at 0.016 (pitch 0.064): 24 against 32 nm modulo 16 nm;
#   x: M3 at 0.009 (pitch 0.036) and M5 at 0.012 (pitch 0.048): 18 against 24 nm modulo 12 nm.
# M6 at 0.012 and M5 at 0.009 satisfy it, so one origin puts every turned pin on a track
# (flow/aucilla_rib/tiles.tcl searches it). Tile and top use this same script.
set tracks_source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
if {![file exists $tracks_source]} {
  error "tracks: no platform track script at $tracks_source"
}
set tracks_override {M5 {x_offset 0.009} M6 {y_offset 0.012}}
set fh [open $tracks_source]
set changed {}
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> layer options]} {
    set options [dict create {*}$options]
    if {[dict exists $tracks_override $layer]} {
      lassign [dict get $tracks_override $layer] key value
      if {![dict exists $options -$key]} {
        error "tracks: the platform's $layer line has no -$key"
      }
      dict set options -$key $value
      lappend changed $layer
    }
    make_tracks $layer {*}$options
  } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
    error "tracks: unread line in $tracks_source: $line"
  }
}
close $fh
if {[lsort -unique $changed] ne {M5 M6}} {
  error "tracks: expected to change M5 and M6, changed [lsort -unique $changed]"
}
utl::info FLW 720 "Tracks: platform offsets with M5 x at 0.009 and M6 y at 0.012."
