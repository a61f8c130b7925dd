Reference model: lookups answered from the fill buffer (late change)

Whether a lookup meets its line's fill in the fill buffer is not visible at the ports.
Both outcomes give the same response, ECC counts and training, and differ only in the
ages of the set: an answer from the fill buffer leaves them as before the fill, a hit
on the installed line moves them. The model keeps its own age order and the other one
that the set may hold, drops an order once a move makes it equal to another, and fails
with a bench fault when the way that a fill evicts depends on the choice. A directed
test that knows how a lookup was answered settles the choice.

--- a/tb/slc_tb_model.sv
+++ b/tb/slc_tb_model.sv
@@ -18,6 +18,7 @@
   typedef logic [41:0] line_t;
   typedef logic [37:0] key_t;
   typedef logic [511:0] line_data_t;
+  typedef logic [3*WAYS-1:0] ages_t;
 
   // Run state shared by the bench modules
   longint cycle = 0;
@@ -141,6 +142,16 @@
     int age [BANKS][SETS][WAYS];
     longint filled_at [BANKS][SETS][WAYS];
 
+    // A lookup that meets its line's fill in the fill buffer is answered from there and
+    // leaves the ages as they were before the fill. Otherwise the fill lands and the hit
+    // moves the ages. The ports cannot tell the two apart until a later eviction, so the
+    // model keeps the other age orders that a set may hold beside its own in age.
+    ages_t age_alternatives [int][$];
+    ages_t fill_before [int][$];
+    key_t fill_key [int];
+    int fill_way [int];
+    ages_t answer_ages [int];
+
     // Hold each reuse counter as a range, because the ports do not show which update
     // was dropped or in which order two updates landed. A quiet read that finds no
     // drop narrows the range again.
@@ -271,6 +282,11 @@
         memory_expected_poison[k] = memory_poison.exists(k) ? memory_poison[k] : 1'b0;
       end
       foreach (writebacks_predicted[k]) writebacks_predicted[k] = writebacks_done.exists(k) ? writebacks_done[k] : 0;
+      age_alternatives.delete();
+      fill_before.delete();
+      fill_key.delete();
+      fill_way.delete();
+      answer_ages.delete();
     endfunction
 
     // Configuration writes seen by the core
