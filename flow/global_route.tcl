source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage $out/4_cts.odb
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Wire estimates from the routes replace those from placement, so the design
# is repaired once more. Moved and new cells get their routes incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so
# the check is run to record that nothing is found.
if {[check_antennas -report_file $out/reports/5_1_antennas.txt]} {
  utl::error FLW 40 "antenna violations after global route"
}

# FILL
# Every free site gets a decap or a filler. The placer takes the flavour of
# the neighbours' implant, so all three flavours are offered. This is done
# ahead of the detailed route, because the decaps carry M1 shapes.
set fillers {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

save_stage 5_1_grt
report_stage 5_1_grt
