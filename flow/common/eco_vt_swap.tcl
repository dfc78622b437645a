# Threshold-voltage swap ECO on a routed database.
#
# Cells on setup paths that end within VT_SETUP_MARGIN_PS of failing are swapped from their LVT or RVT
# master to the SLVT master of the same name. In the kit's cell LEFs every such pair has the same size,
# pins and obstructions and differs only in the threshold-voltage layer; this script checks that for
# every pair it uses, so no wire, via, fill or placement changes and nothing is routed again.
# Only combinational cells are swapped, and only when every pin's hold slack stays above
# VT_HOLD_GUARD_PS; the stage fails if worst setup or hold at the end is worse than at the start.
# Timing is in the SDC mode that SIGNOFF_MODE names (func for the tile), both flow corners loaded.
# Writes RESULTS_DIR/5_route.odb, and the source's SDC as 5_route.sdc, for the flow's final report
# and GDS, and REPORTS_DIR/vt_swap.txt with every swapped cell.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# PARASITICS AND CONSTRAINTS
# As in the timing ECO: the SPEF is read again after the SDC, because a load set later is timed
# wrongly until then. The wires do not change, so the flow's extraction stays valid.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

set margin $::env(VT_SETUP_MARGIN_PS)
set guard $::env(VT_HOLD_GUARD_PS)
set max_rounds $::env(VT_MAX_ROUNDS)
set block [ord::get_db_block]
set db [ord::get_db]

proc worst {kind} {
  return [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}
set setup_before [worst max]
set hold_before [worst min]
utl::info FLW 760 "VT swap: before, worst setup slack $setup_before ps, worst hold slack $hold_before ps"

# The SLVT twin of a master, if the library has one with the same pins and obstructions
# (flow/common/vt_twin.tcl stops the stage otherwise), else "".
source [file join [file dirname [info script]] vt_twin.tcl]
proc twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} other]} {
    return ""
  }
  set other_master [$::db findMaster $other]
  if {$other_master eq "NULL" || [llength [get_lib_cells -quiet */$other]] == 0} {
    return ""
  }
  check_same_footprint $master $other_master
  return $other
}

# An instance may be swapped when it is a combinational core cell off the clock nets, no scan input
# is in its fanout through buffers and inverters (shift-mode hold is not timed in the mode used
# here), and every pin's hold slack is above the guard (the swap makes its arcs faster at every
# corner). Registers, latches and clock gates keep their masters.
proc feeds_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$depth > 0 && [regexp {^(BUF|INV|HB)} $master_name]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [feeds_scan_input [$out getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal] && [feeds_scan_input $net 4]} {
      return 0
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 0} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $::guard} {
      return 0
    }
  }
  return 1
}

# GREEDY ROUNDS
# Each round takes every endpoint under the margin, its worst path, and on it swaps the cell with
# the largest delay that may be swapped. Timing is updated between rounds. A cell refused once
# (no twin, a register, a scan input in its fanout, or hold under the guard) stays refused.
set swapped [dict create]
set refused [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # The paths are read out first: a hold query in between can free the path objects.
  set candidates_per_end {}
  foreach end $ends {
    set candidates {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
        lappend candidates [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend candidates_per_end $candidates
  }
  set chosen [dict create]
  foreach candidates $candidates_per_end {
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      set inst_name [lindex $candidate 0]
      if {[dict exists $swapped $inst_name] || [dict exists $refused $inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [twin [$inst getMaster]] eq "" || ![swappable $inst]} {
        dict set refused $inst_name 1
        continue
      }
      dict set chosen $inst_name 1
      break
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {inst_name _} $chosen {
    set inst [$block findInst $inst_name]
    set from [[$inst getMaster] getName]
    set to [twin [$inst getMaster]]
    replace_cell $inst_name $to
    dict set swapped $inst_name [list $from $to]
  }
  utl::info FLW 765 "VT swap: round $round, [llength $ends] endpoints under $margin ps, [dict size $chosen] cells swapped, worst setup [worst max] ps, worst hold [worst min] ps"
}

set setup_after [worst max]
set hold_after [worst min]
utl::info FLW 766 "VT swap: [dict size $swapped] cells swapped in [expr {$round - 1}] rounds; worst setup $setup_before -> $setup_after ps, worst hold $hold_before -> $hold_after ps"
set report [open $::env(REPORTS_DIR)/vt_swap.txt w]
puts $report "# VT swap ECO (flow/common/eco_vt_swap.tcl): instance, master before, master after"
puts $report "# worst setup $setup_before -> $setup_after ps, worst hold $hold_before -> $hold_after ps (corners: $::env(CORNERS))"
dict for {inst_name masters} $swapped {
  puts $report "$inst_name [lindex $masters 0] [lindex $masters 1]"
}
close $report
if {$setup_after < $setup_before || $hold_after < min($hold_before, 0.0)} {
  utl::error FLW 767 "VT swap: timing is worse after the swap"
}

# The database keeps its wires; only masters changed.
write_db $::env(RESULTS_DIR)/5_route.odb
# The flow's own constraints (mode flow) go on with it, not the mode that this stage timed.
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
