source flow/lib/stage.tcl
source flow/lib/clock.tcl
set ::clock_tree_built 1
open_stage $out/4_cts.odb
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

release_clock_rules

# CLOCK ROUTES FIRST
# Routed together with the other nets, the engine's clock nets took detours
# round the band's congestion and came out +3.4 to +110.1 ps against the tree's
# estimate, and routed alone +2.1 to +37.6 ps (clock-probe-7 and 8). A block
# that sets route_clock_first routes its clock nets alone, takes their tracks
# out of the capacity and routes the other nets round them
# (flow/route_apart.tcl). Each of the two routes runs in a session of its own,
# since the router keeps every net that it was given for the rest of a session,
# and a router that holds only some of the nets stops on the first cell that
# the repair changes on a net that it does not hold (signal 11 in
# GlobalRouter::addDirtyNet, also from the pin access of a flop next to a new
# buffer, grt-engine-10a). This session therefore routes every net together
# as well, so that the nets that the repair changes get routes incrementally,
# and times the nets that the repair leaves alone on the two routes'
# parasitics.
set clock_first [expr {[info exists route_clock_first] && $route_clock_first}]
proc route_apart {name} {
  global out thread_count
  save_stage $name
  foreach nets {clock other} {
    exec env ROUTE_DB=$out/$name.odb ROUTE_NETS=$nets openroad -no_init -no_splash -threads $thread_count \
      -exit -log $out/logs/${name}_$nets.log flow/route_apart.tcl >@ stdout 2>@ stderr
  }

  set clock_nets [dict create]
  foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] 1
  }
  foreach corner {SS FF} {
    merge_spef $out/${name}_other_$corner.spef $out/${name}_clock_$corner.spef $clock_nets $out/${name}_$corner.spef
    read_spef -corner $corner $out/${name}_$corner.spef
  }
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
if {$clock_first} {
  route_apart 5_1_grt_apart
}
global_route -start_incremental {*}[route_options]

# REPAIR
# Wire estimates from the routes replace those from placement, so the design
# is repaired once more. Moved and new cells get their routes incrementally.
# With the clock nets routed apart, the stage routes apart again after the
# repair and reads the two routes' parasitics. A repair that timed the nets
# that it changed on placement estimates reached +8.0 ps and read -155.9 ps
# after the routes (grt-engine-9a). Timed on this session's incremental
# routes, the same repair reached -4.8 ps and read -89.4 ps after the routes
# (grt-engine-9c). The loss between the two was not traced net by net. The
# worst paths then had 60 to 90 ps of clock skew against them, which the tree
# stage now reduces. This session's own route cannot keep the clock tracks
# free instead: with them reserved here too, each incremental update of the
# repair ran the router's overflow check (grt-engine-10b, stopped).
proc report_slack {label} {
  utl::info FLW 87 "$label: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
report_slack "after the global route"
repair_design {*}$repair_design_options
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental {*}[route_options] -congestion_report_file $out/reports/5_1_congestion_repaired.rpt
global_connect
if {$clock_first} {
  report_slack "after the repair, the changed nets routed with every net"
  route_apart 5_1_grt_repaired
  report_slack "after the repair, routed apart"
} else {
  estimate_parasitics -global_routing
}

# GUIDES
# The detailed route takes both routes' guides. read_guides replaces every
# net's guides, so they are read together.
if {$clock_first} {
  set last 5_1_grt_repaired
  set channel [open $out/5_1_grt.guide w]
  foreach file [list $out/${last}_other.guide $out/${last}_clock.guide] {
    set source [open $file]
    fcopy $source $channel
    close $source
  }
  close $channel
  read_guides $out/5_1_grt.guide
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 84 "$unguided nets without guides after the clock and other guides were joined"
  }
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so
# the check is run to record that nothing is found.
if {[check_antennas -report_file $out/reports/5_1_antennas.txt]} {
  utl::error FLW 40 "antenna violations after global route"
}

# FILL
# Ahead of the detailed route (place_fill in flow/lib/stage.tcl). The fill
# takes no part in the global route.
place_fill
check_placement -verbose
global_connect

save_stage 5_1_grt
report_stage 5_1_grt
