source flow/common.tcl
set started [clock seconds]

read_db build/$level/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING SETUP
# Setup is repaired at SS and hold at FF, so both corners are loaded.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set MODE func
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
source flow/rules.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, whose arrival lies far from the
# registers'. The SRAMs' clock pins are taken off before the tree and hung on it after.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_name $lib_pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clock [get_property [get_pins [$inst getName]/[get_name $lib_pin]] clocks]
    lappend sram_pins [list $iterm [get_name [lindex $clock 0]]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# CLOCK TREE
# The buffers are LVT, since tree buffers count in the SLVT share. At the top the slices are
# sinks with the insertion delay of their timing views.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_built [clock seconds]

# HANG THE SRAMS
# Each SRAM clock pin joins the tree net whose driver lies within reach of the pin and whose
# arrival at SS comes nearest to the registers' mean arrival less the SRAM lead. The early clock
# gives the SRAM inputs hold margin at FF and the read path more time.
set sram_lead 40
set reach 30.0
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match fake* [get_name [[$pin instance] cell]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {![sta::is_clock $pin]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend candidates [list $net $x $y $arrival]
}

foreach entry $sram_pins {
  lassign $entry iterm clock
  set target [expr {[mean_register_arrival $clock] - $sram_lead}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e30
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($arrival - $target) + $distance}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $reach um of [[$iterm getInst] getName]"
  }
  $iterm connect $best
}
estimate_parasitics -placement

# TREE REPORT
report_clock_skew
report_clock_latency
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_cells
  }
}
puts "cts: $tree_cells tree cells"
foreach entry $sram_pins {
  lassign $entry iterm
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts "cts: [get_full_name $pin] arrives at [format %.1f [get_property $pin arrival_max_rise]] ps\
    on [[$iterm getNet] getName]"
}

# PORT BUDGETS AFTER THE TREE
# The SDC places the port delays at the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source flow/clock_slack.tcl
report_clock_slack cts

# TIMING REPAIR
# SLVT is allowed for setup repair alone. Hold buffers stay LVT and RVT.
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 -max_passes 50
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set repaired [clock seconds]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_slack cts
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "cts: [dict get $counts L] LVT, [dict get $counts R] RVT, [dict get $counts SL] SLVT cells,\
  SLVT share [format %.2f [expr {100.0 * [dict get $counts SL] / $total}]]%"
puts "cts: tree [expr {$tree_built - $started}] s, repair [expr {$repaired - $tree_built}] s,\
  total [expr {[clock seconds] - $started}] s"

write_db build/$level/4_cts.odb
