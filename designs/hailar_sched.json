{
  "top": "hailar_sched",
  "files": [
    "rtl/hailar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/fetch_buffer.sv",
    "rtl/lane_select.sv",
    "rtl/lane_classify.sv",
    "rtl/lane_predecode.sv",
    "rtl/lane_picker.sv",
    "rtl/lane_link.sv",
    "rtl/lane_scoreboard.sv",
    "rtl/lane_thread_table.sv",
    "rtl/lane_fetch_control.sv",
    "rtl/lane_instruction_buffer.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_stats.sv",
    "rtl/sched_lane.sv",
    "rtl/store_bank.sv",
    "rtl/store_array.sv",
    "rtl/store_axi_write.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_return.sv",
    "rtl/barrier_unit.sv",
    "rtl/launch_port.sv",
    "rtl/ring_node.sv",
    "rtl/ring_core_port.sv",
    "rtl/ring_core_regs.sv",
    "rtl/hailar_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "sim/macros/fakeram_256x64.sv",
      "sim/macros/fakeregfile_64x64.sv",
      "tb/hailar_isa_pkg.sv",
      "tb/hailar_model_pkg.sv",
      "tb/hailar_sched_tb.sv"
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
  "model": "tb/hailar_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "sched_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hailar_sched/config.mk",
    "sdc": [
      "constraints/hailar_sched_func.sdc"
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
