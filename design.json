{
  "top": "coot_trx",
  "files": [
    "rtl/trx_pkg.sv",
    "rtl/cabac_dec_pkg.sv",
    "rtl/cabac_enc_pkg.sv",
    "rtl/ctx_select_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/async_fifo.sv",
    "rtl/cabac_dec_candidate.sv",
    "rtl/cabac_dec_context.sv",
    "rtl/cabac_dec_engine.sv",
    "rtl/cabac_dec_hint.sv",
    "rtl/cabac_dec_output.sv",
    "rtl/cabac_dec_step.sv",
    "rtl/cabac_dec_window.sv",
    "rtl/cabac_dec_write.sv",
    "rtl/ctx_select_init.sv",
    "rtl/ctx_select.sv",
    "rtl/cabac_dec.sv",
    "rtl/clock_gate.sv",
    "rtl/cabac_enc_block.sv",
    "rtl/cabac_enc_issue.sv",
    "rtl/cabac_enc_low.sv",
    "rtl/cabac_enc_packer.sv",
    "rtl/cabac_enc_range.sv",
    "rtl/cabac_enc_reader.sv",
    "rtl/cabac_enc_syntax.sv",
    "rtl/cabac_enc.sv",
    "rtl/in_fifo.sv",
    "rtl/in_port.sv",
    "rtl/init_arbiter.sv",
    "rtl/mb_rewrite_decide.sv",
    "rtl/mb_rewrite_queue.sv",
    "rtl/mb_rewrite_predict.sv",
    "rtl/mb_rewrite_view.sv",
    "rtl/mb_rewrite.sv",
    "rtl/nal_parser_store.sv",
    "rtl/nal_parser_syntax.sv",
    "rtl/nal_parser_tokenizer.sv",
    "rtl/nal_parser.sv",
    "rtl/out_fifo.sv",
    "rtl/out_port.sv",
    "rtl/out_sequencer.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/side_fifo.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/syntax_buffer.sv",
    "rtl/trx_core.sv",
    "rtl/coot_trx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "io_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "coot_trx_tb",
    "files": [
      "tb/coot_trx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=drop",
      "+test=damaged",
      "+test=qp_rule",
      "+test=alternate",
      "+test=pcm",
      "+test=passthrough +starve=95",
      "+test=reset_pad",
      "+test=reset_core",
      "+test=reset_stream",
      "+test=ring"
    ],
    "seconds": 40
  },
  "spec": "doc/plan.rst",
  "model": "model/coot_trx.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/coot_trx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
