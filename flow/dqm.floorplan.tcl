# PARTS
# Slices fill the corners in name order: north-west, north-east, south-west,
# south-east. Link banks pair up in name order from west to east.
set slices {}
set banks {}
foreach inst $macro_insts {
  switch [[$inst getMaster] getName] {
    dqm_slice { lappend slices $inst }
    fakeram7_2048x39 { lappend banks $inst }
  }
}
set slice_master [[lindex $slices 0] getMaster]
set bank_master [[lindex $banks 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# SIZE
# Two slices and a channel span the core, and two slices, two channels and a
# link bank span its height. The die is held at 3:2, height to width.
set channel 12.0
set margin [expr {4 * $row_height}]

# The west and east strips beside the slices take the buffers of the ports
# that face the slices' pins. Rows stop a halo (1.08 um) short of a slice, so
# the strip is a halo and six rows' height wide, which leaves 1.62 um of row
# for a buffer and its taps. With the 1.08 um margin of the first pass the
# buffers were legalized beyond the slices' corners, and their nets crossed
# the slices on the layers that the slices block (run top-g3).
set side_margin [expr {$margin + 6 * $row_height}]
set needed_width [expr {2 * $slice_width + $channel + 2 * $side_margin}]
set needed_height [expr {2 * $slice_height + 2 * $channel + $bank_height + 2 * $margin}]
set die_width [snap [expr {max($needed_width, $needed_height / 1.5) + 0.384}] 0.384]
set die_height [expr {1.5 * $die_width}]

# The rows run to the west and east die edges, so that the strip between a
# slice and the edge takes the buffers of the ports that face its pins.
# The die's height follows its width at 3:2, and the height that the slices,
# channels and band leave goes to the north and south margins, which take no
# rows. A band of rows there was too thin for pdngen's M7 channel repair
# (PDN-0179).
set y_margin [expr {$margin + 2 * $row_height * floor(($die_height - $needed_height) / (4 * $row_height))}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $y_margin $die_width [expr {$die_height - $y_margin}]] \
  -site [$core_site getName]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# SLICES
# Origins start on a 0.192 um grid, a common multiple of the M4 to M7
# pitches, and each pair of slices is centred on the core with channels of
# at most 12 um. place_macro then snaps every slice so that its M4 and M5
# pins lie on the top's tracks. A mirrored slice cannot keep both its M4
# pins and its reserved M6 tracks on the top's grid, because the two grids
# mirror about axes 8 nm apart, so the south slices move by up to one M4
# pitch and their M6 tracks are matched below.
set grid 0.192
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]
set spare_x [expr {min($channel, $core_width - 2 * $slice_width)}]
set spare_y [expr {min(2 * $channel, $core_height - 2 * $slice_height - $bank_height)}]
set west [snap [expr {$middle_x - $spare_x / 2 - $slice_width + $grid}] $grid]
set east [snap [expr {$middle_x + $spare_x / 2}] $grid]
set south [snap [expr {$middle_y - $bank_height / 2 - $spare_y / 2 - $slice_height + $grid}] $grid]
set north [snap [expr {$middle_y + $bank_height / 2 + $spare_y / 2}] $grid]
if {$west < $core_left + $side_margin || $south < $core_bottom
    || $east + $slice_width > $core_right - $side_margin || $north + $slice_height > $core_top} {
  error "floorplan: the slices do not fit the core"
}

foreach inst $slices x [list $west $east $west $east] y [list $north $north $south $south] \
    orientation {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
set south [expr {[lindex [[lindex $slices 2] getLocation] 1] / double($dbu)}]
set band_bottom [expr {$south + $slice_height}]
set band_top $north

# OPEN M6 TRACKS OF THE SLICES
# The slice leaves every fourth M6 track open for the top, and its abstract
# shows them as gaps in the M6 obstruction. Where a slice's open tracks miss
# the top's M6 grid, the grid gets an extra pattern over that slice, one line
# on each open track, so that the router can use them.
set m6 [[$db getTech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_lines [$m6_grid getGridY]
set m6_origin [lindex $m6_lines 0]
set m6_pitch [expr {[lindex $m6_lines 1] - $m6_origin}]
set edges {}
foreach box [$slice_master getObstructions] {
  if {[$box getTechLayer] eq $m6} {
    lappend edges [list [$box yMin] [$box yMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
set open_tracks {}
foreach below [lrange $edges 0 end-1] above [lrange $edges 1 end] {
  if {[lindex $above 0] > [lindex $below 1]} {
    lappend open_tracks [expr {([lindex $below 1] + [lindex $above 0]) / 2}]
  }
}
set open_step [expr {[lindex $open_tracks 1] - [lindex $open_tracks 0]}]
set patterns {}
foreach inst $slices {
  set bottom [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  set lines [lmap track $open_tracks {
    expr {[$inst getOrient] eq "MX" ? $top - $track : $bottom + $track}
  }]
  set first [tcl::mathfunc::min {*}$lines]
  if {($first - $m6_origin) % $m6_pitch == 0 || $first in $patterns} {
    continue
  }
  $m6_grid addGridPatternY $first [llength $lines] $open_step
  lappend patterns $first
  puts "floorplan: [llength $lines] M6 tracks added over [$inst getName] from [format %.3f [expr {$first / double($dbu)}]] um,\
    [format %.0f [expr {1000.0 * (($first - $m6_origin) % $m6_pitch) / $dbu}]] nm off the grid"
}

# LINK BANKS
# Four mirrored pairs stand in the band with their pins facing a channel
# that holds the pair's arbiters and coders.
set pair [expr {2 * $bank_width + $channel}]
set pairs [expr {[llength $banks] / 2}]
set gap [expr {($core_width - $pairs * $pair) / ($pairs + 1)}]
set y [snap [expr {($band_bottom + $band_top - $bank_height) / 2}] 0.048]
for {set index 0} {$index < $pairs} {incr index} {
  set x [expr {$core_left + $gap + $index * ($pair + $gap)}]
  place_macro -macro_name [[lindex $banks [expr {2 * $index}]] getName] \
    -location [list $x $y] -orientation MY
  place_macro -macro_name [[lindex $banks [expr {2 * $index + 1}]] getName] \
    -location [list [expr {$x + $bank_width + $channel}] $y] -orientation R0
}

# CHANNELS
# Widths are measured from the placed boxes: between the slices of a row,
# between each slice row and the band, and in every bank pair.
proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set band_low 1e9
set band_high 0
foreach inst $banks {
  lassign [box_um $inst] x0 y0 x1 y1
  set band_low [expr {min($band_low, $y0)}]
  set band_high [expr {max($band_high, $y1)}]
}
set widths {}
foreach {left right} $slices {
  lassign [box_um $left] - - left_edge -
  lassign [box_um $right] right_edge - - -
  lappend widths "[$left getName] to [$right getName]" [expr {$right_edge - $left_edge}]
}
foreach inst $slices {
  lassign [box_um $inst] - y0 - y1
  if {$y0 > $band_high} {
    lappend widths "band to [$inst getName]" [expr {$y0 - $band_high}]
  } else {
    lappend widths "[$inst getName] to band" [expr {$band_low - $y1}]
  }
}
foreach {left right} $banks {
  lassign [box_um $left] - - left_edge -
  lassign [box_um $right] right_edge - - -
  lappend widths "[$left getName] to [$right getName]" [expr {$right_edge - $left_edge}]
}
foreach {name width} $widths {
  puts [format "floorplan: channel %-60s %6.2f um" $name $width]
  if {$width > $channel + 0.001} {
    error "floorplan: channel $name is [format %.2f $width] um, over $channel um"
  }
}

# CHANNEL BLOCKAGES
# Global placement keeps logic out of the channels between the slices. They
# carry the ports of the far slices, the scheduler nets and the clock to the
# slices, and with the crossing's command lanes and clock gates in the north
# one the global router did not converge there. The blockages are soft, so
# that repair buffers on the wires through a channel can still be placed.
foreach {left right} $slices {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
  $blockage setSoft
}

# PINS
# Descriptors enter on the west edge and results leave on the east edge.
# Ports of a slice that stands on the die edge face its pins across the
# margin. The global router sees a slice as blocked on every layer that it
# uses, M6 too, so ports of a slice on the far side enter the channel
# between its row and the band and reach the slice through the channel
# between the slices. The scheduler port sits on the north edge over the
# channel between the north slices, where the crossing lies. The clock
# enters on the west edge at mid-height, beside the resets and scan pins.
set row_span(north) [list $north [expr {$north + $slice_height}]]
set row_span(south) [list $south [expr {$south + $slice_height}]]
set channel_span(north) [list [expr {$band_top - $channel}] $band_top]
set channel_span(south) [list $band_bottom [expr {$band_bottom + $channel}]]
foreach slice {0 1 2 3} row {north north south south} side {west east west east} {
  lassign $row_span($row) low high
  lassign $channel_span($row) channel_low channel_high
  if {$side eq "west"} {
    set_io_pin_constraint -region left:$low-$high -pin_names "desc${slice}_*"
    set_io_pin_constraint -region right:$channel_low-$channel_high -pin_names "deq${slice}_*"
  } else {
    set_io_pin_constraint -region left:$channel_low-$channel_high -pin_names "desc${slice}_*"
    set_io_pin_constraint -region right:$low-$high -pin_names "deq${slice}_*"
  }
}
set inner_bottom [expr {$band_bottom + $channel}]
set inner_top [expr {$band_top - $channel}]
set_io_pin_constraint -region right:$inner_bottom-$inner_top -pin_names deq_ecc_count*

# The scheduler pins stand over the channel and 1.5 um beyond it, on M5
# tracks side by side. M5 holds no reserved track, and a pin over a slice
# would have to reach the channel through the 1.3 um margin above it.
set channel_west [expr {$west + $slice_width - 1.5}]
set channel_east [expr {$east + 1.5}]
set_io_pin_constraint -region top:$channel_west-$channel_east \
  -pin_names {sch_* sched_clk sched_rst_n}
set_io_pin_constraint -region left:$inner_bottom-$inner_top \
  -pin_names {rst_n scan_en test_mode scan_in* scan_out*}

set clock_y [expr {0.012 + [snap [expr {$die_height / 2}] 0.048]}]
place_pin -pin_name clk -layer M4 -location [list 0.096 $clock_y] -pin_size {0.192 0.024}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks -exclude bottom:*

