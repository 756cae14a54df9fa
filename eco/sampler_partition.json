{
  "top": "sampler_partition",
  "files": [
    "build/eco1/src/rtl/bohorok_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/sram_32x46.sv",
    "build/eco1/src/rtl/fp32_to_fixed.sv",
    "build/eco1/src/rtl/tap_expander.sv",
    "build/eco1/src/rtl/page_translator.sv",
    "build/eco1/src/rtl/regroup_buffer.sv",
    "build/eco1/src/rtl/fill_beat_queue.sv",
    "build/eco1/src/rtl/texel_cache.sv",
    "build/eco1/src/rtl/fp32_compare.sv",
    "build/eco1/src/rtl/depth_filter.sv",
    "build/eco1/src/rtl/sampler_partition.sv"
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
      "build/eco1/src/rtl/bohorok_tex.sv",
      "build/eco1/src/rtl/fill_return.sv",
      "build/eco1/src/rtl/l2_miss_arbiter.sv",
      "build/eco1/src/rtl/l2_pagetable_cache.sv",
      "build/eco1/src/rtl/register_file.sv",
      "build/eco1/src/rtl/register_port.sv",
      "build/eco1/src/rtl/request_input.sv",
      "build/eco1/src/rtl/reset_sync.sv",
      "build/eco1/src/rtl/result_collector.sv",
      "build/eco1/src/rtl/sram_256x128.sv",
      "build/eco1/src/rtl/sync_2ff.sv",
      "build/eco1/src/tb/bohorok_ref_pkg.sv",
      "build/eco1/src/tb/bohorok_tex_tb.sv"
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
      "+test=caches",
      "+test=denormals"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/bohorok_ref_pkg.sv",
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
