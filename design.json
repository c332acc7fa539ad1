{
  "top": "dpu",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux2.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_switch.v",
    "rtl/clock_pipe.v",
    "rtl/clock_root.v",
    "rtl/sram_256x32.v",
    "rtl/sram_32x46.v",
    "rtl/regfile_64x64.v",
    "rtl/fifo_2clk.v",
    "rtl/apb_regs.v",
    "rtl/pipe_control.v",
    "rtl/fabric_control.v",
    "rtl/stripe_geometry.v",
    "rtl/axi_read.v",
    "rtl/axi_write.v",
    "rtl/unpack.v",
    "rtl/vscale.v",
    "rtl/hscale.v",
    "rtl/csc_matrix.v",
    "rtl/lut_interp.v",
    "rtl/color.v",
    "rtl/blend.v",
    "rtl/histogram.v",
    "rtl/pack.v",
    "rtl/dpu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pll_b",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "fclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pipe_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpu_tb",
    "files": [
      "tb/cells/kit_cells.v",
      "tb/axi_memory.sv",
      "tb/dpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=upscale",
      "+test=downscale",
      "+test=low",
      "+test=clkswitch",
      "+test=resets",
      "+test=sweep",
      "+test=apb",
      "+test=axi",
      "+test=hist",
      "+test=stripes",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/high.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}