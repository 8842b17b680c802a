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
source $platform_dir/setRC.tcl
source flow/rules.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]

# The parasitics must come from a sign-off run on this very database. Those of an earlier final
# database match most nets by name and would pass unnoticed.
set judged $::env(ECO_SIGNOFF)/layout/final.odb
if {![file exists $judged] || [catch {exec cmp -s $judged build/$level/6_final.odb}]} {
  error "eco: $::env(ECO_SIGNOFF) did not judge build/$level/6_final.odb"
}
set parasitics $::env(ECO_SIGNOFF)/parasitics
foreach {corner pattern} {slow {*[sS][sS]*.spef} fast {*[fF][fF]*.spef}} {
  set spef [lindex [glob -nocomplain -directory $parasitics $pattern] 0]
  if {$spef eq ""} {
    error "eco: no $corner corner SPEF in $parasitics"
  }
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port delays take the register nearest the mean clock arrival as their reference, chosen
# when the SDC is read, so the SDC follows the parasitics. Read before them, it took a register
# 12.2 ps earlier than sign-off's, and this timer read the slice's link return paths at +14.9 ps
# where sign-off read +2.6 ps (run release-1.1 and trial slice-x1).
set MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# MARGIN FOR THE SLICE VIEWS
# The slice's timing views are scalars written with no input slew, and write_timing_model leaves
# the SDC's 5% derate out of them, so sign-off through the views read the paths into the slices
# 68 ps better than the project's flat timing (run clean-1b9c679: +18.2 against -49.9 ps at SS).
# The top's ECO therefore repairs every setup check at a slice's clock pin with 60 ps more
# uncertainty there, which took flat timing at SS to -3.1 ps (trial x2). Sign-off and the views
# keep the SDC's own uncertainty. Paths that only pass through a slice, from a top register
# through its ports to a top register, are not covered by it.
if {$level eq "dqm"} {
  set_clock_uncertainty -setup [expr {34 + 60}] [get_pins u_slice*/clk]
}

# Nets that the ECO makes or changes have no sign-off parasitics. Marked as placement-estimated,
# they get their estimates from placement when changed, while every other net keeps sign-off's.
# Left with none (EST-0027), design repair in run top-e1 buffered three nets across a slice with a
# BUFx2 on each side about 180 um apart and left five pins over the slew limit at sign-off; marked,
# it chose BUFx10 to BUFx16f for such nets on the same database, and the worst setup slack read the
# same before it (-19.13 ps). estimate_parasitics -placement would replace sign-off's parasitics
# on every net.
est::set_parasitics_src placement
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
remove_fillers
global_route -start_incremental

# CLOCK TRIM
# Routing leaves some gated branches late: at 6_final the registers under two leaf gates arrived
# 25 to 35 ps after all others, which took the spread at SS past 80 ps. In the slice a leaf gate
# whose registers all arrive more than 40 ps after the mean takes its clock from the net above
# its driving buffer. A register more than 20 um from its leaf buffer moves to the nearest leaf
# buffer under the same gate, because its long leaf wire gave the clock pin over 60 ps of slew.
# The trim follows the start of incremental global routing, which otherwise leaves the nets whose
# pins it moves without guides (DRT-0222).
set clock_nets [dict create]
if {$level eq "dqm_slice"} {
  proc clock_input {inst} {
    set input [$inst findITerm A]
    return [expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}]
  }

  # The clock gate above a cell, through tree buffers.
  proc gate_above {inst} {
    while {1} {
      set driver [[[clock_input $inst] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        return $inst
      }
      if {![string match BUF* $master]} {
        return ""
      }
    }
  }

  set registers {}
  set sum 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set gate [expr {[string match ICG* [[$driver getMaster] getName]] ? $driver : [gate_above $driver]}]
    lappend registers [list $iterm $driver $gate $arrival]
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $registers]}]

  set earliest [dict create]
  foreach register $registers {
    lassign $register iterm driver gate arrival
    if {$gate ne "" && (![dict exists $earliest $gate] || [dict get $earliest $gate] > $arrival)} {
      dict set earliest $gate $arrival
    }
  }
  set advanced 0
  dict for {gate arrival} $earliest {
    if {$arrival < $mean + 40 || [string match u_root* [$gate getName]]} {
      continue
    }
    set input [$gate findITerm CLK]
    set buffer [[[$input getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    dict set clock_nets [[$input getNet] getName] [$input getNet]
    $gate setDoNotTouch 0
    $input disconnect
    $input connect [[$buffer findITerm A] getNet]
    dict set clock_nets [[$input getNet] getName] [$input getNet]
    incr advanced
  }

  set leaf_buffers [dict create]
  foreach register $registers {
    lassign $register iterm driver gate arrival
    if {[string match BUF* [[$driver getMaster] getName]]} {
      dict set leaf_buffers $driver $gate
    }
  }
  set moved_registers 0
  foreach register $registers {
    lassign $register iterm driver gate arrival
    if {![dict exists $leaf_buffers $driver]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 20 * [$block getDbUnitsPerMicron]} {
      continue
    }
    set nearest ""
    set best 1e30
    dict for {candidate candidate_gate} $leaf_buffers {
      lassign [[$candidate findITerm Y] getAvgXY] found candidate_x candidate_y
      set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
      if {$candidate_gate eq $gate && $distance < $best} {
        set nearest $candidate
        set best $distance
      }
    }
    if {$nearest eq "" || $nearest eq $driver || $best > 10 * [$block getDbUnitsPerMicron]} {
      continue
    }
    dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
    incr moved_registers
  }
  puts "eco: [format %.1f $mean] ps mean register arrival at SS, $advanced leaf gates moved up,\
    $moved_registers registers moved to a nearer leaf buffer"
}

# A chain of delay buffers (BUFx4 LVT, about 25 ps each at SS ahead of a few registers, 37 ps ahead
# of a slice's clock pin) between a clock net and some of its sink pins, placed at the pins' centre.
set delay_buffers 0

# Sinks of one leaf net in groups of at most eight within 20 um of each other, each for a chain of
# its own. One chain for the ten early registers of a leaf net gave a BUFx4 a 185 ps edge at TT and
# put the port register u_reset_control.core_port_open[3] 70.1 ps after the port registers' mean
# (run layout-f64aa30).
proc local_groups {entries} {
  global block
  set span [expr {20 * [$block getDbUnitsPerMicron]}]
  set groups {}
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {[llength $members] < 8 && abs($x - $group_x) <= $span && abs($y - $group_y) <= $span} {
        lset groups $i 2 [concat $members [list $entry]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $entry]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}
proc delay_sinks {iterms count} {
  global block db delay_buffers
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set feed [[lindex $iterms 0] getNet]
  for {set i 0} {$i < $count} {incr i} {
    incr delay_buffers
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_delaybuf_$delay_buffers]
    set delayed [odb::dbNet_create $block clock_delaynet_$delay_buffers]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $delayed
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
}

# BLOCK SKEW
# The block's registers at SS in run top-e1 (scripts/check_skew.tcl on sign-off's parasitics) spread
# over 144.5 ps against 100: the slices' from 494.7 ps (u_slice0) to 601.1 ps (u_slice3), because
# their clock pins lie up to 37 ps apart while the four slices are the same layout, and 73 of the
# top's 2,694 registers, the command FIFOs' synchronisers and the reset control's, at 456 to 480 ps
# against the top's mean of 540.6 ps. The slices' clock pins are aligned to the latest one by
# flow/eco_block_skew.tcl, which only the top's ECO stage reads. Then the registers of the top
# that come more than 25 ps before the top's mean move, by leaf net, behind delay buffers that bring
# them to about 15 ps before it. Sign-off then judges the repairs that follow on the new clocks.
# The registers on port paths of clk are found first, since the block skew leaves them to the
# port register step below, which keeps them within their window of 5% of the period.
set port_registers [dict create]
if {$level eq "dqm"} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^(scan_|test_mode)}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_}]
  set pins [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -flat -trace_arcs timing] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -flat -trace_arcs timing]]
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set dbinst [sta::sta_to_db_inst $inst]
    if {$dbinst eq "NULL"} {
      continue
    }
    set master [$dbinst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq "" || [get_name [get_property $clock_pin clocks]] ne "clk"} {
      continue
    }
    dict set port_registers [$dbinst getName] $clock_pin
  }
}

