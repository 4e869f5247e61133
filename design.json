{
  "top": "ttp",
  "files": [
    "rtl/ttp_pkg.sv",
    "rtl/ttp_sram_1p.sv",
    "rtl/ttp_sram_2p.sv",
    "rtl/ttp_clock_gate.sv",
    "rtl/ttp_sync.sv",
    "rtl/ttp_reset_sync.sv",
    "rtl/ttp_iso_clamp.sv",
    "rtl/ttp_afe_fifo.sv",
    "rtl/ttp_ingest.sv",
    "rtl/ttp_cmd_decoder.sv",
    "rtl/ttp_config.sv",
    "rtl/ttp_power_ctrl.sv",
    "rtl/ttp_report_mux.sv",
    "rtl/ttp_frame_writer.sv",
    "rtl/ttp_filter.sv",
    "rtl/ttp_labeler.sv",
    "rtl/ttp_watershed.sv",
    "rtl/ttp_stats.sv",
    "rtl/ttp_tracker.sv",
    "rtl/ttp_report_fmt.sv",
    "rtl/ttp_trk_seq.sv",
    "rtl/ttp_tracking.sv",
    "rtl/ttp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.45, "target_ns": 6.45},
    {"port": "clk_afe", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_afe_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ttp_tb",
    "files": ["tb/ttp_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload", "tests/cases/resets", "tests/cases/backpressure", "tests/cases/sleep", "tests/cases/labels", "tests/cases/dense", "tests/cases/large", "tests/cases/watershed", "tests/cases/registers", "tests/cases/clock_stop_first_cycle", "tests/cases/clock_stop_drop", "tests/cases/clock_stop_sleep"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=resets", "+test=backpressure", "+test=sleep", "+test=labels", "+test=dense", "+test=large", "+test=watershed", "+test=registers", "+test=clock_stop_first_cycle", "+test=clock_stop_drop", "+test=clock_stop_sleep"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttp_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
