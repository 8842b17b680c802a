set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# PADDING
# Every cell with five or more signal pins, counted from the kit's LEFs,
# gets one site of padding on each side.
set padded {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "rules: [llength $padded] masters padded by one site on each side"

# ROUTING LAYERS
if {$level eq "dqm_slice"} {
  set signal_layers M2-M6
  set clock_layers {M5 M6}
  set reserved_layer M6
} else {
  set signal_layers M2-M7
  set clock_layers {M6 M7}
  set reserved_layer M7
}
set_routing_layers -signal $signal_layers -clock [join $clock_layers -]

# CLOCK WIRES
# The global router keeps only nets above the leaf stage on the clock
# layers, and the estimates for the tree use the same layers.
set_wire_rc -clock -layers $clock_layers

# RESERVED TRACKS
# Every fourth track of the reserved layer carries a routing obstruction as
# wide as a wire, across the whole die, so the router leaves it to the next
# level. The obstructions live in the database, so they are made only once.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set existing 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    incr existing
  }
}
if {$existing == 0} {
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    set track [lindex $tracks $index]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer \
        [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    }
    incr existing
  }
}
puts "rules: $existing of the [llength $tracks] $reserved_layer tracks reserved"
