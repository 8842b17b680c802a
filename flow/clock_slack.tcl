# Prints the worst setup slack and the TNS of every clock's path group,
# endpoint by endpoint, at the corner and parasitics the session has loaded.
proc report_clock_slack {stage} {
  set endpoints [sta::endpoints]
  foreach clock [all_clocks] {
    set group [get_name $clock]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin $endpoints {
      set slack [sta::endpoint_slack $pin $group max]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst > 1e20} {
      puts "$stage: $group has no constrained setup paths"
      continue
    }
    puts "$stage: $group worst setup slack [format %.1f $worst] ps, TNS [format %.1f $total] ps,\
      $failing failing endpoints"
  }
}
