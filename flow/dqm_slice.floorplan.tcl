# SIZE
# The slice shape comes from the top. Two slices and a channel span the die,
# and two slices, two channels and a link bank span its height, on a 3:2 die.
set target_utilisation 0.52
set channel 12.0
set margin [expr {4 * $row_height}]
set top_margin $margin

set lef_file [open [dict get $macro_lef fakeram7_2048x39]]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef_file] -> bank_width bank_height
close $lef_file

# Both macro rows stand on a core edge, so each macro's halo takes room
# inside the core on three sides only.
set blocked_area 0.0
foreach inst $macro_insts {
  set master [$inst getMaster]
  set blocked_area [expr {$blocked_area + ([$master getWidth] / double($dbu) + 2 * $halo) \
    * ([$master getHeight] / double($dbu) + $halo)}]
}
set core_area [expr {$cell_area / $target_utilisation + $blocked_area}]

# With the top at 3:2 the slice core height is 1.5 times its width plus a
# fixed offset, and the core area then gives the width.
set offset [expr {(1.5 * ($channel + 2 * $top_margin) - 2 * $channel - $bank_height - 2 * $top_margin) / 2 + $margin}]
set core_width [expr {(-$offset + sqrt($offset * $offset + 6 * $core_area)) / 3}]
puts "floorplan: [format %.1f $core_area] um2 of core at [expr {round(100 * $target_utilisation)}]% free-area utilisation"

# MACRO ROWS
# Each SRAM pair faces a channel with its pins, 4 um of hold buffers and a
# halo on either side. Table pairs line the north edge from the descriptor
# corner, context pairs the link edge (south), and the logic fills the band
# between the rows.
set tables {}
set contexts {}
foreach inst $macro_insts {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend tables $inst }
    fakeregfile_128x64 { lappend contexts $inst }
  }
}
set table_master [[lindex $tables 0] getMaster]
set context_master [[lindex $contexts 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set context_width [expr {[$context_master getWidth] / double($dbu)}]
set context_height [expr {[$context_master getHeight] / double($dbu)}]
set table_pair [expr {2 * $table_width + $channel}]
set context_pair [expr {2 * $context_width + $channel}]
set table_pairs [expr {[llength $tables] / 2}]
set context_pairs [expr {[llength $contexts] / 2}]

set row_width [expr {max($table_pairs * $table_pair, $context_pairs * $context_pair) + 2 * $halo}]
if {$core_width < $row_width} {
  puts "floorplan: core widened from [format %.1f $core_width] to the [format %.1f $row_width] um that the macro rows need"
  set core_width $row_width
}

# OUTLINE
# The die height is made equal to twice the M6 track offset, modulo the M6
# pitch, so that a slice placed MX keeps its M6 tracks on the top's grid.
set tracks_file [open $platform_dir/openRoad/make_tracks.tcl]
regexp {make_tracks M6 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} [read $tracks_file] -> m6_offset m6_pitch
close $tracks_file

set x_grid [expr {4 * $site_width}]
set core_width [snap [expr {$core_width + $x_grid}] $x_grid]
set core_height [expr {1.5 * $core_width + $offset}]
set core_height [snap [expr {$core_height + $row_height}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set pitch_dbu [expr {round($m6_pitch * $dbu)}]
set height_dbu [expr {round($die_height * $dbu)}]
set wanted_dbu [expr {round(2 * $m6_offset * $dbu) % $pitch_dbu}]
set height_dbu [expr {$height_dbu + ($wanted_dbu - $height_dbu % $pitch_dbu + $pitch_dbu) % $pitch_dbu}]
set die_height [expr {$height_dbu / double($dbu)}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$core_site getName]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACROS
# The left macro of each pair is mirrored so that both pin edges face the
# channel. Rows are spread evenly, so the leftover width falls between the
# backs of neighbouring pairs. The context row stands against both side edges
# of the core, because an outer gap narrower than a halo leaves row segments
# that hold only end caps, whose supply vias pdngen then removes (PDN-0195).
set gap [expr {($core_width - $context_pairs * $context_pair) / ($context_pairs - 1)}]
for {set pair 0} {$pair < $context_pairs} {incr pair} {
  set x [expr {$core_left + $pair * ($context_pair + $gap)}]
  place_macro -macro_name [[lindex $contexts [expr {2 * $pair}]] getName] \
    -location [list $x $core_bottom] -orientation MY
  place_macro -macro_name [[lindex $contexts [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $context_width + $channel}] $core_bottom] -orientation R0
}

set gap [expr {($core_width - $table_pairs * $table_pair) / ($table_pairs + 1)}]
set y [snap [expr {$core_top - $table_height}] $row_height]
for {set pair 0} {$pair < $table_pairs} {incr pair} {
  set x [expr {$core_left + $gap + $pair * ($table_pair + $gap)}]
  place_macro -macro_name [[lindex $tables [expr {2 * $pair}]] getName] \
    -location [list $x $y] -orientation MY
  place_macro -macro_name [[lindex $tables [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $table_width + $channel}] $y] -orientation R0
}

# PINS
# Descriptors enter on the west edge and results leave on the east edge,
# both level with the logic band. Everything else sits on the inner (south)
# edge that faces the link banks, clear of the context SRAMs.
set band_bottom [expr {$core_bottom + $context_height + $halo}]
set band_top [expr {$y - $halo}]

# Buses are named by pattern, because a bit name such as desc_data[3] reads
# as a character class to the port search.
set west_pins {}
set east_pins {}
set south_pins {}
foreach name [lsort -unique [lmap bterm [$block getBTerms] {regsub {\[[0-9]+\]$} [$bterm getName] {*}}]] {
  switch -glob $name {
    desc_* { lappend west_pins $name }
    deq_* { lappend east_pins $name }
    clk { }
    default { lappend south_pins $name }
  }
}
set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names $west_pins
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names $east_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins

set excluded {}
foreach inst $contexts {
  set box [$inst getBBox]
  lappend excluded -exclude bottom:[expr {[$box xMin] / double($dbu) - $halo}]-[expr {[$box xMax] / double($dbu) + $halo}]
}

# The clock pin sits in the context channel nearest the middle of the inner
# edge, where the top tree arrives from the die centre.
set clock_x $die_width
for {set pair 0} {$pair < $context_pairs} {incr pair} {
  set left [[[lindex $contexts [expr {2 * $pair}]] getBBox] xMax]
  set right [[[lindex $contexts [expr {2 * $pair + 1}]] getBBox] xMin]
  set x [expr {($left + $right) / 2.0 / $dbu}]
  if {abs($x - $die_width / 2) < abs($clock_x - $die_width / 2)} {
    set clock_x $x
  }
}
set clock_x [expr {0.012 + [snap $clock_x 0.048]}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.096] -pin_size {0.024 0.192}

place_pins -hor_layers M4 -ver_layers M5 -exclude top:* {*}$excluded
