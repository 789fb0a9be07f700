# Late kit update on the shard's frozen database. make passes the database
# (ECO_FROM), the ECO's own build folder (FLOW_OUT) and the updated extraction
# rules and layer RC (EXTRACTION_RULES, LAYER_RC). The round is the engine's
# post-route repair: banned cells swapped, clock groups balanced again, then
# slew, capacitance, setup and hold repaired at every corner under the updated
# wires, and the changed nets routed again.

# REPAIR SETTINGS
# The shard's flow has no post-route repair, so the round's settings stand
# here. The shard holds no other block, so shard_clock_advance goes unused.
set eco_setup_margin 10.0
set eco_hold_margin 5.0
set eco_clock_slew_ps 55.0
set eco_clock_buffer BUFx4f_ASAP7_75t_L
set shard_clock_advance 0.0

source flow/route_eco.tcl
