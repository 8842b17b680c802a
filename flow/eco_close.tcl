source flow/common.tcl
set started [clock seconds]

# HOLD AND VT CLOSE-OUT
# The fifth session of the ECO stage, after the two repair sessions. In run layout-f64aa30 the
# ECO's reroute left hold 22.8 ps short at SS on two scan inputs of g_lane[3]'s write pointer
# synchroniser, which the ECO's hold repair had met on placement estimates, and the Vt swap had
# then been taken back whole. This session repairs slew, capacitance, setup and hold on the last
# extraction, without the ECO's 60 ps at the slices' clock pins, routes every signal wire again on
# its guides when it changed a cell, and then lists the setup-short cells for their SLVT twins,
# which flow/eco_swap.tcl applies after it. With nothing short it writes nothing.
read_db build/$level/7_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
source flow/rules.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner build/$level/7_eco.$name.spef
}
set MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
if {$level eq "dqm"} {
  set_max_transition 320 [current_design]
}

proc electrical_report {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "eco close: $label: $slew pins over the slew limit, $cap over the capacitance limit"
  if {$slew + $cap > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [expr {$slew + $cap}]
}

set hold_start [sta::worst_slack_cmd min]
set setup_start [sta::worst_slack_cmd max]
puts "eco close: on the last extraction hold [format %.1f [expr {$hold_start * 1e12}]] ps, setup [format %.1f [expr {$setup_start * 1e12}]] ps"
set electrical_start [electrical_report "on the last extraction"]
if {$hold_start >= 0 && $setup_start >= 0 && $electrical_start == 0} {
  puts "eco close: nothing to repair, build/$level/7_eco.odb left as it is"
  close [open build/$level/7_eco_swaps.txt w]
  exit
}

# OUTPUTS
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
source flow/gds.tcl
define_process_corner -ext_model_index 0 X

# REPAIR
if {$hold_start < 0 || $setup_start < 0 || $electrical_start > 0} {
  est::set_parasitics_src placement
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  repair_design -slew_margin 10 -cap_margin 10
  set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  repair_timing -setup -setup_margin 5 -repair_tns 100 {*}[expr {$level eq "dqm" ? "-skip_buffer_removal" : ""}]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 1

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco close: [llength $changed] cells added or resized"

  # REROUTE
  # Every signal wire is routed again on its guides, as in flow/eco_fix.tcl.
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco close: [dict size $touched] nets changed, $destroyed wires destroyed, routed again on their guides"
  set_thread_count 14

  detailed_route \
    -droute_end_iter 64 \
    -output_drc build/$level/7_eco_close_drc.rpt \
    -verbose 1
  set channel [open build/$level/7_eco_close_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "eco close: $violations violations left by the detailed router"

  # FILL AND OUTPUTS
  # Written before extraction, which drops the detailed router's patches (flow/eco.tcl).
  set fill_cells {}
  foreach vt $flow_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db build/$level/7_eco.odb
  write_def build/$level/7_eco.def
  write_verilog -remove_cells $physical_only build/$level/7_eco.v
  write_gds 7_eco

  # EXTRACTION
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {SS TT FF} {
    write_spef build/$level/7_eco.$corner.spef
  }
  read_spef -corner slow build/$level/7_eco.SS.spef
  read_spef -corner fast build/$level/7_eco.FF.spef
}

# SETUP BY VT SWAP
# As in flow/eco.tcl, the swap times on the extracted wires and its cells go to
# build/LEVEL/7_eco_swaps.txt, which flow/eco_swap.tcl applies to the written database in a session
# of its own, since extraction drops the detailed router's patches. A database written here after
# the extraction lost two M2 patches in run layout-f64aa30, which sign-off's LVS found.
source flow/vt_swap.tcl
set channel [open build/$level/7_eco_swaps.txt w]
if {$undone == 0} {
  foreach swap $vt_swaps {
    lassign $swap dbinst master
    puts $channel [list [$dbinst getName] [[$dbinst getMaster] getName]]
  }
}
close $channel
electrical_report "after the close-out"
report_worst_slack -max
report_worst_slack -min
source flow/clock_slack.tcl
report_clock_slack "eco close"
puts "eco close: [expr {[clock seconds] - $started}] s"
