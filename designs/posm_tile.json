{
  "top": "posm_tile",
  "files": [
    "rtl/posm_pkg.sv",
    "rtl/posm_front_pkg.sv",
    "rtl/posm_align.sv",
    "rtl/posm_apb_bridge.sv",
    "rtl/posm_checker.sv",
    "rtl/posm_clock_ctrl.sv",
    "rtl/posm_clock_gate.sv",
    "rtl/posm_clock_mux.sv",
    "rtl/posm_compact.sv",
    "rtl/posm_crc_loop.sv",
    "rtl/posm_destuff.sv",
    "rtl/posm_event_queue.sv",
    "rtl/posm_fcs_regen.sv",
    "rtl/posm_injector.sv",
    "rtl/posm_lane_delay.sv",
    "rtl/posm_lane_encode.sv",
    "rtl/posm_packer.sv",
    "rtl/posm_procmon.sv",
    "rtl/posm_procmon_count.sv",
    "rtl/posm_reset_sync.sv",
    "rtl/posm_link_reset.sv",
    "rtl/posm_restuff.sv",
    "rtl/posm_sync.sv",
    "rtl/posm_tile.sv",
    "rtl/posm_tile_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/spec.rst",
  "model": "model/posm_model.py",
  "macros": [
    "posm_procmon"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "posm_tb",
    "files": [
      "rtl/posm_apb_decode.sv",
      "rtl/posm_timebase.sv",
      "rtl/posm_top.sv",
      "rtl/posm_top_regs.sv",
      "rtl/posm_xconnect.sv",
      "tb/posm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+case=workload",
      "+case=smoke",
      "+case=frames",
      "+case=recover",
      "+case=repeat",
      "+case=bound",
      "+case=backlog",
      "+case=events",
      "+case=snapshot",
      "+case=resets",
      "+case=registers",
      "+case=long"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/posm_tile.sdc"
    ]
  }
}
