# SLICE CLOCK PINS
# Sourced by flow/eco.tcl in the top's ECO only, after the clock trim and before design repair.
#
# The four slices are one layout, so their registers lie the same distance behind their clock
# pins (314.5 ps at SS, 70.6 ps from first to last), and skew across the block follows the spread
# of the four clock pins. The top's tree left them 49.3, 18.3 and 13.0 ps before u_slice3's in
# trial top-x6, and the rule before this one gave each slice a BUFx4 for each whole 25 ps of its
# lead: u_slice0 got two and then came 15.4 ps after u_slice3, and u_slice1, left as it was, 18.3
# ps before it, so the block spread over 104.2 ps at SS against 100. A BUFx4 LVT ahead of a slice's
# clock pin delays it by about 37 ps, not 25, and the cells from BUFx16f to BUFx2 by 22 to 46 ps
# (a probe on trial top-x6's final database).
#
# Each slice whose pin comes 20 ps or more before the latest slice's gets a chain of delay buffers
# whose length and last cell are chosen by timing the pin: the chain grows one buffer at a time,
# each inner buffer a BUFx4 LVT, and at each length every cell in delay_masters is tried as the
# last one. The chain kept is the one that brings the pin closest to the latest slice's without
# passing it by more than 5 ps. The new nets are timed without wire, since the buffers stand at
# the pin and the wire that feeds the chain keeps sign-off's parasitics.
# Slices within 20 ps are left alone. With every slice aligned (trial top-x8, on top-x6's final
# database), skew across the block fell to 75.5 ps at SS, but flat timing failed by 23.7 ps on 75
# endpoints, the reset from u_reset_control.link_reset_n into u_slice2, whose pin had moved 17 ps
# later: the ECO's setup repair ended 71.4 ps short there with the slice margin in, and the top's
# part of that path came out 53.8 ps slower than in top-x6. A delay ahead of a slice's pin moves
# the hold of every path into it and the setup of every path out of it by as much, and a slice
# within 20 ps of the latest still leaves the block within 100 ps with the slices' own 70.6.

set delay_masters [lmap cell {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  string cat $cell _ASAP7_75t_L
}]

proc slice_pin_arrival {name} {
  return [get_property [get_pins $name/clk] arrival_max_rise]
}

# Takes the chain's last buffer, next to the pin, out again.
proc remove_last_delay {iterm} {
  global block
  set net [$iterm getNet]
  set buffer [[$net getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $feed
}

set slice_arrivals [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dqm_slice"} {
    dict set slice_arrivals [$inst getName] [slice_pin_arrival [$inst getName]]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $slice_arrivals]]
dict for {name arrival} $slice_arrivals {
  set iterm [[$block findInst $name] findITerm clk]
  set best_error [expr {$arrival - $latest}]
  set best_count 0
  set best_master ""
  if {$best_error <= -20} {
    set feed_net [$iterm getNet]
    set count 0
    while {$count < 4} {
      if {$count > 0} {
        $last swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
      }
      delay_sinks [list $iterm] 1
      incr count
      set last [[[$iterm getNet] getFirstOutput] getInst]
      set slowest -1e30
      foreach master $delay_masters {
        $last swapMaster [$db findMaster $master]
        set error [expr {[slice_pin_arrival $name] - $latest}]
        if {$error <= 5 && abs($error) < abs($best_error)} {
          set best_error $error
          set best_count $count
          set best_master $master
        }
        set slowest [expr {max($slowest, $error)}]
      }
      if {abs($best_error) <= 3 || $slowest >= -3} {
        break
      }
    }
    for {} {$count > $best_count} {incr count -1} {
      remove_last_delay $iterm
    }
    if {$best_count > 0} {
      [[[$iterm getNet] getFirstOutput] getInst] swapMaster [$db findMaster $best_master]
      dict set clock_nets [$feed_net getName] $feed_net
      set net [$iterm getNet]
      for {set i 0} {$i < $best_count} {incr i} {
        dict set clock_nets [$net getName] $net
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      }
    }
  }
  puts "eco: $name clock pin at [format %.1f $arrival] ps at SS,\
    [format %.1f [expr {$latest - $arrival}]] ps before the latest slice's; behind $best_count delay\
    buffers (last $best_master) at [format %+.1f $best_error] ps"
}
