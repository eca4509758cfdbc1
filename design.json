{
  "top": "scppm_dec",
  "files": [
    "rtl/scppm_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/core_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/reg_interface.sv",
    "rtl/mem_test_ctrl.sv",
    "rtl/mem_collar.sv",
    "rtl/slot_sram.sv",
    "rtl/slot_store.sv",
    "rtl/input_packer.sv",
    "rtl/inner_schedule.sv",
    "rtl/inner_ports.sv",
    "rtl/inner_branch.sv",
    "rtl/inner_recursion.sv",
    "rtl/inner_lane_queue.sv",
    "rtl/inner_llr_lane.sv",
    "rtl/inner_engine.sv",
    "rtl/qpp_address.sv",
    "rtl/outer_window.sv",
    "rtl/outer_backward.sv",
    "rtl/outer_decoder.sv",
    "rtl/siso_engine.sv",
    "rtl/llr_crossbar.sv",
    "rtl/llr_sram.sv",
    "rtl/llr_store.sv",
    "rtl/crc32_check.sv",
    "rtl/output_stream.sv",
    "rtl/iteration_ctrl.sv",
    "rtl/scppm_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ahb_hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scppm_dec_tb",
    "files": [
      "tb/scppm_tb_pkg.sv",
      "tb/slot_source.sv",
      "tb/dec_sink.sv",
      "tb/ahb_master.sv",
      "tb/scppm_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early_stop",
      "+test=crc_fail",
      "+test=framing",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=back_to_back",
      "+test=limit_change",
      "+test=test_mode",
      "+test=mbist,mbist_starts,mbist_reset_poll,fabric_reset_slow_core"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/scppm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
