design = "designs/kvc_shard.json"

[[macro]]
name = "fakeram_256x128"

# the value store macros stand in the bench, which tests the shard where it stands in the engine
[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/kvc_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_shard_shift.sdc"]

# PORT BUDGETS
# The shard's own, derived in the func SDC from the top's registers in the band
# below each shard.
[[timing.port]]
name = "*"
input_ns = [0.015, 0.2]
output_ns = [-0.015, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
# The flow swaps every flop for a scan flop and stitches the chains after the
# clock tree, so the functional comparison holds scan_en low. The RTL drives
# scan_out low and reads no scan_in.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# POWER
# The bucket macros count 3 mW each, as the specification's IR-drop budget
# states. The grid is fed at the shard's M6 supply pins.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.0
