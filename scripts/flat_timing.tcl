# NETLISTS
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $::env(FLAT_TOP)

puts "FLAT estimate $::env(FLAT_ESTIMATE)"
set copies [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
puts "FLAT copies [llength $copies]"

# PARASITICS
# Each copy of the block takes the block's own SPEF under its instance path.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
  }
}
# A driver whose net has no load needs no parasitics, such as an input that only the block's
# other modes use, so only loaded nets are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing.tcl: report_parasitic_annotation gave no count"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} break
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set driver [get_ports $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set driver [get_pins $name]
  } else {
    error "flat_timing.tcl: unknown unannotated driver $name"
  }
  set loads [lsearch -all -inline -not -exact [lmap pin [get_fanout -from $driver -pin_levels 1 -flat] { get_full_name $pin }] $name]
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set listing [open $::env(FLAT_OUT)/unannotated.txt w]
puts $listing [join $unannotated "\n"]
close $listing
puts "FLAT unannotated [llength $unannotated]"
puts "FLAT unloaded_drivers $unloaded"
puts "FLAT partially_annotated $partial"

# CONSTRAINTS
# The SDC reads SIGNOFF_MODE and SIGNOFF_CORNER from the environment, so one session times one mode at one corner.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# SLACK
foreach {check side} {setup max hold min} {
  puts "FLAT ${check}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]"
  puts "FLAT ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]"
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $::env(FLAT_OUT)/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $::env(FLAT_OUT)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(FLAT_OUT)/electrical.rpt

# CLOCK PINS
# Every flop's clock pin with its clocks and its early and late arrival from the clk port, and
# whether the flop sits on an element port.
set registers [all_registers -edge_triggered -clock_pins]
set element_flops {}
set element_inputs [get_ports elem_* -filter "direction == input"]
set element_outputs [get_ports elem_* -filter "direction == output"]
foreach cell [get_fanout -from $element_inputs -endpoints_only -only_cells -flat] {
  dict set element_flops [get_full_name $cell] 1
}
foreach cell [get_fanin -to $element_outputs -startpoints_only -only_cells -flat] {
  dict set element_flops [get_full_name $cell] 1
}
set clock_port [sta::get_port_pin [get_ports clk]]
puts "FLAT clock_port_early [get_property $clock_port arrival_min_rise]"
puts "FLAT clock_port_late [get_property $clock_port arrival_max_rise]"
set unclocked 0
set table [open $::env(FLAT_OUT)/clock_pins.tsv w]
puts $table "pin\tcell\tclocks\tearly_ps\tlate_ps\telement_port"
foreach pin $registers {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set instance [get_cells -of_objects $pin]
  set element [dict exists $element_flops [get_full_name $instance]]
  puts $table [join [list [get_full_name $pin] [get_property $instance ref_name] [join $clocks ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $element] \t]
}
close $table
puts "FLAT flops [llength $registers]"
puts "FLAT unclocked_flops $unclocked"
puts "FLAT element_flops [dict size $element_flops]"
puts "FLAT done 1"
