set root [file normalize [file dirname [info script]]/..]
cd $root
set corners {SS TT FF}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

proc read_libraries {corner} {
  foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $::lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
    read_liberty $::lib_dir/$sram.lib
  }
}

set level [setting LEVEL ""]
set work build/checks/skew/$level

# NETLIST AND ESTIMATED PARASITICS OF ONE DATABASE
# This runs in openroad. Without extracted parasitics, the wires are estimated from placement with
# the platform's layer RC, which serves every corner of ASAP7.
if {[info exists ::env(SKEW_EXPORT)]} {
  set name $::env(SKEW_NAME)
  read_db $::env(SKEW_EXPORT)
  read_libraries TT
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
  write_verilog $work/$name.v
  if {![info exists ::env(SKEW_KEEP_PARASITICS)]} {
    estimate_parasitics -placement -spef_file $work/$name.spef
  }
  exit 0
}

# ARRIVALS AT ONE CORNER
# This runs in sta. Each register's clock pin is taken at its late rising arrival, with the SDC's
# derates, and SRAM clock pins are reported apart because the plan clocks them early on purpose.
if {[info exists ::env(SKEW_CORNER)]} {
  set corner $::env(SKEW_CORNER)
  read_libraries $corner
  foreach netlist $::env(SKEW_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  lassign $::env(SKEW_SPEFS) own_spef slice_spef
  read_spef $own_spef
  if {$level eq "dqm"} {
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }
  set MODE func
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]

  foreach clock [all_clocks] {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      if {[string match fake* [get_name [[$pin instance] cell]]]} {
        lappend srams $arrival
      } else {
        lappend registers [list $arrival [get_full_name $pin]]
      }
    }
    if {[llength $registers] == 0} {
      puts "RESULT $corner [get_name $clock] 0"
      continue
    }
    set registers [lsort -real -index 0 $registers]
    lassign [lindex $registers 0] earliest earliest_pin
    lassign [lindex $registers end] latest latest_pin
    set sram_range [expr {[llength $srams] ? [format "%.1f %.1f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]] : "- -"}]
    puts "RESULT $corner [get_name $clock] [llength $registers] $earliest $latest [llength $srams] $sram_range $earliest_pin $latest_pin"
  }
  exit 0
}

# INPUTS
switch $level {
  dqm_slice {set limit 80.0}
  dqm {set limit 100.0}
  default {
    puts "FAIL skew: LEVEL must be dqm_slice or dqm"
    exit 1
  }
}

proc latest_database {name} {
  foreach stage {7_eco 6_final 5_route 4_cts} {
    if {[file exists build/$name/$stage.odb]} {
      return build/$name/$stage.odb
    }
  }
  return ""
}

set designs [list $level [setting DESIGN [latest_database $level]]]
set parasitics [list $level [setting PARASITICS ""]]
if {$level eq "dqm"} {
  lappend designs dqm_slice [setting SLICE_DESIGN [latest_database dqm_slice]]
  lappend parasitics dqm_slice [setting SLICE_PARASITICS ""]
}
file mkdir $work
set netlists {}
set spefs {}
set sources {}
dict for {name design} $designs {
  if {$design eq "" || ![file exists $design]} {
    puts "FAIL skew $level: no clock-tree database for $name (4_cts.odb or later)"
    exit 1
  }
  set folder [dict get $parasitics $name]
  if {$folder ne ""} {
    foreach corner $corners {
      if {![file exists $folder/$corner.spef]} {
        puts "FAIL skew $level: no $folder/$corner.spef"
        exit 1
      }
    }
    set ::env(SKEW_KEEP_PARASITICS) 1
    lappend sources "$name from $design with parasitics from $folder"
  } else {
    unset -nocomplain ::env(SKEW_KEEP_PARASITICS)
    lappend sources "$name from $design with parasitics estimated from placement"
  }
  set ::env(SKEW_EXPORT) $design
  set ::env(SKEW_NAME) $name
  if {[catch {exec -ignorestderr openroad -no_init -no_splash -exit [info script] > $work/export_$name.log 2>@1}]
      || ![file exists $work/$name.v]} {
    puts "FAIL skew $level: could not write the netlist of $design, see $work/export_$name.log"
    exit 1
  }
  lappend netlists $work/$name.v
  lappend spefs [expr {$folder ne "" ? "$folder/CORNER.spef" : "$work/$name.spef"}]
}
unset ::env(SKEW_EXPORT)
puts "skew $level: [join $sources {; }]"

# CORNERS
# Partitions come first in the list, so that the top's netlist finds their modules.
set ::env(SKEW_NETLISTS) [lreverse $netlists]
set failures {}
set rows {}
set worst {}
foreach corner $corners {
  set ::env(SKEW_CORNER) $corner
  set ::env(SKEW_SPEFS) [lmap spef $spefs {string map [list CORNER $corner] $spef}]
  set log $work/$corner.log
  catch {exec -ignorestderr sta -no_splash -exit [info script] > $log 2>@1}
  set channel [open $log]
  set lines [regexp -all -inline -line {^RESULT .*$} [read $channel]]
  close $channel
  if {[llength $lines] == 0} {
    lappend failures "$corner gave no result, see $log"
    continue
  }
  foreach line $lines {
    lassign $line _ corner clock count earliest latest sram_count sram_earliest sram_latest earliest_pin latest_pin
    if {$count == 0} {
      lappend failures "$corner $clock reaches no register"
      continue
    }
    set skew [expr {$latest - $earliest}]
    if {![dict exists $worst $corner] || $skew > [dict get $worst $corner]} {
      dict set worst $corner $skew
    }
    lappend rows [format "%-3s %-10s %6d %9.1f %9.1f %8.1f   %3d SRAM clock pins at %s to %s ps" \
      $corner $clock $count $earliest $latest $skew $sram_count $sram_earliest $sram_latest]
    lappend rows "    earliest $earliest_pin, latest $latest_pin"
    if {$skew > $limit} {
      lappend failures [format "%s %s %.1f ps" $corner $clock $skew]
    }
  }
}

# VERDICT
puts [format "%-3s %-10s %6s %9s %9s %8s" corner clock flops earliest latest skew]
foreach row $rows {
  puts $row
}
if {[llength $failures] > 0} {
  puts "FAIL skew $level: [join $failures {; }], limit [format %.0f $limit] ps"
  exit 1
}
set figures [join [lmap {corner skew} $worst {format "%s %.1f" $corner $skew}] ", "]
puts "PASS skew $level: $figures ps, limit [format %.0f $limit] ps"
