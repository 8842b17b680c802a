source flow/common.tcl
set started [clock seconds]

read_db build/$level/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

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

# SCAN CONTROLS
# Repair leaves nets under case analysis alone, so scan_en and test_mode would reach every scan
# flop and clock gate unbuffered. Their case analysis is lifted for one design repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
detailed_placement
read_sdc constraints/$level.sdc

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, whose arrival lies far from the
# registers'. The SRAMs' clock pins are taken off before the tree and hung on it after. Where an
# SRAM wrapper's own clock gate drives nothing but that SRAM's clock pins, the gate's clock pin is
# taken off instead, and the SRAM pin is still the one measured. At the top the slices' clock
# pins are taken off too, since the tree builder balances them to their pins and left the
# registers inside a slice 50 to 130 ps after the top's (runs top-g4 and top-r4), which took hold
# buffers on every descriptor pin and crowded the strips beside the slices.
set srams [dict create]
set sram_pin_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || !([string match fake* [$master getName]] || [$master getName] eq "dqm_slice")} {
    continue
  }
  set iterms {}
  set measured {}
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
    set iterm [$inst findITerm [get_name $lib_pin]]
    if {![get_property $lib_pin is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$iterm in $measured} {
      continue
    }
    lappend measured $iterm
    set lifted $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set sram_only 1
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set sram_only 0
        }
      }
      if {$sram_only} {
        set lifted [[$driver getInst] findITerm CLK]
      }
    }
    if {$lifted in $iterms} {
      continue
    }
    set clock [get_property [get_pins [[$lifted getInst] getName]/[[$lifted getMTerm] getName]] clocks]
    set net_name [[$lifted getNet] getName]
    lappend iterms $lifted
    $lifted disconnect
  }
  if {[llength $iterms] > 0} {
    dict set srams $inst [dict create clock [get_name [lindex $clock 0]] net $net_name iterms $iterms \
      measured $measured]
    incr sram_pin_count [llength $measured]
  }
}
puts "cts: $sram_pin_count clock pins of [dict size $srams] SRAMs taken off the tree"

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

# LEAF BUFFERS
# The tree builder leaves many leaf buffers beside the gate or tap that feeds them, up to 45 um
# from their registers, which gave clock pins 230 ps of slew at TT once routed. Every buffer that
# drives registers alone is moved to the middle of its registers, so that the long run lies on the
# net above it, which routes on the clock layers.
set moved_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [$inst findITerm Y]
  if {![string match BUF* [$master getName]] || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {![$load isSequential] || [$load isBlock] || [string match ICG* [$load getName]]} {
      set registers 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr registers
  }
  if {$registers > 0} {
    $inst setLocation [expr {$sum_x / $registers - [$master getWidth] / 2}] \
      [expr {$sum_y / $registers - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved_buffers
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $moved_buffers leaf buffers moved to the middle of their registers"

# FAR REGISTERS
# The tree builder hangs a few lone registers on a leaf buffer far from them: at the top the
# port registers beside the south slices came 100 to 130 um from their leaf buffers in the bank
# band, and their clock pins had 100 to 174 ps of slew at TT once routed (run layout-5fee292),
# against 60. Where a register lies over 50 um from its leaf buffer, that buffer's registers are
# grouped by place, the largest group keeps the buffer, moved to its middle, and every other group
# gets a copy of the buffer in its middle, fed from the same net, so its registers keep the same
# number of tree levels. In the slice no register lies that far, and nothing changes.
proc register_groups {iterms span} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($x - $group_x) <= $span && abs($y - $group_y) <= $span} {
        lset groups $i 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
    [lmap group $groups {lindex $group 2}]]
}

proc middle_of {iterms master} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]]
}

