Bank: answer a lookup from the fill buffer (late change)

A lookup whose line waits in the bank's fill buffer goes to the tag port in the cycle
in which that fill writes the line into the data array. It reads the line back from
the array in the next cycle and returns it as a hit, while the fill's tag write leaves
the way invalid and its age move is dropped. The fill still frees and evicts its victim
way. A lookup that comes too late for that cycle waits for the tag write as before.

Cost: one flop (s1_answer in slc_bank_scheduler) and about 25 gates in
slc_bank_scheduler, slc_bank_tag_match, slc_bank_tag_write, slc_bank_ages and
slc_bank. No port of slc_bank changes and no wide multiplexer is added: the answered
way's read shares the fill's early side of the data-array address multiplexer.

--- a/rtl/slc_bank.sv
+++ b/rtl/slc_bank.sv
@@ -85,6 +85,7 @@
   logic                   s1_dirty;
   logic [AGE_W-1:0]       s1_pos;
   logic [2:0]             s1_oldest;
+  logic                   s1_answer;
   logic [WAYS*AGE_W-1:0]  s1_ages;
 
   // Way chosen, line on the data SRAM output
@@ -105,6 +106,12 @@
   logic [WAYS*AGE_W-1:0]  s2_ages;
   logic [WAYS*32-1:0]     s2_row;
 
+  // Fill-buffer answer
+  logic [FILL_SLOTS-1:0]  fill_writing;
+  logic                   answer_cancel;
+  logic [2:0]             written_way;
+  logic                   written_dirty;
+
   // Data arrays
   logic [1:0]             data_read_en;
   logic [SET_W+1:0]       data_read_row;
@@ -114,6 +121,14 @@
   // Leave the chains to scan insertion
   assign scan_out = '0;
 
+  // Mark the fill buffer line whose fill writes its line, and cancel that fill's
+  // install when a lookup took the line in its stead
+  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_writing
+    assign fill_writing[slot] = s2_valid && s2_fill && s2_index == 1'(slot);
+  end
+
+  assign answer_cancel = s1_valid && s1_answer;
+
   // Register the command at the pin
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -202,6 +217,7 @@
     .fill_issue    (fill_issue),
     .s2_write      (s2_valid && s2_write),
     .s2_set        (s2_line[SET_W-1:0]),
+    .fill_writing  (fill_writing),
     .tag_write_busy(tag_write_pending),
     .sweep_en      (sweep_en),
     .sweep_set     (sweep_set),
@@ -215,6 +231,7 @@
     .s1_dirty      (s1_dirty),
     .s1_pos        (s1_pos),
     .s1_oldest     (s1_oldest),
+    .s1_answer     (s1_answer),
     .cmd_credit    (cmd_credit)
   );
 
@@ -243,6 +260,9 @@
     .s1_oldest      (s1_oldest),
     .tag_row        (tag_row),
     .set_ages       (s1_ages),
+    .s1_answer      (s1_answer),
+    .answer_way     (written_way),
+    .answer_dirty   (written_dirty),
     .data_read_en   (data_read_en),
     .data_read_row  (data_read_row),
     .s2_valid       (s2_valid),
@@ -276,7 +296,8 @@
     .update_set (s2_line[SET_W-1:0]),
     .update_ages(s2_ages),
     .update_way (s2_way),
