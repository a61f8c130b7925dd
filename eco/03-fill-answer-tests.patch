Testbench: lookups answered from the fill buffer (late change)

The order run gains lookups that meet their line in the fill buffer in every bank, for
dirty and clean victims, offered from the victim's first beat to after its fill, with
the hit bound checked once the lookup no longer waits in the tracker for its victim,
and every latency held to the late-change columns of the table in Specification, Hit
pipeline and bound.
It also gains design review R4 in two part-full sets of each bank: an answered lookup,
a new victim of the line and a lookup of it, then lookups that show that no way holds
the line and that the set evicted what the ages before the fill choose. The reset run
gains a pair taken at the first ready edge after each of four core resets with a pair
at the bound after each, pairs during a ring reset and at its release, and 48 pairs
among random traffic with back-pressure.

The bench tells the model when fills have landed (after wait_quiet and when the
generator releases a set), and the generator no longer looks up a line whose fill is in
flight into a way younger than the oldest, where the two outcomes leave different ages.

--- a/tb/slc_slice_tb.sv
+++ b/tb/slc_slice_tb.sv
@@ -397,6 +397,7 @@
   function automatic void release_fills();
     for (int i = fills_open.size() - 1; i >= 0; i--) begin
       if (fills_open[i].done && flow - fills_open[i].flow_at_done >= SETTLE) begin
+        model.forget_fill(fills_open[i].set_index / SETS, fills_open[i].set_index % SETS);
         set_fills[fills_open[i].set_index]--;
         pool_victim[fills_open[i].pool] = 0;
         fills_open.delete(i);
@@ -470,6 +471,10 @@
       int si = set_index(pool[index]);
       if (pool_held[index] || pool_lookup[index] || pool_retired[index]) continue;
       if (set_fills[si] > 0 && set_fill_pool[si] != index) continue;
+
+      // Keep the ages certain: a lookup that meets its fill in the fill buffer leaves
+      // them as they were before the fill, unlike one that hits the installed line
+      if (set_fills[si] > 0 && !model.answer_leaves_ages(pool[index])) continue;
       if (split_sets && si % 2 == 1) continue;
       if (attempt < 10 && (($urandom_range(99) < hit_bias) != model.present(pool[index]))) continue;
       pool_lookup[index] = 1;
@@ -596,6 +601,7 @@
       fail($sformatf("slice did not drain: %0d lookups and %0d writebacks outstanding", model.lookups.size(), model.writebacks.size()));
       model.report_outstanding();
     end
+    model.fills_landed();
     take_answers();
   endtask
 
@@ -1793,6 +1799,10 @@
       $display("[cycle %0d] order: evictions from banks 0 and 1 behind a slow mem_wb_ done", cycle_count);
     end
 
+    // Lookups answered from the fill buffer
+    fill_answer_latency();
+    fill_answer_cancels_install();
+
     // Pairs of evictions from banks 0 and 1 with buffers 0 and 2 held
     paired_eviction_trials();
   endtask
@@ -2594,6 +2604,11 @@
     generator_on = 0;
     wait_quiet();
     checkpoint("end");
+
+    // Lookups answered from the fill buffer at the first edge after each reset, then
+    // among traffic on the slice as the last core reset left it
+    fill_answer_after_resets();
+    fill_answer_mid_traffic();
   endtask
 
   // Error injection and the ECC counters
@@ -2693,6 +2708,299 @@
     checkpoint("ecc mixed");
   endtask
 
