# DESIGN
set design kvc_shard
set rtl_files [concat rtl/kvc_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/kvc_pkg.sv]]
set sdc_func constraints/kvc_shard_func.sdc
set clock_period_ps 943
set abstract_lefs {}
set abstract_libs {}

# SYNTHESIS
set synth_blackboxes {}
set synth_keep_modules {}
# ABC's map script, which maps for delay. It gave 20,800 cells where the &nf
# script gave 22,500.
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
# ABC maps to LVT and RVT only, and SLVT comes in through timing repair on
# failing paths alone. Given SLVT, ABC put it in 14% of the cells.
set synth_vt_flavours {L R}

# FLOORPLAN
set die_width 100.224       ;# 1856 sites
set die_height 112.59       ;# 417 rows, 52% on the placed cells
set core_margin 1.08
set macro_halo 2.16
set macro_channel 24.192    ;# between the facing pin edges of the bucket macros
set pin_layers {M3 M5}

# PLACEMENT
set place_density 0.62
set place_timing 1
set place_routability 1
set legalize_displacement {27 27}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# SCAN
set scan_chains {0 1 2 3 4 5}  ;# SHARD_SCAN_CHAINS
set sync_first_stages {*.meta$*}

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_step 18.0   ;# ps at SS, one delay buffer with its wire
set macro_clock_advance 50.0   ;# ps at SS

# REPAIR
set setup_margin 10.0
# Hold inside a shard reads several ps worse in flat timing than in the shard
# alone, where it signed off at +1.0 ps with a margin of 10 ps. A margin of
# 20 ps asked for 7,194 endpoints and ran out of buffers (RSZ-0060).
set hold_margin 15.0
# Routed wires come out longer than the estimates: route-shard-2's repaired
# database had 5 pins up to 0.3246 ns against the 0.32 ns slew limit.
set repair_design_options {-slew_margin 10 -cap_margin 10}
set route_adjustment 0.25
set congestion_iterations 100

# POST-ROUTE REPAIR
# The final stage starts from the repaired database. The shard with 15 ps of
# hold margin came out of its detailed route at -9.1 ps of setup (route-shard-2),
# where route-shard-1 with 10 ps read +27.5.
set route_eco 1
# Every wire is routed again after the repair, which moved hold by 7.2 ps or more
# on route-shard-2 (from +5 by estimate to -2.2 ps at FF in shift mode).
set eco_setup_margin 10.0
set eco_hold_margin 10.0
set eco_clock_slew_ps 55.0
set eco_clock_buffer BUFx4f_ASAP7_75t_L
set shard_clock_advance 0.0   ;# no block inside the shard
