{
  "top": "glazingbar",
  "files": [
    "rtl/gb_sync.sv",
    "rtl/gb_reset_sync.sv",
    "rtl/gb_clock_gate.sv",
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
    "rtl/gb_frame_encoder.sv",
    "rtl/gb_command_queue.sv",
    "rtl/gb_coarse_delay.sv",
    "rtl/link_framer.sv",
    "rtl/gb_link_stage.sv",
    "rtl/gb_clock_div3.sv",
    "rtl/gb_link_out.sv",
    "rtl/glazingbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "ttc_clk",
      "period_ns": 24.948,
      "target_ns": 24.95
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "glazingbar_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/glazingbar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "link_framer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/glazingbar.sdc"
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