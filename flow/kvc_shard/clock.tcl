source flow/lib/stage.tcl
source flow/lib/scan_chains.tcl
source flow/lib/clock.tcl
open_stage $out/3_place.odb
set block [ord::get_db_block]

# CLOCK WIRES
# The platform models clock wires at 51 ohm/um, which is nearer M2 than the M5
# and M6 that the tree is routed on.
set_wire_rc -clock -layer M5

# TREE
# The bucket macros come off the clock net first, or the tree builder would
# give them a tree of their own, balanced by guess against the flops.
set macro_clocks [detach_macro_clocks clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# BALANCE
# The tree builder puts the clock gates on a tree of their own and pads it and
# the ungated flops' tree with delay buffers to equal latency at the gate and
# flop pins, not counting the trees below the gates. Those buffers are taken
# out, and each gate's tree and the ungated tree are padded to the latest.
utl::info FLW 22 "[remove_delay_buffers delaybuf_*] delay buffers of the tree builder removed"
balance_clock_groups [$block findNet clk] $clock_delay_buffer $clock_delay_step

# SCAN CHAINS
file delete $out/reports/scan_chains.txt
stitch_scan_chains [scan_flops] $scan_chains scan_in scan_out BUFx2_ASAP7_75t_L $sync_first_stages $out/reports/scan_chains.txt

# MACRO CLOCKS
# The macros are clocked ahead of the flops. Their read data gains the advance,
# the paths into them have slack to spare, and the advance covers most of their
# 50 ps hold.
hang_macro_clocks $macro_clocks [$block findNet clk] $clock_root_buffer $macro_clock_advance
detailed_placement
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

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
