{
  "top": "vimba_chip",
  "files": [
    "rtl/vimba_clock_mux.sv",
    "rtl/vimba_clock_gate.sv",
    "rtl/vimba_sync.sv",
    "rtl/vimba_reset_sync.sv",
    "rtl/vimba_sram_2p512x32.sv",
    "rtl/vimba_sram_2p256x32.sv",
    "rtl/vimba_sram_1p64x64.sv",
    "rtl/vimba_sram_1p256x64.sv",
    "rtl/capture.sv",
    "rtl/fft.sv",
    "rtl/fft_address.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_guard_corr.sv",
    "rtl/fft_read_select.sv",
    "rtl/fft_scheduler.sv",
    "rtl/fft_twiddle.sv",
    "rtl/front_end.sv",
    "rtl/front_end_farrow.sv",
    "rtl/front_end_halfband.sv",
    "rtl/front_end_nco.sv",
    "rtl/front_end_scale.sv",
    "rtl/front_end_sine.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_crc.sv",
    "rtl/ring_crossing.sv",
    "rtl/ring_if.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_shift.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_if.sv",
    "rtl/sample_receiver.sv",
    "rtl/status_out.sv",
    "rtl/status_service.sv",
    "rtl/status_watchdog.sv",
    "rtl/tmcc_decode.sv",
    "rtl/tmcc_demod.sv",
    "rtl/tracking.sv",
    "rtl/tracking_cmult.sv",
    "rtl/tracking_cordic.sv",
    "rtl/tracking_scale.sv",
    "rtl/vimba_core.sv",
    "rtl/vimba_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "s_clk",
      "period_ns": 123.0,
      "target_ns": 123.0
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
    "top": "vimba_tb",
    "files": [
      "tb/vimba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 75,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=mbist",
      "+test=ring",
      "+test=decoder",
      "+test=estimate",
      "+test=test_mode",
      "+test=frame_loss",
      "+test=constant_input",
      "+test=capture_threshold",
      "+test=zero_dropout",
      "+test=restart_capture"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "vimba_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vimba_chip.mk",
    "sdc": [
      "constraints/vimba_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
