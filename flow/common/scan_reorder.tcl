# Chains were stitched by location before the clock tree existed, so neighbours in a chain often
# hang on different leaf buffers, and each such link needs a hold buffer once the tree is built.
# Each chain keeps its flops, its input and its end, and is stitched again with the flops of one
# leaf net next to each other. Leaf nets follow in the order of their flops' mean place in the old chain.
set block [ord::get_db_block]
set input_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set output_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set first_index [expr {[info exists ::env(SCAN_FIRST_INDEX)] ? $::env(SCAN_FIRST_INDEX) : 0}]

proc reorder_is_scan_input {iterm} {
  set inst [$iterm getInst]
  return [expr {[string match $::env(SCAN_FLOP_MASTERS) [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"}]
}

proc reorder_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The scan flop that a net feeds at SI, directly or through buffers, with the buffers passed.
proc reorder_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reorder_is_scan_input $iterm]} {
      return [list $iterm {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [reorder_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [reorder_successor $output] next buffers
      if {$next ne ""} {
        return [list $next [linsert $buffers 0 $inst]]
      }
    }
  }
  return [list "" {}]
}

# The pin that takes the chain's last bit: the lockup latch's D, or the port buffer's A.
proc reorder_chain_end {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 730 "Scan reorder: no port $name."
  }
  set end ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set end [[$iterm getInst] findITerm A]
    }
  }
  if {$end eq ""} {
    utl::error FLW 731 "Scan reorder: $name has no port buffer."
  }
  foreach iterm [[$end getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      set end [[$iterm getInst] findITerm D]
    }
  }
  return $end
}

set moved_links 0
set removed_buffers 0
set shared_before 0
set shared_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port_index [expr {$first_index + $chain}]

  # TRACE
  # The chain's input net is the output of the scan_in port's buffer.
  set start_net ""
  foreach iterm [[[$block findBTerm "$input_port\[$port_index\]"] getNet] getITerms] {
    if {[$iterm isInputSignal] && [reorder_is_buffer [$iterm getInst]]} {
      set start_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$start_net eq ""} {
    utl::error FLW 732 "Scan reorder: $input_port\[$port_index\] has no port buffer."
  }
  set links {}
  set link_buffers {}
  set net $start_net
  while 1 {
    lassign [reorder_successor $net] scan_input buffers
    if {$scan_input eq ""} {
      break
    }
    set flop [$scan_input getInst]
    lappend links $flop
    lappend link_buffers {*}$buffers
    set net [[$flop findITerm QN] getNet]
  }
  set end [reorder_chain_end "$output_port\[$port_index\]"]
  if {[llength $links] < 2} {
    utl::error FLW 733 "Scan reorder: chain $port_index traced to [llength $links] flops."
  }

  # ORDER BY LEAF NET
  set position 0
  set leaves [dict create]
  foreach flop $links {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }
  for {set index 1} {$index < [llength $links]} {incr index} {
    set clock_a [[[lindex $links $index-1] findITerm CLK] getNet]
    set clock_b [[[lindex $links $index] findITerm CLK] getNet]
    incr shared_before [expr {$clock_a eq $clock_b}]
    set clock_a [[[lindex $order $index-1] findITerm CLK] getNet]
    set clock_b [[[lindex $order $index] findITerm CLK] getNet]
    incr shared_after [expr {$clock_a eq $clock_b}]
  }

  # STITCH
  set previous $start_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved_links
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {[$end getNet] ne $previous} {
    $end disconnect
    $end connect $previous
  }

  # Buffers left without a load on the old links are removed.
  foreach buffer [lreverse $link_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $buffer
      incr removed_buffers
    }
  }
}
utl::info FLW 734 "Scan reorder: $moved_links scan inputs moved, $removed_buffers link buffers removed, neighbours on one leaf net $shared_before before and $shared_after after."
