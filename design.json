{
  "top": "sinu_tsp",
  "files": [
    "rtl/tsp_clock_gate.sv",
    "rtl/tsp_sync.sv",
    "rtl/tsp_reset_sync.sv",
    "rtl/tsp_sram_256x32.sv",
    "rtl/tsp_sram_256x64.sv",
    "rtl/tsp_time_base.sv",
    "rtl/tsp_channel_settings.sv",
    "rtl/tsp_channel.sv",
    "rtl/tsp_fit_queue.sv",
    "rtl/tsp_divider.sv",
    "rtl/tsp_walk_table.sv",
    "rtl/tsp_walk_multiplier.sv",
    "rtl/tsp_oldest_time.sv",
    "rtl/tsp_fitter.sv",
    "rtl/tsp_compare_exchange.sv",
    "rtl/tsp_sorter.sv",
    "rtl/tsp_coincidence.sv",
    "rtl/tsp_buffer_bank.sv",
    "rtl/tsp_link_stage.sv",
    "rtl/tsp_event_buffer.sv",
    "rtl/tsp_register_bus.sv",
    "rtl/tsp_apb_side.sv",
    "rtl/tsp_core_side.sv",
    "rtl/tsp_apb_bridge.sv",
    "rtl/sinu_tsp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sinu_tsp_tb",
    "files": ["tb/sinu_tsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=r1", "+test=r3", "+test=coincidence",
                 "+test=link", "+test=overflow", "+test=walk", "+test=apb_resets", "+test=resets",
                 "+test=recovery", "+test=order"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsp_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_singles_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
