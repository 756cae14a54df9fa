{
  "top": "bohorok_tex",
  "files": [
    "rtl/bohorok_pkg.sv",
    "rtl/bohorok_tex.sv",
    "rtl/clock_gate.sv",
    "rtl/depth_filter.sv",
    "rtl/fill_beat_queue.sv",
    "rtl/fill_return.sv",
    "rtl/fp32_compare.sv",
    "rtl/fp32_to_fixed.sv",
    "rtl/l2_miss_arbiter.sv",
    "rtl/l2_pagetable_cache.sv",
    "rtl/page_translator.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/regroup_buffer.sv",
    "rtl/request_input.sv",
    "rtl/reset_sync.sv",
    "rtl/result_collector.sv",
    "rtl/sampler_partition.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_expander.sv",
    "rtl/texel_cache.sv"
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
      "tb/bohorok_ref_pkg.sv",
      "tb/bohorok_tex_tb.sv"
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
      "+test=paced_results",
      "+test=lone_misses,sector_misses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bohorok_ref_pkg.sv",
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
