{
  "top": "cpm_rx",
  "files": [
    "e0/rtl/sync_2ff.sv",
    "e0/rtl/reset_sync.sv",
    "e0/rtl/clock_gate.sv",
    "e0/rtl/sram_sp_256x64.sv",
    "e0/rtl/sram_sp_512x64.sv",
    "e0/rtl/sram_dp_512x16.sv",
    "e0/rtl/perm_addr.sv",
    "e0/rtl/decision_reg.sv",
    "e0/rtl/laurent_filter.sv",
    "e0/rtl/inner_siso.sv",
    "e0/rtl/outer_siso.sv",
    "e0/rtl/lane_ctrl.sv",
    "e0/rtl/lane.sv",
    "e0/rtl/dispatcher.sv",
    "e0/rtl/out_unit.sv",
    "e0/rtl/reg_port.sv",
    "e0/rtl/cfg_regs.sv",
    "e0/rtl/cpm_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2,
      "target_ns": 7.2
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
      "build/e0/tb/cpm_rx_tb.sv"
    ],
    "inc": [
      "build/e0/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/a2",
      "+test=random +cases=tests/cases/a2",
      "+test=stalls +cases=tests/cases/a2",
      "+test=commits +cases=tests/cases/a2",
      "+test=malformed +cases=tests/cases/a2",
      "+test=iterations +cases=tests/cases/a2",
      "+test=fullscale +cases=tests/cases/a2",
      "+test=reset_core +cases=tests/cases/a2",
      "+test=reset_reg +cases=tests/cases/a2",
      "+test=reset_both +cases=tests/cases/a2",
      "+test=regs +cases=tests/cases/a2",
      "+test=a2 +cases=tests/cases/a2"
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
      "constraints/c0/func.sdc"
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