-    .update_pos (s2_fill ? s2_pos : 3'd7)
+    .update_pos (s2_fill ? s2_pos : 3'd7),
+    .update_cancel(answer_cancel)
   );
 
   // Write the tag row back
@@ -294,10 +315,13 @@
     .s2_match_dirty(s2_match_dirty),
     .s2_way        (s2_way),
     .s2_row        (s2_row),
+    .cancel        (answer_cancel),
     .write_en      (tag_write_en),
     .write_set     (tag_write_set),
     .write_row     (tag_write_row),
     .write_pending (tag_write_pending),
+    .written_way   (written_way),
+    .written_dirty (written_dirty),
     .fill_done     (fill_done)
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
 
+  // Drop the fill's move when a lookup took its line from the fill buffer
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
--- a/rtl/slc_bank_scheduler.sv
+++ b/rtl/slc_bank_scheduler.sv
@@ -29,6 +29,7 @@
 
   input  logic                   s2_write,
   input  logic [SET_W-1:0]       s2_set,
+  input  logic [FILL_SLOTS-1:0]  fill_writing,
   input  logic                   tag_write_busy,
 
   output logic                   sweep_en,
@@ -44,6 +45,7 @@
   output logic                   s1_dirty,
   output logic [AGE_W-1:0]       s1_pos,
   output logic [2:0]             s1_oldest,
+  output logic                   s1_answer,
 
   output logic                   cmd_credit
 );
@@ -55,7 +57,9 @@
   logic                   lookup_offered;
   logic [ENTRY_W-1:0]     lookup_entry;
   logic [BANK_LINE_W-1:0] lookup_line;
+  logic [FILL_SLOTS-1:0]  lookup_match;
   logic                   lookup_waits;
+  logic                   lookup_answers;
   logic                   lookup_hazard;
   logic                   lookup_ok;
   logic                   fill_ok;
@@ -86,18 +90,25 @@
   assign lookup_present = head_valid || (in_valid && !in_fill);
   assign lookup_entry = head_valid ? head_entry : in_entry;
   assign lookup_line = head_valid ? head_line : in_line;
-  assign lookup_waits = head_valid ? |head_wait : |in_match;
+  assign lookup_match = head_valid ? head_wait : in_match;
+
+  // Answer a lookup from the fill buffer while its fill writes the line. The lookup
+  // reads the line back from the data array in the next cycle, while the fill's tag
+  // write leaves the way invalid, so it never reads the stale row that the hazard
+  // below guards against.
+  assign lookup_answers = |(lookup_match & fill_writing);
+  assign lookup_waits = |(lookup_match & ~fill_writing);
 
   // Hold back an operation on the set whose tag write is pending
   assign lookup_hazard = s2_write && (head_valid ? s2_set == head_line[SET_W-1:0]
                                                  : s2_set == in_line[SET_W-1:0]);
-  assign lookup_ok = port_free && lookup_present && !lookup_waits && !lookup_hazard;
+  assign lookup_ok = port_free && lookup_present && !lookup_waits && (!lookup_hazard || lookup_answers);
   assign fill_ok = port_free && fill_ready && !(s2_write && s2_set == fill_line[SET_W-1:0]);
 
   // Alternate between fills and lookups. The choice uses registered state only,
   // so that it can steer the tag address early. A bypassing lookup that turns
   // out to wait for a fill costs one edge, and the queue head then shows it.
-  assign lookup_offered = head_valid ? !(|head_wait) : in_valid && !in_fill;
+  assign lookup_offered = head_valid ? !(|(head_wait & ~fill_writing)) : in_valid && !in_fill;
   assign choose_fill = fill_ready && (prefer_fill || !lookup_offered);
   assign go_fill = choose_fill && fill_ok;
   assign go_lookup = !choose_fill && lookup_ok;
@@ -140,6 +151,7 @@
     s1_dirty <= fill_dirty;
     s1_pos <= fill_pos;
     s1_oldest <= fill_oldest;
+    s1_answer <= !choose_fill && lookup_answers;
   end
 
 endmodule
--- a/rtl/slc_bank_tag_match.sv
+++ b/rtl/slc_bank_tag_match.sv
@@ -16,6 +16,9 @@
   input  logic [2:0]               s1_oldest,
   input  logic [WAYS*32-1:0]       tag_row,
   input  logic [WAYS*AGE_W-1:0]    set_ages,
+  input  logic                     s1_answer,
+  input  logic [2:0]               answer_way,
+  input  logic                     answer_dirty,
 
   output logic [1:0]               data_read_en,
   output logic [SET_W+1:0]         data_read_row,
