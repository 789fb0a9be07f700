source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage $out/5_1_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 41 "$violations routing violations left, see $out/reports/5_2_route_drc.rpt"
}
if {[check_antennas -report_file $out/reports/5_2_antennas.txt]} {
  utl::error FLW 42 "antenna violations after detailed route"
}

save_stage 5_route
report_stage 5_route
