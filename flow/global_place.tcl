source flow/lib/stage.tcl
open_stage $out/2_floorplan.odb

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set modes [list -timing_driven]
if {$place_routability} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# New buffers join the supply nets of the grid.
global_connect

save_stage 3_1_global
report_stage 3_1_global
