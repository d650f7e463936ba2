{
  "top": "oneida_rfi",
  "files": [
    "rtl/rfi_clock_gate.v",
    "rtl/rfi_detect.v",
    "rtl/rfi_detect_code.v",
    "rtl/rfi_detect_power.v",
    "rtl/rfi_fft.v",
    "rtl/rfi_fft_add.v",
    "rtl/rfi_fft_booth.v",
    "rtl/rfi_fft_butterfly.v",
    "rtl/rfi_fft_compress.v",
    "rtl/rfi_fft_cosine.v",
    "rtl/rfi_fft_delay_stage.v",
    "rtl/rfi_fft_memory_stage.v",
    "rtl/rfi_fft_multiply.v",
    "rtl/rfi_fft_negate.v",
    "rtl/rfi_fft_prefetch.v",
    "rtl/rfi_fft_product_sum.v",
    "rtl/rfi_fft_rotate.v",
    "rtl/rfi_fft_shift_delay.v",
    "rtl/rfi_fft_twiddle.v",
    "rtl/rfi_input.v",
    "rtl/rfi_input_scale.v",
    "rtl/rfi_input_window.v",
    "rtl/rfi_ola.v",
    "rtl/rfi_ola_saturate.v",
    "rtl/rfi_refill.v",
    "rtl/rfi_regs.v",
    "rtl/rfi_reset_sync.v",
    "rtl/rfi_sched.v",
    "rtl/rfi_sram_1p_256x32.v",
    "rtl/rfi_sram_1p_256x64.v",
    "rtl/rfi_sram_2p_256x32.v",
    "rtl/rfi_sync.v",
    "rtl/rfi_tile.v",
    "rtl/oneida_rfi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oneida_rfi_tb",
    "files": [
      "tb/oneida_rfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=tiles +then=latency",
      "+test=errors +then=tile_end",
      "+test=backpressure +then=descriptor",
      "+test=saturation +then=rated",
      "+test=gaps +then=recovery",
      "+test=config",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
