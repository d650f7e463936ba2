# ==============================================================================
# change_a.patch  refill from the one clear neighbour at full weight
# ==============================================================================

diff --git a/doc/plan.rst b/doc/plan.rst
index 7be31c5..1dbb562 100644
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
index 23d2314..d2fd3f4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -276,6 +276,44 @@ def case_saturation():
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
+
+    # A second tile whose first line carries the tones of bins 170 and 220,
+    # so that taking it as the next neighbour of the last line above would
+    # change that line's refill
+    case.add_line(words, partial(bin_tones, bins=[170, 220]), rms=quiet)
+    case.add_line(words, tile_last=True, rms=quiet)
+    return case
+
+
 CASES = (
     case_clean,
     case_narrow,
@@ -287,6 +325,7 @@ CASES = (
     case_workload,
     case_resume,
     case_saturation,
+    case_neighbours,
 )
 
 # ----------------------------------------------------------------------------
@@ -305,6 +344,10 @@ def write_file(path, lines):
             handle.write(line + "\n")
 
 
+# Masked cells of a line by refill: zero, from prev alone, from next alone, both
+FILL_KINDS = ("zero", "from_prev", "from_next", "refill")
+
+
 def write_case(case, result):
     folder = os.path.join(CASES_DIR, case.name)
     os.makedirs(folder, exist_ok=True)
@@ -314,19 +357,23 @@ def write_case(case, result):
                [" ".join(f"{value:08x}" for value in words) for words in case.configs])
     meta = (len(case.stimulus), len(case.configs), len(result.output), result.status)
     write_file(os.path.join(folder, "meta.hex"), [f"{value:08x}" for value in meta])
+    write_file(os.path.join(folder, "fill.hex"),
+               [" ".join(f"{line.fills.get(kind, 0):08x}" for kind in FILL_KINDS) for line in result.lines])
 
 
 def summary_row(case, result):
-    masked = result.counts["zero"] + result.counts["refill"]
+    single = result.counts["from_prev"] + result.counts["from_next"]
+    masked = result.counts["zero"] + single + result.counts["refill"]
     return (f"{case.name:<10} {len(case.configs):>5} {len(case.stimulus):>7} "
             f"{len(result.output):>7} {masked:>7} {result.counts['zero']:>7} "
-            f"{result.counts['refill']:>7} {result.max_error:>7}   {result.status:03b}")
+            f"{single:>7} {result.counts['refill']:>7} "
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
index cd8cb54..ac9f857 100644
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
+        w_prev, w_next, kind = 0, FULL_WEIGHT, "from_next"
+    elif next_masked:
+        w_prev, w_next, kind = FULL_WEIGHT, 0, "from_prev"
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
@@ -283,6 +297,7 @@ class Line:
     samples: list
     cells: list = field(default_factory=list)
     output: list = field(default_factory=list)
+    fills: dict = field(default_factory=dict)
 
 
 class Registers:
@@ -402,6 +417,7 @@ def resynthesize(lines, n, counts):
             next_ = next_line.cells[j][b] if next_line else None
             value, kind = refill_cell(line.cells[j][b], prev, next_, descriptor)
             counts[kind] += 1
+            line.fills[kind] = line.fills.get(kind, 0) + 1
             bins.append(value)
         weighted.append(weight_frame(fft(bins, True), window(j, descriptor.frames)))
     line.output = overlap_add(weighted)
@@ -458,7 +474,7 @@ def run(stimulus, configs):
         analyse(line)
     detect(lines)
 
-    counts = {"own": 0, "zero": 0, "refill": 0}
+    counts = {"own": 0, "zero": 0, "from_prev": 0, "from_next": 0, "refill": 0}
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
 
