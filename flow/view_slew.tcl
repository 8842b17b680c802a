# INPUT SLEW OF THE SLICE'S TIMING VIEWS
# Sourced by flow/abstract.tcl and flow/views.tcl for the slice. write_timing_model writes scalar
# setup and hold arcs at the slew that the session gives the inputs. With no driving cell that
# slew is 0, and 150 ps of pin slew raised the setup arcs of desc_valid and rst_n by 38 ps, which
# is most of why flat timing read the top's paths into the slices 68 ps worse than sign-off did
# through the views (run clean-1b9c679). The arcs are taken at view_slew ps, and each data input
# of the view, buses included, gets that slew as its limit, so that the top's repair holds its
# pins to what the arcs assume (run top-x1).
set view_slew 150
proc view_slew_inputs {} {
  global view_slew
  set_input_transition $view_slew [delete_from_list [all_inputs] [get_ports clk]]
}
proc view_slew_limit {model} {
  global view_slew
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pending 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
      set pending [expr {$name ne "clk"}]
    } elseif {$pending && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend out "${indent}max_transition : $view_slew;"
      set pending 0
    } elseif {[regexp {direction :} $line]} {
      set pending 0
    }
  }
  set channel [open $model w]
  puts -nonewline $channel [join $out \n]
  close $channel
}
