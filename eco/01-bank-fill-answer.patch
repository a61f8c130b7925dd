Bank: answer a lookup from the fill buffer (late change)

A lookup whose line waits in the bank's fill buffer no longer waits for that fill's
tag write. It reads the tag port like any lookup but does not use the row, and in the
stage after the compare its line is taken from the fill buffer into the raw line
register with the error that the injection register asks for, and the syndrome register
takes that error's syndrome: the fill buffer's check bits are the encoding of its line,
so this is what the check-bit decoders would compute for the stored line. The
multiplexers sit in front of the raw line register, after the decoders, so that the
decoders and the data arrays' read lines stay as the signed-off bank has them: with the
multiplexers in front of the decoders, the ECO on the routed bank rebuilt the decoders'
XOR trees (6,402 gates built, 5,217 cells added) and its detailed route did not
converge. The fill still runs and evicts its victim way, but its tag write leaves
its way invalid and its age move is dropped. A lookup goes ahead of a fill that becomes
ready after a free cycle of the tag port, so that it does not wait for its own fill.

The answered lookup's mark in the stage after the compare is a register of its own
(s2_answer in slc_bank_tag_match), set where s2_valid, s2_hit and not s2_write would be,
so that the multiplexers that it steers start from a register: the first ECO on the
routed bank, with the mark decoded from the stage's registers, missed setup at SS by
696 ps on that select. For the same reason the fill buffer's read select (line_slot),
which the write pointer drove before, is a register of its own, loaded from the next
values of the answer, its slot and the write pointer: an ECO that decoded it from
s2_answer, s2_index and the write pointer missed setup at SS by 101 ps on estimated wires
at the data arrays' write data, behind the select's existing buffer tree.

Cost: eight flops (s1_answer in slc_bank_scheduler, s2_answer in slc_bank_tag_match, the
two bits of the read select and a cancel flag for each of the four fill buffer lines in
slc_bank_fill_buffer), a 2:1
multiplexer on the 512 data and 64 syndrome bits in front of the raw line register in
slc_bank_data_path, and about 30 gates of control in slc_bank_scheduler,
slc_bank_fill_buffer, slc_bank_tag_match, slc_bank_tag_write, slc_bank_ages and slc_bank.
No port of slc_bank changes.

--- a/rtl/slc_bank.sv
+++ b/rtl/slc_bank.sv
@@ -87,6 +87,7 @@
   logic                   s1_dirty;
   logic [AGE_W-1:0]       s1_pos;
   logic [2:0]             s1_oldest;
+  logic                   s1_answer;
   logic [WAYS*AGE_W-1:0]  s1_ages;
 
   // Way chosen, line on the data SRAM output
@@ -107,6 +108,15 @@
   logic [WAYS*AGE_W-1:0]  s2_ages;
   logic [WAYS*32-1:0]     s2_row;
 
+  // Answer from the fill buffer
+  logic                   answer;
+  logic [FILL_W-1:0]      answer_slot;
+  logic [FILL_SLOTS-1:0]  fill_cancelled;
+  logic [FILL_SLOTS-1:0]  fill_line_dirty;
+  logic                   s2_answer;
+  logic                   s2_answer_next;
+  logic                   install_cancelled;
+
   // Data arrays
   logic [1:0]             data_read_en;
   logic [SET_W+1:0]       data_read_row;
@@ -172,7 +182,13 @@
     .issue       (fill_issue),
     .lookup_line (in_line),
     .lookup_match(in_match),
+    .answer      (answer),
+    .answer_slot (answer_slot),
+    .cancelled   (fill_cancelled),
+    .line_dirty  (fill_line_dirty),
     .line_written(s2_valid && s2_fill),
+    .line_answering(s2_answer_next),
+    .answering_slot(s1_index),
     .write_line  (fill_write_line),
     .write_check (fill_write_check),
     .fill_done   (fill_done),
@@ -239,6 +255,9 @@
     .s1_dirty      (s1_dirty),
     .s1_pos        (s1_pos),
     .s1_oldest     (s1_oldest),
+    .s1_answer     (s1_answer),
+    .answer        (answer),
+    .answer_slot   (answer_slot),
     .cmd_credit    (cmd_credit)
   );
 
@@ -267,6 +286,8 @@
     .s1_oldest      (s1_oldest),
     .tag_row        (tag_row),
     .set_ages       (s1_ages),
+    .s1_answer      (s1_answer),
+    .answer_dirty   (fill_line_dirty[s1_index]),
     .data_read_en   (data_read_en),
     .data_read_row  (data_read_row),
     .s2_valid       (s2_valid),
