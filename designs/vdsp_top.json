{
  "top": "vdsp_top",
  "files": [
    "rtl/common/vdsp_pkg.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_ram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/window_ram.sv",
    "rtl/lane/acc_array.sv",
    "rtl/lane/acc_readout.sv",
    "rtl/lane/alu_unit.sv",
    "rtl/lane/lane_sequencer.sv",
    "rtl/lane/mac_unit.sv",
    "rtl/lane/operand_path.sv",
    "rtl/lane/sad_unit.sv",
    "rtl/lane/shuffle_unit.sv",
    "rtl/lane/vector_file.sv",
    "rtl/lane/vdsp_lane.sv",
    "rtl/top/axi_master.sv",
    "rtl/top/axi_read.sv",
    "rtl/top/axi_slice.sv",
    "rtl/top/axi_write.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/ctl_broadcast.sv",
    "rtl/top/host_if.sv",
    "rtl/top/issue_ctl.sv",
    "rtl/top/op_queue.sv",
    "rtl/top/result_buffer.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/rotator.sv",
    "rtl/top/rotator_lane.sv",
    "rtl/top/sad_reduce.sv",
    "rtl/top/scoreboard.sv",
    "rtl/top/window.sv",
    "rtl/top/vdsp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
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
    "top": "vdsp_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/ring_agent.sv",
      "tb/vdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=unaligned",
      "+test=hazards",
      "+test=backpressure",
      "+test=starve",
      "+test=axi",
      "+test=ring",
      "+test=mixed +seed=3",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdsp_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "vdsp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/sdc/vdsp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