set far_limit [expr {50 * $dbu}]
set leaf_copies 0
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [$inst findITerm Y]
  if {[string match BUF* [$master getName]] && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend leaf_buffers $inst
  }
}
foreach inst $leaf_buffers {
  set master [$inst getMaster]
  set net [[$inst findITerm Y] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {![$load isSequential] || [$load isBlock] || [string match ICG* [$load getName]]} {
      set registers {}
      break
    }
    lappend registers $iterm
  }
  if {[llength $registers] == 0} {
    continue
  }
  lassign [$inst getLocation] buffer_x buffer_y
  set buffer_x [expr {$buffer_x + [$master getWidth] / 2}]
  set buffer_y [expr {$buffer_y + [$master getHeight] / 2}]
  set farthest 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $buffer_x) + abs($y - $buffer_y))}]
  }
  if {$farthest <= $far_limit} {
    continue
  }
  set feed [[$inst findITerm A] getNet]
  set groups [register_groups $registers [expr {25 * $dbu}]]
  $inst setLocation {*}[middle_of [lindex $groups 0] $master]
  foreach group [lrange $groups 1 end] {
    incr leaf_copies
    set copy [odb::dbInst_create $block $master leaf_copybuf_$leaf_copies]
    set copy_net [odb::dbNet_create $block leaf_copynet_$leaf_copies]
    $copy_net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    $copy setLocation {*}[middle_of $group $master]
    $copy setPlacementStatus PLACED
  }
}
if {$leaf_copies > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $leaf_copies leaf buffer copies for registers over 50 um from their leaf buffers"

# CLOCK CELL SIZES
# The tree builder keeps every clock gate at x1 and some of its buffers at x8 where they drive
# long nets. On the first full pass those outputs had up to 84 ps of slew at SS where the others
# had 20 to 30, and the registers below them came 97 ps apart. Each tree cell whose output slew
# at SS exceeds 40 ps is upsized one step at a time, up to ICGx5 and BUFx16f.
set clock_sizes {
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
  ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_sizes $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if {[get_property $pin slew_max_rise] > 40} {
      replace_cell [$inst getName] [dict get $clock_sizes $master]
      incr changed
    }
  }
  incr upsized $changed
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $upsized clock cells upsized for slew"

# TREE BALANCE
# The tree builder balances the gated branches with delay buffers and misjudges them by up to
# 70 ps, mostly under small gates. Register clock pins are grouped by the cell that drives them. A
# late group moves its branch ahead of the nearest delay buffer above it, provided that no group
# below that point then becomes the earliest. An early group gets a buffer of its driver's size between
# the driver and its registers, unless that would make it the latest. Moving branches up is
# preferred, since every added buffer raises the insertion delay, and with it the root gate's
# enable path and the port paths lose time.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc leaf_groups {clock} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_name [[$pin instance] cell]] in $::macro_masters} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    set driver [[[$inst findITerm [get_name [$pin port]]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend groups [[$driver getInst] getName] $arrival
    }
  }
  return $groups
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Input pins of the tree cells above a driver up to the root gate, nearest first.
proc pins_above {inst} {
  set pins {}
  set input [clock_input $inst]
  while {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lappend pins $input
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream eq "NULL"} {
      break
    }
    set inst [$upstream getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_root* [$inst getName]] || !([string match BUF* $master] || [string match ICG* $master])} {
      break
    }
    set input [clock_input $inst]
  }
  return $pins
}

set balance_index 0
proc balance_tree {clock target rounds} {
  set block [ord::get_db_block]
  set step 20
  set moved_total 0
  set delayed_total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [leaf_groups $clock]
    set low 1e30
    set high -1e30
    set earliest_below [dict create]
    dict for {driver arrivals} $groups {
      set first [tcl::mathfunc::min {*}$arrivals]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, [tcl::mathfunc::max {*}$arrivals])}]
      foreach pin [pins_above [$block findInst $driver]] {
        if {![dict exists $earliest_below $pin] || [dict get $earliest_below $pin] > $first} {
          dict set earliest_below $pin $first
        }
      }
    }
    if {$high - $low <= $target} {
      break
    }
    set middle [expr {($low + $high) / 2}]
    set moved {}
    dict for {driver arrivals} $groups {
      if {[string match u_root* $driver] || [tcl::mathfunc::max {*}$arrivals] <= $middle + $target / 2} {
        continue
      }
      foreach pin [pins_above [$block findInst $driver]] {
        set upstream [[$pin getNet] getFirstOutput]
        if {$upstream eq "NULL"} {
          break
        }
        set upstream [$upstream getInst]
        if {[string match delaybuf* [$upstream getName]]} {
          if {[dict get $earliest_below $pin] > $low + 2 * $step && $pin ni $moved} {
            $pin disconnect
            $pin connect [[$upstream findITerm A] getNet]
            lappend moved $pin
          }
          break
        }
      }
    }

    set delayed 0
    dict for {driver arrivals} $groups {
      if {[llength $moved] > 0 || [string match u_root* $driver]
          || [tcl::mathfunc::min {*}$arrivals] >= $middle - $target / 2
          || [tcl::mathfunc::max {*}$arrivals] + $step >= $high} {
        continue
      }
      set inst [$block findInst $driver]
      set master [$inst getMaster]
      set net [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
      if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
      }
      incr ::balance_index
      set buffer [odb::dbInst_create $block $master skew_delaybuf_$::balance_index]
      set delayed_net [odb::dbNet_create $block skew_delaynet_$::balance_index]
      $delayed_net setSigType CLOCK
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
          $iterm disconnect
          $iterm connect $delayed_net
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr delayed
    }
    incr moved_total [llength $moved]
    incr delayed_total $delayed
    if {[llength $moved] + $delayed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # Delay buffers left without loads go.
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[string match delaybuf* [$inst getName]] && [llength [[$output getNet] getITerms]] == 1} {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  set arrivals [concat {*}[dict values [leaf_groups $clock]]]
  puts "cts: [get_name $clock] $moved_total branches moved ahead of a delay buffer and $delayed_total groups\
    delayed, register arrivals at SS [format %.1f [tcl::mathfunc::min {*}$arrivals]] to\
    [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
}

