include = ["signoff/kvc_shard.limits.toml", "signoff/kvc_shard_common.toml"]

# The ECO's layout is checked against the closure's synthesized netlist, so the
# equivalence check compares it with the frozen design.
[files]
synth = "build/kvc_shard/1_synth.v"
odb = "build/kvc_shard_eco/6_final.odb"
gds = "build/kvc_shard_eco/6_final.gds"

# CORNERS
# The kit update's wire capacitance. Sign-off extracts every ASAP7 corner with
# the rules' one model, so the corners share one file and one extraction, the
# same that the ECO's own stages read.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_SS.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_SS.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_SS.rules"

# FROZEN
# The ECO starts from the database that closure signs off. The netlist and the
# clock tree are not kept, because banned cells take another drive, repair
# resizes cells and adds buffers, and the clock groups are balanced again with
# delay buffers. The placement is not kept either, because resized cells are
# legalized again and may move. That item covers every cell, so it cannot hold
# the two bucket macros alone, which the ECO does not move. The logic item
# allows sizes and buffers, which is all that the ECO changes.
[frozen]
start = "build/kvc_shard/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic"]
