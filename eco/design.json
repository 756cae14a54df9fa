{
  "top": "bohorok_tex",
  "files": [
    "build/eco1/src/rtl/bohorok_pkg.sv",
    "build/eco1/src/rtl/bohorok_tex.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/depth_filter.sv",
    "build/eco1/src/rtl/fill_beat_queue.sv",
    "build/eco1/src/rtl/fill_return.sv",
    "build/eco1/src/rtl/fp32_compare.sv",
    "build/eco1/src/rtl/fp32_to_fixed.sv",
    "build/eco1/src/rtl/l2_miss_arbiter.sv",
    "build/eco1/src/rtl/l2_pagetable_cache.sv",
    "build/eco1/src/rtl/page_translator.sv",
    "build/eco1/src/rtl/register_file.sv",
    "build/eco1/src/rtl/register_port.sv",
    "build/eco1/src/rtl/regroup_buffer.sv",
    "build/eco1/src/rtl/request_input.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/result_collector.sv",
    "build/eco1/src/rtl/sampler_partition.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_32x46.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/tap_expander.sv",
    "build/eco1/src/rtl/texel_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bohorok_tex_tb",
    "files": [
      "build/eco1/src/tb/bohorok_ref_pkg.sv",
      "build/eco1/src/tb/bohorok_tex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=pagetable",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=credits",
      "+test=slots",
      "+test=caches",
      "+test=denormals"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/bohorok_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeram_256x128",
    "sampler_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bohorok_tex/config.mk",
    "sdc": [
      "flow/bohorok_tex.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
