set block [ord::get_db_block]
set chain_limit 500

# Walks back from a clock net through clock gates and buffers to the clock
# port that drives it.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set domain [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict set domain $inst $clock
  dict lappend flops $clock $inst
}
if {[dict exists $flops ""]} {
  error "stitch: [llength [dict get $flops {}]] scan flops have no clock port"
}

# SYNCHRONISER FIRST STAGES
# A flop whose data comes from a flop of another domain, directly or through
# the gate of its synchronous reset, is the first stage of a synchroniser,
# and a chain must not end on it.
proc source_domains {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[dict exists $::domain $inst]} {
    return [list [dict get $::domain $inst]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[source_domains [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set first_stages {}
dict for {inst clock} $domain {
  foreach source [source_domains [[$inst findITerm D] getNet] 2] {
    if {$source ne $clock} {
      lappend first_stages $inst
      break
    }
  }
}
puts "stitch: [llength $first_stages] synchroniser first stages kept off the chain ends"

# SCAN PORTS
# Chains take the scan inputs that nothing inside this level loads yet. At
# the top the lower bits go to the slices through the netlist.
set free_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block [$bterm getName]]
  }
  if {[llength [[$bterm getNet] getITerms]] == 0} {
    lappend free_ports $bit
  }
}
set free_ports [lsort -integer $free_ports]
set chain_count [llength $free_ports]

# CHAINS PER DOMAIN
# Each smaller domain takes as few chains as keep them under the limit, and
# the largest domain takes the rest. Domains go in name order, so at the top
# the scheduler-clock flops end up on the last scan port.
set by_size [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $a]] - [llength [dict get $::flops $b]]}
}}} [dict keys $flops]]
set largest [lindex $by_size end]
set shares [dict create]
set given 0
foreach clock [lrange $by_size 0 end-1] {
  set share [expr {max(1, int(ceil([llength [dict get $flops $clock]] / double($chain_limit))))}]
  dict set shares $clock $share
  incr given $share
}
dict set shares $largest [expr {$chain_count - $given}]

# ORDER BY PLACEMENT
# Flops are taken in 5 um bands, left to right and right to left in turn,
# and each domain's sequence is cut into consecutive chains.
set band [expr {5 * [$block getDbUnitsPerMicron]}]
set chains {}
foreach clock [lsort [dict keys $flops]] {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set share [dict get $shares $clock]
  set length [expr {int(ceil([llength $ordered] / double($share)))}]
  for {set start 0} {$start < [llength $ordered]} {incr start $length} {
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    set last [lindex $chain end]
    if {$last in $first_stages} {
      for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {[lindex $chain $index] ni $first_stages} {
          set chain [lreplace $chain $index $index $last]
          lset chain end [lindex $ordered [expr {$start + $index}]]
          break
        }
      }
    }
    lappend chains [list $clock $chain]
  }
}
if {[llength $chains] > $chain_count} {
  error "stitch: [llength $chains] chains for $chain_count scan ports"
}

# STITCH
# The chain runs from QN to SI, so it inverts at every flop.
set report [open build/$level/scan_chains.rpt w]
foreach bit $free_ports entry $chains {
  if {$entry eq ""} {
    break
  }
  lassign $entry clock chain
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
  set length [llength $chain]
  puts $report "chain $bit $clock $length [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "stitch: scan_in\[$bit\] to scan_out\[$bit\], $clock, $length flops"
  if {$length > $chain_limit} {
    puts "stitch: chain $bit has $length flops, over the $chain_limit planned"
  }
}
close $report
