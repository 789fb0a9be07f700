include = "signoff/kvc_engine.limits.toml"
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
