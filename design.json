{
  "top": "fctx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/gray_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_controller.sv",
    "rtl/staging_ram.sv",
    "rtl/context_ram.sv",
    "rtl/tag_ram.sv",
    "rtl/crc16_fold.sv",
    "rtl/crc32_fold.sv",
    "rtl/pi_unit.sv",
    "rtl/engine_prefetch.sv",
    "rtl/framer.sv",
    "rtl/frame_engine.sv",
    "rtl/byte_rotator.sv",
    "rtl/partial_queue.sv",
    "rtl/fabric_intake.sv",
    "rtl/reorder_tracker.sv",
    "rtl/config_regs.sv",
    "rtl/config_access.sv",
    "rtl/context_arbiter.sv",
    "rtl/credit_counter.sv",
    "rtl/exchange_picker.sv",
    "rtl/exchange_table.sv",
    "rtl/final_sweeper.sv",
    "rtl/frame_planner.sv",
    "rtl/port_mux.sv",
    "rtl/scheduler.sv",
    "rtl/fctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 0.692,
      "target_ns": 0.692
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fctx_tb",
    "files": [
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeram7_256x32.sv",
      "tb/fctx_ref_pkg.sv",
      "tb/fctx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linerate+capture_retrigger",
      "+test=pi_error+pi_late_fill+pi_error_wait",
      "+test=strip+back_to_back+port_engine",
      "+test=unaligned+intake_offset_stall",
      "+test=reset_fab+setup_reset+final_repeat+reset_ready_edge",
      "+test=reset_link+prefetch_reset",
      "+test=reset_both+first_start+reset_held_frame",
      "+test=review+ack_loop+read_poll_order",
      "+test=unaligned+pi_restart+restart_binding +seed=2",
      "+test=pi_error+pi_fetch_stop +seed=2",
      "+test=intake_split"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fctx_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}