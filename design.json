{
  "top": "dse",
  "files": [
    "rtl/dse_pkg.sv",
    "rtl/dse_clock_gate.sv",
    "rtl/dse_command_pulse.sv",
    "rtl/dse_control.sv",
    "rtl/dse_core_status.sv",
    "rtl/dse_datapath.sv",
    "rtl/dse_decode_lane.sv",
    "rtl/dse_ingress.sv",
    "rtl/dse_line_buffer.sv",
    "rtl/dse_line_log.sv",
    "rtl/dse_outcome_table.sv",
    "rtl/dse_priority_select.sv",
    "rtl/dse_reencode.sv",
    "rtl/dse_regfile.sv",
    "rtl/dse_saturating_counter.sv",
    "rtl/dse_sequencer.sv",
    "rtl/dse_sram_256x64.sv",
    "rtl/dse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dse_tb",
    "files": [
      "tb/dse_tb_pkg.sv",
      "tb/dse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=capacity",
      "+test=stalls",
      "+test=snoop",
      "+test=phases",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=window",
      "+test=log_full",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/dse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