if {$level eq "dqm"} {
  source flow/eco_block_skew.tcl

  set top_registers {}
  set sum 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend top_registers [list [sta::sta_to_db_pin $pin] $arrival]
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / max(1, [llength $top_registers])}]
  set early [dict create]
  foreach entry $top_registers {
    lassign $entry iterm arrival
    if {$arrival < $mean - 25 && ![dict exists $port_registers [[$iterm getInst] getName]]} {
      dict lappend early [[$iterm getNet] getName] $entry
    }
  }
  set moved 0
  dict for {net_name entries} $early {
    foreach group [local_groups $entries] {
      set first [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 1}]]
      set count [expr {max(1, round(($mean - 15 - $first) / 25.0))}]
      delay_sinks [lmap entry $group {lindex $entry 0}] $count
      dict set clock_nets $net_name [$block findNet $net_name]
      for {set i [expr {$delay_buffers - $count + 1}]} {$i <= $delay_buffers} {incr i} {
        dict set clock_nets clock_delaynet_$i [$block findNet clock_delaynet_$i]
      }
      incr moved [llength $group]
      puts "eco: [llength $group] registers on $net_name from [format %.1f [expr {$mean - $first}]] ps\
        before the top's mean, behind $count delay buffers"
    }
  }
  puts "eco: [llength $top_registers] registers of the top, mean arrival [format %.1f $mean] ps at SS,\
    $moved delayed"
}

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of their mean arrival. At
# the top the reset control's registers, which face rst_n, sched_rst_n and sch_core_ready, came
# about 60 ps before the others (run top-r5: 58.7 ps against 56.5 at SS). A register on a port
# path of clk more than 35 ps before their mean here gets a chain of delay buffers between its
# leaf net and its clock pin, one buffer for each 25 ps that it lies more than 20 ps early, shared
# by the early registers of one leaf net. The registers are found through the netlist and the
# slices' timing arcs: the worst path to each port alone left out u_reset_control.sched_ready,
# which reaches desc_ready and cmd_ready through the slices, 74.8 ps early at sign-off (run top-e1).
if {$level eq "dqm"} {
  dict for {name clock_pin} $port_registers {
    dict set port_registers $name [list [[$block findInst $name] findITerm CLK] [get_property $clock_pin arrival_max_rise] $clock_pin]
  }
  set sum 0.0
  dict for {name entry} $port_registers {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / max(1, [dict size $port_registers])}]
  set early [dict create]
  dict for {name entry} $port_registers {
    lassign $entry iterm arrival
    if {$arrival < $mean - 35} {
      dict lappend early [[$iterm getNet] getName] [list $iterm $arrival]
    }
  }
  set port_delays 0
  dict for {net_name entries} $early {
    set net [$block findNet $net_name]
    foreach group [local_groups $entries] {
      set first [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 1}]]
      set count [expr {max(1, round(($mean - $first - 20) / 25.0))}]
      set x 0
      set y 0
      foreach entry $group {
        lassign [[lindex $entry 0] getAvgXY] found px py
        incr x $px
        incr y $py
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set feed $net
      for {set i 0} {$i < $count} {incr i} {
        incr port_delays
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] port_delaybuf_$port_delays]
        set delayed [odb::dbNet_create $block port_delaynet_$port_delays]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $delayed
      }
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $feed
      }
      puts "eco: [llength $group] port registers on $net_name, [format %.1f [expr {$mean - $first}]] ps\
        before the port registers' mean, behind $count delay buffers"
    }
    dict set clock_nets $net_name $net
  }
  set arrivals [lmap entry [dict values $port_registers] {get_property [lindex $entry 2] arrival_max_rise}]
  puts "eco: [dict size $port_registers] port registers of clk, mean arrival [format %.1f $mean] ps at SS,\
    after the delays [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
}

