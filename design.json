{
  "top": "pcu_top",
  "files": [
    "rtl/pcu_adapt.sv",
    "rtl/pcu_bank_ctrl.sv",
    "rtl/pcu_cfg_decoder.sv",
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_crc8.sv",
    "rtl/pcu_csa.sv",
    "rtl/pcu_csa_tree.sv",
    "rtl/pcu_emission.sv",
    "rtl/pcu_filter.sv",
    "rtl/pcu_frame_ctrl.sv",
    "rtl/pcu_idle_ctrl.sv",
    "rtl/pcu_lane.sv",
    "rtl/pcu_lane_datapath.sv",
    "rtl/pcu_lane_frame.sv",
    "rtl/pcu_lane_regs.sv",
    "rtl/pcu_log2.sv",
    "rtl/pcu_log_table.sv",
    "rtl/pcu_lse_table.sv",
    "rtl/pcu_mbist.sv",
    "rtl/pcu_mbist_sched.sv",
    "rtl/pcu_param_bank.sv",
    "rtl/pcu_record_fifo.sv",
    "rtl/pcu_record_merge.sv",
    "rtl/pcu_reset_sync.sv",
    "rtl/pcu_rr_arbiter.sv",
    "rtl/pcu_sensor_input.sv",
    "rtl/pcu_skid_buffer.sv",
    "rtl/pcu_state_bank.sv",
    "rtl/pcu_status.sv",
    "rtl/pcu_sync.sv",
    "rtl/pcu_tap.sv",
    "rtl/pcu_tracker.sv",
    "rtl/pcu_write_queue.sv",
    "rtl/pcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.919,
      "target_ns": 0.919
    },
    {
      "port": "ta_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ta_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcu_tb",
    "files": [
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +case=workload_bright",
      "+test=config",
      "+test=backpressure",
      "+test=frame_errors",
      "+test=idle_wake",
      "+test=mbist",
      "+test=mbist_faults +state_coupling=1 +param_coupling=2",
      "+test=resets",
      "+test=reset_crossings",
      "+test=long_pulses",
      "+test=snapshot_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "pcu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcu_top/config.mk",
    "sdc": [
      "flow/constraints/pcu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 1088
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}