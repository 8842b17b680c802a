source flow/common.tcl
read_db build/$level/3_place.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so the warnings of the SDC and of
# check_setup are caught and counted here.
foreach lib $libs(slow) {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set MODE func
utl::teeStringBegin
read_sdc constraints/$level.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set sta_text [utl::teeStringEnd]
# OpenSTA passes no rising edge through an ICG whose enable is tied high, so the registers behind
# such a gate, and ports that they drive, read as unclocked here although sign-off times them.
# They are counted and left out.
set tied_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      dict set tied_gates [[$inst findITerm GCLK] getNet] 1
    }
  }
}
set behind_tied_gate {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $tied_gates [$iterm getNet]]} {
      dict set behind_tied_gate [string map {\\ {}} [$inst getName]] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach bterm [[$output getNet] getBTerms] {
            dict set behind_tied_gate [$bterm getName] 1
          }
        }
      }
    }
  }
}
puts "check_place: [dict size $tied_gates] clock gates with a tied-high enable, [dict size $behind_tied_gate] registers and ports behind them"

# In func mode scan_en is held at 0, which switches off the scan inputs' setup checks, so
# scan-in pins of the stitched flops are listed as unconstrained and are left out here.
set unconstrained 0
foreach line [split $sta_text \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    continue
  } elseif {[regexp {^(Warning|Error)} $line]} {
    lappend failures "constraints: $line"
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]
      && ![dict exists $behind_tied_gate $pin] && ![dict exists $behind_tied_gate [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
    incr unconstrained
    if {$unconstrained <= 10} {
      lappend failures "constraints: unconstrained or unclocked $pin"
    }
  }
}

# MACROS
# Each macro is placed and fixed inside the core, on the manufacturing grid, and overlaps no other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name: off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "check_place: $failure"
}
if {[llength $failures] > 0} {
  puts "check_place: FAIL $level, [llength $failures] faults ($open_supplies open supply pins)"
  exit 1
}
puts "check_place: PASS $level, [llength $macros] macros legal, every supply pin connected, constraints clean"
