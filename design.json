{
  "top": "attention_score",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x256.v",
    "rtl/sram_256x32.v",
    "rtl/bf16_round.v",
    "rtl/broadcast_stage.v",
    "rtl/carry_save_level.v",
    "rtl/clock_unit.v",
    "rtl/csr_axi.v",
    "rtl/dot_lane.v",
    "rtl/exp2_table.v",
    "rtl/exponent_maximum.v",
    "rtl/fp8_product.v",
    "rtl/key_store.v",
    "rtl/leading_zero_count.v",
    "rtl/normalize_pass.v",
    "rtl/operand_input.v",
    "rtl/pattern_walker.v",
    "rtl/population_count.v",
    "rtl/prob_output.v",
    "rtl/product_align.v",
    "rtl/reciprocal.v",
    "rtl/row_entry.v",
    "rtl/row_normalizer.v",
    "rtl/score_buffer.v",
    "rtl/score_scale.v",
    "rtl/shift_select.v",
    "rtl/trailing_zeros.v",
    "rtl/attention_score.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attention_score_tb",
    "files": [
      "tb/attention_score_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=full_load",
      "+test=half_load",
      "+test=idle",
      "+test=backpressure",
      "+test=half_rule",
      "+test=lengths",
      "+test=value_edges",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=registers",
      "+test=heads"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/attention_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scores_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HOPE: An Efficient Accelerator with Head-wise Overlap Processing for Sparse Attention in Vision Transformer"
    ]
  }
}
