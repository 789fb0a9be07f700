include = ["signoff/kvc_engine.limits.toml", "signoff/kvc_engine_bumps.toml"]
design = "designs/kvc_engine.json"
patience = 4

[files]
synth = "build/kvc_engine/1_synth.v"
odb = "build/kvc_engine/6_final.odb"
gds = "build/kvc_engine/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "kvc_shard"
lef = "build/kvc_shard/views/kvc_shard.lef"
gds = "build/kvc_shard/6_final.gds"
lib = { slow = "build/kvc_shard/views/kvc_shard_SS.lib", typical = "build/kvc_shard/views/kvc_shard_TT.lib", fast = "build/kvc_shard/views/kvc_shard_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kvc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_engine_shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# In shift mode the data ports keep their functional budgets at the 10 ns clock.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "resp_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In func mode the scan ports are idle, and the SDC gives them the request and
# response budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock and reset pins have no budget, only the specification's driver.
[[timing.port]]
name = "clk*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
# The flow swaps every flop for a scan flop and stitches the chains after the
# clock tree, so the functional comparison holds scan_en low. The RTL drives
# the top's own scan outputs low and reads no scan input of its own.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# POWER
# The value macros count 4 mW each, as the specification's IR-drop budget
# states. The feed points at the bumps are generated into the included file.
[power]
mode = "func"
macro_mw.fakeram7_2048x39 = 4.0