@@ -278,6 +299,8 @@
     .s2_pos         (s2_pos),
     .s2_write       (s2_write),
     .s2_hit         (s2_hit),
+    .s2_answer      (s2_answer),
+    .s2_answer_next (s2_answer_next),
     .s2_evict       (s2_evict),
     .s2_way         (s2_way),
     .s2_match_dirty (s2_match_dirty),
@@ -300,7 +323,8 @@
     .update_set (s2_line[SET_W-1:0]),
     .update_ages(s2_ages),
     .update_way (s2_way),
-    .update_pos (s2_fill ? s2_pos : 3'd7)
+    .update_pos (s2_fill ? s2_pos : 3'd7),
+    .update_cancel(install_cancelled)
   );
 
   // Write the tag row back
@@ -318,10 +342,12 @@
     .s2_match_dirty(s2_match_dirty),
     .s2_way        (s2_way),
     .s2_row        (s2_row),
+    .cancelled     (fill_cancelled),
     .write_en      (tag_write_en),
     .write_set     (tag_write_set),
     .write_row     (tag_write_row),
     .write_pending (tag_write_pending),
+    .install_cancelled(install_cancelled),
     .fill_done     (fill_done)
   );
 
@@ -338,6 +364,7 @@
     .write_line  (fill_write_line),
     .write_check (fill_write_check),
     .err_inject  (inject),
+    .answer      (s2_answer),
     .raw_data    (raw_data),
     .raw_syndrome(raw_syndrome)
   );
--- a/rtl/slc_bank_ages.sv
+++ b/rtl/slc_bank_ages.sv
@@ -15,7 +15,8 @@
   input  logic [SET_W-1:0]      update_set,
   input  logic [WAYS*AGE_W-1:0] update_ages,
   input  logic [2:0]            update_way,
-  input  logic [AGE_W-1:0]      update_pos
+  input  logic [AGE_W-1:0]      update_pos,
+  input  logic                  update_cancel
 );
 
   localparam int SETS = 1 << SET_W;
@@ -28,6 +29,7 @@
   logic [AGE_W-1:0]      way_age;
   logic                  reset_q;
   logic                  write_pending;
+  logic                  write_now;
   logic [SET_W-1:0]      write_set;
   logic [WAYS*AGE_W-1:0] write_ages;
   logic [2:0]            write_oldest;
@@ -91,6 +93,9 @@
     end
   end
 
+  // Drop a fill's move when a lookup took its line from the fill buffer
+  assign write_now = write_pending && !update_cancel;
+
   // Write the set through its own clock gate
   for (genvar set = 0; set < SETS; set++) begin : g_set
     logic                  gated_clk;
