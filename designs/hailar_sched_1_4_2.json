{
  "top": "hailar_sched",
  "files": [
    "build/mend_3_0_1/src/rtl/hailar_pkg.sv",
    "build/mend_3_0_1/src/rtl/clock_gate.sv",
    "build/mend_3_0_1/src/rtl/sync_2ff.sv",
    "build/mend_3_0_1/src/rtl/reset_sync.sv",
    "build/mend_3_0_1/src/rtl/fetch_buffer.sv",
    "build/mend_3_0_1/src/rtl/lane_select.sv",
    "build/mend_3_0_1/src/rtl/lane_classify.sv",
    "build/mend_3_0_1/src/rtl/lane_predecode.sv",
    "build/mend_3_0_1/src/rtl/lane_picker.sv",
    "build/mend_3_0_1/src/rtl/lane_link.sv",
    "build/mend_3_0_1/src/rtl/lane_scoreboard.sv",
    "build/mend_3_0_1/src/rtl/lane_thread_table.sv",
    "build/mend_3_0_1/src/rtl/lane_fetch_control.sv",
    "build/mend_3_0_1/src/rtl/lane_instruction_buffer.sv",
    "build/mend_3_0_1/src/rtl/lane_decoder.sv",
    "build/mend_3_0_1/src/rtl/lane_stats.sv",
    "build/mend_3_0_1/src/rtl/sched_lane.sv",
    "build/mend_3_0_1/src/rtl/store_bank.sv",
    "build/mend_3_0_1/src/rtl/store_array.sv",
    "build/mend_3_0_1/src/rtl/store_axi_write.sv",
    "build/mend_3_0_1/src/rtl/xbar_arbiter.sv",
    "build/mend_3_0_1/src/rtl/xbar_return.sv",
    "build/mend_3_0_1/src/rtl/barrier_unit.sv",
    "build/mend_3_0_1/src/rtl/launch_port.sv",
    "build/mend_3_0_1/src/rtl/ring_node.sv",
    "build/mend_3_0_1/src/rtl/ring_core_port.sv",
    "build/mend_3_0_1/src/rtl/ring_core_regs.sv",
    "build/mend_3_0_1/src/rtl/hailar_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hailar_sched_tb",
    "files": [
      "build/mend_3_0_1/src/sim/macros/fakeram_256x64.sv",
      "build/mend_3_0_1/src/sim/macros/fakeregfile_64x64.sv",
      "build/mend_3_0_1/src/tb/hailar_isa_pkg.sv",
      "build/mend_3_0_1/src/tb/hailar_model_pkg.sv",
      "build/mend_3_0_1/src/tb/hailar_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_thread",
      "+test=barrier_overlap",
      "+test=barrier_mask_rewrite",
      "+test=barrier_loops",
      "+test=kernel_load",
      "+test=ring_access",
      "+test=credits_branches",
      "+test=relaunch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mend_3_0_1/src/tb/hailar_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "sched_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hailar_sched/config_1_4_2.mk",
    "sdc": [
      "constraints/hailar_sched_950_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MDBM/FMM paper, section 3.2 (dynamic barrier synchronization with MCAM)"
    ]
  }
}
