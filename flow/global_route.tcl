source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage $out/4_cts.odb
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# CLOCK NET RULES
# Under congestion the router takes the tree's double-spacing rule off one net
# at a time and repeats all its iterations after each, which never ended on the
# engine. A block that sets clock_default_rule routes its clock nets at default
# width and spacing from the start.
if {[info exists clock_default_rule] && $clock_default_rule} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  utl::info FLW 44 "$released clock nets routed at default width and spacing"
}

# GLOBAL ROUTE
# A block that sets route_keep_congested keeps its route even with overflow, so
# that the congestion report and the database can be read, and the stage then
# stops.
file delete $out/reports/5_1_congestion.rpt
pin_access
global_route {*}[route_options] -congestion_report_file $out/reports/5_1_congestion.rpt
if {[file exists $out/reports/5_1_congestion.rpt] && [file size $out/reports/5_1_congestion.rpt]} {
  save_stage 5_1_grt_congested
  utl::error FLW 45 "global route overflow, see $out/reports/5_1_congestion.rpt and $out/5_1_grt_congested.odb"
}
estimate_parasitics -global_routing

# REPAIR
# Wire estimates from the routes replace those from placement, so the design
# is repaired once more. Moved and new cells get their routes incrementally.
global_route -start_incremental {*}[route_options]
repair_design {*}$repair_design_options
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental {*}[route_options] -congestion_report_file $out/reports/5_1_congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so
# the check is run to record that nothing is found.
if {[check_antennas -report_file $out/reports/5_1_antennas.txt]} {
  utl::error FLW 40 "antenna violations after global route"
}

# FILL
# Ahead of the detailed route (place_fill in flow/lib/stage.tcl).
place_fill
check_placement -verbose
global_connect

save_stage 5_1_grt
report_stage 5_1_grt
