source flow/lib/stage.tcl
open_stage $out/3_1_global.odb
estimate_parasitics -placement

# REPAIR
repair_design {*}$repair_design_options
repair_timing -setup -repair_tns 100

# LEGALIZATION
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# New buffers join the supply nets of the grid.
global_connect

save_stage 3_place
report_stage 3_place
