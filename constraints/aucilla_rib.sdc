# MODE
# The flow reads this file without a mode and leaves scan_en and test_mode free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture}} {
  error "aucilla_rib.sdc: unknown mode $mode"
}
if {[info exists ::SIGNOFF_CORNER]} {
  set corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} else {
  set corner slow
}
set test_mode_on [expr {$mode in {shift capture}}]

# RING CLOCK
if {$test_mode_on} {
  set period 10000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]

# AXI CLOCK
# The divider's clock gate is the kit ICG in the fan-in of axi_clk_out. In test modes its test enable
# holds it open, so axi_clk then has the ring clock's edges.
set divider_gate {}
foreach cell [get_fanin -to [get_ports axi_clk_out] -flat -only_cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend divider_gate $cell
  }
}
if {[llength $divider_gate] != 1} {
  error "aucilla_rib.sdc: expected one clock gate ahead of axi_clk_out, found [llength $divider_gate]"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
if {$test_mode_on} {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 3} $divider_output
} else {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_output
}
create_generated_clock -name axi_clk_out -source $divider_output -master_clock axi_clk -divide_by 1 \
  [get_ports axi_clk_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
# Functional mode: scan shifting and the test clock-gate bypass are off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode: every scan flop takes its scan input and every clock gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
# Capture mode: flops take functional data while the test bypass keeps the divider's gate open.
if {$mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Flow view only: scan_en and test_mode change only between patterns at the 10 ns test clock, which
# the shift and capture modes time. Their paths get ten cycles of the capturing clock here, so the flow
# keeps their hold repair but does not buffer the scan enable trees for the ring clock's setup. The hold
# shift counts capture cycles too, because axi_clk flops capture at half the rate of the launching clk.
# The scan outputs carry data only while test_mode is 1, so they get the same ten cycles.
# With both corners in the flow's session, axi_clk takes the slow corner's latency at the fast corner
# too (about 240 ps too late on the first tree), so hold between clk and axi_clk is left to the sign-off
# modes, which time one corner at a time and have no such exception.
# The same holds for the AXI ports, which are timed against axi_clk_out.
if {$mode eq "flow"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]    ;# flow only: mixed corner latency
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]    ;# flow only: mixed corner latency
  set_false_path -hold -from [get_clocks axi_clk_out]                     ;# flow only: mixed corner latency
  set_false_path -hold -to [get_clocks axi_clk_out]                       ;# flow only: mixed corner latency
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]     ;# flow only: test clock rate
  set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}]  ;# flow only: test clock rate
  set_multicycle_path -setup 10 -to [get_ports scan_out]                  ;# flow only: test clock rate
  set_multicycle_path -hold -end 9 -to [get_ports scan_out]               ;# flow only: test clock rate
}

