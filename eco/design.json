{
  "top": "minorca_chip",
  "files": [
    "build/minorca_eco1/source/rtl/sync_bit.sv",
    "build/minorca_eco1/source/rtl/gray_counter.sv",
    "build/minorca_eco1/source/rtl/async_fifo.sv",
    "build/minorca_eco1/source/rtl/clock_gate.sv",
    "build/minorca_eco1/source/rtl/reset_sync.sv",
    "build/minorca_eco1/source/rtl/scan_out_mux.sv",
    "build/minorca_eco1/source/rtl/sram_64x64.sv",
    "build/minorca_eco1/source/rtl/sram_256x64.sv",
    "build/minorca_eco1/source/rtl/sram_512x64.sv",
    "build/minorca_eco1/source/rtl/core_control.sv",
    "build/minorca_eco1/source/rtl/link_rx.sv",
    "build/minorca_eco1/source/rtl/link_tx.sv",
    "build/minorca_eco1/source/rtl/reg_ring.sv",
    "build/minorca_eco1/source/rtl/reg_file.sv",
    "build/minorca_eco1/source/rtl/mbist.sv",
    "build/minorca_eco1/source/rtl/record_decode.sv",
    "build/minorca_eco1/source/rtl/slope_div.sv",
    "build/minorca_eco1/source/rtl/marker_lock.sv",
    "build/minorca_eco1/source/rtl/trigger_wait.sv",
    "build/minorca_eco1/source/rtl/interp.sv",
    "build/minorca_eco1/source/rtl/dead_time.sv",
    "build/minorca_eco1/source/rtl/watermark.sv",
    "build/minorca_eco1/source/rtl/trigger_path.sv",
    "build/minorca_eco1/source/rtl/heap_flop_level.sv",
    "build/minorca_eco1/source/rtl/heap_level.sv",
    "build/minorca_eco1/source/rtl/heap_stage.sv",
    "build/minorca_eco1/source/rtl/merge_heap.sv",
    "build/minorca_eco1/source/rtl/minorca_core.sv",
    "build/minorca_eco1/source/rtl/minorca_chip.sv"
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
    "files": ["build/minorca_eco1/source/model/minorca_model.sv", "build/minorca_eco1/source/tb/minorca_tb_pkg.sv", "build/minorca_eco1/source/tb/minorca_tb.sv"],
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
      "+test=ring +seed=11",
      "+test=lock_lost +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/minorca_eco1/source/model/minorca_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_core_cycles_per_segment", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
