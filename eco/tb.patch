diff -ruN a/tb/me_tb_pkg.sv b/tb/me_tb_pkg.sv
--- a/tb/me_tb_pkg.sv
+++ b/tb/me_tb_pkg.sv
@@ -54,6 +54,22 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // Vector length
+  // ------------------------------------------------------------------
+  // |dx| + |dy| of the 8-bit fields, each magnitude taken as 8-bit unsigned
+  function automatic int vector_length(int dx, int dy);
+    logic [7:0] dx_bits;
+    logic [7:0] dy_bits;
+    logic [7:0] dx_magnitude;
+    logic [7:0] dy_magnitude;
+    dx_bits = dx[7:0];
+    dy_bits = dy[7:0];
+    dx_magnitude = dx_bits[7] ? 8'(-dx_bits) : dx_bits;
+    dy_magnitude = dy_bits[7] ? 8'(-dy_bits) : dy_bits;
+    return int'(dx_magnitude) + int'(dy_magnitude);
+  endfunction
+
+  // ------------------------------------------------------------------
   // Seed table
   // ------------------------------------------------------------------
   // Entry i is the nearest integer to 65536 * sqrt(32 / (2i + 1)), found
@@ -204,6 +220,7 @@
     int unsigned  picture_seed;
     logic [7:0]   picture_override[longint];
     bit           window_pattern;
+    int           picture_period;
 
     // Strip ring and block rows since the last core reset
     logic [127:0] strip_rows[$];
@@ -231,6 +248,7 @@
     function new(int unsigned seed_value);
       random = new(seed_value, 0);
       window_pattern = 1'b0;
+      picture_period = 0;
       junk_bits = 1'b0;
       verbose = 1'b0;
       restart(mix(seed_value, 101, 0));
@@ -258,12 +276,18 @@
       return {y, x};
     endfunction
 
+    // With picture_period set, the picture repeats in both directions and
+    // the designed regions are ignored
     function logic [7:0] picture_pixel(int x, int y);
       int value;
       longint key;
       key = picture_key(x, y);
-      if (picture_override.exists(key))
+      if (picture_period > 0) begin
+        x = (x % picture_period + picture_period) % picture_period;
+        y = (y % picture_period + picture_period) % picture_period;
+      end else if (picture_override.exists(key)) begin
         return picture_override[key];
+      end
       value = int'(mix(picture_seed, x >>> 3, y >>> 3) % 128)
             + int'(mix(picture_seed + 1, x >>> 1, y >>> 1) % 64)
             + int'(mix(picture_seed + 2, x, y) % 32);
@@ -384,7 +408,9 @@
       int           best_score;
       int           best_dx;
       int           best_dy;
+      int           best_length;
       int           score;
+      int           length;
       int           dx;
       int           dy;
       int           count;
@@ -421,19 +447,23 @@
       for (int k = 0; k < new_strips * STRIP_ROWS; k++)
         pixel_queue.push_back(strip_rows[STRIP_ROWS * first_new + k]);
 
-      // Best candidate; equal scores keep the earlier one
+      // Best candidate: the higher score, then the shorter vector, then
+      // the earlier one
       best_score = 0;
       best_dx = 0;
       best_dy = 0;
+      best_length = 0;
       for (int n = 0; n < count; n++) begin
         word = block_candidates[n];
         dx = clamp_dx(word[7:0]);
         dy = clamp_dy(word[15:8]);
         score = candidate_score(dx, dy);
-        if (n == 0 || score > best_score) begin
+        length = vector_length(dx, dy);
+        if (n == 0 || score > best_score || (score == best_score && length < best_length)) begin
           best_score = score;
           best_dx = dx;
           best_dy = dy;
+          best_length = length;
         end
         word[16] = (n == count - 1);
         candidate_queue.push_back(word);
diff -ruN a/tb/me_top_tb.sv b/tb/me_top_tb.sv
--- a/tb/me_top_tb.sv
+++ b/tb/me_top_tb.sv
@@ -1014,6 +1014,130 @@
     $display("scores: the model's arithmetic matches %0d seeds and %0d scores of the reference model", seeds, scores);
   endtask
 
