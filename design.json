{
  "top": "fac_slice",
  "files": [
    "rtl/fac_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_delay.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_ctrl.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/lane_rx.sv",
    "rtl/fail_dispatch.sv",
    "rtl/fac_control.sv",
    "rtl/bank_pipe.sv",
    "rtl/live_path.sv",
    "rtl/bulk_rx.sv",
    "rtl/run_extract.sv",
    "rtl/run_packer.sv",
    "rtl/head_word.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/rec_path.sv",
    "rtl/bulk_tx.sv",
    "rtl/sweep_engine.sv",
    "rtl/fac_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "scan_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fac_slice_tb",
    "files": [
      "tb/fac_tb_pkg.sv",
      "tb/fac_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=march",
      "+test=commands",
      "+test=reset",
      "+test=live_stall",
      "+test=sweeps",
      "+test=unload",
      "+test=bist",
      "+test=bist +plant_fault=bank5",
      "+test=random",
      "+test=suppress",
      "+test=bist_ports +plant_port_faults"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fac_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fac_slice.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
