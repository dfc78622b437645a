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
  error "rib_tile.sdc: unknown mode $mode"
}

# RING CLOCK
if {$mode in {shift capture}} {
  set period 10000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
# Only scan_en is held, because test_mode has no load inside the tile.
if {$mode in {func capture}} {
  set_case_analysis 0 [get_ports scan_en]    ;# func and capture: flops take functional data, gates follow their enables
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]    ;# shift: flops take the scan input and clock gates are open
}

# PORT GROUPS
set ring_inputs [get_ports {cw_in* ccw_in*}]
set ring_outputs [get_ports {cw_out* ccw_out*}]
set element_inputs [get_ports elem_* -filter "direction == input"]
set element_outputs [get_ports elem_* -filter "direction == output"]
set inner_inputs [get_ports {spine_* stop_id} -filter "direction == input"]
set reset_input [get_ports rst_n]
set inner_outputs [get_ports spine_* -filter "direction == output"]
set test_inputs [get_ports {scan_en test_mode scan_in}]
set test_outputs [get_ports scan_out]

# DRIVERS AND LOADS
# The timing views are written without driving cells, because the clock port's driver would be counted into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [list {*}$ring_inputs {*}$element_inputs {*}$inner_inputs {*}$reset_input {*}$test_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RING PORTS
# A ring segment is sender register and on-ramp mux (330 ps, of which the mux select's fanout
# to the 151 bits takes about 100), channel or row turnaround wire with repeaters (450 ps),
# then receiver input buffer to ring register (163 ps). The sender's outputs hold for 50 ps after
# the mean register clock, and the receiver takes the same 50 ps as its minimum input delay (the
# wire between two tiles of a row adds under 1 ps at FF). With 35 ps, the clock's 5% derates on
# the unshared clock paths from the reference register and to the ring register (22 ps at FF), and
# the ring registers' clock 25 ps after the reference's at FF, put three hold buffers on each ring
# input, which took 63 ps of the receiver's 163 at SS and missed
# setup by 7.2 ps (runs tile-v5 and tile-t4). On routed tiles the outputs held 53 to 62 ps at FF and
# the inputs needed 48 without a hold buffer (run tile-q1), so 50 ps serves both (runs/tile_route.rst).
set ring_sender 330
set ring_hold 50
set ring_wire 450
set ring_receiver [expr {943 - $ring_sender - $ring_wire}]
set_input_delay {*}$outside -max [expr {$ring_sender + $ring_wire}] $ring_inputs
# The flow alone repairs ring-input hold against 12 ps more before its parasitics are extracted:
# after detailed routing and extraction, sign-off read those inputs 11.6 ps worse than the flow's
# 6 ps margin at global route (runs tile-r3, tile-s2: -5.6 ps at SS on 49 ring inputs). The timing
# ECO on the routed tile sets parasitics_extracted and repairs against the budget itself, as do
# sign-off modes and the timing views.
set ring_hold_flow_margin 12
if {$mode eq "flow" && !([info exists ::abstract_view] && $::abstract_view) &&
    !([info exists ::parasitics_extracted] && $::parasitics_extracted)} {
  set_input_delay {*}$outside -min [expr {$ring_hold - $ring_hold_flow_margin}] $ring_inputs
} else {
  set_input_delay {*}$outside -min $ring_hold $ring_inputs
}
set_output_delay {*}$outside -max [expr {$ring_wire + $ring_receiver}] $ring_outputs
set_output_delay {*}$outside -min [expr {-$ring_hold}] $ring_outputs

# ELEMENT PORTS
# Elements are clocked at 595 ps from the block pin, the tile pin at about 200 ps (trunk budget), so
# the difference to this tile's mean register arrival is added to the input maximum and the output minimum.
# At the typical and fast corners both clocks are scaled by a planned ratio of buffer delay to SS (an
# estimate, as in the top's constraints). With both corners loaded, as in the flow, the slow corner is taken.
set element_outside 330
if {[info exists ::SIGNOFF_CORNER]} {
  set corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} else {
  set corner slow
}
if {[catch {mean_clock_arrival clk} tile_arrival]} {
  set tile_arrival [mean_clock_arrival clk slow]
  set corner slow
}
switch -glob -- [string tolower $corner] {
  fast* - ff* - bc* { set clock_scale 0.6 }
  typ* - tt* - tc* { set clock_scale 0.75 }
  default { set clock_scale 1.0 }
}
set element_clock [expr {595 * $clock_scale}]
set trunk_budget [expr {200 * $clock_scale}]
if {$tile_arrival == 0.0} {
  set tile_arrival [expr {300 * $clock_scale}]
}
set element_offset [expr {$element_clock - $trunk_budget - $tile_arrival}]
# The top's tree clocks each tile pin so that the tile's registers meet the top's own registers: the
# top read 172.9 ps at the tile pins at SS where 200 ps were planned. An element input therefore
# reaches the tile pin later than the planned offset says, by that difference (27.1 ps), by the top's
# input buffer and wire to the tile pin (24.4 ps), and by the 5% late derate on the top's clock path
# to its reference register, 194 ps longer than the tile's (9.7 ps): 61 ps at SS, scaled at TT and FF
# as the clocks are. The top's elem_rx_ready paths missed setup by 7 to 14 ps at the tile pins with
# the tile built without this share (run top-r12, after the tree). The outputs' minimum keeps the
# planned offset: their hold is timed at the top and flat with the measured clocks.
set element_top_share [expr {61 * $clock_scale}]
set_input_delay {*}$outside -max [expr {$element_outside + $element_offset + $element_top_share}] $element_inputs
set_input_delay {*}$outside -min 0 $element_inputs
set_output_delay {*}$outside -max $element_outside $element_outputs
set_output_delay {*}$outside -min [expr {-$element_offset}] $element_outputs

# SPINE AND STOP NUMBER
# Registered on both sides: 250 ps inside the tile, the rest for the top's wire to the spine centre.
set spine_tile 250
set spine_top [expr {943 - $spine_tile}]
# The flow alone times spine inputs 15 ps tighter: sign-off read -12.3 ps at SS on spine_cmd_credit
# into a port register clocked 64 ps before the tile's mean, after the flow's repair (run tile-r4).
set spine_flow_margin 15
if {$mode eq "flow" && !([info exists ::abstract_view] && $::abstract_view)} {
  set_input_delay {*}$outside -max [expr {$spine_top + $spine_flow_margin}] $inner_inputs
} else {
  set_input_delay {*}$outside -max $spine_top $inner_inputs
}
set_input_delay {*}$outside -min 20 $inner_inputs
set_output_delay {*}$outside -max $spine_top $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# RESET
# The top's last reset stage sits in the spine beside the tile, and the tile gates its port
# registers with rst_n directly, so the tile takes the larger share.
set reset_top 450
set_input_delay {*}$outside -max $reset_top $reset_input
set_input_delay {*}$outside -min 20 $reset_input

# TEST PORTS
# A fifth of the period is left outside: 2 ns in shift and capture, and 189 ps in the flow's
# view, where scan_en is still timed to every flop so that its tree is built at the ring period.
set test_outside [expr {0.2 * $period}]
set_input_delay {*}$outside -max $test_outside $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_outside $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
