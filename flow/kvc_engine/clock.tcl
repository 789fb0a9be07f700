source flow/lib/stage.tcl
open_stage $out/3_place.odb

# CLOCK WIRES
# The platform models clock wires at 51 ohm/um, which is nearer M2 than the M5
# and M6 that the tree is routed on.
set_wire_rc -clock -layer M5

# TREE
# The shards' clock pins and the store macros are sinks of the same tree as the
# top's registers, and the shard views carry each shard's own insertion delay.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints $sdc_func
estimate_parasitics -placement

# REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
