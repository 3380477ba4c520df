{
  "top": "rx_buffer",
  "files": [
    "rtl/common/kamenz_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/rx_buffer/ahb_registers.sv",
    "rtl/rx_buffer/credit_ram.sv",
    "rtl/rx_buffer/credit_read_side.sv",
    "rtl/rx_buffer/credit_release.sv",
    "rtl/rx_buffer/credit_write_bank.sv",
    "rtl/rx_buffer/crossbar_credits.sv",
    "rtl/rx_buffer/merge_register.sv",
    "rtl/rx_buffer/queue_read_pointer.sv",
    "rtl/rx_buffer/read_allocator.sv",
    "rtl/rx_buffer/repack_crossbar.sv",
    "rtl/rx_buffer/replay_window.sv",
    "rtl/rx_buffer/rx_buffer.sv",
    "rtl/rx_buffer/rx_control.sv",
    "rtl/rx_buffer/slot_classifier.sv",
    "rtl/rx_buffer/status_counters.sv",
    "rtl/rx_buffer/window_ram.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kamenz_rxp_tb",
    "files": [
      "rtl/flit_engine/flit_math_pkg.sv",
      "rtl/flit_engine/beat_hold.sv",
      "rtl/flit_engine/check_block.sv",
      "rtl/flit_engine/check_tree.sv",
      "rtl/flit_engine/crc_fixup.sv",
      "rtl/flit_engine/crc_residual.sv",
      "rtl/flit_engine/flit_control.sv",
      "rtl/flit_engine/flit_engine.sv",
      "rtl/flit_engine/header_decode.sv",
      "rtl/flit_engine/output_stage.sv",
      "rtl/flit_engine/sequence_tracker.sv",
      "rtl/flit_engine/syndrome_locate.sv",
      "rtl/top/beat_gather.sv",
      "rtl/top/kamenz_rxp.sv",
      "rtl/top/link_outputs.sv",
      "rtl/top/merge_hold.sv",
      "rtl/top/merge_stage.sv",
      "rtl/top/return_merge.sv",
      "tb/rxp_ref_pkg.sv",
      "tb/kamenz_rxp_tb.sv"
    ],
    "inc": [
      "rtl/common"
    ],
    "instance": "dut.u_rx_buffer",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=x8_stream",
      "+test=x4_phases",
      "+test=fec_crc",
      "+test=replay_load",
      "+test=window_full",
      "+test=rwd_cross",
      "+test=class_hold",
      "+test=link_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxp_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rx_buffer/config.mk",
    "sdc": [
      "constraints/rx_buffer.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}