{
  "top": "occ_bank",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_bank.sv",
    "rtl/occ_bank_clear.sv",
    "rtl/occ_bank_fuse.sv",
    "rtl/occ_bank_port.sv",
    "rtl/occ_bank_queue.sv",
    "rtl/occ_bank_readout.sv",
    "rtl/occ_bank_rmw.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ilmenite_occ_tb",
    "files": [
      "rtl/ilmenite_occ.sv",
      "rtl/occ_addr_unit.sv",
      "rtl/occ_alloc.sv",
      "rtl/occ_cam_stage.sv",
      "rtl/occ_event_counter.sv",
      "rtl/occ_init_wait.sv",
      "rtl/occ_read_check.sv",
      "rtl/occ_read_gather.sv",
      "rtl/occ_recycle_range.sv",
      "rtl/occ_recycle_sched.sv",
      "rtl/occ_reg_bridge.sv",
      "rtl/occ_reg_file.sv",
      "rtl/occ_reset_stage.sv",
      "rtl/occ_reset_sync.sv",
      "rtl/occ_sync_bit.sv",
      "rtl/occ_upd_skid.sv",
      "rtl/occ_window_match.sv",
      "rtl/occ_window_test.sv",
      "rtl/occ_xbar_slice.sv",
      "tb/occ_ref_model.sv",
      "tb/ilmenite_occ_tb.sv"
    ],
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_word +seed=2",
      "+test=recycle +seed=3",
      "+test=readout +seed=4",
      "+test=registers +seed=5",
      "+test=malformed +seed=6",
      "+test=random +seed=7",
      "+test=reset_alone +seed=8",
      "+test=reset_together +seed=9",
      "+test=reset_register +seed=10",
      "+test=clears +seed=11",
      "+test=pauses +seed=12"
    ],
    "seconds": 10
  },
  "spec": "doc/spec.rst",
  "model": "tb/occ_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/occ_bank.mk",
    "sdc": [
      "constraints/occ_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
