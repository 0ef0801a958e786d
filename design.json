{
  "top": "wte",
  "files": [
    "rtl/wte_pkg.sv",
    "rtl/wte_sync.sv",
    "rtl/wte_reset_sync.sv",
    "rtl/wte_reset_replica.sv",
    "rtl/wte_clock_gate.sv",
    "rtl/wte_sram_pixel.sv",
    "rtl/wte_sram_key.sv",
    "rtl/wte_reg_port.sv",
    "rtl/wte_regfile.sv",
    "rtl/wte_keyframe.sv",
    "rtl/wte_control.sv",
    "rtl/wte_fetch_input.sv",
    "rtl/wte_fetch_space.sv",
    "rtl/wte_layer_write.sv",
    "rtl/wte_layer_fifo.sv",
    "rtl/wte_layer_read.sv",
    "rtl/wte_layer_alpha.sv",
    "rtl/wte_blend.sv",
    "rtl/wte_layer.sv",
    "rtl/wte_issue.sv",
    "rtl/wte_pixel_output.sv",
    "rtl/wte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "wte_tb",
    "files": [
      "model/wte_model_pkg.sv",
      "tb/wte_tb_pkg.sv",
      "tb/wte_tb_if.sv",
      "tb/wte_bench_pkg.sv",
      "tb/wte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=scaling",
      "+test=windows",
      "+test=transition",
      "+test=frames",
      "+test=breach",
      "+test=registers",
      "+test=commit_race",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wte_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wte_func.sdc",
      "constraints/wte_shift.sdc"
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