# Slew and capacitance come first and hold last, so that hold buffers see the final setup paths,
# and clock gates keep their cell in timing repair. Design repair may buffer a gate's enable,
# which it refuses on a cell that is dont_touch. The top holds the Liberty slew limit at every pin, as its route
# stage does.
if {$level eq "dqm"} {
  set_max_transition 320 [current_design]
}
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
repair_design -slew_margin 20 -cap_margin 10
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
# Setup is repaired to 15 ps above zero on sign-off's parasitics, since rerouting moves slack by a
# few ps either way: repaired to zero, run slice-e6 met every endpoint before the reroute and read
# -5.4 ps at sign-off on 23 endpoints after it.
# At the top, setup repair may not remove buffers. With the slice margin and removal allowed, it
# stopped the stage with GRT-0703 (no route segment at a pin position) in the first try of trial
# x2, and the second try, without removal, ran through. In run top-x1's route stage, removal had
# left 60 fF of wire into a slice pin unbuffered.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 15 -repair_tns 100 {*}[expr {$level eq "dqm" ? "-skip_buffer_removal" : ""}]
set_dont_use $slvt_cells

# HOLD ON SHARED NETS
# A hold miss whose data pin shares its net with a pin short of setup gets a buffer of its own
# first. Hold repair otherwise delays the whole net at its driver: in run slice-e4 it delayed
# lnk_ret_id to every load for stage_id, and lnk_rd_id lost 114 ps of setup.
set hold_misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 10] {
  lappend hold_misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set hold_splits 0
foreach miss $hold_misses {
  lassign $miss name slack
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set beside 1e30
  foreach other [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $other] ne $name} {
      set beside [expr {min($beside, [get_property $other slack_max])}]
    }
  }
  if {$beside < 50 - $slack} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
      -buffer_name hold_split_$hold_splits -net_name hold_split_net_$hold_splits
    puts "eco: $name ([format %.1f $slack] ps of hold) split from a net with [format %.1f $beside] ps of setup"
    incr hold_splits
  }
}

