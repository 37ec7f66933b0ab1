{
  "top": "usr",
  "files": [
    "rtl/usr_pkg.sv",
    "rtl/usr_sync.sv",
    "rtl/usr_reset_sync.sv",
    "rtl/usr_clock_gate.sv",
    "rtl/usr_mbist_collar.sv",
    "rtl/usr_sram.sv",
    "rtl/usr_mbist.sv",
    "rtl/usr_init.sv",
    "rtl/usr_tap.sv",
    "rtl/usr_csr_port.sv",
    "rtl/usr_regfile.sv",
    "rtl/usr_crc16.sv",
    "rtl/usr_ingress.sv",
    "rtl/usr_word_slice.sv",
    "rtl/usr_word_store.sv",
    "rtl/usr_buffer.sv",
    "rtl/usr_flow_cache.sv",
    "rtl/usr_loss_timer.sv",
    "rtl/usr_window.sv",
    "rtl/usr_extract_pkg.sv",
    "rtl/usr_extract_monitor.sv",
    "rtl/usr_extract_fetch.sv",
    "rtl/usr_extract_parse.sv",
    "rtl/usr_realign.sv",
    "rtl/usr_extractor.sv",
    "rtl/usr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usr_tb",
    "files": [
      "tb/usr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder",
      "+test=loss",
      "+test=errors",
      "+test=exhaustion",
      "+test=cut_through",
      "+test=cut_through_behind",
      "+test=cut_through_split",
      "+test=core_reset",
      "+test=registers",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/usr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/usr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_in_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
