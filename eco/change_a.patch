# ==============================================================================
# change_a.patch  refill from the one clear neighbour at full weight
# ==============================================================================

diff --git a/doc/plan.rst b/doc/plan.rst
index 2fb9e86..27b1078 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -232,13 +232,29 @@ the neighbours' cells (prev, mp and next, mn), each component of the inverse
 input is:
 
 * own, sign-extended, when ms is 0.
-* 0 when ms is 1 and mp or mn is 1.
-* ``sat16(rnd(w_prev * prev + w_next * next, 7))`` when ms is 1 and mp and mn are
-  0. The weights are unsigned 1.7 (0x80 is 1.0).
-
-The weights that reach the multipliers are registered effective weights, each
-bit the AND of the line's programmed weight bit and the refill-enable
-``ms and not mp and not mn`` for its own neighbour.
+* 0 when ms, mp and mn are all 1. This is a zero fill.
+* ``sat16(rnd(ep * prev + en * next, 7))`` in every other case, with ms at 1.
+  The effective weights ep and en are unsigned 1.7 (0x80 is 1.0).
+
+The effective weights follow from the neighbours' masks as shown in the
+following table.
+
+====  ====  ========  ========
+mp    mn    ep        en
+====  ====  ========  ========
+0     0     w_prev    w_next
+0     1     0x80      0
+1     0     0         0x80
+1     1     0         0
+====  ====  ========  ========
+
+With one neighbour masked, the cell therefore takes the other neighbour's
+cell unchanged, sign-extended.
+
+The effective weights are registered ahead of the multipliers. Each bit is the
+line's programmed weight bit ANDed with ``ms and not mp and not mn``. Bit 7 of
+ep is also set by ``ms and not mp and mn``, and bit 7 of en by
+``ms and mp and not mn``.
 
 4.7 Overlap-add
 ---------------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 23d2314..78fd0ac 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -276,6 +276,38 @@ def case_saturation():
     return case
 
 
+def case_neighbours():
+    case = Case("neighbours", 110)
+
+    # Steps of 0 freeze the statistics where the warm-up leaves them. Line 0
+    # is loud and the others quiet, so that only the tones and their nearest
+    # bins stand out, each bin group on the lines listed for it.
+    words = config(enable=1, k=0x40, step_m=0x00, step_s=0x00, w_prev=0x50, w_next=0x30, tile_len=3)
+    quiet = 60
+
+    # Quiet lines up to the first one that can be masked
+    case.add_line(words, rms=2 * ECHO_RMS)
+    while not rfi_model.is_masked(0, 0, 1, case.previous):
+        case.add_line(words, rms=quiet)
+
+    # bin: lines after that one which carry its tone
+    tones = {
+        20: (0, 1),
+        70: (1, 2, 3),
+        120: (2,),
+        170: (3, 4),
+        220: (4,),
+    }
+
+    def bin_tones(count, bins):
+        return add([0j] * count, *[tone(count, 3000, b / 256, phase=0.7 * b) for b in bins])
+
+    for n in range(5):
+        bins = [b for b, lines in tones.items() if n in lines]
+        case.add_line(words, partial(bin_tones, bins=bins), tile_last=n == 4, rms=quiet)
+    return case
+
+
 CASES = (
     case_clean,
     case_narrow,
@@ -287,6 +319,7 @@ CASES = (
     case_workload,
     case_resume,
     case_saturation,
+    case_neighbours,
 )
 
 # ----------------------------------------------------------------------------
@@ -317,16 +350,17 @@ def write_case(case, result):
 
 
 def summary_row(case, result):
-    masked = result.counts["zero"] + result.counts["refill"]
+    masked = result.counts["zero"] + result.counts["single"] + result.counts["refill"]
     return (f"{case.name:<10} {len(case.configs):>5} {len(case.stimulus):>7} "
             f"{len(result.output):>7} {masked:>7} {result.counts['zero']:>7} "
-            f"{result.counts['refill']:>7} {result.max_error:>7}   {result.status:03b}")
+            f"{result.counts['single']:>7} {result.counts['refill']:>7} "
+            f"{result.max_error:>7}   {result.status:03b}")
 
 
 def main():
     rfi_model.self_test()
     print(f"{'case':<10} {'lines':>5} {'in':>7} {'out':>7} {'masked':>7} {'zero':>7} "
-          f"{'refill':>7} {'error':>7}   status")
+          f"{'single':>7} {'refill':>7} {'error':>7}   status")
     for make_case in CASES:
         case = make_case()
         result = rfi_model.run(case.stimulus, case.configs)