# Hold repair may still delay a shared net upstream: in run slice-e5 it put a buffer on the
# buffered lnk_ret_id input, ahead of its three loads, and lnk_rd_valid lost 102 ps of setup.
# Every net that an input port or its port buffer drives to more than one load is held for the
# repair, so that hold delay goes on the branches.
set held_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(input|port_buffer_)[0-9]+$} [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach candidate $nets {
    set loads 0
    foreach iterm [$candidate getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 1} {
      lappend held_nets [$candidate getName]
    }
  }
}
if {[llength $held_nets] > 0} {
  set_dont_touch [get_nets $held_nets]
}
puts "eco: [llength $held_nets] shared input nets held through hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
if {[llength $held_nets] > 0} {
  unset_dont_touch [get_nets $held_nets]
}
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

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

# CLOCK LAYERS
# The detailed router lays straight runs of tree nets above the leaf stage on M4 inside their M6
# guides, since that saves vias. A rule that made M2 to M4 three tracks wide on the 262 tree nets
# above the leaf stage left 3,150 violations after the router's second pass, where the full route
# had 1,466, and did not converge in the time of a session (run slice-e1), so the ECO leaves those
# nets as they are.

set touched [dict merge $touched $clock_nets]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# With only those nets rerouted, the detailed router stopped on DRT-1231, a register pin without
# an access point on a net that the ECO did not touch (runs slice-e2 and slice-e7). A second
# detailed_route in the same session then stopped after three passes with 704 violations and the
# session failed (run slice-e7), so every signal wire is routed again at once on the guides that
# it keeps.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed wires destroyed, routed again on their guides"
# Fixed, as in flow/route.tcl: 14 threads at each level (8 and 12 up to runs slice-e8 and top-e1).
set_thread_count 14
detailed_route \
  -droute_end_iter 64 \
  -output_drc build/$level/7_eco_drc.rpt \
  -verbose 1
set channel [open build/$level/7_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations violations left by the detailed router"

# FILL AND OUTPUTS
# extract_parasitics drops the detailed router's patches from the database, so the database, DEF,
# netlist and GDS are written before it. Written after it, in the first slice ECO of run
# clean-87163fe, they failed sign-off's routing, DRC and LVS checks on thousands of minimum-area
# and corner-spacing faults where the patches had been.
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

# EXTRACTION AND SLVT SWAP
# The swap times on the extracted wires, so its cells go to build/LEVEL/7_eco_swaps.txt, and
# flow/eco_swap.tcl gives them their SLVT cells in the written database in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef build/$level/7_eco.$corner.spef
}
read_spef -corner slow build/$level/7_eco.SS.spef
read_spef -corner fast build/$level/7_eco.FF.spef
source flow/vt_swap.tcl
set channel [open build/$level/7_eco_swaps.txt w]
if {$undone == 0} {
  foreach swap $vt_swaps {
    lassign $swap dbinst master
    puts $channel [list [$dbinst getName] [[$dbinst getMaster] getName]]
  }
}
close $channel

# REPORT
report_worst_slack -max
report_worst_slack -min
report_clock_slack eco
puts "eco: [dict size $touched] nets changed, [expr {[clock seconds] - $started}] s"
