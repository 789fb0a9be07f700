source flow/lib/stage.tcl
set corner $::env(CORNER)
file mkdir $out/views

# One corner a session. With several loaded, every view would carry the slow
# clock to output, which hides hold at the top.
read_kit_lefs
read_kit_libs [list $corner]
read_db $out/6_final.odb

# The views are written without the driving cell, which write_timing_model would
# otherwise add to every arc.
set channel [open $sdc_func]
set lines [split [read $channel] \n]
close $channel
set abstract_sdc $out/views/abstract.sdc
set channel [open $abstract_sdc w]
puts $channel [join [lsearch -all -inline -not $lines set_driving_cell*] \n]
close $channel
set ::clock_tree_built 1
read_constraints $abstract_sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $out/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
