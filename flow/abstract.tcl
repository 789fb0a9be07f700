source flow/lib/stage.tcl
set corner $::env(CORNER)
file mkdir $out/views

# One corner a session. With several loaded, every view would carry the slow
# clock to output, which hides hold at the top.
read_kit_lefs
read_kit_libs [list $corner]
read_db $out/$::env(SOURCE_STAGE).odb

# The views are written without the driving cell, which write_timing_model would
# otherwise add to every arc.
set channel [open $sdc_func]
set lines [split [read $channel] \n]
close $channel
set abstract_sdc $out/views/abstract.sdc
set channel [open $abstract_sdc w]
puts $channel [join [lsearch -all -inline -not $lines set_driving_cell*] \n]
close $channel
read_constraints $abstract_sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
