{
  "top": "link_framer",
  "files": [
    "rtl/gb_clock_gate.sv",
    "rtl/gb_frame_encoder.sv",
    "rtl/gb_command_queue.sv",
    "rtl/gb_coarse_delay.sv",
    "rtl/link_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "glazingbar_tb",
    "files": [
      "rtl/gb_sync.sv",
      "rtl/gb_reset_sync.sv",
      "rtl/gb_clock_mux.sv",
      "rtl/gb_reset_ctrl.sv",
      "rtl/gb_ttc_capture.sv",
      "rtl/gb_crossing_timer.sv",
      "rtl/gb_latency_monitor.sv",
      "rtl/gb_ttc_decode.sv",
      "rtl/gb_bunch_counter.sv",
      "rtl/gb_sram_bank.sv",
      "rtl/gb_schedule.sv",
      "rtl/gb_ring_slave.sv",
      "rtl/gb_revision.sv",
      "rtl/gb_register_file.sv",
      "rtl/gb_link_stage.sv",
      "rtl/gb_clock_div3.sv",
      "rtl/gb_link_out.sv",
      "rtl/glazingbar.sv",
      "tb/glazingbar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min",
      "+test=phase_sweep",
      "+test=ttc_stop",
      "+test=resync_delay",
      "+test=ring_sram",
      "+test=queue_parity",
      "+test=bc0",
      "+test=ring",
      "+test=lock",
      "+test=l1a_mask"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_link[0].u_framer"
  },
  "spec": "doc/specification.rst",
  "model": "model/glazingbar_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/link_framer.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}