foreach clock [all_clocks] {
  balance_tree $clock 40 8
}

# HANG THE SRAMS
# Each SRAM gets a buffer of its own beside its clock pins. The buffer is fed from the tree net of
# the SRAM's own clock gate that brings the clock at SS nearest to the registers' mean arrival
# less the SRAM lead. In the slice the early clock gives the SRAM inputs hold margin at FF and
# the read path more time. At the top a link bank sits in a loop of two cycles from a slice
# register and back, whose request and return had about equal slack with the banks clocked with
# the registers (run top-r4), so the lead there is 0.
set sram_lead [expr {$level eq "dqm" ? 0 : 40}]
set sram_buffer BUFx4_ASAP7_75t_L

proc view_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "cts: no clock insertion delay in $path"
  }
  return $value
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Arrival at SS and pin of each standard-cell register of a clock, earliest first.
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_name [[$pin instance] cell]] in $::macro_masters} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival]} {
      lappend found [list $arrival $pin]
    }
  }
  return [lsort -real -index 0 $found]
}

proc mean_register_arrival {clock} {
  set arrivals [lmap entry [register_arrivals $clock] {lindex $entry 0}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The arrival that the SRAMs' clocks are aimed at, less their lead: the registers' mean, and at
# the top the slices' registers' mean, which the link loop starts and ends at and which the
# later balance of the top's own registers leaves where it is.
proc sram_reference {clock} {
  if {[info exists ::slice_registers_mean]} {
    return $::slice_registers_mean
  }
  return [mean_register_arrival $clock]
}

# Nets that a net feeds through tree buffers, so that no SRAM moves behind another gate.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [string match sram_clkbuf* [$inst getName]] || [string match sram_tapbuf* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

# Tree nets by an estimate of the arrival that they give at the SRAM, earliest first.
proc feed_candidates {sram} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[dict get $sram buffer] findITerm A] getAvgXY] found buffer_x buffer_y
  set candidates {}
  foreach net [tree_nets [$block findNet [dict get $sram net]]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [arrival $driver]
    if {![finite $arrival]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    lappend candidates [list $net [expr {$arrival + $distance + ([dict exists $sram tap] ? 40 : 20)}]]
  }
  return [lsort -real -index 1 $candidates]
}

# HANG THE SLICES
# A slice's clock pin gets a buffer of its own, fed from the net that the tree's root buffer
# reads, the earliest in the tree. Its registers then come the insertion delay of its timing view
# later, and the top's registers are delayed to meet them by a chain of buffers ahead of the root
# buffer. The banks are hung after that, on the delayed tree.
set slices [dict filter $srams script {inst sram} {expr {[[$inst getMaster] getName] eq "dqm_slice"}}]
set srams [dict filter $srams script {inst sram} {expr {[[$inst getMaster] getName] ne "dqm_slice"}}]
if {[dict size $slices] > 0} {
  set insertion [view_insertion [dict get $macro_liberty dqm_slice SS]]
  set root [$block findInst clkbuf_0_clk]

  # CLOCK PORT BUFFER
  # The slices' clock buffers and the root delay chain stand up to 200 um apart. Hung on the clk
  # port's own net, they took a 417.7 ps edge at SS from the port's driving cell (run
  # layout-f64aa30, against 320). A BUFx16f drives them instead, placed at their centre, so that
  # the port's net has one load and each branch half the length.
  set port_net [[$root findITerm A] getNet]
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clk_portbuf]
  set root_net [odb::dbNet_create $block clk_portnet]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $root_net
  set index 0
  dict for {inst slice} $slices {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] slice_clkbuf_$index]
    set net [odb::dbNet_create $block slice_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $slice iterms] {
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    lassign [[lindex [dict get $slice iterms] 0] getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  $port_buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $port_buffer setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
  foreach iterm [$root_net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts "cts: [get_full_name $pin] on the port buffer's net, slew at SS\
      [format %.1f [get_property $pin slew_max_rise]] ps"
  }

  set inside {}
  dict for {inst slice} $slices {
    lappend inside [expr {[arrival [lindex [dict get $slice measured] 0]] + $insertion}]
  }
  set slice_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
  set ::slice_registers_mean $slice_mean
  set top_mean [mean_register_arrival clk]
  set steps [expr {max(0, int(round(($slice_mean - $top_mean) / 22.0)))}]
  set input [$root findITerm A]
  for {set i 0} {$i < $steps} {incr i} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] root_delaybuf_$i]
    set net [odb::dbNet_create $block root_delaynet_$i]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $upstream
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
  detailed_placement
  estimate_parasitics -placement
  puts "cts: slice registers at [format %.1f $slice_mean] ps on average at SS with a view insertion of\
    [format %.1f $insertion] ps, the top's at [format %.1f $top_mean] ps, $steps buffers ahead of the root\
    buffer, the top's now at [format %.1f [mean_register_arrival clk]] ps"
}

