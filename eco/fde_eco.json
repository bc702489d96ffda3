{
  "top": "fde",
  "files": [
    "build/eco/src/rtl/fde_sram_512x64.sv",
    "build/eco/src/rtl/fde_sram_256x64.sv",
    "build/eco/src/rtl/fde_clock_gate.sv",
    "build/eco/src/rtl/fde_sync.sv",
    "build/eco/src/rtl/fde_reset_sync.sv",
    "build/eco/src/rtl/fde_bank_port.sv",
    "build/eco/src/rtl/fde_input_writer.sv",
    "build/eco/src/rtl/fde_sequencer.sv",
    "build/eco/src/rtl/fde_twiddle_multiplier.sv",
    "build/eco/src/rtl/fde_twiddle_rom.sv",
    "build/eco/src/rtl/fde_fft_lane.sv",
    "build/eco/src/rtl/fde_weight_multiplier.sv",
    "build/eco/src/rtl/fde_weight_tree.sv",
    "build/eco/src/rtl/fde_weight_unit.sv",
    "build/eco/src/rtl/fde_output_stage.sv",
    "build/eco/src/rtl/fde_ahb_eq_regs.sv",
    "build/eco/src/rtl/fde_ahb_regs.sv",
    "build/eco/src/rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "eq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "build/eco/src/tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_scale",
      "+test=in_phase",
      "+test=weight_race",
      "+test=overrun",
      "+test=line_rate_despreader",
      "+test=eq_reset +seed=1",
      "+test=ahb_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=both_resets +seed=5",
      "+test=reset_sweep",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/fde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
