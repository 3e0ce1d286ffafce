{
  "top": "ste",
  "files": [
    "rtl/ste_sync.v",
    "rtl/ste_reset_sync.v",
    "rtl/ste_port_reset_sync.v",
    "rtl/ste_clock_mux.v",
    "rtl/ste_clock_gate.v",
    "rtl/ste_sram_512x32.v",
    "rtl/ste_sram_512x16.v",
    "rtl/ste_capture.v",
    "rtl/ste_cdc_fifo.v",
    "rtl/ste_merge.v",
    "rtl/ste_rule_half.v",
    "rtl/ste_classifier.v",
    "rtl/ste_latency_tracker.v",
    "rtl/ste_profile_key.v",
    "rtl/ste_update.v",
    "rtl/ste_revision.v",
    "rtl/ste_command.v",
    "rtl/ste.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "dn_fclk", "period_ns": 7.997, "target_ns": 7.997},
    {"port": "up_fclk", "period_ns": 7.997, "target_ns": 7.997},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dn_rst_n", "active": "low", "sync": false},
    {"port": "up_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ste_tb",
    "files": ["model/ste_model.sv", "tb/ste_tb_pkg.sv", "tb/ste_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=offset_fast", "+test=offset_slow", "+test=offset_mixed",
                 "+test=reset_ports", "+test=reset_core", "+test=host", "+test=tracker", "+test=overflow",
                 "+test=malformed", "+test=reset_short", "+test=reset_core +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ste_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
