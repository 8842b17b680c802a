source flow/common.tcl

read_db build/$level/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# BUMPS
# Each rail has its bumps 50 um apart in both directions. VSS sits half a
# pitch from VDD each way, the array is centred on the die, and a bump
# counts only if its 16 um pad lies on the die.
set pitch 50.0
set pad 16.0
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set centre_y [expr {($die_y0 + $die_y1) / 2}]
set output [open build/$level/feed_points.toml w]
puts $output "\[power\]"
foreach rail {VDD VSS} shift {-12.5 12.5} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
          [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }

  set points {}
  set bumps 0
  set first_x [expr {$centre_x + $shift - $pitch * floor(($centre_x + $shift - $die_x0 - $pad / 2) / $pitch)}]
  set first_y [expr {$centre_y + $shift - $pitch * floor(($centre_y + $shift - $die_y0 - $pad / 2) / $pitch)}]
  for {set x $first_x} {$x + $pad / 2 <= $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y + $pad / 2 <= $die_y1} {set y [expr {$y + $pitch}]} {
      incr bumps
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 > $x - $pad / 2 && $x0 < $x + $pad / 2 && $y0 <= $y && $y1 >= $y} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
        }
      }
    }
  }
  puts $output "sources.$rail = \[[join $points {, }]\]"
  puts "feed points: $rail has $bumps bumps and [llength $points] feed points on [llength $straps] M9 straps"
}
close $output
puts "feed points: build/$level/feed_points.toml"
