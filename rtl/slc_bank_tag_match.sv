// Bank tag compare and way choice
module slc_bank_tag_match
  import slc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     s1_valid,
  input  logic                     s1_fill,
  input  logic [ENTRY_W-1:0]       s1_entry,
  input  logic [BANK_LINE_W-1:0]   s1_line,
  input  logic [FILL_W-1:0]       s1_index,
  input  logic                     s1_dirty,
  input  logic [AGE_W-1:0]         s1_pos,
  input  logic [2:0]               s1_oldest,
  input  logic [WAYS*32-1:0]       tag_row,
  input  logic [WAYS*AGE_W-1:0]    set_ages,

  output logic [1:0]               data_read_en,
  output logic [SET_W+1:0]         data_read_row,

  output logic                     s2_valid,
  output logic                     s2_fill,
  output logic [ENTRY_W-1:0]       s2_entry,
  output logic [BANK_LINE_W-1:0]   s2_line,
  output logic [FILL_W-1:0]       s2_index,
  output logic                     s2_dirty,
  output logic [AGE_W-1:0]         s2_pos,
  output logic                     s2_write,
  output logic                     s2_hit,
  output logic                     s2_evict,
  output logic [2:0]               s2_way,
  output logic                     s2_match_dirty,
  output logic                     s2_victim_dirty,
  output logic [BANK_LINE_W-1:0]   s2_victim_line,
  output logic [WAYS*AGE_W-1:0]    s2_ages,
  output logic [WAYS*32-1:0]       s2_row
);

  // A tag row holds way w in bits 32*w+31 to 32*w: valid in bit 31, dirty in
  // bit 30 and the tag, address bits 47 to 18, in bits 29 to 0.

  logic [WAYS-1:0]  way_valid;
  logic [WAYS-1:0]  way_dirty;
  logic [TAG_W-1:0] way_tag [WAYS];
  logic [WAYS-1:0]  match;
  logic [WAYS-1:0]  oldest;
  logic [WAYS-1:0]  first_invalid;
  logic             any_match;
  logic             any_invalid;
  logic [2:0]       match_way;
  logic [2:0]       invalid_way;
  logic [2:0]       way;
  logic [1:0]       read_way;
  logic [TAG_W-1:0] oldest_tag;
  logic             evict;
  logic             row_clk;

  // Compare every way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_valid[w] = tag_row[32*w+31];
    assign way_dirty[w] = tag_row[32*w+30];
    assign way_tag[w] = tag_row[32*w +: TAG_W];
    assign match[w] = way_valid[w] && way_tag[w] == s1_line[BANK_LINE_W-1:SET_W];
    assign oldest[w] = s1_oldest == 3'(w);
  end

  assign any_match = |match;
  assign any_invalid = !(&way_valid);

  // Find the lowest invalid way
  always_comb begin
    first_invalid = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w]) begin
        first_invalid = '0;
        first_invalid[w] = 1'b1;
      end
    end
  end

  // Encode the way choices
  always_comb begin
    match_way = '0;
    invalid_way = '0;
    oldest_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      match_way |= match[w] ? 3'(w) : 3'd0;
      invalid_way |= first_invalid[w] ? 3'(w) : 3'd0;
      oldest_tag |= oldest[w] ? way_tag[w] : '0;
    end
  end

  // Choose the way. A fill takes its own line, else the lowest invalid way, else
  // the oldest, and only the oldest can hold a line to evict.
  assign evict = s1_fill && !any_match && !any_invalid;
  assign way = (!s1_fill || any_match) ? match_way
             : any_invalid ? invalid_way : s1_oldest;

  // Read the hit, or for a fill the oldest way before the compare decides whether
  // it is evicted. This keeps the fill's read off the compare path.
  assign read_way = s1_fill ? s1_oldest[1:0] : match_way[1:0];
  assign data_read_en[0] = s1_valid && (s1_fill ? !s1_oldest[2] : |match[3:0]);
  assign data_read_en[1] = s1_valid && (s1_fill ? s1_oldest[2] : |match[7:4]);
  assign data_read_row = {s1_line[SET_W-1:0], read_way};

  // Capture the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_fill <= s1_fill;
      s2_entry <= s1_entry;
      s2_line <= s1_line;
      s2_index <= s1_index;
      s2_dirty <= s1_dirty;
      s2_pos <= s1_pos;
      s2_write <= s1_fill || any_match;
      s2_hit <= !s1_fill && any_match;
      s2_evict <= evict;
      s2_way <= way;
      s2_match_dirty <= |(match & way_dirty);
      s2_victim_dirty <= |(oldest & way_dirty);
      s2_victim_line <= {oldest_tag, s1_line[SET_W-1:0]};
      s2_ages <= set_ages;
    end
  end

  // Hold the row for its write three edges after the read
  slc_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    s2_row <= tag_row;
  end

endmodule