@@ -338,6 +354,117 @@
       if (seen != 8'hFF) fail($sformatf("model ages of bank %0d set %0d are not a permutation", b, s));
     endfunction
 
+    // Age orders of a set
+    function ages_t pack_ages(int b, int s);
+      ages_t packed_ages;
+      for (int w = 0; w < WAYS; w++) packed_ages[3*w +: 3] = 3'(age[b][s][w]);
+      return packed_ages;
+    endfunction
+
+    function void unpack_ages(int b, int s, ages_t packed_ages);
+      for (int w = 0; w < WAYS; w++) age[b][s][w] = int'(packed_ages[3*w +: 3]);
+    endfunction
+
+    function int oldest_way(ages_t packed_ages);
+      for (int w = 0; w < WAYS; w++) if (packed_ages[3*w +: 3] == 3'd7) return w;
+      return -1;
+    endfunction
+
+    // Apply one move to every age order that the set may hold
+    function ages_t moved(ages_t packed_ages, int w, int p);
+      ages_t result = packed_ages;
+      int a = int'(packed_ages[3*w +: 3]);
+      for (int x = 0; x < WAYS; x++) begin
+        int other = int'(packed_ages[3*x +: 3]);
+        if (x == w) continue;
+        if (p <= a && other >= p && other < a) result[3*x +: 3] = 3'(other + 1);
+        else if (p > a && other > a && other <= p) result[3*x +: 3] = 3'(other - 1);
+      end
+      result[3*w +: 3] = 3'(p);
+      return result;
+    endfunction
+
+    function void move_alternatives(int b, int s, int w, int p);
+      int si = b * SETS + s;
+      if (!age_alternatives.exists(si)) return;
+      foreach (age_alternatives[si][i]) age_alternatives[si][i] = moved(age_alternatives[si][i], w, p);
+      prune_alternatives(b, s);
+    endfunction
+
+    // Drop orders equal to the model's own or to each other
+    function void prune_alternatives(int b, int s);
+      int si = b * SETS + s;
+      ages_t own = pack_ages(b, s);
+      ages_t kept [$];
+      if (!age_alternatives.exists(si)) return;
+      foreach (age_alternatives[si][i]) begin
+        bit seen = age_alternatives[si][i] == own;
+        foreach (kept[j]) if (kept[j] == age_alternatives[si][i]) seen = 1;
+        if (!seen) kept.push_back(age_alternatives[si][i]);
+      end
+      if (kept.size() == 0) age_alternatives.delete(si);
+      else age_alternatives[si] = kept;
+    endfunction
+
+    // Record the ages before a fill, for a lookup that may meet it in the fill buffer
+    function void note_fill(int b, int s, int w, key_t key);
+      int si = b * SETS + s;
+      fill_before[si] = {pack_ages(b, s)};
+      if (age_alternatives.exists(si)) fill_before[si] = {fill_before[si], age_alternatives[si]};
+      fill_key[si] = key;
+      fill_way[si] = w;
+    endfunction
+
+    function void forget_fill(int b, int s);
+      int si = b * SETS + s;
+      fill_before.delete(si);
+      fill_key.delete(si);
+      fill_way.delete(si);
+    endfunction
+
+    // Fills that the bench knows to have landed can no longer answer a lookup
+    function void fills_landed();
+      fill_before.delete();
+      fill_key.delete();
+      fill_way.delete();
+    endfunction
+
+    // A lookup of the line of a fill that took the oldest way leaves the same ages
+    // whether it meets the fill in the fill buffer or not
+    function bit answer_leaves_ages(line_t line);
+      int si = bank_of(line) * SETS + set_of(line);
+      if (!fill_key.exists(si) || fill_key[si] != key_of(line)) return 1;
+      foreach (fill_before[si][i]) if (fill_before[si][i][3*fill_way[si] +: 3] != 3'd7) return 0;
+      return 1;
+    endfunction
+
+    // A lookup that takes way w may have met that way's fill in the fill buffer
+    function void answer_may_come_from_fill(int b, int s, int w, key_t key);
+      int si = b * SETS + s;
+      if (fill_key.exists(si) && fill_key[si] == key && fill_way[si] == w) begin
+        answer_ages[si] = fill_before[si][0];
+        if (!age_alternatives.exists(si)) age_alternatives[si] = {};
+        age_alternatives[si] = {age_alternatives[si], fill_before[si]};
+        prune_alternatives(b, s);
+      end
+      forget_fill(b, s);
+    endfunction
+
+    // Settle the ages once the bench knows how the last such lookup was answered
+    function void settle_answer(line_t line, bit from_fill);
+      int b = bank_of(line);
+      int s = set_of(line);
+      int si = b * SETS + s;
+      if (!answer_ages.exists(si)) begin
+        fail($sformatf("bench fault: no fill-buffer answer to settle in bank %0d set %0d", b, s));
+        return;
+      end
+      if (from_fill) unpack_ages(b, s, answer_ages[si]);
+      age_alternatives.delete(si);
+      answer_ages.delete(si);
+      check_ages(b, s);
+    endfunction
+
     // Admission
     function int classify(int value);
       if (value >= threshold) return (insert_pos >> (3 * value)) & 7;
@@ -471,6 +598,7 @@
       end
       age[b][s][w] = p;
       check_ages(b, s);
+      move_alternatives(b, s, w, p);
     endfunction
 
     function void age_hit(int b, int s, int w);
@@ -480,6 +608,7 @@
       end
       age[b][s][w] = 7;
       check_ages(b, s);
+      move_alternatives(b, s, w, 7);
     endfunction
 
     function void count_ecc(int b, int level);
@@ -569,6 +698,7 @@
       // Replace its own line in place
       w = find(line);
       if (w >= 0) begin
+        note_fill(b, s, w, key_of(line));
         data[b][s][w] = line_data;
         dirty[b][s][w] = dirty[b][s][w] | is_dirty;
         err[b][s][w] = err_inject;
@@ -585,8 +715,15 @@
         for (int x = 0; x < WAYS; x++) begin
           if (age[b][s][x] == 7) w = x;
         end
+        if (age_alternatives.exists(b * SETS + s)) begin
+          foreach (age_alternatives[b * SETS + s][i]) begin
+            if (oldest_way(age_alternatives[b * SETS + s][i]) != w)
+              fail($sformatf("bench fault: the way evicted in bank %0d set %0d depends on how an earlier lookup was answered", b, s));
+          end
+        end
         evict(b, s, w);
       end
+      note_fill(b, s, w, key_of(line));
       age_fill(b, s, w, p);
       valid[b][s][w] = 1;
       filled_at[b][s][w] = cycle;
@@ -625,6 +762,7 @@
         entry.skip_word0 = err[b][s][w] == 2;
         count_ecc(b, err[b][s][w]);
         age_hit(b, s, w);
+        answer_may_come_from_fill(b, s, w, key);
         valid[b][s][w] = 0;
         counter_update(reuse_of(line), 1, 0);
         hits++;
@@ -633,6 +771,7 @@
           // Uncorrectable clean line: invalidated at age 7, answered as a miss, not trained
           count_ecc(b, 2);
           age_hit(b, s, w);
+          answer_may_come_from_fill(b, s, w, key);
           valid[b][s][w] = 0;
         end
         entry.mem_data = expected_data(key);
