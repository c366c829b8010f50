{
  "top": "sector_cache",
  "files": [
    "rtl/sector_cache_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/control_registers.sv",
    "rtl/crc32_update.sv",
    "rtl/format_egress.sv",
    "rtl/hit_egress.sv",
    "rtl/inflight_table.sv",
    "rtl/ingress.sv",
    "rtl/lookup_unit.sv",
    "rtl/parity_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/sector_cache.sv",
    "rtl/slot_bank.sv",
    "rtl/slot_control.sv",
    "rtl/sram_directory.sv",
    "rtl/sram_parity.sv",
    "rtl/sram_slot.sv",
    "rtl/stream_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_directory.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sector_cache_tb",
    "files": ["model/reference_model.sv", "tb/sector_cache_tb_pkg.sv", "tb/sector_cache_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random", "+test=collisions", "+test=errors", "+test=window", "+test=inflight", "+test=resets", "+test=registers", "+test=parity", "+test=lookups", "+test=accumulated"]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/sector_cache_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
