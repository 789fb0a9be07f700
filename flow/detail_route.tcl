source flow/lib/stage.tcl
set ::clock_tree_built 1
# The post-route repair routes its own database again through this stage.
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_grt"}]
set route_to [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "5_route"}]
open_stage $out/$route_from.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $out/reports/${route_to}_drc.rpt -droute_end_iter 64 -verbose 1

# A route with violations left is saved apart, so that the few nets can be
# routed again without the whole detailed route.
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  save_stage ${route_to}_violations
  utl::error FLW 41 "$violations routing violations left, see $out/reports/${route_to}_drc.rpt and $out/${route_to}_violations.odb"
}
if {[check_antennas -report_file $out/reports/${route_to}_antennas.txt]} {
  utl::error FLW 42 "antenna violations after detailed route"
}

save_stage $route_to
report_stage $route_to
