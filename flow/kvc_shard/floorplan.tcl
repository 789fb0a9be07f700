source flow/lib/stage.tcl
source flow/lib/scan.tcl

# NETLIST
read_kit_lefs
read_kit_libs {SS FF}
read_verilog $out/1_synth.v
link_design $design
replace_scan_flops scan_en
read_flow_constraints $sdc_func
source $platform_dir/setRC.tcl

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# BUCKET MACROS
# Both macros sit against the north edge with their pin edges facing across the
# channel, where the hit and victim logic goes. The west one is mirrored for that.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [$inst getName]
  }
}
if {[llength $rams] != 2} {
  utl::error FLW 10 "expected two bucket macros, found [llength $rams]"
}
set rams [lsort $rams]

set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
# Offsets snap to 0.432 um across (sites and M5 tracks) and 2.16 um up (rows and M4 tracks).
set west_x [expr {0.432 * round(($die_width - 2 * $ram_width - $macro_channel) / 2 / 0.432)}]
set east_x [expr {$west_x + $ram_width + $macro_channel}]
set ram_y [expr {2.16 * floor(($die_height - $core_margin - $ram_height) / 2.16)}]
place_macro -macro_name [lindex $rams 0] -location [list $west_x $ram_y] -orientation MY
place_macro -macro_name [lindex $rams 1] -location [list $east_x $ram_y] -orientation R0

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port is on the south edge, over the band registers of the top that it
# meets: dispatch to the west, the result channel to the east, and the clock,
# reset, credits, fix-ups and scan between them.
set west_end [expr {$die_width * 0.44}]
set east_start [expr {$die_width * 0.56}]
set_io_pin_constraint -region bottom:0-$west_end -pin_names [get_ports {disp_valid disp_data[*]}]
set_io_pin_constraint -region bottom:$west_end-$east_start \
  -pin_names [get_ports {clk rst_n init_done disp_credit fix_valid fix_data[*] fix_credit chan_credit scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:$east_start-$die_width -pin_names [get_ports {chan_valid chan_data[*]}]
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and M6 as the block's supply pins. The
# M5 straps cross the macros and land on their M4 supply bars.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name rams -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}
pdngen

save_stage 2_floorplan
report_stage 2_floorplan