set index 0
foreach inst [dict keys $srams] {
  set iterms [dict get $srams $inst iterms]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  dict set srams $inst buffer $buffer
  # At the top the banks lie 50 to 150 um from the tree nets that can feed them, and those wires
  # on the tree's upper nets made the top's registers up to 75 ps later once the banks were hung
  # with leads (trial top-c5). There each bank's buffer is fed through a tap buffer that stands
  # at the feeding net's driver, so that the feeding net takes one pin and a short wire.
  if {$level eq "dqm"} {
    set tap [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] sram_tapbuf_$index]
    set tap_net [odb::dbNet_create $block sram_tapnet_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    $tap setLocation $pin_x $pin_y
    $tap setPlacementStatus PLACED
    dict set srams $inst tap $tap
  }
  incr index
}
global_connect
detailed_placement

# The pin that takes an SRAM's feed: its tap buffer's input at the top, else its buffer's. A tap
# buffer moves to the feeding net's driver.
proc connect_feed {sram net} {
  if {[dict exists $sram tap]} {
    set tap [dict get $sram tap]
    set input [$tap findITerm A]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    $tap setLocation $x $y
  } else {
    set input [[dict get $sram buffer] findITerm A]
  }
  $input disconnect
  $input connect $net
}

# The feed is searched by bisection over the candidates, measuring all SRAMs after each step.
# Each SRAM's clock is aimed at the registers' mean arrival less its lead.
proc search_feeds {srams leads} {
  dict for {inst sram} $srams {
    set candidates [feed_candidates $sram]
    set target [expr {[sram_reference [dict get $sram clock]] - [dict get $leads $inst]}]
    set closest 0
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      if {abs([lindex $candidates $i 1] - $target) < abs([lindex $candidates $closest 1] - $target)} {
        set closest $i
      }
    }
    dict set srams $inst [dict merge $sram [dict create candidates $candidates target $target \
      low 0 high [expr {[llength $candidates] - 1}] try $closest best $closest best_error 1e30]]
  }
  for {set step 0} {$step < 5} {incr step} {
    dict for {inst sram} $srams {
      connect_feed $sram [lindex [dict get $sram candidates] [dict get $sram try] 0]
    }
    estimate_parasitics -placement
    dict for {inst sram} $srams {
      dict with sram {
        set error [expr {[arrival [lindex $measured 0]] - $target}]
        if {abs($error) < $best_error} {
          set best $try
          set best_error [expr {abs($error)}]
        }
        if {$error > 0} {
          set high [expr {$try - 1}]
        } else {
          set low [expr {$try + 1}]
        }
        if {$low <= $high && $best_error > 10} {
          set try [expr {($low + $high) / 2}]
        } else {
          set try $best
        }
      }
      dict set srams $inst $sram
    }
  }
  dict for {inst sram} $srams {
    connect_feed $sram [lindex [dict get $sram candidates] [dict get $sram best] 0]
  }
  estimate_parasitics -placement
  return $srams
}

set leads [dict create]
dict for {inst sram} $srams {
  dict set leads $inst $sram_lead
}
set srams [search_feeds $srams $leads]

