{
  "top": "oneida_rfi",
  "files": [
    "rtl/rfi_sync.v",
    "rtl/rfi_reset_sync.v",
    "rtl/rfi_clock_gate.v",
    "rtl/rfi_sram_1p_256x32.v",
    "rtl/rfi_sram_1p_256x64.v",
    "rtl/rfi_sram_2p_256x32.v",
    "rtl/oneida_rfi.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.35, "target_ns": 7.35},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oneida_rfi_tb",
    "files": ["tb/oneida_rfi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
