# ROOT DELAY
# The tree alone reaches the registers in about 240 ps at SS. Buffers are added at the clock
# port until the mean arrival reaches TILE_CLOCK_MEAN, so that the element-port registers sit
# nearer the elements' 595 ps and their hold offset shrinks.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set delay_location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
set delay_buffers 0
while {$delay_buffers < 8 && [mean_clock_arrival clk slow] < $::env(TILE_CLOCK_MEAN)} {
  incr delay_buffers
  insert_buffer -net clk -buffer_cell BUFx4_ASAP7_75t_L -location $delay_location -buffer_name clock_delay_$delay_buffers
}

# SCAN ORDER ON THE BUILT TREE
source $::env(SCAN_REORDER_TCL)

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again, so port delays count from the mean register arrival.
source $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIR
# About half the scan links need a hold buffer once the tree is built, and with the ring and
# element ports that is more than the stock limit of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# INSERTION DELAY AT SS
# Each register's latency is taken midway between its early and late arrival, as the port budgets take it.
# Scan lockup latches are listed apart, because they open on the low phase.
set arrivals {}
set element_arrivals {}
set element_pins {}
foreach cell [get_fanout -from [get_ports elem_* -filter "direction == input"] -endpoints_only -only_cells] {
  dict set element_pins [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports elem_* -filter "direction == output"] -startpoints_only -only_cells] {
  dict set element_pins [get_full_name $cell] 1
}
set latch_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set arrival [expr {[dict get $corners slow] * 1e12}]
  if {[string match DLL* [get_property [$pin instance] ref_name]]} {
    lappend latch_arrivals $arrival
    continue
  }
  lappend arrivals $arrival
  if {[dict exists $element_pins [get_full_name [$pin instance]]]} {
    lappend element_arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set element_mean [expr {[tcl::mathop::+ {*}$element_arrivals] / [llength $element_arrivals]}]
set minimum [tcl::mathfunc::min {*}$arrivals]
set maximum [tcl::mathfunc::max {*}$arrivals]

# CELLS AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set added {clkbuf 0 clkload 0 clock 0 hold 0 rebuffer 0 split 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
  if {[regexp {^([a-z]+)} [$inst getName] -> prefix] && [dict exists $added $prefix]} {
    dict incr added $prefix
  }
}

# REPORT
set lines {}
lappend lines [format "%-32s %d" "flops on the tree" [llength $arrivals]]
lappend lines [format "%-32s %.1f ps" "insertion minimum (slow)" $minimum]
lappend lines [format "%-32s %.1f ps" "insertion mean (slow)" $mean]
lappend lines [format "%-32s %.1f ps" "insertion maximum (slow)" $maximum]
lappend lines [format "%-32s %.1f ps" "skew (slow)" [expr {$maximum - $minimum}]]
lappend lines [format "%-32s %d, mean %.1f ps" "element port flops" [llength $element_arrivals] $element_mean]
lappend lines [format "%-32s %d, %.1f to %.1f ps" "lockup latches" [llength $latch_arrivals] [tcl::mathfunc::min {*}$latch_arrivals] [tcl::mathfunc::max {*}$latch_arrivals]]
lappend lines [format "%-32s %d" "cells (without taps)" $cells]
dict for {prefix count} $added {
  lappend lines [format "%-32s %d" "cells named $prefix*" $count]
}
lappend lines [format "%-32s %.1f um2" "cell area" $cell_area]
lappend lines [format "%-32s %.1f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
lappend lines [format "%-32s %.1f ps" "setup WNS (slow)" [sta::worst_slack -max -scene slow]]
lappend lines [format "%-32s %.1f ps" "setup TNS (slow)" [sta::total_negative_slack -max -scene slow]]
lappend lines [format "%-32s %.1f ps" "hold WNS (fast)" [sta::worst_slack -min -scene fast]]
lappend lines [format "%-32s %.1f ps" "hold TNS (fast)" [sta::total_negative_slack -min -scene fast]]
set stream [open $::env(WORK_HOME)/cts_report.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

report_clock_skew -scenes slow > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/4_cts_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
