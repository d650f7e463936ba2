# ==============================================================================
# oneida_rfi_respin.toml - sign-off configuration of the metal-only respin
# ==============================================================================

# Run from the project root, as the base is, so that the locked limits are
# compared. make respin-tree writes the design file, which names the patched
# RTL, bench and cases of the tree.
include  = ["signoff/oneida_rfi.limits.toml", "$tree/signoff/feed_points.toml"]
design   = "build/respin/design.json"
patience = 4

[vars]
tree    = "build/respin/tree"
base    = "build/flow/results/ihp-sg13g2/oneida_rfi/base"
results = "build/flow/results/ihp-sg13g2/oneida_rfi/respin"
synth   = "build/flow/results/ihp-sg13g2/oneida_rfi/respin_synth"

[files]
synth = "$synth/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final_filled.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start = "$base/6_final.odb"
keep  = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and the scan_out gates are inserted by the flow after synthesis"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset inputs, released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clk_reset.stage2"]
reason = "the clk domain's reset state, brought into reg_clk by a reset synchronizer so that no acknowledge rises during that reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_sent", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "access fields held by the handshake while the synchronized request loads them in clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_hold"]
reason = "read data held in clk while the synchronized acknowledge loads it in reg_clk"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[24]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "only the ID register uses bits 31:24, and these are its zero bits"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 23"
