// Cache bank
module slc_bank
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic                   cmd_valid,
  input  logic                   cmd_fill,
  input  logic [ENTRY_W-1:0]     cmd_tag,
  input  logic [BANK_LINE_W-1:0] cmd_line,
  input  logic                   cmd_dirty,
  input  logic [AGE_W-1:0]       cmd_pos,
  input  logic                   fill_valid,
  input  logic [BEAT_W-1:0]      fill_data,
  input  logic [1:0]             err_inject,
  input  logic                   evict_credit,

  output logic                   cmd_credit,
  output logic                   fill_credit,
  output logic                   ret_valid,
  output logic [1:0]             ret_kind,
  output logic [ENTRY_W-1:0]     ret_tag,
  output logic [BEAT_W-1:0]      ret_data,
  output logic                   ret_last,
  output logic                   ret_dirty,
  output logic                   ret_error,
  output logic                   ret_corrected,
  output logic [BANK_LINE_W-1:0] ret_line,
  output logic                   ret_clean_drop,
  output logic                   ecc_corrected,
  output logic                   ecc_uncorrected
);

  // Command input register
  logic                   in_valid;
  logic                   in_fill;
  logic [ENTRY_W-1:0]     in_entry;
  logic [BANK_LINE_W-1:0] in_line;
  logic                   in_dirty;
  logic [AGE_W-1:0]       in_pos;
  logic [1:0]             inject;
  logic [FILL_SLOTS-1:0]  in_match;

  // Lookup queue
  logic                   queue_push;
  logic                   queue_pop;
  logic                   head_valid;
  logic [ENTRY_W-1:0]     head_entry;
  logic [BANK_LINE_W-1:0] head_line;
  logic [FILL_SLOTS-1:0]  head_wait;

  // Fill buffer
  logic                   fill_head_ready;
  logic                   fill_ready;
  logic [FILL_W-1:0]      fill_index;
  logic [ENTRY_W-1:0]     fill_entry;
  logic [BANK_LINE_W-1:0] fill_line;
  logic                   fill_dirty;
  logic [AGE_W-1:0]       fill_pos;
  logic [2:0]             fill_oldest;
  logic                   fill_issue;
  logic [2*BEAT_W-1:0]    fill_write_line;
  logic [2*BEAT_W/8-1:0]  fill_write_check;
  logic [FILL_SLOTS-1:0]  fill_done;

  // Tag port
  logic                   sweep_en;
  logic [SET_W-1:0]       sweep_set;
  logic                   tag_read_en;
  logic [SET_W-1:0]       tag_read_set;
  logic                   tag_write_en;
  logic [SET_W-1:0]       tag_write_set;
  logic [WAYS*32-1:0]     tag_write_row;
  logic                   tag_write_pending;
  logic [WAYS*32-1:0]     tag_row;

  // Issued operation, tag row on the SRAM output
  logic                   s1_valid;
  logic                   s1_fill;
  logic [ENTRY_W-1:0]     s1_entry;
  logic [BANK_LINE_W-1:0] s1_line;
  logic [FILL_W-1:0]      s1_index;
  logic                   s1_dirty;
  logic [AGE_W-1:0]       s1_pos;
  logic [2:0]             s1_oldest;
  logic [WAYS*AGE_W-1:0]  s1_ages;

  // Way chosen, line on the data SRAM output
  logic                   s2_valid;
  logic                   s2_fill;
  logic [ENTRY_W-1:0]     s2_entry;
  logic [BANK_LINE_W-1:0] s2_line;
  logic [FILL_W-1:0]      s2_index;
  logic                   s2_dirty;
  logic [AGE_W-1:0]       s2_pos;
  logic                   s2_write;
  logic                   s2_hit;
  logic                   s2_evict;
  logic [2:0]             s2_way;
  logic                   s2_match_dirty;
  logic                   s2_victim_dirty;
  logic [BANK_LINE_W-1:0] s2_victim_line;
  logic [WAYS*AGE_W-1:0]  s2_ages;
  logic [WAYS*32-1:0]     s2_row;

  // Data arrays
  logic [1:0]             data_read_en;
  logic [SET_W+1:0]       data_read_row;
  logic [2*BEAT_W-1:0]    raw_data;
  logic [2*BEAT_W/8-1:0]  raw_syndrome;

  // Leave the chains to scan insertion
  assign scan_out = '0;

  // Register the command at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_fill <= cmd_fill;
    in_entry <= cmd_tag;
    in_line <= cmd_line;
    in_dirty <= cmd_dirty;
    in_pos <= cmd_pos;
    inject <= err_inject;
  end

  // Queue lookups that cannot go at once
  slc_bank_cmd_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_entry(in_entry),
    .push_line (in_line),
    .push_wait (in_match),
    .pop       (queue_pop),
    .fill_done (fill_done),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_line (head_line),
    .head_wait (head_wait)
  );

  // Collect fill commands and beats
  slc_bank_fill_buffer u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .alloc       (in_valid && in_fill),
    .alloc_entry (in_entry),
    .alloc_line  (in_line),
    .alloc_dirty (in_dirty),
    .alloc_pos   (in_pos),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .head_ready  (fill_head_ready),
    .head_index  (fill_index),
    .head_entry  (fill_entry),
    .head_line   (fill_line),
    .head_dirty  (fill_dirty),
    .head_pos    (fill_pos),
    .issue       (fill_issue),
    .lookup_line (in_line),
    .lookup_match(in_match),
    .line_written(s2_valid && s2_fill),
    .write_line  (fill_write_line),
    .write_check (fill_write_check),
    .fill_done   (fill_done),
    .fill_credit (fill_credit)
  );

  // Count the hub's eviction buffers for this bank
  // A fill takes a buffer as its tag read issues and gives it back two edges later
  // when it evicts no dirty line, so only a dirty eviction holds one until the hub
  // returns it after the line has left for memory.
  logic       evict_credit_q;
  logic       token_back;
  logic [1:0] evict_tokens;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_credit_q <= 1'b0;
      token_back <= 1'b0;
      evict_tokens <= 2'(EVICT_SLOTS);
    end else begin
      evict_credit_q <= evict_credit;
      token_back <= s2_valid && s2_fill && !(s2_evict && s2_victim_dirty);
      evict_tokens <= evict_tokens - 2'(fill_issue) + 2'(token_back) + 2'(evict_credit_q);
    end
  end

  assign fill_ready = fill_head_ready && (evict_tokens != 2'd0 || token_back || evict_credit_q);

  // Schedule the tag port
  slc_bank_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_fill       (in_fill),
    .in_entry      (in_entry),
    .in_line       (in_line),
    .in_match      (in_match),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_line     (head_line),
    .head_wait     (head_wait),
    .queue_push    (queue_push),
    .queue_pop     (queue_pop),
    .fill_ready    (fill_ready),
    .fill_index    (fill_index),
    .fill_entry    (fill_entry),
    .fill_line     (fill_line),
    .fill_dirty    (fill_dirty),
    .fill_pos      (fill_pos),
    .fill_oldest   (fill_oldest),
    .fill_issue    (fill_issue),
    .s2_write      (s2_valid && s2_write),
    .s2_set        (s2_line[SET_W-1:0]),
    .tag_write_busy(tag_write_pending),
    .sweep_en      (sweep_en),
    .sweep_set     (sweep_set),
    .read_en       (tag_read_en),
    .read_set      (tag_read_set),
    .s1_valid      (s1_valid),
    .s1_fill       (s1_fill),
    .s1_entry      (s1_entry),
    .s1_line       (s1_line),
    .s1_index      (s1_index),
    .s1_dirty      (s1_dirty),
    .s1_pos        (s1_pos),
    .s1_oldest     (s1_oldest),
    .cmd_credit    (cmd_credit)
  );

  // Tag array
  slc_sram_64x256 u_tag_ram (
    .clk  (clk),
    .ce   (tag_read_en || tag_write_en),
    .we   (tag_write_en),
    .addr (tag_write_en ? tag_write_set : tag_read_set),
    .wdata(tag_write_row),
    .rdata(tag_row)
  );

  // Compare tags and choose the way
  slc_bank_tag_match u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_fill        (s1_fill),
    .s1_entry       (s1_entry),
    .s1_line        (s1_line),
    .s1_index       (s1_index),
    .s1_dirty       (s1_dirty),
    .s1_pos         (s1_pos),
    .s1_oldest      (s1_oldest),
    .tag_row        (tag_row),
    .set_ages       (s1_ages),
    .data_read_en   (data_read_en),
    .data_read_row  (data_read_row),
    .s2_valid       (s2_valid),
    .s2_fill        (s2_fill),
    .s2_entry       (s2_entry),
    .s2_line        (s2_line),
    .s2_index       (s2_index),
    .s2_dirty       (s2_dirty),
    .s2_pos         (s2_pos),
    .s2_write       (s2_write),
    .s2_hit         (s2_hit),
    .s2_evict       (s2_evict),
    .s2_way         (s2_way),
    .s2_match_dirty (s2_match_dirty),
    .s2_victim_dirty(s2_victim_dirty),
    .s2_victim_line (s2_victim_line),
    .s2_ages        (s2_ages),
    .s2_row         (s2_row)
  );

  // Keep the replacement ages
  slc_bank_ages u_ages (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_set   (s1_line[SET_W-1:0]),
    .read_ages  (s1_ages),
    .fill_set   (fill_line[SET_W-1:0]),
    .fill_oldest(fill_oldest),
    .update_en  (s2_valid && s2_write),
    .update_set (s2_line[SET_W-1:0]),
    .update_ages(s2_ages),
    .update_way (s2_way),
    .update_pos (s2_fill ? s2_pos : 3'd7)
  );

  // Write the tag row back
  slc_bank_tag_write u_tag_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_en      (sweep_en),
    .sweep_set     (sweep_set),
    .s2_valid      (s2_valid),
    .s2_write      (s2_write),
    .s2_fill       (s2_fill),
    .s2_line       (s2_line),
    .s2_index      (s2_index),
    .s2_dirty      (s2_dirty),
    .s2_match_dirty(s2_match_dirty),
    .s2_way        (s2_way),
    .s2_row        (s2_row),
    .write_en      (tag_write_en),
    .write_set     (tag_write_set),
    .write_row     (tag_write_row),
    .write_pending (tag_write_pending),
    .fill_done     (fill_done)
  );

  // Read and write the line
  slc_bank_data_path u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_en     (data_read_en),
    .read_row    (data_read_row),
    .write_en    (s2_valid && s2_fill),
    .write_group (s2_way[2]),
    .write_row   ({s2_line[SET_W-1:0], s2_way[1:0]}),
    .write_line  (fill_write_line),
    .write_check (fill_write_check),
    .err_inject  (inject),
    .raw_data    (raw_data),
    .raw_syndrome(raw_syndrome)
  );

  // Return hits, misses, evictions and fill ends
  slc_bank_return u_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_fill        (s2_fill),
    .s2_entry       (s2_entry),
    .s2_hit         (s2_hit),
    .s2_evict       (s2_evict),
    .s2_match_dirty (s2_match_dirty),
    .s2_victim_dirty(s2_victim_dirty),
    .s2_victim_line (s2_victim_line),
    .raw_data       (raw_data),
    .raw_syndrome   (raw_syndrome),
    .ret_valid      (ret_valid),
    .ret_kind       (ret_kind),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .ret_last       (ret_last),
    .ret_dirty      (ret_dirty),
    .ret_error      (ret_error),
    .ret_corrected  (ret_corrected),
    .ret_line       (ret_line),
    .ret_clean_drop (ret_clean_drop),
    .ecc_corrected  (ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected)
  );

endmodule
