{
  "top": "kilim",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_line.sv",
    "rtl/hold_branch.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/in_link.sv",
    "rtl/decoder_queue.sv",
    "rtl/decoder_parser.sv",
    "rtl/decoder_issue.sv",
    "rtl/decoder_assemble.sv",
    "rtl/decoder.sv",
    "rtl/rotator_fifo.sv",
    "rtl/transpose_array.sv",
    "rtl/rotator.sv",
    "rtl/compressor_insert.sv",
    "rtl/compressor_match.sv",
    "rtl/compressor_packer.sv",
    "rtl/compressor.sv",
    "rtl/out_link.sv",
    "rtl/reg_ring.sv",
    "rtl/test_clock_ctrl.sv",
    "rtl/kilim.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "in_clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "kilim_tb",
    "files": ["tb/kilim_tb_pkg.sv", "tb/kilim_tb_compressor_pkg.sv", "tb/kilim_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=copies,white",
      "+test=rotations",
      "+test=repeat",
      "+test=drain,latency",
      "+test=depth8",
      "+test=settings +seed=3",
      "+test=backpressure +seed=5",
      "+test=malformed",
      "+test=resets +seed=11",
      "+test=shift",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kilim_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kilim_func.sdc"]},
  "goal": {"figure": "noise_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
