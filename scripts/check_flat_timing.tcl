set root [file normalize [file dirname [info script]]/..]
cd $root
set corners {SS TT FF}
set modes {func shift}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_netlist [setting TOP_NETLIST build/signoff/dqm/layout/final.v]
set slice_netlist [setting SLICE_NETLIST build/signoff/dqm_slice/layout/final.v]
set top_parasitics [setting TOP_PARASITICS build/signoff/dqm/parasitics]
set slice_parasitics [setting SLICE_PARASITICS build/signoff/dqm_slice/parasitics]
set no_parasitics [expr {[setting NO_PARASITICS 0] eq "1"}]

# ONE MODE AT ONE CORNER
# The parent session starts one child for each mode and corner, as sign-off does, because a
# session with several corners mixes their clock latencies in the port budgets.
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

  # LIBRARIES
  foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
    read_liberty $lib_dir/$sram.lib
  }

  # NETLISTS
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design dqm
  set found [lsort [lmap cell [get_cells -filter "ref_name == dqm_slice" *] {get_full_name $cell}]]
  if {$found ne $slices} {
    error "the top holds slice instances {$found}, not {$slices}"
  }

  # PARASITICS
  if {!$no_parasitics} {
    read_spef $top_parasitics/$corner.spef
    foreach slice $slices {
      read_spef -path $slice $slice_parasitics/$corner.spef
    }
  }

  # CONSTRAINTS
  # A trial on synthesized netlists has no clock tree, so its clocks stay ideal. With a tree the
  # clocks must be propagated before the SDC is read, or the port budgets count from the ideal
  # edge instead of the registers' mean arrival.
  set MODE $mode
  if {!$no_parasitics} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/dqm.sdc
  if {!$no_parasitics} {
    set_propagated_clock [all_clocks]
  }

  # SLACK
  set figures {}
  foreach {side name} {max setup min hold} {
    lappend figures [expr {1e12 * [sta::worst_slack_cmd $side]}]
    lappend figures [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  }
  report_checks -path_delay max -group_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
  puts "RESULT $mode $corner [join [lmap figure $figures {format %.1f $figure}]]"
  exit 0
}

# INPUTS
set missing {}
foreach file [list $top_netlist $slice_netlist] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {!$no_parasitics} {
  foreach corner $corners {
    foreach folder [list $top_parasitics $slice_parasitics] {
      if {![file exists $folder/$corner.spef]} {
        lappend missing $folder/$corner.spef
      }
    }
  }
}
if {[llength $missing] > 0} {
  puts "FAIL flat_timing dqm: missing [join $missing {, }]"
  exit 1
}

# MODES AND CORNERS
set work build/checks/flat_timing
file mkdir $work
set failures {}
set rows {}
set worst_setup {}
set worst_hold {}
set started [clock seconds]
foreach mode $modes {
  foreach corner $corners {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set log $work/${mode}_$corner.log
    set status [catch {exec -ignorestderr sta -no_splash -exit [info script] > $log 2>@1} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^RESULT \S+ \S+ (\S+) (\S+) (\S+) (\S+)$} $text -> setup_wns setup_tns hold_wns hold_tns]} {
      lappend failures "$mode $corner gave no result, see $log"
      continue
    }
    lappend rows [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$worst_setup eq "" || $setup_wns < $worst_setup} {
      set worst_setup $setup_wns
    }
    if {$worst_hold eq "" || $hold_wns < $worst_hold} {
      set worst_hold $hold_wns
    }
    if {$setup_wns < 0 || $hold_wns < 0} {
      lappend failures "$mode $corner setup WNS $setup_wns ps, hold WNS $hold_wns ps"
    }
  }
}

# VERDICT
puts [format "%-6s %-6s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $rows {
  puts $row
}
set note [expr {$no_parasitics ? ", without parasitics and with ideal clocks" : ""}]
set seconds [expr {[clock seconds] - $started}]
if {[llength $failures] > 0} {
  puts "FAIL flat_timing dqm: [join $failures {; }]$note, $seconds s"
  exit 1
}
puts "PASS flat_timing dqm: worst setup WNS $worst_setup ps, worst hold WNS $worst_hold ps over [llength $rows] mode and corner runs$note, $seconds s"
