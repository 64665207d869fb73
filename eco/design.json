{
  "top": "tfu",
  "files": [
    "build/eco/src/rtl/tfu_clock_gate.v",
    "build/eco/src/rtl/tfu_sram_128x64.v",
    "build/eco/src/rtl/tfu_sram_64x64.v",
    "build/eco/src/rtl/tfu_minmax.v",
    "build/eco/src/rtl/tfu_reduce.v",
    "build/eco/src/rtl/tfu_gather.v",
    "build/eco/src/rtl/tfu_tex_intake.v",
    "build/eco/src/rtl/tfu_req_intake.v",
    "build/eco/src/rtl/tfu_out_fifo.v",
    "build/eco/src/rtl/tfu_result.v",
    "build/eco/src/rtl/tfu_counters.v",
    "build/eco/src/rtl/tfu_axi_regs.v",
    "build/eco/src/rtl/tfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tfu_tb",
    "files": [
      "build/eco/src/tb/tfu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=drops",
      "+test=release",
      "+test=formats",
      "+test=policy",
      "+test=single",
      "+test=reserved +then=counter_wrap",
      "+test=axi +then=counter_meet",
      "+test=core_reset +then=counter_reset",
      "+test=axi_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/tfu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads32_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
