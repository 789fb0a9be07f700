source flow/lib/stage.tcl
source flow/lib/clock.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# One corner a session, with the extracted parasitics where the stage has them.
read_kit_lefs $abstract_lefs
read_kit_libs [list $corner] $abstract_libs
read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $out/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SINKS
# Flops by the clock gate or ungated branch above them, then the gates and the
# macros. Latencies are rise arrivals at the clock pins in ps, late and early.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    set gate [clock_gate_above [$inst findITerm CLK]]
    dict lappend groups "flops $gate" [$inst getName]/CLK
    dict lappend groups "flops all" [$inst getName]/CLK
  } elseif {[string match ICG* [$master getName]]} {
    dict lappend groups "gates" [$inst getName]/CLK
  } elseif {[$master isBlock]} {
    dict lappend groups "macros" [$inst getName]/clk
  }
}

set report $out/reports/clock_$corner.txt
set channel [open $report w]
puts $channel "clock latency at $corner on $stage (ps)"
puts $channel [format "%-48s %6s %8s %8s %8s %8s %8s" group sinks min_early mean_late max_late skew spread]
foreach key [lsort [dict keys $groups]] {
  set late {}
  set early {}
  foreach name [dict get $groups $key] {
    set pin [get_pins $name]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set max_late [tcl::mathfunc::max {*}$late]
  set min_early [tcl::mathfunc::min {*}$early]
  puts $channel [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $key [llength $late] \
    $min_early $mean $max_late [expr {$max_late - $min_early}] \
    [expr {$max_late - [tcl::mathfunc::min {*}$late]}]]
}
close $channel
tee -file $report -append -quiet {report_clock_skew -setup -digits 1}
tee -file $report -append -quiet {report_clock_skew -hold -digits 1}
tee -file $report -append -quiet {report_clock_latency -digits 1}
puts [read [open $report]]
