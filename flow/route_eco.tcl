# Post-route repair on the routed database, with the parasitics extracted from
# its wires: clock pins over the slew limit, slew and capacitance, setup and
# hold, after the clock groups are balanced again.
# Changed cells are legalized, the wires of every net whose pins changed
# or moved are removed, and those nets are routed again. The late kit update
# runs the same round on the frozen database (ECO_FROM, ECO_TO).
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/route_eco.tcl
set ::clock_tree_built 1
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "$out/5_route.odb"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco_grt"}]
# The typical corner is read as well, since signoff holds clock pins to their
# slew limit there.
open_stage $eco_from {SS TT FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# PARASITICS
# The extraction that the final stage makes, read for each corner.
extract_for_corners $out/${eco_to}_input.spef {SS TT FF}
report_eco_state "routed, extracted"

# BANNED CELLS
swap_banned_cells

# The state of every net and cell ahead of the edits.
set before [net_signatures]
set places [instance_places]

# The global router follows every edit from here on. It routes every net
# together first, so a block that sets eco_keep_guides keeps the routed
# database's own guides for the nets that the repair leaves alone.
remove_fillers
set keep_guides [expr {[info exists eco_keep_guides] && $eco_keep_guides}]
if {$keep_guides} {
  write_guides $out/${eco_to}_kept.guide
}
global_route -start_incremental {*}[route_options]

# Where the block sets eco_estimate_new_nets, a placement estimate goes in and
# the extraction is read over it again, so that the nets that the repair adds
# or changes are timed on that estimate and every other net keeps its
# extraction. Without an estimate the repair gives its new nets no wire
# (EST-0027), and on the engine it left BUFx2 repeaters driving up to 89 fF
# (eco-engine-7). Ahead of the incremental route a placement estimate stops it
# (EST-0104), and the global route's estimate had a net that its route did not
# reach (RSZ-0074). With an estimate in place, insert_buffer legalizes each new
# buffer, which crashed in the detailed placer (SIGFPE in pointOffMacro) until
# check_placement had set up its grid.
if {[info exists eco_estimate_new_nets] && $eco_estimate_new_nets} {
  check_placement
  estimate_parasitics -placement
  foreach corner {SS TT FF} {
    read_spef -corner $corner $out/${eco_to}_input.spef
  }
}

# CLOCK BALANCE
# Groups that routing left early get delay buffers up to the latest one, and
# the macros' clock pins keep their advance (balance_routed_clocks).
balance_routed_clocks [$block findNet clk] $clock_delay_buffer $clock_delay_step \
  $shard_clock_advance $macro_clock_advance

# CLOCK PINS
# A leaf net that reaches a far register gives that register's clock pin a slow
# edge. A buffer near the far pins takes them off the net.
set cluster_um [expr {[info exists eco_clock_cluster_um] ? $eco_clock_cluster_um : 0}]
fix_clock_pin_slew TT $eco_clock_slew_ps $eco_clock_buffer $cluster_um

# REPAIR
# The margins are those that the late kit update takes away, since its ECO
# starts from this database.
repair_design {*}$repair_design_options
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -skip_pin_swap

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked [lock_unchanged_cells $places]
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect

# ROUTING
# Every net whose pins changed, or whose cells moved or changed size, loses its
# wires and gets new guides from the incremental global route.
set dirty [changed_nets $before $places]
utl::info FLW 60 "[llength $dirty] nets to route again"
foreach net $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}[route_options] -congestion_report_file $out/reports/${eco_to}_congestion.rpt

# GUIDES
# Only the nets that the repair changed take the new route's guides. The
# incremental route of every net together had put 262 M2 guides of unchanged
# dispatch nets inside shard 1's obstruction and taken an unchanged clock net
# about 200 um through the value store (eco-kit-engine-1), and the clock nets
# keep the guides of their own route from the global-route stage.
if {$keep_guides} {
  write_guides $out/${eco_to}_new.guide
  set kept [read_guide_file $out/${eco_to}_kept.guide]
  set new [read_guide_file $out/${eco_to}_new.guide]
  set changed [dict create]
  foreach net $dirty {
    dict set changed [$net getName] 1
  }
  set guides [dict create]
  set renewed 0
  dict for {name lines} $new {
    if {[dict exists $changed $name] || ![dict exists $kept $name]} {
      dict set guides $name $lines
      incr renewed
    } else {
      dict set guides $name [dict get $kept $name]
    }
  }
  write_guide_file $out/${eco_to}.guide $guides
  read_guides $out/${eco_to}.guide
  utl::info FLW 85 "guides of $renewed nets from the incremental route, [expr {[dict size $guides] - $renewed}] kept"
}

# The detailed router stopped with a broken net (checkConnectivity, then a
# crash) when the untouched nets kept their wires (route-shard-2's repair), so
# every signal net is routed again along the guides.
set wires 0
foreach net [$block getNets] {
  if {[is_supply $net] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr wires
}
utl::info FLW 61 "wires of $wires more nets removed, the guides kept"

place_fill
check_placement -verbose
global_connect

# The detailed route runs in a session of its own (flow/detail_route.tcl),
# without the parasitics of three corners in memory.
save_stage $eco_to