+  // A block of the given vectors, dx and dy in turn as sent, with a flat
+  // reference or a noisy copy of the expected winner's window
+  task automatic tie_block(int vectors[$], int reference_mode, int dx, int dy);
+    model.open_block();
+    if (reference_mode == REFERENCE_GIVEN)
+      model.reference_from_window(dx, dy, 3);
+    for (int k = 0; k + 1 < vectors.size(); k += 2)
+      model.add_candidate(vectors[k], vectors[k + 1]);
+    model.close_block(reference_mode);
+    check_model(model.candidate_score(dx, dy), dx, dy);
+  endtask
+
+  // Flat block of short vectors and range limits, so that many are equally long
+  task automatic random_tie_block(int count);
+    int dx_values[$] = {-88, -3, -2, -1, 0, 1, 2, 3, 88};
+    int dy_values[$] = {-32, -3, -2, -1, 0, 1, 2, 3, 32};
+    model.open_block();
+    for (int n = 0; n < count; n++)
+      model.add_candidate(dx_values[model.random.range(0, dx_values.size() - 1)],
+                          dy_values[model.random.range(0, dy_values.size() - 1)]);
+    model.close_block(REFERENCE_FLAT);
+  endtask
+
+  // Flat block of vectors within 2 of one length, of every magnitude and
+  // sign, so that a wrong bit in any magnitude reorders them
+  task automatic random_band_block(int count);
+    int shortest;
+    int length;
+    int magnitude;
+    shortest = model.random.range(0, 118);
+    model.open_block();
+    for (int n = 0; n < count; n++) begin
+      length = shortest + model.random.range(0, 2);
+      magnitude = model.random.range(length > DY_LIMIT ? length - DY_LIMIT : 0,
+                                     length < DX_LIMIT ? length : DX_LIMIT);
+      model.add_candidate(model.random.percent(50) ? magnitude : -magnitude,
+                          model.random.percent(50) ? length - magnitude : magnitude - length);
+    end
+    model.close_block(REFERENCE_FLAT);
+  endtask
+
+  // Flat blocks whose two shortest vectors, equally long, have sequence
+  // numbers 2^k - 1 and 2^k or 2^k + 2, all others being longer. A size of
+  // 2^k + 5 moves them one engine on from block to block, so that bit k of
+  // the higher number decides each compare of the merge in turn.
+  task automatic sequence_tie_blocks(int bit_number);
+    int first;
+    int second;
+    first = (1 << bit_number) - 1;
+    for (int b = 0; b < 8; b++) begin
+      second = first + 1 + 2 * (b / 4);
+      model.open_block();
+      for (int n = 0; n < first + 6; n++) begin
+        if (n == first)
+          model.add_candidate(1, 0);
+        else if (n == second)
+          model.add_candidate(-1, 0);
+        else
+          model.add_candidate(n % 2 ? DX_LIMIT : -DX_LIMIT, n % 4 < 2 ? DY_LIMIT : -DY_LIMIT);
+      end
+      model.close_block(REFERENCE_FLAT);
+      check_model(0, 1, 0);
+    end
+  endtask
+
+  // Equal scores, decided by length and then by sequence number. The
+  // dispatcher deals a block's candidates over the engines, so a long block
+  // settles ties in each engine's own compare and then in the merge. In
+  // blocks whose lengths fall the winner comes last, and their sizes of 13,
+  // 6, 7 and 8 candidates spread its place over the engines.
+  task automatic test_ties();
+    // A picture that repeats every 8 pixels, so that vectors equal modulo 8
+    // score alike. The reference copies the winner's window with noise, and
+    // shorter vectors of other residues score lower.
+    set_blocks_per_row(4);
+    model.picture_period = 8;
+    tie_block({0, 0, 1, -1, 83, 27, -45, -21, 11, -13, -5, 3, 2, 2, 3, -5, 3, 3, -5, -5, 19, 3},
+              REFERENCE_GIVEN, 3, 3);
+    tie_block({0, 0, 14, -12, 6, 4, -2, -4, -2, 4, 6, -4, -1, 1, -10, 20}, REFERENCE_GIVEN, -2, -4);
+    tie_block({88, 32, 127, 127, -128, -128, -88, -32, 0, -32, 0, 32, 0, -128, 88, 0, -88, 0, 1, 1, -1, 0},
+              REFERENCE_GIVEN, 0, -32);
+    tie_block({0, 0, 85, 25, -67, -31, 45, -15, -27, 17, 13, -7, -3, 9, 5, 1}, REFERENCE_GIVEN, 5, 1);
+    model.picture_period = 0;
+    finish_segment(20000, "ties in a repeating picture");
+
+    // No variance in the reference: every candidate scores 0
+    tie_block({88, 32, -88, 22, 70, -30, -60, -30, 50, 30, -40, 30, 30, -30, -25, -25, 20, 20,
+               -15, 15, 10, -10, -5, -5, 0, -1}, REFERENCE_FLAT, 0, -1);
+    tie_block({2, 1, -3, 2, 4, -4, -8, -8, 20, -12, -40, 10, 88, -32}, REFERENCE_FLAT, 2, 1);
+    tie_block({-88, -32, 60, -20, -30, 10, 12, -8, -6, 3, 2, -2}, REFERENCE_FLAT, 2, -2);
+    tie_block({70, 20, -50, -20, 40, -10, -20, 10, 12, 3, -4, -4, 1, 2}, REFERENCE_FLAT, 1, 2);
+    tie_block({-80, 30, 66, -24, -50, 20, 35, -15, -20, -10, 9, 9, -5, 4, 0, 3}, REFERENCE_FLAT, 0, 3);
+
+    // Equal lengths, from the fourth candidate and from the first
+    tie_block({50, 10, -44, -16, 33, -2, -17, 13, 15, -15, 0, 30, -30, 0, 22, 8, -2, -28, 29, -1},
+              REFERENCE_FLAT, -17, 13);
+    tie_block({-6, 6, 12, 0, 0, -12, -12, 0, 6, -6, 3, 9, -9, -3, 7, 5}, REFERENCE_FLAT, -6, 6);
+
+    // Range limits, negative components and words that clamp
+    tie_block({60, 29, 88, 0, -128, 0, 127, 0, -88, 0}, REFERENCE_FLAT, 88, 0);
+    tie_block({60, 29, -128, 0, 88, 0, 127, 0}, REFERENCE_FLAT, -88, 0);
+    tie_block({-20, 13, 0, -32, 0, 127, 0, -128, 0, 32}, REFERENCE_FLAT, 0, -32);
+    tie_block({20, 13, 0, 40}, REFERENCE_FLAT, 0, 32);
+    tie_block({-10, -10, 5, 5, -6, -6}, REFERENCE_FLAT, 5, 5);
+    tie_block({-128, -128, 127, 127, -89, -33, 89, 33}, REFERENCE_FLAT, -88, -32);
+
+    // Engines without candidates report zero fields, which never win
+    tie_block({5, -7}, REFERENCE_FLAT, 5, -7);
+    tie_block({9, 9, -4, 6}, REFERENCE_FLAT, -4, 6);
+    tie_block({30, 0, -20, 0, 0, -25}, REFERENCE_FLAT, -20, 0);
+
+    for (int b = 0; b < twenty_four; b++) begin
+      random_tie_block(model.random.range(1, 16));
+      random_band_block(model.random.range(4, 16));
+    end
+    finish_segment(20000, "ties without variance");
+
+    // Bits 4 to 8 of the sequence numbers. Bits 9 to 15 would take eight
+    // blocks each of 517 to 32,773 candidates, beyond the bench's time budget.
+    for (int k = 4; k <= 8; k++)
+      sequence_tie_blocks(k);
+    finish_segment(20000, "ties on high sequence-number bits");
+  endtask
+
   task automatic test_scores();
     int limit;
     check_arithmetic();
