# Late kit update on the shard's frozen database. make passes the database
# (ECO_FROM), the ECO's own build folder (FLOW_OUT) and the updated extraction
# rules and layer RC (EXTRACTION_RULES, LAYER_RC). The round is the post-route
# repair of the closure flow, with its settings: banned cells swapped, clock
# groups balanced again, then slew, capacitance, setup and hold repaired at
# every corner under the updated wires, and the changed nets routed again.
source flow/route_eco.tcl
