{
  "top": "vimba_core",
  "files": [
    "rtl/vimba_clock_mux.sv",
    "rtl/vimba_clock_gate.sv",
    "rtl/vimba_sync.sv",
    "rtl/vimba_reset_sync.sv",
    "rtl/vimba_sram_2p512x32.sv",
    "rtl/vimba_sram_2p256x32.sv",
    "rtl/vimba_sram_1p64x64.sv",
    "rtl/vimba_sram_1p256x64.sv",
    "rtl/vimba_core.sv"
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
      "rtl/vimba_chip.sv",
      "tb/vimba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vimba_core.mk",
    "sdc": [
      "constraints/vimba_core.sdc"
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