{
  "top": "wcj_top",
  "files": [
    "rtl/wcj_pkg.sv",
    "rtl/wcj_sync.sv",
    "rtl/wcj_reset_sync.sv",
    "rtl/wcj_clock_gate.sv",
    "rtl/wcj_sram_256x64.sv",
    "rtl/wcj_sram_256x128.sv",
    "rtl/wcj_sram_64x256.sv",
    "rtl/wcj_tap.sv",
    "rtl/wcj_mbist.sv",
    "rtl/wcj_test.sv",
    "rtl/wcj_index_merge.sv",
    "rtl/wcj_index_bank.sv",
    "rtl/wcj_skid.sv",
    "rtl/wcj_fifo.sv",
    "rtl/wcj_word_reader.sv",
    "rtl/wcj_log_space.sv",
    "rtl/wcj_config.sv",
    "rtl/wcj_host_rx.sv",
    "rtl/wcj_append.sv",
    "rtl/wcj_read.sv",
    "rtl/wcj_host_tx.sv",
    "rtl/wcj_age_scan.sv",
    "rtl/wcj_window.sv",
    "rtl/wcj_gather.sv",
    "rtl/wcj_axi_read_arb.sv",
    "rtl/wcj_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9009, "target_ns": 0.9009},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "wcj_tb",
    "files": [
      "tb/sram_models/wcj_macro_clear_pkg.sv",
      "tb/wcj_model.sv",
      "tb/wcj_bench_pkg.sv",
      "tb/wcj_host_agent.sv",
      "tb/wcj_axi_memory.sv",
      "tb/wcj_backend_sink.sv",
      "tb/wcj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=index",
      "+test=rewrite",
      "+test=throttle",
      "+test=disable",
      "+test=mbist,mbist_end",
      "+test=reset",
      "+test=stress,random +seeds=31:188:192:260:342:368:596:2:11:13:14:21:22:40:48",
      "+test=review",
      "+test=window",
      "+test=log,tail",
      "+test=hazard,cases,mbist_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wcj_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cmd_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
