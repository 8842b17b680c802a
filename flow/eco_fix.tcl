source flow/common.tcl
set started [clock seconds]

# POST-ROUTE REPAIR ON THE ECO DATABASE
# The third session of the ECO stage, after flow/eco.tcl and flow/eco_swap.tcl. flow/eco.tcl
# repairs slew and capacitance on sign-off's parasitics of 6_final and then routes every signal
# wire again, which moves the coupling of nets that it did not change. In trial top-x11 the top's
# notification output sch_ntf3_data[7], a BUFx2 driving 161 um of M5 to its port buffer, went from
# 24.2 fF on 6_final to 37.3 fF after the reroute on the same path, and from within the ECO's 20%
# slew margin to 385 ps at SS against the 320 ps limit at sign-off. The ECO's own extraction
# (build/LEVEL/7_eco.SS.spef) gave the same 37.3 fF and 385.0 ps, so this session judges slew and
# capacitance on it. With no pin over its limit it changes nothing and writes nothing; otherwise
# design repair buffers or resizes on those parasitics, every signal net is routed again on its
# guides, and the outputs and the extraction are written again. The ECO stage runs this session
# twice, so the second judges the first's reroute on its extraction.
# An SLVT driver of the same footprint was not enough for that net (361 ps), so wires move.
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
  puts "eco fix: $label: $slew pins over the slew limit, $cap over the capacitance limit"
  if {$slew + $cap > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [expr {$slew + $cap}]
}

if {[electrical_report "on the ECO's extraction"] == 0} {
  puts "eco fix: nothing to repair, build/$level/7_eco.odb left as it is"
  exit
}

# REPAIR
# As in flow/eco.tcl: nets that this session changes take placement estimates, every other net
# keeps the extraction, and cells that exist now stay where they are through legalisation.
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
puts "eco fix: [llength $changed] cells added or resized"

# REROUTE
# The nets on new and resized cells lose their wires and get guides from the incremental global
# route. Then every signal wire is routed again on its guides, as flow/eco.tcl does: in run
# layout-ef432c7 the top's router, left to route only the changed nets into the rest, found about
# 1,200 violations in its first pass and stopped twice with DRT-1231 (a pin without access point)
# on registers far from any changed cell. Sign-off judges the new coupling on its own extraction,
# and the ECO stage runs this session a second time, on this session's extraction.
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
puts "eco fix: [dict size $touched] nets changed, $destroyed wires destroyed, routed again on their guides"
set_thread_count 14

detailed_route \
  -droute_end_iter 64 \
  -output_drc build/$level/7_eco_fix_drc.rpt \
  -verbose 1
set channel [open build/$level/7_eco_fix_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco fix: $violations violations left by the detailed router"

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
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/$level/7_eco.v
source flow/gds.tcl
write_gds 7_eco

# CHECK
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef build/$level/7_eco.$corner.spef
}
read_spef -corner slow build/$level/7_eco.SS.spef
read_spef -corner fast build/$level/7_eco.FF.spef
electrical_report "after the repair"
report_worst_slack -max
report_worst_slack -min
source flow/clock_slack.tcl
report_clock_slack "eco fix"
puts "eco fix: [expr {[clock seconds] - $started}] s"
