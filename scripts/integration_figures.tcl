# Figures for the integration notes (doc/integration.rst) from a routed top and sign-off's timing
# of it, at one corner a session, as the views are written:
#
#   CORNER=SS openroad -no_init -no_splash -exit scripts/integration_figures.tcl
#
# DESIGN (default build/dqm/7_eco.odb, else 6_final.odb) is the top's database, SIGNOFF
# (build/signoff/dqm) and SLICE_SIGNOFF (build/signoff/dqm_slice) are the sign-off runs of both
# levels, and the slice is read through its hand-off views in build/views/dqm_slice. It prints
#
#   pin    the signal pins by group: edge, layer, span along the edge and count (SS session only)
#   clock  late clock arrivals in the functional mode: the top's registers of each clock, the
#          slices' and the banks' clock pins, read in this session with sign-off's parasitics
#          and the SDC's derates, and the slice's registers from sign-off's own figures
#   port   the worst setup and hold slack of each port group in the functional mode, taken from
#          sign-off's timing facts (sta.tsv) at this corner
#
# Every figure is printed with the file that it came from; a missing file stops the script.
set root [file normalize [file dirname [info script]]/..]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc need {path} {
  if {![file exists $path]} {
    error "integration_figures: $path is missing"
  }
  return $path
}

set corner [setting CORNER SS]
if {$corner ni {SS TT FF}} {
  error "integration_figures: CORNER must be SS, TT or FF, not '$corner'"
}
set design [setting DESIGN [expr {[file exists build/dqm/7_eco.odb] ? "build/dqm/7_eco.odb" : "build/dqm/6_final.odb"}]]
set signoff [setting SIGNOFF build/signoff/dqm]
set slice_signoff [setting SLICE_SIGNOFF build/signoff/dqm_slice]
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

# The port groups of the integration notes' tables, in their order. A pin takes the first group
# whose pattern matches it, and a pin that matches none stops the script.
set pin_groups {
  desc0     {desc0_*}
  desc1     {desc1_*}
  desc2     {desc2_*}
  desc3     {desc3_*}
  clk_rst   {clk rst_n}
  scan      {scan_in* scan_out* scan_en test_mode}
  deq0      {deq0_*}
  deq1      {deq1_*}
  deq2      {deq2_*}
  deq3      {deq3_*}
  deq_ecc   {deq_ecc_count*}
  scheduler {sch_* sched_clk sched_rst_n}
}
set port_groups {
  desc_in      {input {desc*_valid desc*_data*}}
  desc_out     {output {desc*_ready}}
  deq_out      {output {deq*}}
  sch_in       {input {sch_cmd*_valid sch_cmd*_data*}}
  sch_out      {output {sch_cmd*_ready sch_ntf* sch_core_ready}}
  scan_clk     {both {scan_in* scan_out* scan_en test_mode}}
  reset        {input {rst_n sched_rst_n}}
  scan_sched   {both {}}
}
proc group_of {name groups} {
  foreach {group patterns} $groups {
    if {[llength $patterns] == 2 && [lindex $patterns 0] in {input output both}} {
      set patterns [lindex $patterns 1]
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# TIMING SESSION
foreach flavour {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$sram.lib
}
read_liberty [need build/views/dqm_slice/dqm_slice_$corner.lib]
read_db [need $design]
read_spef [need $signoff/parasitics/$corner.spef]
set MODE func
read_sdc constraints/dqm.sdc
set_propagated_clock [all_clocks]
puts "integration_figures: $design, $signoff/parasitics/$corner.spef, corner $corner"

# PINS
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set width [$die xMax]
  set height [$die yMax]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set name [$bterm getName]
    set group [group_of $name $pin_groups]
    if {$group eq ""} {
      error "integration_figures: pin $name is in no group"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set layer [[$box getTechLayer] getName]
        if {$x < $width * 0.01} {
          set edge west
          set along $y
        } elseif {$x > $width * 0.99} {
          set edge east
          set along $y
        } elseif {$y > $height * 0.99} {
          set edge north
          set along $x
        } else {
          set edge south
          set along $x
        }
        set key "$group $edge $layer"
        if {![dict exists $found $key]} {
          dict set found $key [list 1e30 -1e30 0]
        }
        lassign [dict get $found $key] low high count
        dict set found $key [list [expr {min($low, $along)}] [expr {max($high, $along)}] [expr {$count + 1}]]
      }
    }
  }
  foreach {group patterns} $pin_groups {
    dict for {key value} $found {
      lassign $key name edge layer
      if {$name ne $group} {
        continue
      }
      lassign $value low high count
      puts [format "pin   %-10s %-5s %-3s %s %.1f to %.1f um, %d pins" $group $edge $layer \
        [expr {$edge in {west east} ? "y" : "x"}] [expr {$low / $units}] [expr {$high / $units}] $count]
    }
  }
}

