# ABSTRACT LEF
# Sourced by the slice's abstract stage, which the top is built on, and by the views, so that the
# top is made with the LEF that it is judged with. $lef names the file and $stage_name the caller.
# Every used layer is covered, except along the tracks that this level reserves for the level
# above, which stay open so that the integrator's router sees exactly those.
source flow/rules.tcl

# SUPPLY PINS
# pdngen also makes supply pins where the top's rails and lower straps meet the die edge (M1,
# M2, M6 and M8 on the west edge of run top-r5). The chip connects on the top supply layer
# alone, so only those pins go into the LEF. The session's database is not written back.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set top_level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] < $top_level} {
        odb::dbBox_destroy $box
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $lef

# A reserved track that runs under or beside a supply strap of this level stays covered, since a
# wire there would short to the strap.
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer $reserved_layer]
set clearance [expr {[$layer getPitch] - [$layer getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend straps [expr {$horizontal ? [list [$wire yMin] [$wire yMax]] : [list [$wire xMin] [$wire xMax]]}]
      }
    }
  }
}
set corridors {}
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  if {$horizontal} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set low [expr {$middle - $clearance}]
  set high [expr {$middle + $clearance}]
  set under_strap 0
  foreach strap $straps {
    if {[lindex $strap 0] < $high && [lindex $strap 1] > $low} {
      set under_strap 1
      break
    }
  }
  if {$under_strap} {
    incr covered
    continue
  }
  lappend corridors [list $low $high]
}
set corridors [lsort -integer -index 0 $corridors]

set die [$block getDieArea]
set across [expr {$horizontal ? [list [$die xMin] [$die xMax]] : [list [$die yMin] [$die yMax]]}]
set along [expr {$horizontal ? [list [$die yMin] [$die yMax]] : [list [$die xMin] [$die xMax]]}]
set bands {}
set start [lindex $along 0]
foreach corridor $corridors {
  lassign $corridor low high
  if {$low > $start} {
    lappend bands [list $start $low]
  }
  set start $high
}
if {$start < [lindex $along 1]} {
  lappend bands [list $start [lindex $along 1]]
}
set rects {}
foreach band $bands {
  lassign $band low high
  if {$horizontal} {
    set box [list [lindex $across 0] $low [lindex $across 1] $high]
  } else {
    set box [list $low [lindex $across 0] $high [lindex $across 1]]
  }
  lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set head [string range $text 0 $start]
set obstructions [string range $text [expr {$start + 1}] end]
if {$start < 0 || ![regsub "(\n\\s*LAYER $reserved_layer ;\n)(\\s*RECT\[^\n\]*\n)+" $obstructions \
      "\\1[join $rects \n]\n" obstructions]} {
  error "$stage_name: no $reserved_layer obstruction in $lef"
}
set channel [open $lef w]
puts -nonewline $channel $head$obstructions
close $channel
puts "$stage_name: $reserved_layer left open along [llength $corridors] reserved tracks, $covered covered by supply straps"
