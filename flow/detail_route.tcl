source flow/lib/stage.tcl
set ::clock_tree_built 1
# The post-route repair routes its own database again through this stage.
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_grt"}]
set route_to [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "5_route"}]
open_stage $out/$route_from.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# NETS WITH VIOLATIONS
# From a database saved with violations, the signal nets that its report names
# lose their wires and are routed again, and the other wires stay. A pin that
# the router then finds no access point for (DRT-1231), on a net that was not
# touched, is named in RELEASE_PINS, and its net is routed again as well.
proc release_wire {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

if {[string match *_violations $route_from]} {
  set db_block [ord::get_db_block]
  set report $out/reports/[regsub {_violations$} $route_from {}]_drc.rpt
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  set rerouted 0
  foreach name $names {
    set net [$db_block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      utl::error FLW 46 "$report names [string range $name 4 end], which the database does not hold"
    }
    if {[$net getSigType] eq "SIGNAL"} {
      incr rerouted [release_wire $net]
    }
  }
  if {!$rerouted} {
    utl::error FLW 47 "no signal net with a wire found in $report"
  }
  if {[info exists ::env(RELEASE_PINS)]} {
    foreach pin [split [string trim $::env(RELEASE_PINS)]] {
      if {$pin eq ""} continue
      set iterm [$db_block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 49 "RELEASE_PINS names $pin, which has no net in the database"
      }
      incr rerouted [release_wire [$iterm getNet]]
    }
  }
  utl::info FLW 48 "$rerouted nets of $report routed again"
}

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
