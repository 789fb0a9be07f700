source flow/lib/stage.tcl
set ::clock_tree_built 1
# A block with a post-route repair starts from the repaired database, and the
# late kit update from its own (FINISH_FROM).
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
} elseif {[info exists route_eco] && $route_eco} {
  set finish_from 5_3_eco
} else {
  set finish_from 5_route
}
open_stage $out/$finish_from.odb
set_propagated_clock [all_clocks]

# NET NAMES
check_net_names
set block [ord::get_db_block]

# DATABASE AND NETLIST
# Both are written ahead of the extraction, which drops the router's patches.
save_stage 6_final
write_def $out/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_only [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/6_final.v

# PARASITICS
extract_for_corners $out/6_final.spef {SS FF}

report_stage 6_final
tee -file $out/reports/6_final_hold.txt -quiet {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1}
