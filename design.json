{
  "top": "vdsp",
  "files": [
    "rtl/vdsp_exec_pkg.sv",
    "rtl/vdsp_prefix_adder.sv",
    "rtl/vdsp_align.sv",
    "rtl/vdsp_axi.sv",
    "rtl/vdsp_clock_gate.sv",
    "rtl/vdsp_core_reset.sv",
    "rtl/vdsp_counters.sv",
    "rtl/vdsp_dcache.sv",
    "rtl/vdsp_decode.sv",
    "rtl/vdsp_exec.sv",
    "rtl/vdsp_fetch.sv",
    "rtl/vdsp_icache.sv",
    "rtl/vdsp_ipipe.sv",
    "rtl/vdsp_irf.sv",
    "rtl/vdsp_lsu.sv",
    "rtl/vdsp_mpipe.sv",
    "rtl/vdsp_mrf.sv",
    "rtl/vdsp_reset_sync.sv",
    "rtl/vdsp_ring.sv",
    "rtl/vdsp_ring_sync.sv",
    "rtl/vdsp_sram_256x48.sv",
    "rtl/vdsp_sram_256x64.sv",
    "rtl/vdsp_stream.sv",
    "rtl/vdsp_sync.sv",
    "rtl/vdsp_toggle_sync.sv",
    "rtl/vdsp.sv"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vdsp_tb",
    "files": [
      "build/bench/tb/axi_memory.sv",
      "build/bench/tb/stream_source.sv",
      "build/bench/tb/stream_sink.sv",
      "build/bench/tb/ring_driver.sv",
      "build/bench/tb/vdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tb/cases.list"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=integer",
      "+test=media",
      "+test=loop",
      "+test=writethrough",
      "+test=copyback",
      "+test=faults",
      "+test=illegal",
      "+test=stream",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vdsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
