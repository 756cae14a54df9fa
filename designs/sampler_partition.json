{
  "top": "sampler_partition",
  "files": [
    "rtl/bohorok_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_32x46.sv",
    "rtl/fp32_to_fixed.sv",
    "rtl/tap_expander.sv",
    "rtl/page_translator.sv",
    "rtl/regroup_buffer.sv",
    "rtl/fill_beat_queue.sv",
    "rtl/texel_cache.sv",
    "rtl/fp32_compare.sv",
    "rtl/depth_filter.sv",
    "rtl/sampler_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "bohorok_tex_tb",
    "files": [
      "rtl/bohorok_tex.sv",
      "rtl/fill_return.sv",
      "rtl/l2_miss_arbiter.sv",
      "rtl/l2_pagetable_cache.sv",
      "rtl/register_file.sv",
      "rtl/register_port.sv",
      "rtl/request_input.sv",
      "rtl/reset_sync.sv",
      "rtl/result_collector.sv",
      "rtl/sram_256x128.sv",
      "rtl/sync_2ff.sv",
      "tb/bohorok_ref_pkg.sv",
      "tb/bohorok_tex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part_sw",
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
      "+test=caches"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bohorok_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sampler_partition/config.mk",
    "sdc": [
      "flow/sampler_partition.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
