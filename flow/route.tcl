source flow/common.tcl
set started [clock seconds]

read_db build/$level/4_cts.odb
set block [ord::get_db_block]

# TIMING SETUP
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
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# LEAF CLOCK NETS
# The global router keeps every net of type CLOCK on the clock layers, the leaf nets from the last
# buffers and gates to the registers too. At the top these overflowed M6 and M7 where the
# crossing's clock gates sit in the channel between the north slices. The rule binds only above
# the leaf stage, so at the top a net that drives nothing but register and SRAM clock pins is
# routed globally as a signal, and gets its type back before detailed routing. A net to a slice's
# clock pin is not a leaf, since the slice's tree lies behind it.
set leaf_nets {}
if {$level eq "dqm"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {![$iterm isClocked] || [string match ICG* [$master getName]] || [$master getName] eq "dqm_slice"} {
        set leaf 0
      }
    }
    if {$leaf && $loads > 0} {
      $net setSigType SIGNAL
      lappend leaf_nets $net
    }
  }
  puts "route: [llength $leaf_nets] leaf clock nets routed globally as signals"
}

# TREE NETS ABOVE THE LEAF STAGE
# The global router holds the tree's nets to the clock layers only where the tree builder gave them
# its double-spacing rule. Nets above the leaf stage without it, those that drive only clock gates
# or only buffers, got lower-layer guides away from their pins, 126 um of the slice's 351 um of
# tree wire off M5 and M6 (run slice-r4). Each such net that spans more than 10 um gets the rule.
# Given to all 104 such nets of the slice, the rule left 2 gcells of M6 overflow.
set tree_rule [lindex [$block getNonDefaultRules] 0]
set ruled 0
if {$tree_rule ne ""} {
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set leaf 0
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getName] ne "dqm_slice" && ![string match ICG* [$master getName]]
          && ([$iterm isClocked] || [$master isBlock])} {
        set leaf 1
      }
      lassign [$iterm getAvgXY] found x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
    if {!$leaf && $x_max - $x_min + $y_max - $y_min > $reach} {
      $net setNonDefaultRule $tree_rule
      incr ruled
    }
  }
}
puts "route: $ruled tree nets above the leaf stage given the tree's rule"

# GLOBAL ROUTE
# The clock layers keep their whole capacity, because the tree above the leaf stage may use only
# them and the reserved tracks and straps already take a share of them. With the platform's 0.25
# there, the clock trunks over the context SRAMs overflowed. In the slice, M2 and M3 are held back
# more, since crowded pin layers slow the detailed router most. Without -allow_congestion the
# router stops the stage when overflow is left.
set lowest_clock_layer [string range [lindex $clock_layers 0] 1 end]
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-M[expr {$lowest_clock_layer - 1}] 0.20
if {$level eq "dqm_slice"} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
}
set_global_routing_layer_adjustment [join $clock_layers -] 0.0
global_route \
  -congestion_iterations 20 \
  -congestion_report_file build/$level/5_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
source flow/clock_slack.tcl
report_clock_slack groute
set routed [clock seconds]

# REPAIR WITH ROUTED PARASITICS
# The slice's timing view gives its input pins no slew limit, so at the top a gate could drive
# 150 um of wire into a slice pin with 390 ps of slew there and 130 ps of wire delay. The
# library's limit is held at every pin of the top instead.
if {$level eq "dqm"} {
  set_max_transition 320 [current_design]
}
# Routed wire comes out longer than the global route, and 22 to 40 pins of each level passed the
# Liberty slew limit at sign-off (runs slice-r4, slice-e3, top-r2), so repair aims 20% below it.
# Repair may buffer a clock gate's enable, which it refuses on a cell that is dont_touch.
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
repair_design -slew_margin 20 -cap_margin 10
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# Design repair at the top buffers nets that cross a slice where the wire runs, and the placer's
# stock reach of 500 sites and 100 rows left two such buffers unplaced (DPL-0036). The reach is
# raised to half a slice, so that they land at its edge.
set reach [expr {$level eq "dqm" ? {-max_displacement {1300 220}} : {}}]
global_route -start_incremental
detailed_placement {*}$reach
global_route -end_incremental -congestion_report_file build/$level/5_congestion.rpt

estimate_parasitics -global_routing
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 -max_passes [expr {$level eq "dqm_slice" ? 50 : 5}]
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
global_route -start_incremental
detailed_placement {*}$reach
global_route -end_incremental -congestion_report_file build/$level/5_congestion.rpt

# Detailed routing starts only with setup within reach. The repaired database is saved first, so
# that a run that stops here can be read.
estimate_parasitics -global_routing
report_clock_slack repaired
report_worst_slack -min
write_db build/$level/5_1_groute.odb

# Detailed routing comes out 20 to 45 ps better than global route, so it starts at up to 50 ps
# short. ROUTE_SETUP_LIMIT_PS lets a trial go on further, to judge what detailed routing cannot
# change, such as the power grid.
set limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT_PS)] ? $::env(ROUTE_SETUP_LIMIT_PS) : 50}]
set worst 1e30
foreach clock [all_clocks] {
  foreach pin [sta::endpoints] {
    set worst [expr {min($worst, [sta::endpoint_slack $pin [get_name $clock] max])}]
  }
}
if {$worst < -$limit} {
  error "route: setup slack [format %.1f $worst] ps at global route, more than $limit ps short"
}
if {[info exists ::env(ROUTE_STOP_AT_GROUTE)]} {
  error "route: stopped after global route, as ROUTE_STOP_AT_GROUTE asks"
}
set repaired [clock seconds]

# ANTENNAS
repair_antennas
check_antennas

foreach net $leaf_nets {
  $net setSigType CLOCK
}

# DETAILED ROUTE
# The router's result depends on its thread count, so the count is fixed here. make signoff runs
# one level at a time, so each level routes on 14 of the machine's 15 cores (8 for the slice and
# 12 for the top up to runs slice-r6 and top-r6, when the two levels were routed side by side).
set_thread_count 14
detailed_route \
  -droute_end_iter 64 \
  -output_drc build/$level/5_route_drc.rpt \
  -verbose 1
check_antennas

# REPORTS
set channel [open build/$level/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations violations left by the detailed router"
puts "route: global route [expr {$routed - $started}] s, repair [expr {$repaired - $routed}] s,\
  detailed route [expr {[clock seconds] - $repaired}] s"

write_db build/$level/5_route.odb
puts "route: wrote build/$level/5_route.odb"
