source flow/lib/stage.tcl
source flow/lib/scan.tcl
open_stage $out/2_floorplan.odb

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The scan enable net reaches every flop. Its tree is built on the initial
# placement, so that the timing updates of the Nesterov stage see nets of some
# fifty pins, not one of 52,000 whose Steiner tree took minutes at each update.
global_placement -skip_nesterov_place -density $place_density -pad_left 1 -pad_right 1

set enable_net [[ord::get_db_block] findNet scan_en]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set enable_net [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}
set leaves [buffer_by_clusters $enable_net 48 BUFx4f_ASAP7_75t_L]
set branches [buffer_by_clusters $enable_net 24 BUFx4f_ASAP7_75t_L]
utl::info FLW 6 "scan enable tree of $branches branch and $leaves leaf buffers"

set modes {}
if {$place_timing} {
  lappend modes -timing_driven
}
if {$place_routability} {
  lappend modes -routability_driven
}
global_placement -skip_initial_place {*}$modes -density $place_density -pad_left 1 -pad_right 1

# FAR PORT BUFFERS
# A pin that lies far from every row (the engine's ring pins, at the end of the
# channel between two shards) gets its port buffer on the nearest row, sized to
# drive the wire to the pin: on route-engine-5 the placer left the ring output
# buffers 190 um from their pins, with up to 0.485 ns of slew at SS.
if {[info exists far_port_buffer]} {
  place_far_port_buffers {*}$far_port_buffer
}
estimate_parasitics -placement

# New buffers join the supply nets of the grid.
global_connect

save_stage 3_1_global
report_stage 3_1_global
