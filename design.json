{
  "top": "cpm_rx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_dp_512x16.sv",
    "rtl/perm_addr.sv",
    "rtl/decision_reg.sv",
    "rtl/laurent_filter.sv",
    "rtl/inner_siso.sv",
    "rtl/outer_siso.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane.sv",
    "rtl/dispatcher.sv",
    "rtl/out_unit.sv",
    "rtl/reg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/cpm_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "cpm_rx_tb",
    "files": [
      "tb/cpm_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=stalls",
      "+test=commits",
      "+test=malformed",
      "+test=iterations",
      "+test=fullscale",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/floorplan.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
