include = ["signoff/kvc_engine.limits.toml", "signoff/kvc_engine_bumps.toml", "signoff/kvc_engine_common.toml"]

[files]
synth = "build/kvc_engine/1_synth.v"
odb = "build/kvc_engine/6_final.odb"
gds = "build/kvc_engine/6_final.gds"

# The shards as closure routed them.
[[macro]]
name = "kvc_shard"
lef = "build/kvc_shard/views/kvc_shard.lef"
gds = "build/kvc_shard/6_final.gds"
lib = { slow = "build/kvc_shard/views/kvc_shard_SS.lib", typical = "build/kvc_shard/views/kvc_shard_TT.lib", fast = "build/kvc_shard/views/kvc_shard_FF.lib" }
