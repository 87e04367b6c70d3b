{
  "top": "cir",
  "files": [
    "rtl/cir_sync.sv",
    "rtl/cir_reset_sync.sv",
    "rtl/cir_clock_gate.sv",
    "rtl/cir_bank.sv",
    "rtl/cir_phasor_table.sv",
    "rtl/cir_window.sv",
    "rtl/cir_sum_tree.sv",
    "rtl/cir_rotator.sv",
    "rtl/cir_lane_peak.sv",
    "rtl/cir_lane.sv",
    "rtl/cir_fifo.sv",
    "rtl/cir_code_store.sv",
    "rtl/cir_regs.sv",
    "rtl/cir_readout.sv",
    "rtl/cir_control.sv",
    "rtl/cir_peak_select.sv",
    "rtl/cir_loop.sv",
    "rtl/cir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2859,
      "target_ns": 7.2859
    },
    {
      "port": "adc_clk",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "reg_clk",
      "period_ns": 26.0416,
      "target_ns": 26.0416
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cir_tb",
    "files": [
      "tb/cir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=gaps",
      "+test=overflow",
      "+test=hold_overrun",
      "+test=backpressure",
      "+test=first_image +verilator+rand+reset+2",
      "+test=code_write",
      "+test=saturation",
      "+test=loop",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cir_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