# BANK LEADS AT THE TOP
# A link bank sits in a loop of two cycles, from a slice register into the bank's inputs and from
# its output back into a slice. Once the crossbar's request paths had been shortened, the banks'
# input paths had 50 to 155 ps more slack at SS than their returns with the banks clocked with the
# registers (trial top-c1, on the crossbar that takes held writes' data a cycle after their grant). So each
# bank's clock is aimed ahead of the slices' registers' mean by half the difference of its input
# and return slacks here, at most 60 ps, and its feed is searched again.
if {$level eq "dqm"} {
  dict for {inst sram} $srams {
    set cell [get_cells [$inst getName]]
    # A path found is freed by the next search, so each slack is read at once.
    set input_path [lindex [find_timing_paths -path_delay max \
      -to [get_pins -of_objects $cell -filter "direction == input"]] 0]
    set input_slack [get_property $input_path slack]
    set return_path [lindex [find_timing_paths -path_delay max \
      -through [get_pins -of_objects $cell -filter "direction == output"]] 0]
    set return_slack [get_property $return_path slack]
    set lead [expr {max(0.0, min(60.0, ($input_slack - $return_slack) / 2.0))}]
    dict set leads $inst $lead
    puts "cts: [$inst getName] input slack [format %.1f $input_slack] ps, return slack\
      [format %.1f $return_slack] ps at SS, lead [format %.1f $lead] ps"
  }
  set srams [search_feeds $srams $leads]
}

# The SRAM buffers load the tree nets that feed them, so the balance runs once more.
foreach clock [all_clocks] {
  balance_tree $clock 40 2
}
detailed_placement

# DELAYS TAKEN BACK AT THE TOP
# At the top the banks' feeds are searched a second time for their leads, which loads other tree
# nets than the first search, and groups that the first balance had delayed then came up to 713
# ps against a mean of 670 (trial top-c2). The balance moves branches only ahead of the tree
# builder's own delay buffers. So at the top a group behind one of the balance's delay buffers
# that comes more than half the target after the mean loses that buffer, unless it would then
# come before the earliest register (on trial top-c2's database: 36 buffers, 608.2 to 692.7 ps
# where it had 608.2 to 712.8).
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc take_back_delays {clock target} {
  set block [ord::get_db_block]
  set arrivals {}
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_name [[$pin instance] cell]] in $::macro_masters} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival]} {
      lappend arrivals $arrival
      dict set clocked [get_full_name $pin] 1
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![string match skew_delaybuf* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set group {}
    set foreign 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set name [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {![dict exists $clocked $name]} {
        set foreign 1
        break
      }
      lappend group [pin_arrival $iterm]
    }
    if {$foreign || [llength $group] == 0} {
      continue
    }
    set delay [expr {[pin_arrival $output] - [pin_arrival $input]}]
    if {[tcl::mathfunc::min {*}$group] > $mean + $target / 2
        && [tcl::mathfunc::min {*}$group] - $delay >= $low} {
      lappend taken $inst
    }
  }
  foreach inst $taken {
    set feed [[$inst findITerm A] getNet]
    set delayed [[$inst findITerm Y] getNet]
    foreach iterm [$delayed getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_name [[$pin instance] cell]] ni $::macro_masters} {
      set arrival [get_property $pin arrival_max_rise]
      if {[finite $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  puts "cts: [get_name $clock] [llength $taken] delay buffers taken back, register arrivals at SS\
    [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
}

if {$level eq "dqm"} {
  foreach clock [all_clocks] {
    take_back_delays $clock 40
  }
  detailed_placement
}

# LEADS WITHIN THE LINK SKEW BUDGET
# The slices' hold budgets on the link returns allow a bank's clock at most 60 ps before the
# slices' registers' mean. Moving one bank's feed changes the load, and so the arrival, of the
# others that share its tree nets, so each bank that ends more than 60 ps early is searched a
# feed once more, aimed at 50 ps before that mean.
if {$level eq "dqm"} {
  estimate_parasitics -placement
  set early [dict create]
  dict for {inst sram} $srams {
    set ahead [expr {[sram_reference [dict get $sram clock]] - [arrival [lindex [dict get $sram measured] 0]]}]
    if {$ahead > 60} {
      dict set early $inst 50.0
      puts "cts: [$inst getName] [format %.1f $ahead] ps before the slices' registers' mean, searched again"
    }
  }
  if {[dict size $early] > 0} {
    set searched [search_feeds [dict filter $srams key {*}[dict keys $early]] $early]
    set srams [dict merge $srams $searched]
  }
}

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
dict for {inst sram} $srams {
  foreach iterm [dict get $sram measured] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    puts "cts: [get_full_name $pin] arrives at [format %.1f [get_property $pin arrival_max_rise]] ps,\
      registers at [format %.1f [mean_register_arrival [dict get $sram clock]]] ps on average, aimed at\
      [format %.1f [sram_reference [dict get $sram clock]]] ps less its lead"
  }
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
# SLVT is allowed for setup repair alone. Hold buffers stay LVT and RVT. Clock gates keep the
# plan's cell, since a faster gate only moves its branch of the tree.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 -max_passes 50
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set repaired [clock seconds]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
estimate_parasitics -placement
detailed_placement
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
