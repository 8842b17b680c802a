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

# INPUT SLEW LIMIT
# The views time every arc at an ideal input edge, but the top's long wires reached the slice pins
# with up to 343 ps at SS (161 pins over 100 ps in run release-1.0), and a slow edge slows the
# slice's first cells far beyond what the views show (135 ps in a BUFx2 on sched_ready). The
# views that the top's own stages read therefore give each data input a 100 ps limit, which their
# design repair meets with buffers at the pins. The hand-off views keep the slice's own limits.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set limited {}
set pin_name ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
  lappend limited $line
  if {[string match "*direction : input;*" $line] && $pin_name ne "clk"} {
    lappend limited "      max_transition : 100.0;"
  }
}
set channel [open $model w]
puts -nonewline $channel [join $limited \n]
close $channel

# LEF
# The same LEF as the hand-off views', from the same code.
if {$corner ne "SS"} {
  exit
}
set block [ord::get_db_block]
set lef build/$level/$level.lef
set stage_name abstract
source flow/lef.tcl