@@ -48,6 +51,9 @@
   logic [WAYS-1:0]  oldest;
   logic [WAYS-1:0]  first_invalid;
   logic             any_match;
+  logic             tag_hit;
+  logic             early_read;
+  logic [2:0]       early_way;
   logic             any_invalid;
   logic [2:0]       match_way;
   logic [2:0]       invalid_way;
@@ -69,6 +75,10 @@
   assign any_match = |match;
   assign any_invalid = !(&way_valid);
 
+  // Take an answered lookup's line from the way that its fill has just written, and
+  // ignore the row that it read
+  assign tag_hit = any_match && !s1_answer;
+
   // Find the lowest invalid way
   always_comb begin
     first_invalid = '0;
@@ -99,10 +109,13 @@
              : any_invalid ? invalid_way : s1_oldest;
 
   // Read the hit, or for a fill the oldest way before the compare decides whether
-  // it is evicted. This keeps the fill's read off the compare path.
-  assign read_way = s1_fill ? s1_oldest[1:0] : match_way[1:0];
-  assign data_read_en[0] = s1_valid && (s1_fill ? !s1_oldest[2] : |match[3:0]);
-  assign data_read_en[1] = s1_valid && (s1_fill ? s1_oldest[2] : |match[7:4]);
+  // it is evicted. This keeps the fill's read off the compare path. An answered
+  // lookup's way is known as early, so it shares the fill's side of the multiplexer.
+  assign early_read = s1_fill || s1_answer;
+  assign early_way = s1_fill ? s1_oldest : answer_way;
+  assign read_way = early_read ? early_way[1:0] : match_way[1:0];
+  assign data_read_en[0] = s1_valid && (early_read ? !early_way[2] : |match[3:0]);
+  assign data_read_en[1] = s1_valid && (early_read ? early_way[2] : |match[7:4]);
   assign data_read_row = {s1_line[SET_W-1:0], read_way};
 
   // Capture the result
@@ -122,11 +135,11 @@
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
+      s2_match_dirty <= s1_answer ? answer_dirty : |(match & way_dirty);
       s2_victim_dirty <= |(oldest & way_dirty);
       s2_victim_line <= {oldest_tag, s1_line[SET_W-1:0]};
       s2_ages <= set_ages;
--- a/rtl/slc_bank_tag_write.sv
+++ b/rtl/slc_bank_tag_write.sv
@@ -17,11 +17,14 @@
   input  logic                   s2_match_dirty,
   input  logic [2:0]             s2_way,
   input  logic [WAYS*32-1:0]     s2_row,
+  input  logic                   cancel,
 
   output logic                   write_en,
   output logic [SET_W-1:0]       write_set,
   output logic [WAYS*32-1:0]     write_row,
   output logic                   write_pending,
+  output logic [2:0]             written_way,
+  output logic                   written_dirty,
   output logic [FILL_SLOTS-1:0]  fill_done
 );
 
@@ -29,6 +32,7 @@
   logic [2:0]       pending_way;
   logic [SET_W-1:0] pending_set;
   logic [31:0]      pending_word;
+  logic [31:0]      written_word;
   logic             pending_fill;
   logic             pending_index;
 
@@ -54,12 +58,18 @@
     end
   end
 
+  // Leave the way invalid when a lookup took the fill's line from the fill buffer
+  assign written_word = {pending_word[31:30] & ~{2{cancel}}, pending_word[29:0]};
+
   // Merge it into the row read three edges before
   for (genvar w = 0; w < WAYS; w++) begin : g_way
     assign write_row[32*w +: 32] = sweep_en ? 32'd0
-                                 : pending_way == 3'(w) ? pending_word : s2_row[32*w +: 32];
+                                 : pending_way == 3'(w) ? written_word : s2_row[32*w +: 32];
   end
 
+  assign written_way = pending_way;
+  assign written_dirty = pending_word[30];
+
   assign write_en = sweep_en || pending;
   assign write_set = sweep_en ? sweep_set : pending_set;
   assign write_pending = pending;
