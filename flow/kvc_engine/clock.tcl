source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/lib/scan_chains.tcl
open_stage $out/3_place.odb
set block [ord::get_db_block]

# CLOCK WIRES
# The platform models clock wires at 51 ohm/um, which is nearer M2 than the M5
# and M6 that the trunks are routed on.
set_wire_rc -clock -layer M5

# TREE
# The shards and the store macros come off the clock net first. The tree
# builder would put them on a macro tree of their own, balanced by guess
# against the registers, and a shard's pin must be clocked ahead by the
# shard's own insertion delay.
set macro_clocks [detach_macro_clocks clk]
set store_clocks {}
set shard_clocks {}
foreach pin $macro_clocks {
  if {[[[$pin getInst] getMaster] getName] eq "kvc_shard"} {
    lappend shard_clocks $pin
  } else {
    lappend store_clocks $pin
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $clock_leaf_diameter -repair_clock_nets
set_propagated_clock [all_clocks]

# MACRO AND SHARD CLOCKS
# The store macros hang on the ungated tree's trunk nets and the shards on
# feeds of their own from the root, ahead of the balance, so that the balance
# sees their load. Hung after it, the macros' buffers put 41 ps on the latest
# groups below their trunks (tree-probe-1).
utl::info FLW 22 "[remove_delay_buffers delaybuf_*] delay buffers of the tree builder removed"
hang_macro_clocks $store_clocks [$block findNet clk] $clock_root_buffer $macro_clock_advance 1
feed_from_root $shard_clocks [$block findNet clk] $clock_root_buffer

# BALANCE
balance_clock_groups [$block findNet clk] $clock_delay_buffer $clock_delay_step $clock_gate_padding \
  $clock_balance_passes $legalize_displacement

# SCAN CHAINS
file delete $out/reports/scan_chains.txt
set core_flops [scan_flops_of_clock clk]
set ring_flops [scan_flops_of_clock clk_ring]
set all_flops [scan_flops]
if {[llength $core_flops] + [llength $ring_flops] != [llength $all_flops]} {
  utl::error FLW 9 "[llength $all_flops] scan flops, but [llength $core_flops] on clk and [llength $ring_flops] on clk_ring"
}
stitch_scan_chains $core_flops $core_scan_chains scan_in scan_out BUFx2_ASAP7_75t_L $sync_first_stages $out/reports/scan_chains.txt
stitch_scan_chains $ring_flops $ring_scan_chains scan_in scan_out BUFx2_ASAP7_75t_L $sync_first_stages $out/reports/scan_chains.txt

# ADVANCES
# A shard's registers sit the shard's own insertion delay behind its pin, so
# the pin is clocked that much ahead of the top's registers. The farthest
# shard's feed is slower than that (333.5 ps at u_shard0 against its target of
# 206.0 in route-engine-9), so the top's tree is delayed at its root until the
# latest shard meets its target, and the others get delay buffers. The store
# macros are clocked ahead of the registers for their 50 ps of hold.
delay_tree_root [$block findNet clk] $shard_clocks $clock_delay_buffer $shard_clock_advance $clock_delay_step
advance_clock_pins $shard_clocks [$block findNet clk] $clock_delay_buffer $shard_clock_advance $clock_delay_step
advance_clock_pins $store_clocks [$block findNet clk] $clock_delay_buffer $macro_clock_advance $clock_delay_step

# PORT REGISTERS
# The request and response budgets count from the mean arrival at the flops,
# and the port registers must be clocked near it.
align_port_registers {req_valid req_ready req_data* resp_valid resp_ready resp_data*} clk \
  $clock_delay_buffer $clock_delay_step $port_clock_tolerance
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints $sdc_func
estimate_parasitics -placement

# REPAIR
repair_design {*}$repair_design_options
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
pad_scan_hold $hold_buffer $hold_step $hold_margin

# LEGALIZATION
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