@@ -99,7 +104,7 @@
 
     slc_clock_gate u_gate (
       .clk        (clk),
-      .enable     (reset_q || (write_pending && write_set == SET_W'(set))),
+      .enable     (reset_q || (write_now && write_set == SET_W'(set))),
       .test_enable(scan_en),
       .gated_clk  (gated_clk)
     );
--- a/rtl/slc_bank_data_path.sv
+++ b/rtl/slc_bank_data_path.sv
@@ -15,6 +15,7 @@
   input  logic [2*BEAT_W-1:0]   write_line,
   input  logic [2*BEAT_W/8-1:0] write_check,
   input  logic [1:0]            err_inject,
+  input  logic                  answer,
 
   output logic [2*BEAT_W-1:0]   raw_data,
   output logic [2*BEAT_W/8-1:0] raw_syndrome
@@ -32,6 +33,7 @@
   logic [2*BEAT_W-1:0] read_data;
   logic [WORDS*8-1:0]  read_check;
   logic [WORDS*8-1:0]  syndrome;
+  logic [7:0]          inject_syndrome;
   logic                raw_clk;
 
   // Corrupt the encoded line as the injection register asks
@@ -103,14 +105,22 @@
   // Hold the raw line for the two return beats
   slc_clock_gate u_raw_gate (
     .clk        (clk),
-    .enable     (read_q),
+    .enable     (read_q || answer),
     .test_enable(scan_en),
     .gated_clk  (raw_clk)
   );
 
+  // An answered lookup's line comes from the fill buffer as it would be stored, with the
+  // error that the injection register asks for. The fill buffer's check bits are the
+  // encoding of its line, so the syndromes that the decoders would compute for it are
+  // those of the injected error alone: bits 0 and 1 of word 0. The multiplexers sit in
+  // front of the raw line register, after the decoders, which stay as they are.
+  assign inject_syndrome = ({8{|err_inject}} & slc_bank_secded_pkg::data_column(0))
+                         ^ ({8{err_inject[1]}} & slc_bank_secded_pkg::data_column(1));
+
   always_ff @(posedge raw_clk) begin
-    raw_data <= read_data;
-    raw_syndrome <= syndrome;
+    raw_data <= answer ? stored_line : read_data;
+    raw_syndrome <= answer ? {{(WORDS*8-8){1'b0}}, inject_syndrome} : syndrome;
   end
 
 endmodule
--- a/rtl/slc_bank_fill_buffer.sv
+++ b/rtl/slc_bank_fill_buffer.sv
@@ -25,8 +25,14 @@
 
   input  logic [BANK_LINE_W-1:0] lookup_line,
   output logic [FILL_SLOTS-1:0]  lookup_match,
+  input  logic                   answer,
+  input  logic [FILL_W-1:0]      answer_slot,
+  output logic [FILL_SLOTS-1:0]  cancelled,
+  output logic [FILL_SLOTS-1:0]  line_dirty,
 
   input  logic                   line_written,
+  input  logic                   line_answering,
+  input  logic [FILL_W-1:0]      answering_slot,
   output logic [2*BEAT_W-1:0]    write_line,
   output logic [2*BEAT_W/8-1:0]  write_check,
 
@@ -45,6 +51,10 @@
   logic [FILL_W-1:0]      beat_slot_ptr;
   logic                   beat_half_ptr;
   logic [FILL_W-1:0]      write_ptr;
+  // The read multiplexers' select, a register of its own like the write pointer that it
+  // replaces, so that the ECO on the routed bank can drive the existing select tree from
+  // flops
+  (* keep *) logic [FILL_W-1:0] line_slot;
   logic [FILL_SLOTS-1:0]  present;
   logic [FILL_SLOTS-1:0]  issued;
   logic [1:0]             beat_in [FILL_SLOTS];
@@ -118,16 +128,18 @@
 
     assign load = alloc && alloc_ptr == FILL_W'(slot);
 
-    // Track the entry state
+    // Track the entry state. A lookup answered from the line cancels its install.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         present[slot] <= 1'b0;
         issued[slot] <= 1'b0;
         beat_in[slot] <= '0;
+        cancelled[slot] <= 1'b0;
       end else if (fill_done[slot]) begin
         present[slot] <= 1'b0;
         issued[slot] <= 1'b0;
         beat_in[slot] <= '0;
+        cancelled[slot] <= 1'b0;
       end else begin
         if (load) begin
           present[slot] <= 1'b1;
@@ -138,6 +150,9 @@
         if (beat_valid && beat_slot_ptr == FILL_W'(slot)) begin
           beat_in[slot][beat_half_ptr] <= 1'b1;
         end
+        if (answer && answer_slot == FILL_W'(slot)) begin
+          cancelled[slot] <= 1'b1;
+        end
       end
     end
 
@@ -160,6 +175,7 @@
     assign slot_line[slot] = line;
     assign slot_dirty[slot] = dirty;
     assign slot_pos[slot] = pos;
+    assign line_dirty[slot] = dirty;
 
     // Store the beats with their check bits
     for (genvar half = 0; half < 2; half++) begin : g_half
@@ -184,7 +200,7 @@
     end
 
     // Match a lookup against a fill whose tag row is not yet written
-    assign lookup_match[slot] = present[slot] && line == lookup_line;
+    assign lookup_match[slot] = present[slot] && !cancelled[slot] && line == lookup_line;
   end
 
   // Offer the oldest fill once both beats are in
@@ -195,9 +211,22 @@
   assign head_dirty = slot_dirty[issue_ptr];
   assign head_pos = slot_pos[issue_ptr];
 
-  // Read the oldest line not yet written
-  assign write_line = {slot_data[write_ptr][1], slot_data[write_ptr][0]};
-  assign write_check = {slot_check[write_ptr][1], slot_check[write_ptr][0]};
+  // Read the oldest line not yet written, or the line that answers a lookup. The two
+  // never fall in one cycle, because both take the stage after the compare. The select
+  // is registered from the next values: it equals the answered lookup's slot while the
+  // answer stands in the stage after the compare, and the write pointer otherwise.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      line_slot <= '0;
+    end else if (line_answering) begin
+      line_slot <= answering_slot;
+    end else begin
+      line_slot <= write_ptr + FILL_W'(line_written);
+    end
+  end
+
+  assign write_line = {slot_data[line_slot][1], slot_data[line_slot][0]};
+  assign write_check = {slot_check[line_slot][1], slot_check[line_slot][0]};
 
   // Return the credit with the tag write
   always_ff @(posedge clk) begin
--- a/rtl/slc_bank_scheduler.sv
+++ b/rtl/slc_bank_scheduler.sv
@@ -44,6 +44,9 @@
   output logic                   s1_dirty,
   output logic [AGE_W-1:0]       s1_pos,
   output logic [2:0]             s1_oldest,
+  output logic                   s1_answer,
+  output logic                   answer,
+  output logic [FILL_W-1:0]      answer_slot,
 
   output logic                   cmd_credit
 );
@@ -55,7 +58,8 @@
   logic                   lookup_offered;
   logic [ENTRY_W-1:0]     lookup_entry;
   logic [BANK_LINE_W-1:0] lookup_line;
-  logic                   lookup_waits;
+  logic [FILL_SLOTS-1:0]  lookup_match;
+  logic                   lookup_answers;
   logic                   lookup_hazard;
   logic                   lookup_ok;
   logic                   fill_ok;
@@ -86,28 +90,42 @@
   assign lookup_present = head_valid || (in_valid && !in_fill);
   assign lookup_entry = head_valid ? head_entry : in_entry;
   assign lookup_line = head_valid ? head_line : in_line;
-  assign lookup_waits = head_valid ? |head_wait : |in_match;
+  assign lookup_match = head_valid ? head_wait : in_match;
+
+  // Answer a lookup whose line waits in the fill buffer from there. It goes to the
+  // tag port like any lookup, but never uses the row that it reads, so the pending
+  // write of its set does not hold it back.
+  assign lookup_answers = |lookup_match;
+
+  always_comb begin
+    answer_slot = '0;
+    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
+      if (lookup_match[slot]) answer_slot = FILL_W'(slot);
+    end
+  end
 
   // Hold back an operation on the set whose tag write is pending
   assign lookup_hazard = s2_write && (head_valid ? s2_set == head_line[SET_W-1:0]
                                                  : s2_set == in_line[SET_W-1:0]);
-  assign lookup_ok = port_free && lookup_present && !lookup_waits && !lookup_hazard;
+  assign lookup_ok = port_free && lookup_present && (!lookup_hazard || lookup_answers);
   assign fill_ok = port_free && fill_ready && !(s2_write && s2_set == fill_line[SET_W-1:0]);
 
   // Alternate between fills and lookups. The choice uses registered state only,
-  // so that it can steer the tag address early. A bypassing lookup that turns
-  // out to wait for a fill costs one edge, and the queue head then shows it.
-  assign lookup_offered = head_valid ? !(|head_wait) : in_valid && !in_fill;
+  // so that it can steer the tag address early.
+  assign lookup_offered = lookup_present;
   assign choose_fill = fill_ready && (prefer_fill || !lookup_offered);
   assign go_fill = choose_fill && fill_ok;
   assign go_lookup = !choose_fill && lookup_ok;
 
+  // Let a lookup go first after a free cycle of the port, so that a lookup meeting
+  // its own fill as that fill becomes ready goes ahead of it. A fill still waits for
+  // one lookup at most.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       prefer_fill <= 1'b0;
     end else if (go_lookup) begin
       prefer_fill <= 1'b1;
-    end else if (go_fill) begin
+    end else if (port_free) begin
       prefer_fill <= 1'b0;
     end
   end
@@ -116,6 +134,7 @@
   assign queue_pop = go_lookup && head_valid;
   assign queue_push = in_valid && !in_fill && !(go_lookup && !head_valid);
   assign fill_issue = go_fill;
+  assign answer = go_lookup && lookup_answers;
 
   // Read the tag row
   assign read_en = go_lookup || go_fill;
@@ -136,10 +155,11 @@
     s1_fill <= choose_fill;
     s1_entry <= choose_fill ? fill_entry : lookup_entry;
     s1_line <= choose_fill ? fill_line : lookup_line;
-    s1_index <= fill_index;
+    s1_index <= choose_fill ? fill_index : answer_slot;
     s1_dirty <= fill_dirty;
     s1_pos <= fill_pos;
     s1_oldest <= fill_oldest;
+    s1_answer <= !choose_fill && lookup_answers;
   end
 
 endmodule
--- a/rtl/slc_bank_tag_match.sv
+++ b/rtl/slc_bank_tag_match.sv
@@ -16,6 +16,8 @@
   input  logic [2:0]               s1_oldest,
   input  logic [WAYS*32-1:0]       tag_row,
   input  logic [WAYS*AGE_W-1:0]    set_ages,
+  input  logic                     s1_answer,
+  input  logic                     answer_dirty,
 
   output logic [1:0]               data_read_en,
   output logic [SET_W+1:0]         data_read_row,
@@ -29,6 +31,8 @@
   output logic [AGE_W-1:0]         s2_pos,
   output logic                     s2_write,
   output logic                     s2_hit,
+  output logic                     s2_answer,
+  output logic                     s2_answer_next,
   output logic                     s2_evict,
   output logic [2:0]               s2_way,
   output logic                     s2_match_dirty,
@@ -48,6 +52,7 @@
   logic [WAYS-1:0]  oldest;
   logic [WAYS-1:0]  first_invalid;
   logic             any_match;
+  logic             tag_hit;
   logic             any_invalid;
   logic [2:0]       match_way;
   logic [2:0]       invalid_way;
@@ -69,6 +74,9 @@
   assign any_match = |match;
   assign any_invalid = !(&way_valid);
 
+  // An answered lookup takes its line from the fill buffer and writes no row
+  assign tag_hit = any_match && !s1_answer;
+
   // Find the lowest invalid way
   always_comb begin
     first_invalid = '0;
@@ -114,6 +122,20 @@
     end
   end
 
+  // Mark an answered lookup in its own register, so that the 576 multiplexers that it
+  // steers in the data path start from a register. It is set exactly where
+  // s2_valid && s2_hit && !s2_write would be. Its next value also goes to the fill
+  // buffer, which registers its line select from it.
+  assign s2_answer_next = s1_valid && s1_answer && !s1_fill;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      s2_answer <= 1'b0;
+    end else begin
+      s2_answer <= s2_answer_next;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (s1_valid) begin
       s2_fill <= s1_fill;
@@ -122,11 +144,11 @@
       s2_index <= s1_index;
       s2_dirty <= s1_dirty;
       s2_pos <= s1_pos;
-      s2_write <= s1_fill || any_match;
-      s2_hit <= !s1_fill && any_match;
+      s2_write <= s1_fill || tag_hit;
+      s2_hit <= !s1_fill && (any_match || s1_answer);
       s2_evict <= evict;
       s2_way <= way;
-      s2_match_dirty <= |(match & way_dirty);
+      s2_match_dirty <= |(match & way_dirty) || (s1_answer && answer_dirty);
       s2_victim_dirty <= |(oldest & way_dirty);
       s2_victim_line <= {oldest_tag, s1_line[SET_W-1:0]};
       s2_ages <= set_ages;
--- a/rtl/slc_bank_tag_write.sv
+++ b/rtl/slc_bank_tag_write.sv
@@ -17,11 +17,13 @@
   input  logic                   s2_match_dirty,
   input  logic [2:0]             s2_way,
   input  logic [WAYS*32-1:0]     s2_row,
+  input  logic [FILL_SLOTS-1:0]  cancelled,
 
   output logic                   write_en,
   output logic [SET_W-1:0]       write_set,
   output logic [WAYS*32-1:0]     write_row,
   output logic                   write_pending,
+  output logic                   install_cancelled,
   output logic [FILL_SLOTS-1:0]  fill_done
 );
 
@@ -29,6 +31,7 @@
   logic [2:0]       pending_way;
   logic [SET_W-1:0] pending_set;
   logic [31:0]      pending_word;
+  logic [31:0]      written_word;
   logic             pending_fill;
   logic [FILL_W-1:0] pending_index;
 
@@ -54,10 +57,14 @@
     end
   end
 
+  // Leave the way invalid when a lookup took the fill's line from the fill buffer
+  assign install_cancelled = pending && pending_fill && cancelled[pending_index];
+  assign written_word = {pending_word[31:30] & ~{2{install_cancelled}}, pending_word[29:0]};
+
   // Merge it into the row read three edges before
   for (genvar w = 0; w < WAYS; w++) begin : g_way
     assign write_row[32*w +: 32] = sweep_en ? 32'd0
-                                 : pending_way == 3'(w) ? pending_word : s2_row[32*w +: 32];
+                                 : pending_way == 3'(w) ? written_word : s2_row[32*w +: 32];
   end
 
   assign write_en = sweep_en || pending;