diff --git a/model/rfi_model.py b/model/rfi_model.py
index cd8cb54..efa1ca3 100644
--- a/model/rfi_model.py
+++ b/model/rfi_model.py
@@ -213,17 +213,31 @@ def is_masked(median, spread, code, descriptor):
 # ----------------------------------------------------------------------------
 
 
+FULL_WEIGHT = 0x80
+
+
 def refill_cell(own, prev, next_, descriptor):
     """Returns the inverse input of one cell and how it was formed."""
     if not own.mask:
         return own.value, "own"
-    if prev is None or next_ is None or prev.mask or next_.mask:
+    prev_masked = prev is None or prev.mask
+    next_masked = next_ is None or next_.mask
+    if prev_masked and next_masked:
         return (0, 0), "zero"
+
+    # effective weights, a masked or outside neighbour at 0
+    if prev_masked:
+        w_prev, w_next, kind = 0, FULL_WEIGHT, "single"
+    elif next_masked:
+        w_prev, w_next, kind = FULL_WEIGHT, 0, "single"
+    else:
+        w_prev, w_next, kind = descriptor.w_prev, descriptor.w_next, "refill"
+    prev_value = (0, 0) if prev is None else prev.value
+    next_value = (0, 0) if next_ is None else next_.value
     result = tuple(
-        sat16(rnd(descriptor.w_prev * p + descriptor.w_next * n, 7))
-        for p, n in zip(prev.value, next_.value)
+        sat16(rnd(w_prev * p + w_next * n, 7)) for p, n in zip(prev_value, next_value)
     )
-    return result, "refill"
+    return result, kind
 
 
 # ----------------------------------------------------------------------------
@@ -458,7 +472,7 @@ def run(stimulus, configs):
         analyse(line)
     detect(lines)
 
-    counts = {"own": 0, "zero": 0, "refill": 0}
+    counts = {"own": 0, "zero": 0, "single": 0, "refill": 0}
     output = []
     max_error = 0
     for n, line in enumerate(lines):
diff --git a/rtl/rfi_refill.v b/rtl/rfi_refill.v
index 0c64907..33e87f4 100644
--- a/rtl/rfi_refill.v
+++ b/rtl/rfi_refill.v
@@ -89,9 +89,16 @@ module rfi_refill (
     reg [7:0]  eff_w_next;
     wire       stage2_clk;
     wire       refill_enable;
+    wire       refill_prev_only;
+    wire       refill_next_only;
 
     assign refill_enable = mask_own & ~mask_prev & ~mask_next;
 
+    // With one neighbour masked the other is taken at full weight (0x80), so
+    // a masked cell is zeroed only when both neighbours are masked
+    assign refill_prev_only = mask_own & ~mask_prev & mask_next;
+    assign refill_next_only = mask_own & mask_prev & ~mask_next;
+
     rfi_clock_gate u_stage2_gate (
         .clk     (clk),
         .enable  (valid1),
@@ -113,8 +120,8 @@ module rfi_refill (
             eff_w_next <= 8'd0;
         end else begin
             keep_own2  <= ~mask_own;
-            eff_w_prev <= w_prev & {8{refill_enable}};
-            eff_w_next <= w_next & {8{refill_enable}};
+            eff_w_prev <= (w_prev & {8{refill_enable}}) | {refill_prev_only, 7'd0};
+            eff_w_next <= (w_next & {8{refill_enable}}) | {refill_next_only, 7'd0};
         end
     end
 