diff --git a/tb/oneida_rfi_tb.sv b/tb/oneida_rfi_tb.sv
index 9cfcc9d..a330c8d 100644
--- a/tb/oneida_rfi_tb.sv
+++ b/tb/oneida_rfi_tb.sv
@@ -38,6 +38,12 @@ module oneida_rfi_tb;
     localparam logic [31:0] MASK_THRESH_K  = 32'h00FF_FFFF;
     localparam logic [31:0] MASK_WEIGHTS   = 32'h0000_FFFF;
 
+    // Columns of fill.hex, masked cells of a line by refill
+    localparam int FILL_ZERO      = 0;
+    localparam int FILL_FROM_PREV = 1;
+    localparam int FILL_FROM_NEXT = 2;
+    localparam int FILL_BOTH      = 3;
+
     // Input offer patterns
     localparam int NOMINAL = 0;
     localparam int FULL    = 1;
@@ -135,6 +141,7 @@ module oneida_rfi_tb;
     logic [33:0] stim [MAX_WORDS];
     logic [33:0] expected [MAX_WORDS];
     logic [31:0] line_config [4 * MAX_LINES];
+    logic [31:0] fill_count [4 * MAX_LINES];
     logic [31:0] meta [4];
     int          in_count      = 0;
     int          line_count    = 0;
@@ -298,6 +305,7 @@ module oneida_rfi_tb;
         need_file({dir, "stim.hex"});
         need_file({dir, "expect.hex"});
         need_file({dir, "config.hex"});
+        need_file({dir, "fill.hex"});
 
         $readmemh({dir, "meta.hex"}, meta);
         in_count      = int'(meta[0]);
@@ -312,6 +320,7 @@ module oneida_rfi_tb;
         $readmemh({dir, "stim.hex"}, stim);
         $readmemh({dir, "expect.hex"}, expected);
         $readmemh({dir, "config.hex"}, line_config);
+        $readmemh({dir, "fill.hex"}, fill_count);
 
         // Input line lengths as sent
         line = 0;
@@ -876,6 +885,40 @@ module oneida_rfi_tb;
         finish_case();
     endtask
 
+    function automatic int fills(input int line, input int kind);
+        return int'(fill_count[4 * line + kind]);
+    endfunction
+
+    // Refill with one, both or no neighbour masked, inside a tile and on
+    // its last line. The first line of a tile starts an epoch and is never
+    // masked, so its outside neighbour is never used.
+    task automatic test_neighbours();
+        bit inner [4];
+        bit last_prev;
+        bit last_zero;
+
+        load_case("neighbours");
+        inner = '{default: 1'b0};
+        last_prev = 1'b0;
+        last_zero = 1'b0;
+        for (int line = 0; line < line_count; line++) begin
+            if (!line_is_last[line]) begin
+                for (int kind = 0; kind < 4; kind++)
+                    if (fills(line, kind) > 0)
+                        inner[kind] = 1'b1;
+            end else if (line + 1 < line_count) begin
+                last_prev = last_prev || fills(line, FILL_FROM_PREV) > 0;
+                last_zero = last_zero || fills(line, FILL_ZERO) > 0;
+            end
+        end
+        if (!inner[FILL_ZERO] || !inner[FILL_FROM_PREV] || !inner[FILL_FROM_NEXT] || !inner[FILL_BOTH])
+            fail("case neighbours lacks a refill kind inside a tile (zero, from prev, from next, both)");
+        if (!last_prev || !last_zero)
+            fail("case neighbours has no masked last line of a tile, followed by another tile, with prev clear and with prev masked");
+
+        run_case("neighbours", FULL, READY_HIGH, 1'b0);
+    endtask
+
     task automatic test_errors();
         logic [31:0] status;
 
@@ -1184,6 +1227,7 @@ module oneida_rfi_tb;
                                 load_case("tilelen");
                                 full_from_line = line_count / 2;
                                 run_case("tilelen", NOMINAL, READY_HIGH, 1'b0);
+                                test_neighbours();
                             end
             "errors":       test_errors();
             "backpressure": test_backpressure();
