{
  "top": "rrm",
  "files": [
    "rtl/rrm_pkg.sv",
    "rtl/rrm_clock_gate.sv",
    "rtl/rrm_sync.sv",
    "rtl/rrm_reset_sync.sv",
    "rtl/rrm_sram_256x34.sv",
    "rtl/rrm_sram_128x64.sv",
    "rtl/rrm_sram_256x32.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/table_loader.sv",
    "rtl/prim_input.sv",
    "rtl/prim_buffer.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_digits.sv",
    "rtl/booth_product.sv",
    "rtl/tile_walker.sv",
    "rtl/rederive.sv",
    "rtl/pair_track.sv",
    "rtl/stamp_step.sv",
    "rtl/stamp_eval.sv",
    "rtl/stamp_merge.sv",
    "rtl/out_fifo.sv",
    "rtl/raster_pipe.sv",
    "rtl/rrm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrm_tb",
    "files": [
      "tb/rrm_tb_pkg.sv",
      "tb/rrm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=fill",
      "+test=tables",
      "+test=extreme",
      "+test=random",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=last"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rrm_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "gsamples_per_s",
    "claimed": 17.6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
