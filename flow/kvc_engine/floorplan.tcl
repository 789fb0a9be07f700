source flow/lib/stage.tcl
source flow/lib/scan.tcl

# NETLIST
read_kit_lefs $abstract_lefs
read_kit_libs {SS FF} $abstract_libs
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

set block [ord::get_db_block]
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}
proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# SHARDS
# S0 to S3 from west to east against the north edge. The pitch is a multiple of
# 0.432 um, so every shard's pins fall on the same M3 and M5 tracks as S0's.
set shards [instances_of kvc_shard]
if {[llength $shards] != 4} {
  utl::error FLW 20 "expected four shards, found [llength $shards]"
}
lassign [master_size kvc_shard] shard_width shard_height
set shard_pitch [snap [expr {$shard_width + $shard_channel}] 0.432]
set shard_x0 [snap [expr {($die_width - 3 * $shard_pitch - $shard_width) / 2}] 0.432]
set shard_y [expr {2.16 * floor(($die_height - $core_margin - $shard_height) / 2.16)}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$shard_x0 + $index * $shard_pitch}]
  place_macro -macro_name [lindex $shards $index] -location [list $x $shard_y] -orientation R0
}

# The shard row, with its channels and the halo under it, carries only wires,
# so its rows are removed. A placement blockage there is not enough, since
# tapcell still fills its rows and check_placement then fails on those cells.
# The rows in the halo under the shards would also lie beyond the core grid's
# M5 straps, which end at the halo: on route-engine-3 the cells there (the
# shards' clock buffers and fill) read the worst drop on VSS. The straps stop
# at the halo's edge, and pdngen then trims them to their last via stack, which
# is the rail two rows below: on route-engine-4 the M5 straps ended at 265.16 um
# and the band's top row, whose VSS rail lay on the halo's edge at 265.68 um,
# had no via to M5 over the whole width (3.24% of drop on VSS there). So the
# rows go from two rows under the halo, and the top rail left has its vias.
proc cut_rows_under {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + (($x2 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
cut_rows_under 0 [ord::microns_to_dbu [expr {$shard_y - $macro_halo - 2 * $row_height}]] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]

# VALUE STORE
# Bank 0 fills the south-west and bank 1 the south-east, with the corridor
# between them. A bank is four pairs, each a mirrored macro and an upright one
# whose pin edges face across a channel that holds the read capture flops. The
# pair of lanes 0 and 1 is next to the corridor in both banks.
set rams [instances_of fakeram7_2048x39]
if {[llength $rams] != 16} {
  utl::error FLW 21 "expected sixteen value store macros, found [llength $rams]"
}
lassign [master_size fakeram7_2048x39] ram_width ram_height
set bank_width [expr {($die_width - 2 * $core_margin - $corridor_width) / 2}]
set pin_channel [expr {($bank_width - 8 * $ram_width - 3 * $store_back_gap) / 4}]
set pair_pitch [expr {2 * $ram_width + $pin_channel + $store_back_gap}]
set ram_y [expr {2.16 * ceil($core_margin / 2.16)}]
set bank_x [list $core_margin [expr {$die_width - $core_margin - $bank_width}]]
utl::info FLW 22 "pin channel [format %.2f $pin_channel] um between facing store macros"

foreach bank {0 1} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set slot [expr {$bank == 0 ? 3 - $pair : $pair}]
    set x [expr {[lindex $bank_x $bank] + $slot * $pair_pitch}]
    set mirrored [lindex $rams [expr {8 * $bank + 2 * $pair}]]
    set upright [lindex $rams [expr {8 * $bank + 2 * $pair + 1}]]
    place_macro -macro_name $mirrored -location [list [snap_down $x 0.432] $ram_y] -orientation MY
    place_macro -macro_name $upright -location [list [snap_down [expr {$x + $ram_width + $pin_channel}] 0.432] $ram_y] -orientation R0
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Requests, responses, the core clock and reset and the clk scan chains are on
# the south edge under the corridor. The ring, its clock and reset and the ring
# scan chain are on the north edge in the channel between S1 and S2.
set middle [expr {$die_width / 2}]
set south_half [expr {$corridor_width / 2 + 6}]
set_io_pin_constraint -region bottom:[expr {$middle - $south_half}]-[expr {$middle - 2}] \
  -pin_names [get_ports {req_valid req_ready req_data[*]}]
set core_ports {clk rst_n scan_en}
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names [get_ports $core_ports]
set_io_pin_constraint -region bottom:[expr {$middle + 2}]-[expr {$middle + $south_half}] \
  -pin_names [get_ports {resp_valid resp_ready resp_data[*]}]
set ring_x1 [expr {$shard_x0 + $shard_pitch + $shard_width}]
set ring_x2 [expr {$shard_x0 + 2 * $shard_pitch}]
set_io_pin_constraint -region top:$ring_x1-$ring_x2 \
  -pin_names [get_ports [list clk_ring rst_ring_n ring_* "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]]
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# TIE CELLS
# On route-engine-5 the one TIELO net reached 32 scan-out buffers and the four
# shards' disp_data[503] pins across the die with 3.27 ns of slew
# (signoff-engine-3), so each load gets a tie cell of its own.
split_tie_cells

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6 as in the shards, then thin M7 straps
# on free tracks only, and the mesh on M8 and M9 that the bumps feed. The shards
# join on their M6 pins from the M7 straps, the store macros on their M4 bars
# from the M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set track_x [[$block findTrackGrid [[ord::get_db_tech] findLayer $reserved_layer]] getGridX]

# The first VDD strap on M7 goes on the first track of index 1 mod 3 inside the
# core, VSS on the next track, and the pitch is a multiple of three tracks.
set track_pitch [ord::dbu_to_microns [expr {[lindex $track_x 1] - [lindex $track_x 0]}]]
set first_track [ord::dbu_to_microns [lindex $track_x 0]]
set m7_start [expr {$first_track + $track_pitch * (3 * ceil(($core_margin - $first_track) / (3 * $track_pitch)) + 1)}]
set m7_offset [expr {$m7_start - $core_margin}]
set m7_pitch [expr {$pdn_m7_triads * 3 * $track_pitch}]

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [expr {$track_pitch / 2}] -spacing [expr {$track_pitch / 2}] -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $pdn_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pdn_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# A strap's end lies on an M8 strap at the north edge, and a via array that
# fills the whole crossing leaves its last cut flush with the M7 end, which
# breaks V7.M7.EN.1 (signoff-engine-2: 22 markers there). At most 16 cuts
# leave about 0.1 um of M7 beyond the last cut at either end.
add_pdn_connect -grid core -layers {M7 M8} -max_rows 16
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name shards -macro -cells kvc_shard -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name store -macro -cells fakeram7_2048x39 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid store -layers {M4 M5}
pdngen

# RESERVED M7 TRACKS
# Tracks 0, 3, 6 and so on from the die origin carry the chip's bus over the
# engine. An obstruction on each keeps the router off it. The obstructions go in
# after the grid because pdngen treats them as blockages of the M6 to M7 vias
# and then fails to repair its channels, and the grid itself uses free tracks only.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set reserved_half_width [expr {[$reserved getWidth] / 2}]
set die_top [ord::microns_to_dbu $die_height]
for {set index 0} {$index < [llength $track_x]} {incr index 3} {
  set x [lindex $track_x $index]
  odb::dbObstruction_create $block $reserved [expr {$x - $reserved_half_width}] 0 [expr {$x + $reserved_half_width}] $die_top
}

save_stage 2_floorplan
report_stage 2_floorplan
