# ==============================================================================
# oneida_rfi.toml - sign-off configuration of the base revision
# ==============================================================================

include = "signoff/oneida_rfi.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/oneida_rfi/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/oneida_rfi/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/oneida_rfi/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
