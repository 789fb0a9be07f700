# DESIGN
set design kvc_engine
set rtl_files [concat rtl/kvc_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/kvc_pkg.sv]]
set sdc_func constraints/kvc_engine_func.sdc
set clock_period_ps 943
# A trial can read the shard's views from a folder of its own.
set shard_views [expr {[info exists ::env(SHARD_VIEW_DIR)] ? $::env(SHARD_VIEW_DIR) : "build/kvc_shard/views"}]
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
# Power straps: the M5 pitch, M7 VDD and VSS pairs every so many triads of M7
# tracks, and the M8 and M9 mesh pitches, in um. With M5 at 5.4 um, 28 triads
# and M8 at 20 um the routed engine dropped 3.79% on VDD (signoff-engine-1):
# about 7 mV along the thin M7 straps between their vias, and up to 12 mV more
# along the 18 nm rails in the top rows of the band, where the dispatch drivers
# under the shards' pins draw 7 uW/um2 against an average of 1.3. The grid
# rebuilt on that routed database with signoff's solver and power read 2.64%
# on VDD with M7 at 14 triads and M8 at 10 um, and 1.68% with M5 at 2.7 um as
# well; VSS then read 2.81%, worst in the row inside the shards' halo, and
# 1.51% with that row's cells removed, as the floorplan now removes the rows.
set pdn_m5_pitch 2.7
set pdn_m7_triads 14
set pdn_m8_pitch 10.0
set pdn_m9_pitch 20.0

# PLACEMENT
set place_density 0.60
set far_port_buffer {20.0 BUFx12f_ASAP7_75t_R}   ;# pin distance from the rows (um), cell
set place_timing 1
# Routability mode inflated cells until the placement diverged and was reverted
# at an overflow of 0.21, with cells left over the shards.
set place_routability 0
# Global placement leaves a few cells over the shards, up to 110 um from the
# nearest row in the band, beyond the legalizer's default reach of 27 um.
set legalize_displacement {150 150}

# WIRE MODEL
# Extracted capacitance per routed um over route-engine-6's 33,709 signal nets
# longer than 5 um, against the platform's layer RC: 12% more in all, most of
# it coupling between the dense routes. The estimates take that scale, so that
# repair before the detailed route sees the delays that extraction finds.
set wire_cap_scale {M2 1.12 M3 1.06 M4 1.20 M5 1.11 M6 1.13 M7 1.13 signal 1.12}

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
# Each balance pass is legalized and measured again; the third pass takes up
# what the legalizer moved (cts-engine-9: one gate's delay chain spread over
# 25 um a buffer, its group 65 ps behind the others at the end of the stage).
set clock_balance_passes 3
# Leaf clusters of at most 30 um across, where the tree builder's default is
# 50: on route-engine-5, 47 clock pins at the far ends of leaf nets in the
# channel 0 receive entries read up to 122.6 ps of slew at TT against 60.
set clock_leaf_diameter 30
set clock_gate_padding output  ;# or input, ahead of the clock gates (trial cts-engine-4)
set macro_clock_advance 50.0   ;# ps at SS
set shard_clock_advance 298.0  ;# ps at SS, the mean flop latency in the shard's clock report
set port_clock_tolerance 20.0  ;# ps at SS, port registers from the flops' mean

# REPAIR
set setup_margin 10.0
set hold_margin 10.0
# signoff-engine-1 found 511 pins over the 0.32 ns slew limit at SS and 11 over
# the capacitance limit on the routed engine, all on nets that the estimates
# had passed.
set repair_design_options {-slew_margin 20 -cap_margin 20}
set hold_buffer BUFx2_ASAP7_75t_R
set hold_step 10.0          ;# ps at FF, one hold buffer with its wire
set route_adjustment 0.2
set congestion_iterations 30
# The router's timing-driven mode asks the timer for the slack of every net
# in each iteration, which took hours at this size.
set route_critical_nets 0
set route_keep_congested 1
# Clock nets are routed alone ahead of the rest (flow/global_route.tcl).
set route_clock_first 1
set clock_default_rule 1

# POST-ROUTE REPAIR
# The final stage starts from the repaired database. The kit update's wire
# capacitance took 29.9 ps of setup and 7.8 ps of hold from route-engine-5
# (kit-cost-1). The repair asks for the plan's 20 ps of setup and leaves hold
# to the kit update's own repair, so that it touches few nets.
# The final stage starts from the detailed route, without the post-route
# repair, since that repair took route-engine-10 from -107.2 ps to -335.6 ps
# (eco-engine-8). The settings below still serve the kit update's ECO.
set route_eco 0
set eco_setup_margin 20.0
set eco_hold_margin 2.0
# signoff holds clock pins to 60 ps of slew at TT; the repair takes those over
# 55 ps there.
set eco_clock_slew_ps 55.0
set eco_clock_buffer BUFx4f_ASAP7_75t_L
set eco_clock_cluster_um 15.0   ;# far clock pins that one buffer takes
# The nets that the repair leaves alone keep the routed database's guides
# (flow/route_eco.tcl), so that the clock nets keep those of their own route.
set eco_keep_guides 1
# The repair's new and changed nets are timed on placement estimates, the others
# on their extraction (flow/route_eco.tcl).
set eco_estimate_new_nets 1
