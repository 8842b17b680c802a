source flow/common.tcl

# SOURCE STAGE
# The newest database of the slice serves, the ECO's once there is one, unless ABSTRACT_SOURCE
# names one.
set stages {7_eco 6_final 5_route 4_cts 4_groute 3_place}
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set stages [list $::env(ABSTRACT_SOURCE)]
}
set newest 0
foreach candidate $stages {
  set path build/$level/$candidate.odb
  if {[file exists $path] && [file mtime $path] > $newest} {
    set stage $candidate
    set newest [file mtime $path]
  }
}
read_db build/$level/$stage.odb
puts "abstract: views of $level from $stage"

# TIMING MODEL
# One corner a session, because with several corners loaded every view gets
# the slow clock-to-output. The SDC is read without its driving cells, since
# write_timing_model would count the clock port's driver into every arc.
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
foreach lib $libs($role) {
  read_liberty $lib
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set MODE func
read_sdc constraints/$level.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $platform_dir/setRC.tcl

if {[file exists build/$level/$stage.$corner.spef]} {
  read_spef build/$level/$stage.$corner.spef
} elseif {$stage in {3_place 4_cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
if {$stage ni {3_place 4_groute}} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set model build/$level/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# Before the tree, write_timing_model takes the clock tree paths from the
# unbuffered clock nets, which run to nanoseconds. Those paths are zeroed,
# so the slice's clock counts as ideal, as the top's own clock still is.
if {$stage in {3_place 4_groute}} {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set fixed {}
  foreach line $lines {
    if {[string match *_clock_tree_path* $line]} {
      set inside 1
    } elseif {[string match *timing_type* $line]} {
      set inside 0
    }
    if {$inside} {
      regsub {values\("[^"]*"\)} $line {values("0")} line
    }
    lappend fixed $line
  }
  set channel [open $model w]
  puts -nonewline $channel [join $fixed \n]
  close $channel
}

# LEF
# The abstract covers every used layer, except that M6 stays open along the
# tracks that the slice reserves for the top, so the top sees exactly those.
if {$corner ne "SS"} {
  exit
}
set lef build/$level/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M6]
set clearance [expr {[$layer getPitch] - [$layer getWidth] / 2}]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend corridors [list [expr {$middle - $clearance}] [expr {$middle + $clearance}]]
  }
}
set corridors [lsort -integer -index 0 $corridors]

set die [$block getDieArea]
set bottom [$die yMin]
set rects {}
foreach corridor $corridors {
  lassign $corridor low high
  if {$low > $bottom} {
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {$low / double($dbu)}]]
  }
  set bottom $high
}
if {$bottom < [$die yMax]} {
  lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" \
    [expr {[$die xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set head [string range $text 0 $start]
set obstructions [string range $text [expr {$start + 1}] end]
if {$start < 0 || ![regsub {(\n\s*LAYER M6 ;\n)(\s*RECT[^\n]*\n)+} $obstructions \
      "\\1[join $rects \n]\n" obstructions]} {
  error "abstract: no M6 obstruction in $lef"
}
set text $head$obstructions
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: M6 left open along [llength $corridors] reserved tracks"
