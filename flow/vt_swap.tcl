# SETUP BY VT SWAP
# Sourced by the ECO stage once the reroute is extracted. The reroute moved slack by more than
# the 15 ps of margin that repair left (run slice-e8: -13.9 ps at SS on 3 endpoints; run top-e1:
# -11.3 ps on a reset path through a slice into desc1_ready), and another reroute costs an hour
# and a half. A logic cell on a path short of
# setup takes the SLVT cell of the same function and footprint, which needs no new wire. Hold
# buffers and clock cells keep their cells, and a swap that breaks hold at the fast corner is
# taken back.
# Paths to output ports take a window of 25 ps, not 10. In run slice-e8 sign-off found
# lnk_rd_addr[12] 14 ps worse than this timer had (-1.8 ps), which then needed flow/vt_patch.tcl
# by hand, because the ECO read its SDC before the parasitics and so took another register than
# sign-off as the reference of the port budgets.
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

set vt_swaps {}
set hold_before [sta::worst_slack_cmd min]
# Each search frees the paths of the one before it, so the cells are gathered from both searches
# first and swapped after.
proc setup_short_cells {} {
  set cells [dict create]
  foreach search [list {-slack_max 10} [list -to [all_outputs] -slack_max 25]] {
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 {*}$search] {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL" || $inst eq ""} {
          continue
        }
        set dbinst [sta::sta_to_db_inst $inst]
        if {$dbinst ne "NULL"} {
          dict set cells [$dbinst getName] $dbinst
        }
      }
    }
  }
  return [dict values $cells]
}

for {set round 0} {$round < 4} {incr round} {
  set swapped_now 0
  foreach dbinst [setup_short_cells] {
    set master [$dbinst getMaster]
    set output [$dbinst getFirstOutput]
    if {[$master isBlock] || [$master isSequential] || [$dbinst isDoNotTouch] || $output eq "NULL"
        || [regexp {^(hold|clkbuf|delaybuf|root_delaybuf|port_delaybuf|skew_delaybuf|slice_clkbuf)} [$dbinst getName]]
        || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set twin [slvt_twin $master]
    if {$twin eq "NULL"} {
      continue
    }
    $dbinst swapMaster $twin
    lappend vt_swaps [list $dbinst $master]
    incr swapped_now
  }
  if {$swapped_now == 0} {
    break
  }
}

# HOLD CHECK
# The swaps are taken back only when they made hold worse and left it short. A hold miss that was
# there before them had taken back all 381 swaps of run layout-f64aa30 and left setup 37 ps short.
set hold_after [sta::worst_slack_cmd min]
set undone 0
if {$hold_after < 0 && $hold_after < $hold_before} {
  foreach swap $vt_swaps {
    lassign $swap dbinst master
    $dbinst swapMaster $master
    incr undone
  }
}
puts "eco: [expr {[llength $vt_swaps] - $undone}] cells swapped to SLVT for setup, $undone taken back for hold"