@@ -1070,14 +1194,19 @@
           check_model(0, 0, 0);
         end
         5: begin
-          // Zero variance in the reference: every score is 0, the first wins
+          // Zero variance in the reference: every score is 0, the shortest wins
           model.add_candidate(17, -5);
-          model.add_random_candidates(7);
+          model.add_candidate(40, 3);
+          model.add_candidate(-60, 30);
+          model.add_candidate(-3, 2);
+          model.add_candidate(9, -9);
+          model.add_candidate(70, -20);
+          model.add_candidate(-4, 4);
           model.close_block(REFERENCE_FLAT);
-          check_model(0, 17, -5);
+          check_model(0, -3, 2);
         end
         6: begin
-          // Several candidates clamp to +1.0; the first in stream order wins
+          // Several candidates clamp to +1.0; (0, 0) is the shortest
           model.add_random_candidates(5);
           model.add_candidate(0, 32);
           model.add_random_candidates(3);
@@ -1085,7 +1214,7 @@
           model.add_candidate(0, -32);
           model.add_candidate(0, 32);
           model.close_block(REFERENCE_GIVEN);
-          check_model(SCORE_ONE, 0, 32);
+          check_model(SCORE_ONE, 0, 0);
         end
         7: begin
           model.add_random_candidates(10);
