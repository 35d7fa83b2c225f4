{
  "top": "sld",
  "files": [
    "build/eco/src/rtl/sld_sync.sv",
    "build/eco/src/rtl/sld_reset_sync.sv",
    "build/eco/src/rtl/sld_clock_gate.sv",
    "build/eco/src/rtl/sld_sram_256x16.sv",
    "build/eco/src/rtl/sld_sram_256x32.sv",
    "build/eco/src/rtl/sld_sram_256x48.sv",
    "build/eco/src/rtl/sld_fit_divider.sv",
    "build/eco/src/rtl/sld_edge_unit.sv",
    "build/eco/src/rtl/sld_code_unit.sv",
    "build/eco/src/rtl/sld_memory.sv",
    "build/eco/src/rtl/sld_test_port.sv",
    "build/eco/src/rtl/sld_ring.sv",
    "build/eco/src/rtl/sld_settings_sync.sv",
    "build/eco/src/rtl/sld_broadcast.sv",
    "build/eco/src/rtl/sld_matcher_column.sv",
    "build/eco/src/rtl/sld_argmin.sv",
    "build/eco/src/rtl/sld_traceback.sv",
    "build/eco/src/rtl/sld_back_end.sv",
    "build/eco/src/rtl/sld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sld_tb",
    "files": [
      "build/eco/src/model/sld_model_pkg.sv",
      "build/eco/src/tb/sld_tb_pkg.sv",
      "build/eco/src/tb/sld_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=overload +seed=3",
      "+test=ring +seed=4",
      "+test=resets +seed=5",
      "+test=saturation +seed=6",
      "+test=bist +seed=7",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13",
      "+test=random +seed=14",
      "+test=first_cycle +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/sld_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sld_func.sdc"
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
