source flow/lib/stage.tcl
source flow/lib/clock.tcl
set ::clock_tree_built 1
set database $::env(ROUTE_DB)
set nets_to_route $::env(ROUTE_NETS)
set prefix $out/[file rootname [file tail $database]]
open_stage $database
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
release_clock_rules

# write_guides writes every guide in the database, so guides of an earlier
# route would join this route's (grt-engine-9c: the clock route's guide file
# named every net).
foreach net [$block getNets] {
  $net clearGuides
}

if {$nets_to_route ni {clock other}} {
  utl::error FLW 88 "ROUTE_NETS is $nets_to_route, where clock or other is expected"
}
set clock_nets [clock_network_nets]

# CLOCK NETS
if {$nets_to_route eq "clock"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set groups [clock_groups [$block findNet clk]]
  set estimate [group_latencies $groups]

  foreach net $clock_nets {
    grt::add_net_to_route $net
  }
  pin_access
  global_route {*}[route_options]
  write_guides ${prefix}_clock.guide
  estimate_parasitics -global_routing -spef_file ${prefix}_clock.spef

  set routed [group_latencies $groups]
  set channel [open ${prefix}_clock.txt w]
  puts $channel [format "%-50s %8s %8s %7s" group estimate routed change]
  set changes {}
  dict for {net latency} $estimate {
    set change [expr {[dict get $routed $net] - $latency}]
    lappend changes $change
    puts $channel [format "%-50s %8.1f %8.1f %+7.1f" [$net getName] $latency [dict get $routed $net] $change]
  }
  close $channel
  set changes [lsort -real $changes]
  utl::info FLW 81 "[llength $clock_nets] clock nets routed alone, groups [format %+.1f [lindex $changes 0]] to [format %+.1f [lindex $changes end]] ps against the tree's estimate (ps at SS)"
}

# OTHER NETS
# The clock routes' tracks come off the capacity gcell by gcell on the clock
# layers. A guide of one gcell is a via or a pin's access, which takes no
# track across the gcell. A region that touches a gcell's edge would also
# reduce the neighbouring gcells, so each region is kept inside its own.
if {$nets_to_route eq "other"} {
  regexp {M(\d+)-M(\d+)} $clock_layers -> lowest highest
  set layers {}
  for {set index $lowest} {$index <= $highest} {incr index} {
    lappend layers M$index
  }
  set gcell 0
  set wires {}
  set channel [open ${prefix}_clock.guide]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x1 y1 x2 y2 layer
    set size [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$gcell == 0 || $size < $gcell} {
      set gcell $size
    }
    if {$layer in $layers} {
      lappend wires [list $x1 $y1 $x2 $y2 $layer]
    }
  }
  close $channel

  set usage [dict create]
  foreach wire $wires {
    lassign $wire x1 y1 x2 y2 layer
    if {$x2 - $x1 <= $gcell && $y2 - $y1 <= $gcell} continue
    for {set x $x1} {$x < $x2} {incr x $gcell} {
      for {set y $y1} {$y < $y2} {incr y $gcell} {
        dict incr usage "$layer $x $y"
      }
    }
  }
  set inset 50
  dict for {key count} $usage {
    lassign $key layer x y
    set tracks [expr {double($gcell) / [[[ord::get_db_tech] findLayer $layer] getPitch]}]
    set adjustment [expr {min(0.8, $route_adjustment + $count / $tracks)}]
    set region [lmap value [list [expr {$x + $inset}] [expr {$y + $inset}] [expr {$x + $gcell - $inset}] \
      [expr {$y + $gcell - $inset}]] {ord::dbu_to_microns $value}]
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }

  set clock_names [dict create]
  foreach net $clock_nets {
    dict set clock_names [$net getName] 1
  }
  set others 0
  foreach net [$block getNets] {
    if {[dict exists $clock_names [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    grt::add_net_to_route $net
    incr others
  }
  utl::info FLW 82 "[dict size $usage] gcells reserved for [llength $clock_nets] clock nets, $others other nets to route"

  pin_access
  file delete ${prefix}_congestion.rpt
  global_route {*}[route_options] -congestion_report_file ${prefix}_congestion.rpt
  if {[file exists ${prefix}_congestion.rpt] && [file size ${prefix}_congestion.rpt]} {
    utl::error FLW 83 "overflow round the clock routes, see ${prefix}_congestion.rpt"
  }
  write_guides ${prefix}_other.guide
  estimate_parasitics -global_routing -spef_file ${prefix}_other.spef
}
