set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, nearly three times M5, as in the tile.
set_wire_rc -clock -layer M5

if {[[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)] eq "NULL"} {
  utl::error FLW 730 "Clock trunk: no master $::env(TOP_CLOCK_BUFFER)."
}

# Clock buffer at (x, y) in um, driven by input_net; returns the net that it drives.
proc clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# TAPS
# One tap per tile column, at the spine's centre line below the upper tile's clock pin, which is the
# centre of its inner edge. The tap drives that tile, the lower tile under it and the top's own
# clock sinks nearest to it.
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rib_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend upper [list [$box xMin] [$box xMax] [$box yMin] $inst]
  } else {
    lappend lower [list [$box xMin] [$box xMax] [$box yMax] $inst]
  }
}
set upper [lsort -integer -index 0 $upper]
set lower [lsort -integer -index 0 $lower]
if {[llength $upper] != 4 || [llength $lower] != 4} {
  utl::error FLW 731 "Clock trunk: expected four tiles in each row."
}
set spine_y [expr {(([lindex $upper 0 2] + [lindex $lower 0 2]) / 2.0) / $dbu}]
set taps {}
foreach column $upper {
  lappend taps [expr {([lindex $column 0] + [lindex $column 1]) / 2.0 / $dbu}]
}

# TRUNK
# The clock port's net is cut after the port: the trunk runs east along the spine's centre line to
# the middle of the four taps, with a buffer every TOP_CLOCK_TRUNK_STEP um.
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
set root_x [expr {([lindex $taps 0] + [lindex $taps 3]) / 2.0}]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set trunk_x [expr {[$pin_box xMax] / double($dbu) + 1.0}]
set step $::env(TOP_CLOCK_TRUNK_STEP)
set net $clock_net
set index 0
while {$trunk_x < $root_x - $step / 2.0} {
  set net [clock_buffer clock_trunk_$index $trunk_x $spine_y $net]
  set trunk_x [expr {$trunk_x + $step}]
  incr index
}

# H-TREE
# Root at the middle, one branch for each pair of columns, one buffer at each tap. The tap drives the
# two tiles' clock pins directly, and the top's own sinks through a delay chain that stands for the
# tiles' internal tree, so the top's flops are balanced to the tiles' flops.
set net [clock_buffer clock_root $root_x $spine_y $net]
set tap_nets {}
set top_nets {}
set gate_nets {}
set divider_nets {}
set stages $::env(TOP_CLOCK_DELAY_STAGES)
set gate_stage [expr {$stages - $::env(TOP_CLOCK_GATE_ADVANCE)}]
set divider_stage [expr {max(0, $gate_stage - $::env(TOP_CLOCK_DIVIDER_ADVANCE))}]
foreach {first second} {0 1 2 3} side {west east} {
  set branch_x [expr {([lindex $taps $first] + [lindex $taps $second]) / 2.0}]
  set branch_net [clock_buffer clock_branch_$side $branch_x $spine_y $net]
  foreach column [list $first $second] {
    set tap_net [clock_buffer clock_tap_$column [lindex $taps $column] $spine_y $branch_net]
    lappend tap_nets $tap_net
    set delayed $tap_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      if {$stage == $gate_stage} {
        set gate_net $delayed
      }
      if {$stage == $divider_stage} {
        set divider_net $delayed
      }
      set delayed [clock_buffer clock_delay_${column}_$stage [lindex $taps $column] $spine_y $delayed]
    }
    if {$gate_stage >= $stages} {
      set gate_net $delayed
    }
    if {$divider_stage >= $stages} {
      set divider_net $delayed
    }
    lappend top_nets $delayed
    lappend gate_nets $gate_net
    lappend divider_nets $divider_net
  }
}

# SINKS TO TAPS
# A tile's clock pin goes to its own column's tap. Every other sink goes to the delayed net of the
# tap nearest to it along the spine, a clock gate TOP_CLOCK_GATE_ADVANCE stages earlier, because
# the gate and its own tree make up for those stages.
# A gate forwards its clock when its output also drives something other than a flop, such as the
# divider's gate, whose output leaves on axi_clk_out.
proc forwards_clock {inst} {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}
set counts {0 0 0 0}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $taps $column]) < abs($x - [lindex $taps $nearest])} {
      set nearest $column
    }
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "rib_tile"} {
    $iterm connect [lindex $tap_nets $nearest]
  } elseif {[string match ICG* $master] && [forwards_clock [$iterm getInst]]} {
    $iterm connect [lindex $divider_nets $nearest]
    lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
    utl::info FLW 733 "Clock trunk: gate [[$iterm getInst] getName] forwards its clock and hangs at stage $divider_stage."
  } elseif {[string match ICG* $master]} {
    $iterm connect [lindex $gate_nets $nearest]
    lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
  } else {
    $iterm connect [lindex $top_nets $nearest]
    lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
  }
}
utl::info FLW 732 "Clock trunk: $index trunk buffers, taps at x = [join [lmap x $taps {format %.1f $x}] {, }] um, [join $counts {, }] top sinks behind $stages delay stages."

# TREE BELOW THE TAPS
# The tree builder works only on the nets listed: the delayed tap nets and the nets behind clock
# gates, which would otherwise get no tree. The taps drive the tile clock pins unbuffered, which
# suits a tile view written after the tile's own tree, whose clock pin is one buffer input. A gate
# whose net also drives something else, such as the forwarded clock's port buffer, gets a buffer of
# its own for its flops, because the tree builder skips a net that already has a buffer.
# Each listed net is renamed, because the list passes through the flow's argument string, which
# strips the escapes from hierarchical names.
set tree_nets [lmap net $top_nets {$net getName}]
set gate_index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set flops {}
  set others 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend flops $iterm
    } else {
      incr others
    }
  }
  if {$others > 0 && [llength $flops] > 0} {
    foreach iterm $flops {
      $iterm disconnect
    }
    lassign [$inst getLocation] gate_x gate_y
    set gate_x [expr {$gate_x / double($dbu)}]
    set gate_y [expr {$gate_y / double($dbu)}]
    set flop_net [clock_buffer clock_gate_root_$gate_index $gate_x $gate_y $gated]
    foreach iterm $flops {
      $iterm connect $flop_net
    }

    # The other loads, the forwarded clock's port buffer among them, move behind a chain that stands
    # for the flops' own tree, so the forwarded edge leaves about with the flops' edge. Its length is
    # an estimate, to be trimmed on a one-corner timing of the built tree.
    set others_list {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_gate_root_$gate_index"} {
        lappend others_list $iterm
      }
    }
    foreach iterm $others_list {
      $iterm disconnect
    }
    set chain $gated
    for {set stage 0} {$stage < $stages - $::env(TOP_CLOCK_FORWARD_TRIM)} {incr stage} {
      set chain [clock_buffer clock_forward_${gate_index}_$stage $gate_x $gate_y $chain]
    }
    foreach iterm $others_list {
      $iterm connect $chain
    }
    set gated $flop_net
  }
  $gated rename clock_gated_$gate_index
  lappend tree_nets clock_gated_$gate_index
  incr gate_index
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
detailed_placement
estimate_parasitics -placement
