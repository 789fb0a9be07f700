# DESIGN
set design kvc_engine
set rtl_files [concat rtl/kvc_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/kvc_pkg.sv]]
set sdc_func constraints/kvc_engine_func.sdc
set clock_period_ps 943
# A trial can read the shard's views from a folder of its own.
set shard_views [expr {[info exists ::env(SHARD_VIEWS)] ? $::env(SHARD_VIEWS) : "build/kvc_shard/views"}]
set abstract_lefs [list $shard_views/kvc_shard.lef]
set abstract_libs [list SS $shard_views/kvc_shard_SS.lib TT $shard_views/kvc_shard_TT.lib FF $shard_views/kvc_shard_FF.lib]

# SYNTHESIS
set synth_blackboxes {kvc_shard}
set synth_keep_modules {}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set synth_vt_flavours {L R}

# FLOORPLAN
set die_width 440.208       ;# 8152 sites
set die_height 380.16       ;# 1408 rows
set core_margin 2.16
set macro_halo 2.16
set shard_channel 10.0      ;# plain, snapped so that every shard lands on the same track offsets
set corridor_width 44.0     ;# between the value banks
set store_back_gap 2.16     ;# between the backs of neighbouring macro pairs
set pin_layers {M3 M5}
set reserved_layer M7       ;# every third track is the chip's packet-buffer bus

# PLACEMENT
set place_density 0.60
set place_timing 1
# Routability mode inflated cells until the placement diverged and was reverted
# at an overflow of 0.21, with cells left over the shards.
set place_routability 0
# Global placement leaves a few cells over the shards, up to 110 um from the
# nearest row in the band, beyond the legalizer's default reach of 27 um.
set legalize_displacement {150 150}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# Chains 0 to 23 pass through the shards. The top's own flops on clk take the
# next twelve chains and those on clk_ring the last one.
set core_scan_chains {24 25 26 27 28 29 30 31 32 33 34 35}
set ring_scan_chains {36}
set sync_first_stages {*.meta$*}

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_step 18.0   ;# ps at SS, one delay buffer with its wire
set clock_gate_padding output  ;# or input, ahead of the clock gates (trial cts-engine-4)
set macro_clock_advance 50.0   ;# ps at SS
set shard_clock_advance 298.0  ;# ps at SS, the mean flop latency in the shard's clock report
set port_clock_tolerance 20.0  ;# ps at SS, port registers from the flops' mean

# REPAIR
set setup_margin 10.0
set hold_margin 10.0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_step 10.0          ;# ps at FF, one hold buffer with its wire
set route_adjustment 0.2
set congestion_iterations 30
# The router's timing-driven mode asks the timer for the slack of every net
# in each iteration, which took hours at this size.
set route_critical_nets 0
set route_keep_congested 1
set clock_default_rule 1