# PORT GROUPS
set element_inputs [get_ports elem_* -filter "direction == input"]
set element_outputs [get_ports elem_* -filter "direction == output"]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set other_inputs [get_ports {rst_n scan_en test_mode scan_in}]
set other_outputs [get_ports scan_out]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [list {*}$element_inputs {*}$axi_inputs {*}$other_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLOCK ARRIVALS
# Elements and the AXI master clock their flops 595 ps after our clk pin at SS. Before the tree our
# registers are taken at the planned 500 ps (200 ps trunk and 300 ps tile tree, an estimate). After it,
# the mean of our registers and the forwarded clock's arrival at its port are measured, the latter with
# the same measure that sign-off's sdc.tcl applies to registers. Both trees scale together between corners, so the 595 ps is scaled
# by a planned ratio of buffer delay to SS at the other corners (an estimate). A session with one corner
# takes every offset at that corner. The flow's session holds both, so setup offsets come from the slow
# corner and hold offsets from the fast one.
proc element_clock_at {corner} {
  switch -glob -- [string tolower $corner] {
    fast* - ff* - bc* { return [expr {0.6 * 595}] }
    typ* - tt* - tc* { return [expr {0.75 * 595}] }
  }
  return 595
}

proc forwarded_arrival_at {corner} {
  set vertex [lindex [[sta::get_port_pin [get_ports axi_clk_out]] vertices] 0]
  set arrivals [dict get [::clock_arrival::at_vertex $vertex rise 1] axi_clk_out]
  if {[dict exists $arrivals $corner]} {
    return [sta::time_sta_ui [dict get $arrivals $corner]]
  }
  return [sta::time_sta_ui [lindex $arrivals 1]]
}

set planned_arrival 500
set two_corners [catch {mean_clock_arrival clk} single_arrival]
if {$two_corners} {
  set offset_corners [dict create setup slow hold fast]
} else {
  set offset_corners [dict create setup $corner hold $corner]
}
dict for {check offset_corner} $offset_corners {
  set ring_arrival [mean_clock_arrival clk $offset_corner]
  set element_clock [element_clock_at $offset_corner]
  if {$ring_arrival == 0.0} {
    set planned [expr {$planned_arrival * $element_clock / 595.0}]
    dict set element_offset $check [expr {$element_clock - $planned}]
    dict set axi_offset $check [expr {$element_clock - $planned}]
  } else {
    # With two corners loaded, OpenSTA gives a generated clock the slow corner's latency at both, so
    # the fast arrival is the slow one scaled as our registers' mean scales.
    set forwarded [forwarded_arrival_at $offset_corner]
    if {$two_corners && $check eq "hold"} {
      set forwarded [expr {[forwarded_arrival_at slow] * $ring_arrival / [mean_clock_arrival clk slow]}]
    }
    dict set element_offset $check [expr {$element_clock - $ring_arrival}]
    dict set axi_offset $check [expr {$element_clock - $forwarded}]
  }
}

# PORT DELAYS
set outside [at_mean_arrival clk]

if {$test_mode_on} {
  # Test modes: every port gets the scan budget. The AXI master is clocked from axi_clk_out in every
  # mode, so the AXI ports count from the forwarded clock at its port, as in func; the others count
  # from the ring clock. Against the ring clock's mean, the AXI inputs missed hold by 119.4 ps at SS
  # (run flat-e1), because the AXI registers sit behind the divider's gate, later than the mean.
  set test_outside 3000
  set ring_inputs_test [list {*}$element_inputs {*}$other_inputs]
  set ring_outputs_test [list {*}$element_outputs {*}$other_outputs]
  set_input_delay {*}$outside -max $test_outside $ring_inputs_test
  set_input_delay {*}$outside -min 0 $ring_inputs_test
  set_output_delay {*}$outside -max $test_outside $ring_outputs_test
  set_output_delay {*}$outside -min 0 $ring_outputs_test
  set_input_delay -clock axi_clk_out -max $test_outside $axi_inputs
  set_input_delay -clock axi_clk_out -min 0 $axi_inputs
  set_output_delay -clock axi_clk_out -max $test_outside $axi_outputs
  set_output_delay -clock axi_clk_out -min 0 $axi_outputs
} else {
  # Element ports: the element launches and captures at its own clock, our registers sit at the mean.
  # An input therefore arrives the element offset later than the mean-based delay says, so the offset
  # is added to the input maximum. An output must hold until the element's edge, the offset after ours,
  # so the offset is subtracted from the output minimum. Both only tighten the 330 ps budget.
  set element_outside 330
  set_input_delay {*}$outside -max [expr {$element_outside + [dict get $element_offset setup]}] $element_inputs
  set_input_delay {*}$outside -min 0 $element_inputs
  set_output_delay {*}$outside -max $element_outside $element_outputs
  set_output_delay {*}$outside -min [expr {-[dict get $element_offset hold]}] $element_outputs

  set other_outside 330
  set_input_delay {*}$outside -max $other_outside $other_inputs
  set_input_delay {*}$outside -min 0 $other_inputs
  set_output_delay {*}$outside -max $other_outside $other_outputs
  set_output_delay {*}$outside -min 0 $other_outputs

  # AXI PORTS
  # The master's flops are clocked from axi_clk_out, 595 ps after our clk pin. Delays count from the
  # forwarded clock at its port, so the master's own tree (595 ps less that arrival) is added to the
  # input maximum and subtracted from the output minimum, as for the element ports.
  set axi_outside 940
  set_input_delay -clock axi_clk_out -max [expr {$axi_outside + [dict get $axi_offset setup]}] $axi_inputs
  set_input_delay -clock axi_clk_out -min 0 $axi_inputs
  set_output_delay -clock axi_clk_out -max $axi_outside $axi_outputs
  set_output_delay -clock axi_clk_out -min [expr {-[dict get $axi_offset hold]}] $axi_outputs
}
