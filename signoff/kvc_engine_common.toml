design = "designs/kvc_engine.json"
patience = 4

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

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

# STRUCTURE
# The response's top 32 bits are reserved and driven 0, the request's top 40
# bits are reserved and never read, and the ring ignores the ack bit of an
# entering frame (the interface description, Requests, Responses and Register
# ring).
[[allow]]
what = "constant_output"
names = ["resp_data[352]", "resp_data[353]", "resp_data[354]", "resp_data[355]", "resp_data[356]", "resp_data[357]", "resp_data[358]", "resp_data[359]", "resp_data[360]", "resp_data[361]", "resp_data[362]", "resp_data[363]", "resp_data[364]", "resp_data[365]", "resp_data[366]", "resp_data[367]", "resp_data[368]", "resp_data[369]", "resp_data[370]", "resp_data[371]", "resp_data[372]", "resp_data[373]", "resp_data[374]", "resp_data[375]", "resp_data[376]", "resp_data[377]", "resp_data[378]", "resp_data[379]", "resp_data[380]", "resp_data[381]", "resp_data[382]", "resp_data[383]"]
reason = "reserved response bits, driven 0"

[[allow]]
what = "unread_input"
names = ["req_data[472]", "req_data[473]", "req_data[474]", "req_data[475]", "req_data[476]", "req_data[477]", "req_data[478]", "req_data[479]", "req_data[480]", "req_data[481]", "req_data[482]", "req_data[483]", "req_data[484]", "req_data[485]", "req_data[486]", "req_data[487]", "req_data[488]", "req_data[489]", "req_data[490]", "req_data[491]", "req_data[492]", "req_data[493]", "req_data[494]", "req_data[495]", "req_data[496]", "req_data[497]", "req_data[498]", "req_data[499]", "req_data[500]", "req_data[501]", "req_data[502]", "req_data[503]", "req_data[504]", "req_data[505]", "req_data[506]", "req_data[507]", "req_data[508]", "req_data[509]", "req_data[510]", "req_data[511]"]
reason = "reserved request bits, never read"

[[allow]]
what = "unread_input"
names = ["ring_in_data[46]"]
reason = "the ack bit of an entering ring frame is ignored"

# CROSSINGS
# The register ring's side of the specification (Register ring): thresholds,
# the snapshot handshake and the injection handshake cross in two-flop
# synchronizers, the held data only while its handshake holds it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_ready_core", "u_ring.g_threshold_sync[*].u_sync.async_in", "u_ring.inject_arm", "u_ring.inject_used", "u_ring.snapshot_ack", "u_ring.snapshot_request"]
reason = "two-flop synchronizers on every handshake and threshold bit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_reset.meta", "u_ring_reset_core.meta"]
reason = "the ring reset is synchronized into both clocks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.meta"]
reason = "the core reset is synchronized into clk"

[[crossing]]
scheme = "qualified"
from = ["inject_check", "inject_data", "inject_lane"]
to = ["u_store.g_bank[*].g_lane[*].u_ram.write_data"]
reason = "the injection pattern is written before the arm bit and is used only while the synchronized arm is set"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_counters", "u_ring.hold_live"]
reason = "the hold register is stable while the synchronized snapshot acknowledge is high, and the ring reads it only then"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_shard*.scan_in"]
reason = "scan inputs carry data only in shift mode; in func mode scan_en is low and no flop selects them, so the constraints make them false paths"

# POWER
# The value macros count 4 mW each, as the specification's IR-drop budget
# states. The feed points at the bumps are generated into the included file.
[power]
mode = "func"
macro_mw.fakeram7_2048x39 = 4.0
