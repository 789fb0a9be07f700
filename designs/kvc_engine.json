{
  "top": "kvc_engine",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_ecc_pkg.sv",
    "rtl/kvc_allocator.sv",
    "rtl/kvc_bank_scheduler.sv",
    "rtl/kvc_bucket_ram.sv",
    "rtl/kvc_channel_receive.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_compactor.sv",
    "rtl/kvc_counters.sv",
    "rtl/kvc_crc32c.sv",
    "rtl/kvc_dispatch.sv",
    "rtl/kvc_ecc_decode.sv",
    "rtl/kvc_ecc_encode.sv",
    "rtl/kvc_engine.sv",
    "rtl/kvc_ingress.sv",
    "rtl/kvc_log.sv",
    "rtl/kvc_log_fifo.sv",
    "rtl/kvc_log_live.sv",
    "rtl/kvc_reset_sync.sv",
    "rtl/kvc_response.sv",
    "rtl/kvc_ring.sv",
    "rtl/kvc_shard.sv",
    "rtl/kvc_shard_queue.sv",
    "rtl/kvc_shard_row.sv",
    "rtl/kvc_sync2.sv",
    "rtl/kvc_value_ram.sv",
    "rtl/kvc_value_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvc_tb",
    "files": [
      "model/kvc_model_pkg.sv",
      "tb/kvc_tb_port.sv",
      "tb/kvc_bench_pkg.sv",
      "tb/kvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_word",
      "+test=set_only",
      "+test=buckets",
      "+test=eviction",
      "+test=full_store",
      "+test=ecc",
      "+test=errors",
      "+test=ring",
      "+test=resets",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "kvc_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvc_engine/setup.tcl",
    "sdc": [
      "constraints/kvc_engine_func.sdc",
      "constraints/kvc_engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_one_word_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
