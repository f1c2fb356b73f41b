{
  "top": "minorca_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/gray_counter.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/core_control.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/reg_ring.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/record_decode.sv",
    "rtl/slope_div.sv",
    "rtl/marker_lock.sv",
    "rtl/trigger_wait.sv",
    "rtl/interp.sv",
    "rtl/dead_time.sv",
    "rtl/watermark.sv",
    "rtl/trigger_path.sv",
    "rtl/heap_flop_level.sv",
    "rtl/heap_level.sv",
    "rtl/heap_stage.sv",
    "rtl/merge_heap.sv",
    "rtl/minorca_core.sv",
    "rtl/minorca_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "link_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "minorca_tb",
    "files": ["model/minorca_model.sv", "tb/minorca_tb_pkg.sv", "tb/minorca_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate +seed=2",
      "+test=bist +seed=3",
      "+test=reset_traffic +seed=4",
      "+test=reset_minimum +seed=5",
      "+test=link_framing +seed=6",
      "+test=late +seed=7",
      "+test=lock +seed=8",
      "+test=rates +seed=1",
      "+test=dead_time +seed=10",
      "+test=ring +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minorca_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_core_cycles_per_segment", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
