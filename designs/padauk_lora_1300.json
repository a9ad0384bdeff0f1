{
  "top": "padauk_lora",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/dot_column.sv",
    "rtl/fp32_adder.sv",
    "rtl/requantizer.sv",
    "rtl/ahb_registers.sv",
    "rtl/segment_scheduler.sv",
    "rtl/weight_buffer.sv",
    "rtl/activation_buffer.sv",
    "rtl/partial_control.sv",
    "rtl/base_pipeline.sv",
    "rtl/padauk_lora.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "padauk_lora_tb",
    "files": [
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/padauk_lora_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tokens",
      "+test=arith",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=framing",
      "+test=dr1",
      "+test=dr2",
      "+test=dr4",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/padauk_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_1300.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_token",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