# CLOCKS
proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%d, mean %.1f, %.1f to %.1f" [llength $values] [expr {$sum / [llength $values]}] \
    [lindex $values 0] [lindex $values end]]
}
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts "clock [get_name $clock] top registers and SRAMs: [summary $arrivals] ps"
}
foreach {what pattern} {"slice clock pins" u_slice*/clk "bank clock pins" g_bank*u_ram/clk} {
  set arrivals {}
  foreach pin [get_pins $pattern] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "integration_figures: no $what ($pattern)"
  }
  puts "clock clk $what: [summary $arrivals] ps"
}

# SIGN-OFF'S FACTS
# sta.tsv rows: "sink CLOCK PIN ARRIVAL_NS", "reference CLOCK PIN ARRIVAL_NS" and
# "slack max|min KIND FLAG SLACK_NS ENDPOINT STARTPOINT".
proc facts {path} {
  set channel [open [need $path]]
  set rows [split [string trimright [read $channel] \n] \n]
  close $channel
  return $rows
}
set sinks [dict create]
foreach row [facts $slice_signoff/timing/func/$corner/sta.tsv] {
  set fields [split $row \t]
  if {[lindex $fields 0] eq "sink"} {
    dict lappend sinks [lindex $fields 1] [expr {[lindex $fields 3] * 1000}]
  }
}
dict for {clock arrivals} $sinks {
  puts "clock $clock slice registers from the slice's clock pin (sign-off): [summary $arrivals] ps"
}

set worst [dict create]
foreach row [facts $signoff/timing/func/$corner/sta.tsv] {
  set fields [split $row \t]
  switch [lindex $fields 0] {
    reference {
      set pin [get_pins [string map {[ \\[ ] \\]} [lindex $fields 2]]]
      puts "clock [lindex $fields 1] port reference (sign-off): [format %.1f [expr {[lindex $fields 3] * 1000}]] ps at [lindex $fields 2],\
        [format %.1f [get_property $pin arrival_max_rise]] ps in this session"
    }
    sink {
      dict lappend top_sinks [lindex $fields 1] [expr {[lindex $fields 3] * 1000}]
    }
    slack {
      lassign $fields - side kind - slack endpoint startpoint
      if {[regexp {/} $endpoint] && [regexp {/} $startpoint]} {
        continue
      }
      set port [expr {[regexp {/} $endpoint] ? $startpoint : $endpoint}]
      set direction [expr {[regexp {/} $endpoint] ? "input" : "output"}]
      set group ""
      foreach {name spec} $port_groups {
        lassign $spec wanted patterns
        if {$wanted ni [list $direction both]} {
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set group $name
            break
          }
        }
        if {$group ne ""} {
          break
        }
      }
      if {$group eq ""} {
        error "integration_figures: port $port ($direction) is in no group"
      }
      # Chains 38 and 39 shift on sched_clk.
      if {$group eq "scan_clk" && [regexp {^scan_(in|out)\[(3[89])\]$} $port]} {
        set group scan_sched
      }
      set key "$group $side"
      set slack [expr {$slack * 1000}]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $port $endpoint]
      }
    }
  }
}
dict for {clock arrivals} $top_sinks {
  puts "clock $clock top registers (sign-off): [summary $arrivals] ps"
}
foreach {name spec} $port_groups {
  foreach side {max min} {
    if {[dict exists $worst "$name $side"]} {
      lassign [dict get $worst "$name $side"] slack port endpoint
      puts [format "port  %-10s %s %.1f ps (%s to %s)" $name [expr {$side eq "max" ? "setup" : "hold "}] \
        $slack $port $endpoint]
    } else {
      puts "port  $name [expr {$side eq "max" ? "setup" : "hold "}] no path in sign-off's facts"
    }
  }
}
