# ==============================================================================
# change_b.patch  sticky STATUS bit 3 for zero-filled cells
# ==============================================================================

diff --git a/doc/interface.rst b/doc/interface.rst
index 262e454..612d839 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -82,6 +82,10 @@ leaves F unchanged and sets STATUS bit 1. CTRL bit 1 is set by writing 1, and a
 write of 0 does not cancel a pending restart. A STATUS read returns exactly the
 bits that it clears.
 
+STATUS bit 3 is set by every zero fill, a masked cell whose two neighbours are
+masked as well (``plan.rst`` section 4.6). The zero fills of a line set it
+before the last output sample of that line leaves the block.
+
 If ``reg_req`` falls before ``reg_ack`` rises, which the protocol forbids, the
 access may still be performed and is not acknowledged.
 
@@ -104,6 +108,9 @@ TILE_LEN written in mid-tile                    Takes effect at the next tile's
 STATUS read while a bit is being set            The read returns the old value, and the bit is
                                                 left set, so the event is reported by the next
                                                 read.
+Zero fill in the ``clk`` cycle in which a       The read returns bit 3 as it was before that
+STATUS read clears the register                 cycle, and bit 3 is left set, so the next read
+                                                returns it as 1.
 CTRL restart written twice before a line start  One restart, taken by the next line.
 ==============================================  ==================================================
 
diff --git a/doc/plan.rst b/doc/plan.rst
index 27b1078..87de52e 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -373,7 +373,8 @@ Addr    Name        Bits    Field                                          Reset
 0x10    STATUS      0       line length error                              0
                     1       TILE_LEN rejected                              0
                     2       masked cell seen                               0
-                    31:3    0
+                    3       zero fill seen (section 4.6)                   0
+                    31:4    0
 0x14    ID          31:0    0x52464901                                     0x52464901
 ======  ==========  ======  =============================================  =============
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 78fd0ac..2dd3aa4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -354,7 +354,7 @@ def summary_row(case, result):
     return (f"{case.name:<10} {len(case.configs):>5} {len(case.stimulus):>7} "
             f"{len(result.output):>7} {masked:>7} {result.counts['zero']:>7} "
             f"{result.counts['single']:>7} {result.counts['refill']:>7} "
-            f"{result.max_error:>7}   {result.status:03b}")
+            f"{result.max_error:>7}   {result.status:04b}")
 
 
 def main():
diff --git a/model/rfi_model.py b/model/rfi_model.py
index efa1ca3..601d459 100644
--- a/model/rfi_model.py
+++ b/model/rfi_model.py
@@ -24,6 +24,7 @@ TILE_LEN_RESET = 4
 STATUS_LENGTH   = 1 << 0
 STATUS_TILE_LEN = 1 << 1
 STATUS_MASKED   = 1 << 2
+STATUS_ZERO     = 1 << 3
 
 # ----------------------------------------------------------------------------
 # Fixed-point helpers
@@ -487,6 +488,8 @@ def run(stimulus, configs):
         status |= STATUS_LENGTH
     if any(cell.mask for line in lines for frame in line.cells for cell in frame):
         status |= STATUS_MASKED
+    if counts["zero"]:
+        status |= STATUS_ZERO
     return Result(lines, output, status, counts, max_error)
 
 
diff --git a/rtl/oneida_rfi.v b/rtl/oneida_rfi.v
index 3f3b861..6122bfb 100644
--- a/rtl/oneida_rfi.v
+++ b/rtl/oneida_rfi.v
@@ -76,6 +76,7 @@ module oneida_rfi (
     wire [2:0] cfg_tile_len;
     wire       length_error;
     wire       masked_seen;
+    wire       zero_fill;
 
     rfi_regs u_regs (
         .reg_clk          (reg_clk),
@@ -99,7 +100,8 @@ module oneida_rfi (
         .cfg_w_next       (cfg_w_next),
         .cfg_tile_len     (cfg_tile_len),
         .set_length_error (length_error),
-        .set_masked_seen  (masked_seen)
+        .set_masked_seen  (masked_seen),
+        .set_zero_fill    (zero_fill)
     );
 
     // ------------------------------------------------------------------------
@@ -357,7 +359,8 @@ module oneida_rfi (
         .w_next       (inv_w_next),
         .out_valid    (inv_valid),
         .out_re       (inv_re),
-        .out_im       (inv_im)
+        .out_im       (inv_im),
+        .zero_fill    (zero_fill)
     );
 
     // ------------------------------------------------------------------------
diff --git a/rtl/rfi_refill.v b/rtl/rfi_refill.v
index 33e87f4..dc736d2 100644
--- a/rtl/rfi_refill.v
+++ b/rtl/rfi_refill.v
@@ -18,7 +18,8 @@ module rfi_refill (
     input  wire [7:0]  w_next,
     output reg         out_valid,
     output reg  [15:0] out_re,
-    output reg  [15:0] out_im
+    output reg  [15:0] out_im,
+    output wire        zero_fill
 );
 
     // Cells arrive at most every other cycle, so one pair of multipliers
@@ -99,6 +100,9 @@ module rfi_refill (
     assign refill_prev_only = mask_own & ~mask_prev & mask_next;
     assign refill_next_only = mask_own & mask_prev & ~mask_next;
 
+    // Status event, one pulse per zeroed cell
+    assign zero_fill = valid1 & mask_own & mask_prev & mask_next;
+
     rfi_clock_gate u_stage2_gate (
         .clk     (clk),
         .enable  (valid1),
diff --git a/rtl/rfi_regs.v b/rtl/rfi_regs.v
index dd17af3..975d368 100644
--- a/rtl/rfi_regs.v
+++ b/rtl/rfi_regs.v
@@ -24,7 +24,8 @@ module rfi_regs (
     output wire [7:0]  cfg_w_next,
     output reg  [2:0]  cfg_tile_len,
     input  wire        set_length_error,
-    input  wire        set_masked_seen
+    input  wire        set_masked_seen,
+    input  wire        set_zero_fill
 );
 
     localparam [7:0]  ADDR_CTRL     = 8'h00;
@@ -251,7 +252,7 @@ module rfi_regs (
 
     reg  [23:0] thresh_k;
     reg  [15:0] weights;
-    reg  [2:0]  status;
+    reg  [3:0]  status;
     wire        tile_len_valid;
     wire        tile_len_rejected;
     wire        thresh_clk;
@@ -313,11 +314,12 @@ module rfi_regs (
     // Sticky status, a set in the clearing cycle wins
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            status <= 3'd0;
+            status <= 4'd0;
         end else begin
             status[0] <= (status[0] & ~status_read_clear) | set_length_error;
             status[1] <= (status[1] & ~status_read_clear) | tile_len_rejected;
             status[2] <= (status[2] & ~status_read_clear) | set_masked_seen;
+            status[3] <= (status[3] & ~status_read_clear) | set_zero_fill;
         end
     end
 
@@ -340,7 +342,7 @@ module rfi_regs (
             ADDR_THRESH_K: read_value = {8'd0, thresh_k};
             ADDR_WEIGHTS:  read_value = {16'd0, weights};
             ADDR_TILE_LEN: read_value = {29'd0, cfg_tile_len};
-            ADDR_STATUS:   read_value = {29'd0, status};
+            ADDR_STATUS:   read_value = {28'd0, status};
             ADDR_ID:       read_value = ID_VALUE;
             default:       read_value = 32'd0;
         endcase
