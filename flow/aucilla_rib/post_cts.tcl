# BALANCE TO THE TILES
# The top's registers are brought to the tiles' mean register arrival at SS: the tile clock pins'
# arrival plus the view's own insertion, midway between its early and late clock tree paths. A buffer
# goes in at the head of each column's delay chain, which the column's registers and clock gates share.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc tile_view_insertion {} {
  set stream [open $::env(TOP_TILE_LIB_SLOW)]
  set text [read $stream]
  close $stream
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 740 "Clock balance: no $side clock tree path in $::env(TOP_TILE_LIB_SLOW)."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc tile_register_mean {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rib_tile"} {
      set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
      lappend pins [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow] * 1e12}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [tile_view_insertion]}]
}

set added 0
while {$added < 12 && [mean_clock_arrival clk slow] < [tile_register_mean] - 12.0} {
  foreach column {0 1 2 3} {
    set head [get_pins clock_delay_${column}_0/A]
    lassign [[[ord::get_db_block] findInst clock_delay_${column}_0] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -load_pins $head -buffer_cell $::env(TOP_CLOCK_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_${column}_$added -net_name clock_balance_${column}_$added
  }
  incr added
  estimate_parasitics -placement
}
utl::info FLW 741 [format "Clock balance: %d buffers a column, top registers at %.1f ps, tile registers at %.1f ps (SS)." \
  $added [mean_clock_arrival clk slow] [tile_register_mean]]

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with clock_tree_built set, so port delays count from the mean register
# arrival and the element and AXI offsets use the measured arrivals.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
# Element and AXI outputs hold until the elements' and the master's edges, 595 ps after the clk pin,
# so each of them takes hold buffers, more than the stock limit of a fifth of the instances.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
# Arrivals at SS from the clk pin: the top's own registers, and the tile clock pins, behind which the
# tile's view adds its own insertion.
set block [ord::get_db_block]
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend arrivals [expr {[dict get $corners slow] * 1e12}]
}
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rib_tile"} {
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]
    lappend tile_pins [format "%s %.1f ps" [$inst getName] [expr {$arrival * 1e12}]]
  }
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set lines {}
lappend lines [format "%-32s %d" "top registers on clk" [llength $arrivals]]
lappend lines [format "%-32s %.1f / %.1f / %.1f ps" "insertion min / mean / max (slow)" \
  [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::max {*}$arrivals]]
foreach line [lsort $tile_pins] {
  lappend lines [format "%-32s %s" "tile clock pin" $line]
}
lappend lines [format "%-32s %d" "hold buffers" $hold_buffers]
lappend lines [format "%-32s %.1f ps" "setup WNS (slow)" [sta::worst_slack -max -scene slow]]
lappend lines [format "%-32s %.1f ps" "setup TNS (slow)" [sta::total_negative_slack -max -scene slow]]
lappend lines [format "%-32s %.1f ps" "hold WNS (fast)" [sta::worst_slack -min -scene fast]]
lappend lines [format "%-32s %.1f ps" "hold TNS (fast)" [sta::total_negative_slack -min -scene fast]]
set stream [open $::env(WORK_HOME)/cts_report.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/4_cts_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