@@ -1103,19 +1232,23 @@
           check_model(-SCORE_ONE, 0, -32);
         end
         9: begin
-          model.add_random_candidates(23);
+          // Shorter vectors with lower scores lose
+          model.add_random_candidates(20);
+          model.add_candidate(0, 0);
+          model.add_candidate(1, -1);
+          model.add_candidate(-2, 0);
           model.add_candidate(0, 32);
           model.close_block(REFERENCE_GIVEN);
           check_model(SCORE_ONE, 0, 32);
         end
         10: begin
-          // Out of range words clamp onto (0, +32) and win the tie as the first
+          // Out of range words clamp onto (0, +32), which (0, 0) outranks
           model.add_candidate(0, 40);
           model.add_candidate(0, 0);
           model.add_candidate(0, 32);
           model.add_candidate(0, 127);
           model.close_block(REFERENCE_GIVEN);
-          check_model(SCORE_ONE, 0, 32);
+          check_model(SCORE_ONE, 0, 0);
         end
         11: begin
           model.add_candidate(0, 0);
@@ -1147,6 +1280,8 @@
       model.close_block(REFERENCE_GIVEN);
     end
     finish_segment(20000, "low contrast scores");
+
+    test_ties();
   endtask
 
   // ------------------------------------------------------------------
@@ -1962,6 +2097,33 @@
     for (int bank = 0; bank < BANKS; bank++)
       returns[bank] += me_pkg::READS_PER_CAND / 4;
     check_port_status("engine_ports clean", returns, mismatches);
+
+    // Equal scores in the engine's own compare, every candidate without
+    // variance: a shorter vector replaces the best and an equal length
+    // keeps it. Block 14 starts afresh, though its first candidate is
+    // longer than block 13's best.
+    u_port_engine.send(2'd1, u_port_engine.header_word(13));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(-88, 32, 2, 6, 13));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(88, -32, 5, 6, 13));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(40, -8, 6, 6, 13));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(-24, 24, 9, 6, 13));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(3, -4, 11, 6, 13));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(-88, -32, 12, 6, 13));
+    u_port_engine.send(2'd2, u_port_engine.end_word(13));
+    u_port_engine.send(2'd1, u_port_engine.header_word(14));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(-88, 0, 0, 7, 14));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(88, 0, 3, 7, 14));
+    u_port_engine.send(2'd0, u_port_engine.candidate_word(0, -32, 4, 7, 14));
+    u_port_engine.send(2'd2, u_port_engine.end_word(14));
+    expected.delete();
+    expected.push_back(engine_result(13, 6, 0, 3, -4, 11));
+    expected.push_back(engine_result(14, 3, 0, 0, -32, 4));
+    wait_port_results(2, "engine_ports ties");
+    for (int block = 13; block <= 14 && failure == ""; block++) begin
+      got = u_port_engine.results.pop_front();
+      if (got !== expected[block - 13])
+        fail($sformatf("engine_ports: block %0d result %h, expected %h", block, got, expected[block - 13]));
+    end
   endtask
 
   // ------------------------------------------------------------------
