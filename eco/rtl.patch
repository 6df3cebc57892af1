diff -ru a/rtl/me_engine_best.sv b/rtl/me_engine_best.sv
--- a/rtl/me_engine_best.sv
+++ b/rtl/me_engine_best.sv
@@ -122,12 +122,19 @@
   logic        [7:0]  best_dx;
   logic        [7:0]  best_dy;
   logic        [15:0] best_sequence;
+  logic               shorter_tie;
   logic               take;
   logic               clk_scored;
   logic               clk_best;
 
+  // Candidates are scored in stream order, so an equal score with an
+  // equal length stays with the earlier candidate.
+  assign shorter_tie = score == best_score
+                    && vector_length(score_dx, score_dy) < vector_length(best_dx, best_dy);
+
   // A score in the cycle a block closes already belongs to the next block
-  assign take = score_valid && (block_done || scored == '0 || $signed(score) > best_score);
+  assign take = score_valid
+             && (block_done || scored == '0 || $signed(score) > best_score || shorter_tie);
 
   me_clock_gate u_gate_scored (
     .clk         (clk),
diff -ru a/rtl/me_merge.sv b/rtl/me_merge.sv
--- a/rtl/me_merge.sv
+++ b/rtl/me_merge.sv
@@ -3,7 +3,9 @@
 // Per-block merge of the engine results
 // ------------------------------------------------------------------
 
-module me_merge (
+module me_merge
+  import me_pkg::*;
+(
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
@@ -58,12 +60,18 @@
   logic                 done_clk;
   logic                 candidates_clk;
 
-  // Better of two results: higher score, then the earlier candidate
+  // Better of two results: higher score, then the shorter vector, then
+  // the earlier candidate
   function automatic best_t pick(input best_t a, input best_t b);
-    logic b_wins;
+    logic [8:0] length_a;
+    logic [8:0] length_b;
+    logic       b_wins;
+    length_a = vector_length(a.dx, a.dy);
+    length_b = vector_length(b.dx, b.dy);
     b_wins = b.found & (~a.found
                         | ($signed(b.score) > $signed(a.score))
-                        | ((b.score == a.score) & (b.number < a.number)));
+                        | ((b.score == a.score) & (length_b < length_a))
+                        | ((b.score == a.score) & (length_b == length_a) & (b.number < a.number)));
     return b_wins ? b : a;
   endfunction
 
diff -ru a/rtl/me_pkg.sv b/rtl/me_pkg.sv
--- a/rtl/me_pkg.sv
+++ b/rtl/me_pkg.sv
@@ -46,4 +46,15 @@
   localparam int SCORE_FRAC     = 14;
   localparam int SCORE_ONE      = 16384;
 
+  // Tie-break length of a result vector, |dx| + |dy| of the 8-bit fields.
+  // The clamp keeps it within 0 to 120, but every field value has one
+  // (-128 counts 128).
+  function automatic logic [8:0] vector_length(input logic [7:0] dx, input logic [7:0] dy);
+    logic [7:0] abs_dx;
+    logic [7:0] abs_dy;
+    abs_dx = dx[7] ? 8'(-dx) : dx;
+    abs_dy = dy[7] ? 8'(-dy) : dy;
+    return 9'(abs_dx) + 9'(abs_dy);
+  endfunction
+
 endpackage
