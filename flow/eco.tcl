source flow/common.tcl
set started [clock seconds]

read_db build/$level/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# TIMING SETUP
# The parasitics are those that sign-off extracted from 6_final, one file a corner. Nets that the
# ECO changes fall back to estimates.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/rules.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]

set parasitics $::env(ECO_SIGNOFF)/parasitics
foreach {corner pattern} {slow {*[sS][sS]*.spef} fast {*[fF][fF]*.spef}} {
  set spef [lindex [glob -nocomplain -directory $parasitics $pattern] 0]
  if {$spef eq ""} {
    error "eco: no $corner corner SPEF in $parasitics"
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
source flow/clock_slack.tcl
report_clock_slack signoff

# REPAIR
# Cells that exist now are locked through legalisation, so only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# In the slice, slew and capacitance come first and hold last, so that hold buffers see the final
# setup paths, and clock gates keep their cell.
remove_fillers
global_route -start_incremental
if {$level eq "dqm_slice"} {
  set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  repair_design
  unset_dont_use $slvt_cells
  repair_timing -setup -repair_tns 100
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
} else {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  unset_dont_use $slvt_cells
  repair_timing -setup -repair_tns 100
  set_dont_use $slvt_cells
}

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
puts "eco: [llength $changed] cells added or resized"

# REROUTE
# Every net on a changed cell loses its wire, so the router rebuilds it whole.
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
set_thread_count [expr {$level eq "dqm_slice" ? 8 : 4}]
detailed_route \
  -droute_end_iter 64 \
  -output_drc build/$level/7_eco_drc.rpt \
  -verbose 1

# FILL AND OUTPUTS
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

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_clock_slack eco
puts "eco: [dict size $touched] nets rerouted, [expr {[clock seconds] - $started}] s"
