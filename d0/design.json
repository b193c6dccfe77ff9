{
  "top": "cpm_rx",
  "files": [
    "d0/rtl/sync_2ff.sv",
    "d0/rtl/reset_sync.sv",
    "d0/rtl/clock_gate.sv",
    "d0/rtl/sram_sp_256x64.sv",
    "d0/rtl/sram_sp_512x64.sv",
    "d0/rtl/sram_dp_512x16.sv",
    "d0/rtl/perm_addr.sv",
    "d0/rtl/decision_reg.sv",
    "d0/rtl/laurent_filter.sv",
    "d0/rtl/inner_siso.sv",
    "d0/rtl/outer_siso.sv",
    "d0/rtl/lane_ctrl.sv",
    "d0/rtl/lane.sv",
    "d0/rtl/dispatcher.sv",
    "d0/rtl/out_unit.sv",
    "d0/rtl/reg_port.sv",
    "d0/rtl/cfg_regs.sv",
    "d0/rtl/cpm_rx.sv"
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
      "build/d0/tb/cpm_rx_tb.sv"
    ],
    "inc": [
      "build/d0/tb"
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
