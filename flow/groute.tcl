source flow/common.tcl
set started [clock seconds]

read_db build/$level/3_place.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
set MODE func
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
set_thread_count 4

# RULES
source flow/rules.tcl

# GLOBAL ROUTE
# A quarter of every layer is held back for the detailed router, as the
# platform does. Twenty rounds of rip-up keep the router from spending a
# quarter of an hour on the last few overflowing edges of the slice, which
# are left to the detailed router.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route \
  -congestion_iterations 20 \
  -congestion_report_file build/$level/4_congestion.rpt \
  -allow_congestion \
  -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
source flow/clock_slack.tcl
report_clock_slack groute
puts "groute: [expr {[clock seconds] - $started}] s"

write_db build/$level/4_groute.odb
