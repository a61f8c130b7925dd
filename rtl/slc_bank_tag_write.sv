// Bank tag row write
module slc_bank_tag_write
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sweep_en,
  input  logic [SET_W-1:0]       sweep_set,

  input  logic                   s2_valid,
  input  logic                   s2_write,
  input  logic                   s2_fill,
  input  logic [BANK_LINE_W-1:0] s2_line,
  input  logic [FILL_W-1:0]      s2_index,
  input  logic                   s2_dirty,
  input  logic                   s2_match_dirty,
  input  logic [2:0]             s2_way,
  input  logic [WAYS*32-1:0]     s2_row,

  output logic                   write_en,
  output logic [SET_W-1:0]       write_set,
  output logic [WAYS*32-1:0]     write_row,
  output logic                   write_pending,
  output logic [FILL_SLOTS-1:0]  fill_done
);

  logic             pending;
  logic [2:0]       pending_way;
  logic [SET_W-1:0] pending_set;
  logic [31:0]      pending_word;
  logic             pending_fill;
  logic [FILL_W-1:0] pending_index;

  // Schedule the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= s2_valid && s2_write;
    end
  end

  // Build the new way word. A fill keeps the dirty state of either copy, and a
  // hit leaves the way invalid.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      pending_way <= s2_way;
      pending_set <= s2_line[SET_W-1:0];
      pending_word <= {s2_fill, s2_fill && (s2_dirty || s2_match_dirty),
                       s2_line[BANK_LINE_W-1:SET_W]};
      pending_fill <= s2_fill;
      pending_index <= s2_index;
    end
  end

  // Merge it into the row read three edges before
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign write_row[32*w +: 32] = sweep_en ? 32'd0
                                 : pending_way == 3'(w) ? pending_word : s2_row[32*w +: 32];
  end

  assign write_en = sweep_en || pending;
  assign write_set = sweep_en ? sweep_set : pending_set;
  assign write_pending = pending;

  // Release the fill buffer entry as its row is written
  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_slot
    assign fill_done[slot] = pending && pending_fill && pending_index == FILL_W'(slot);
  end

endmodule