+  // Lookups answered from the fill buffer
+
+  // Offer a victim of a line and a lookup of it. With a negative delay the lookup goes
+  // once the victim's first beat is taken, so it waits in the tracker behind the victim;
+  // otherwise it goes that many cycles after the victim's last beat.
+  task automatic fill_buffer_pair(line_t line, bit is_dirty, int delay, output int id);
+    int waited = 0;
+    if (!is_dirty && !clean_goes_in(line)) fail($sformatf("bench fault: clean victim %h would not be admitted", line));
+    lookup_hold = 1;
+    push_victim(line, is_dirty, is_dirty ? random_data() : '0, -1);
+    id = push_lookup(line, -1);
+    answered.delete(id);
+    while (waited < 5000 && (delay < 0 ? victim_waiting(line) && !(victim_beat == 1 && victim_head.line == line)
+                                       : victim_waiting(line))) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 5000) fail($sformatf("victim of line %h not taken", line));
+    repeat (delay < 0 ? 0 : delay) @(negedge clk);
+    lookup_hold = 0;
+  endtask
+
+  function automatic bit clean_goes_in(line_t line);
+    return model.admission_certain(line) && model.classify(model.counter_low[reuse_of(line)]) >= 0;
+  endfunction
+
+  function automatic bit victim_waiting(line_t line);
+    foreach (victim_queue[i]) if (victim_queue[i].line == line && !victim_queue[i].orphan) return 1;
+    return 0;
+  endfunction
+
+  function automatic int answer_latency(int id, string what);
+    expect_answer(id, 1, what);
+    return answered.exists(id) ? int'(answered[id].latency) : 0;
+  endfunction
+
+  // From this many cycles after its victim's last beat, a lookup no longer waits in the
+  // tracker for the victim to retire, so the hit bound applies to it. A clean victim
+  // retires a cycle later, after its admission read.
+  function automatic int tracker_clear(bit is_dirty);
+    return is_dirty ? 2 : 3;
+  endfunction
+
+  // Lookups that meet their line in the fill buffer in every bank, offered from the
+  // victim's first beat to after its fill. The sets are full, so that the victim way is
+  // the oldest and both ways of answering leave the same ages.
+  // Latencies of the table in Specification, Hit pipeline and bound, late-change columns,
+  // for lookups 0 to 8 edges after the victim's last beat (delay -1 to 7)
+  function automatic int fill_answer_table(bit is_dirty, int delay);
+    int dirty_row [9] = '{17, 16, 15, 12, 13, 12, 13, 12, 12};
+    int clean_row [9] = '{18, 17, 16, 15, 12, 13, 12, 13, 12};
+    return is_dirty ? dirty_row[delay + 1] : clean_row[delay + 1];
+  endfunction
+
+  task automatic fill_answer_latency();
+    int worst = 0;
+    rsp_ready_percent = 100;
+    memory.miss_ready_percent = 100;
+    memory.wb_ready_percent = 100;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        string row = "";
+        for (int delay = -1; delay <= 7; delay++) begin
+          int s = 2 + delay + 10 * kind;
+          int id;
+          int latency;
+          fill_sets('{where(b, s)}, 8);
+          wait_quiet();
+          fill_buffer_pair(fresh_line(b, s), kind == 0, delay, id);
+          wait_quiet();
+          latency = answer_latency(id, $sformatf("fill-buffer lookup in bank %0d, delay %0d", b, delay));
+          row = {row, $sformatf(" %0d", latency)};
+          if (latency > fill_answer_table(kind == 0, delay))
+            fail($sformatf("fill-buffer lookup in bank %0d, %0d edges after its %s victim's last beat: hit latency %0d, above the table's %0d",
+                           b, delay + 1, kind == 0 ? "dirty" : "clean", latency, fill_answer_table(kind == 0, delay)));
+          if (delay >= tracker_clear(kind == 0)) begin
+            if (latency > worst) worst = latency;
+            if (latency > 13) fail($sformatf("fill-buffer lookup in bank %0d, %0d edges after its %s victim's last beat: hit latency %0d, above 13",
+                                             b, delay + 1, kind == 0 ? "dirty" : "clean", latency));
+          end
+        end
+        $display("[cycle %0d] fill answer: %s victims, bank %0d, latency for lookups 0 to 8 edges after the last beat:%s",
+                 cycle_count, kind == 0 ? "dirty" : "clean", b, row);
+      end
+    end
+    report_figure("fill_answer_latency_cycles", real'(worst));
+  endtask
+
+  // Design review R4. The answered lookup cancels the install: no way is left holding
+  // the line, no age moves, and a later victim of the line is treated alike. Each
+  // sequence ends with an eviction that shows the ages. In the first, clean victims go
+  // in at position 6, and a set that took the install and the hit would evict line 2
+  // instead of line 6. In the second, clean victims go in at position 2, and a set that
+  // kept the fill's age move would evict line 1 instead of line 3.
+  task automatic fill_answer_cancels_install();
+    configure(0, 12'hDB6, 32, 0);
+    for (int b = 0; b < BANKS; b++) begin
+      int s = 36;
+      int id;
+      line_t x = fresh_line(b, s);
+      line_t lines [$];
+      int ids [$];
+      for (int i = 0; i < 2; i++) begin
+        lines.push_back(fresh_line(b, s));
+        push_victim(lines[i], i == 0, i == 0 ? random_data() : '0, -1);
+        wait_quiet();
+      end
+
+      // Answer X from the fill buffer
+      fill_buffer_pair(x, 1, -1, id);
+      wait_quiet();
+      expect_answer(id, 1, "R4: lookup of a line in the fill buffer");
+      model.settle_answer(x, 1);
+      id = push_lookup(x, -1);
+      wait_quiet();
+      expect_answer(id, 0, "R4: lookup after the fill-buffer answer");
+
+      // Free a way below the answered one and refill the set
+      id = push_lookup(lines[1], -1);
+      wait_quiet();
+      expect_answer(id, 1, "R4: lookup of the clean line");
+      for (int i = 2; i < 9; i++) begin
+        lines.push_back(fresh_line(b, s));
+        push_victim(lines[i], i != 2 && i != 6, i != 2 && i != 6 ? random_data() : '0, -1);
+        wait_quiet();
+      end
+
+      // A new victim of X evicts, and its lookup is answered from the fill buffer too
+      fill_buffer_pair(x, b % 2, -1, id);
+      wait_quiet();
+      expect_answer(id, 1, "R4: lookup of a new victim of the line");
+      model.settle_answer(x, 1);
+
+      // No way holds X, and the set holds what the model holds
+      ids.push_back(push_lookup(x, -1));
+      foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
+      wait_quiet();
+      expect_answer(ids[0], 0, "R4: no second way holds the line");
+      expect_answer(ids[3], 1, "R4: line 2 kept");
+      expect_answer(ids[7], 0, "R4: line 6 evicted");
+      $display("[cycle %0d] fill answer: R4 with a new victim of the line, bank %0d done", cycle_count, b);
+    end
+
+    configure(0, 12'h492, 32, 0);
+    for (int b = 0; b < BANKS; b++) begin
+      int s = 37;
+      int id;
+      line_t x = fresh_line(b, s);
+      line_t lines [$];
+      int ids [$];
+      for (int i = 0; i < 3; i++) begin
+        lines.push_back(fresh_line(b, s));
+        push_victim(lines[i], 1, random_data(), -1);
+        wait_quiet();
+      end
+      fill_buffer_pair(x, 1, -1, id);
+      wait_quiet();
+      expect_answer(id, 1, "R4: lookup of a line in the fill buffer");
+      model.settle_answer(x, 1);
+
+      // Free way 0, fill it at position 2, and fill the set until it evicts
+      id = push_lookup(lines[0], -1);
+      wait_quiet();
+      expect_answer(id, 1, "R4: lookup of the line in way 0");
+      for (int i = 3; i < 10; i++) begin
+        lines.push_back(fresh_line(b, s));
+        push_victim(lines[i], i != 3, i != 3 ? random_data() : '0, -1);
+        wait_quiet();
+      end
+      ids.push_back(push_lookup(x, -1));
+      foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
+      wait_quiet();
+      expect_answer(ids[0], 0, "R4: no way holds the answered line");
+      expect_answer(ids[2], 1, "R4: line 1 kept");
+      expect_answer(ids[4], 0, "R4: line 3 evicted");
+      $display("[cycle %0d] fill answer: R4 with a free way below the answered one, bank %0d done", cycle_count, b);
+    end
+    configure(2, 12'h2B7, 32, 0);
+    checkpoint("R4");
+  endtask
+
+  // Pairs in sets of their own among random traffic with back-pressure
+  task automatic fill_answer_mid_traffic();
+    int sets [$];
+    int pairs = 0;
+    int worst = 0;
+    build_pool(16, 24);
+    for (int b = 0; b < BANKS; b++) begin
+      for (int s = SETS - 1; s >= 40 && sets.size() < 4 * (b + 1); s--) begin
+        bit used = 0;
+        foreach (pool[i]) if (set_index(pool[i]) == where(b, s)) used = 1;
+        if (!used) sets.push_back(where(b, s));
+      end
+    end
+    lookup_rate = 400;
+    victim_rate = 400;
+    hit_bias = 50;
+    dirty_percent = 50;
+    rsp_ready_percent = 70;
+    memory.miss_ready_percent = 80;
+    memory.wb_ready_percent = 80;
+    generator_on = 1;
+    for (int k = 0; k < 48; k++) begin
+      int si = sets[k % sets.size()];
+      int id;
+      line_t x = fresh_line(si / SETS, si % SETS);
+      wait_cycles($urandom_range(20));
+      fill_buffer_pair(x, $urandom_range(1) || !clean_goes_in(x), int'($urandom_range(4)) - 1, id);
+      begin
+        int waited = 0;
+        while (!answered.exists(id) && waited < 5000) begin
+          @(negedge clk);
+          waited++;
+        end
+      end
+      begin
+        int latency = answer_latency(id, "fill-buffer lookup in traffic");
+        if (latency > worst) worst = latency;
+      end
+      pairs++;
+    end
+    generator_on = 0;
+    wait_quiet();
+    rsp_ready_percent = 100;
+    memory.miss_ready_percent = 100;
+    memory.wb_ready_percent = 100;
+    $display("[cycle %0d] fill answer: %0d pairs in traffic, worst latency %0d cycles", cycle_count, pairs, worst);
+    checkpoint("traffic");
+  endtask
+
+  // A victim and a lookup of its line taken at the first ready edge after a core reset,
+  // then a lookup that meets the bound, in every bank. The ring reset leaves the banks
+  // running, so a pair goes in while it is asserted and another at its release.
+  task automatic fill_answer_after_resets();
+    rsp_ready_percent = 100;
+    memory.miss_ready_percent = 100;
+    memory.wb_ready_percent = 100;
+    for (int b = 0; b < BANKS; b++) begin
+      line_t x = fresh_line(b, 30);
+      longint release_cycle;
+      int id;
+      int waited = 0;
+      core_reset_assert();
+      wait_cycles(8);
+      id = push_lookup(x, -1);
+      push_victim(x, b % 2, b % 2 ? random_data() : '0, -1);
+      req_ready_cycle = -1;
+      vic_ready_cycle = -1;
+      first_lookup_cycle = -1;
+      first_victim_cycle = -1;
+      @(negedge clk);
+      rst_n = 1;
+      release_cycle = cycle_count;
+      while ((first_lookup_cycle < 0 || first_victim_cycle < 0) && waited < 2000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (first_victim_cycle != vic_ready_cycle || first_lookup_cycle != req_ready_cycle)
+        fail($sformatf("fill answer after core reset: victim taken at cycle %0d and lookup at %0d, ports ready at %0d and %0d",
+                       first_victim_cycle, first_lookup_cycle, vic_ready_cycle, req_ready_cycle));
+      wait_quiet();
+      expect_answer(id, 1, "fill-buffer lookup at the first edge after core reset");
+      baseline_train();
+      fill_buffer_pair(fresh_line(b, 31), 1, tracker_clear(1), id);
+      wait_quiet();
+      begin
+        int latency = answer_latency(id, "fill-buffer lookup after core reset");
+        if (latency > 13) fail($sformatf("fill-buffer lookup after core reset in bank %0d: hit latency %0d, above 13", b, latency));
+        $display("[cycle %0d] fill answer: core reset in bank %0d, first pair taken %0d cycles after release, bound pair %0d cycles",
+                 cycle_count, b, first_victim_cycle - release_cycle, latency);
+      end
+    end
+
+    // Ring reset
+    begin
+      int id;
+      int id2;
+      @(negedge ring_clk);
+      ring_rst_n = 0;
+      fill_buffer_pair(fresh_line(0, 32), 1, -1, id);
+      repeat (6) @(negedge ring_clk);
+      ring_rst_n = 1;
+      @(negedge clk);
+      fill_buffer_pair(fresh_line(3, 32), 1, -1, id2);
+      wait_quiet();
+      expect_answer(id, 1, "fill-buffer lookup during ring reset");
+      expect_answer(id2, 1, "fill-buffer lookup at ring reset release");
+      model.set_config(2, 12'h2B7, 32, 0);
+      ring.expect_read(REG_THRESHOLD, 2, "THRESHOLD after ring reset");
+      checkpoint("resets");
+    end
+  endtask
+
   // Run selection
   initial begin
     string test;
