include = ["signoff/kvc_shard.limits.toml", "signoff/kvc_shard_common.toml"]

[files]
synth = "build/kvc_shard/1_synth.v"
odb = "build/kvc_shard/6_final.odb"
gds = "build/kvc_shard/6_final.gds"
