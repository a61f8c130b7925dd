// Bank tag port scheduler
module slc_bank_scheduler
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_fill,
  input  logic [ENTRY_W-1:0]     in_entry,
  input  logic [BANK_LINE_W-1:0] in_line,
  input  logic [FILL_SLOTS-1:0]  in_match,

  input  logic                   head_valid,
  input  logic [ENTRY_W-1:0]     head_entry,
  input  logic [BANK_LINE_W-1:0] head_line,
  input  logic [FILL_SLOTS-1:0]  head_wait,
  output logic                   queue_push,
  output logic                   queue_pop,

  input  logic                   fill_ready,
  input  logic [FILL_W-1:0]      fill_index,
  input  logic [ENTRY_W-1:0]     fill_entry,
  input  logic [BANK_LINE_W-1:0] fill_line,
  input  logic                   fill_dirty,
  input  logic [AGE_W-1:0]       fill_pos,
  input  logic [2:0]             fill_oldest,
  output logic                   fill_issue,

  input  logic                   s2_write,
  input  logic [SET_W-1:0]       s2_set,
  input  logic                   tag_write_busy,

  output logic                   sweep_en,
  output logic [SET_W-1:0]       sweep_set,
  output logic                   read_en,
  output logic [SET_W-1:0]       read_set,

  output logic                   s1_valid,
  output logic                   s1_fill,
  output logic [ENTRY_W-1:0]     s1_entry,
  output logic [BANK_LINE_W-1:0] s1_line,
  output logic [FILL_W-1:0]      s1_index,
  output logic                   s1_dirty,
  output logic [AGE_W-1:0]       s1_pos,
  output logic [2:0]             s1_oldest,

  output logic                   cmd_credit
);

  logic                   sweep_active;
  logic                   prefer_fill;
  logic                   port_free;
  logic                   lookup_present;
  logic                   lookup_offered;
  logic [ENTRY_W-1:0]     lookup_entry;
  logic [BANK_LINE_W-1:0] lookup_line;
  logic                   lookup_waits;
  logic                   lookup_hazard;
  logic                   lookup_ok;
  logic                   fill_ok;
  logic                   choose_fill;
  logic                   go_lookup;
  logic                   go_fill;

  // Sweep every tag row to invalid after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_en = sweep_active;

  // Find a free read edge. Reads are two edges apart at least, and no read lands
  // on a tag write.
  assign port_free = !sweep_active && !s1_valid && !tag_write_busy;

  // Pick the lookup candidate, bypassing the empty queue
  assign lookup_present = head_valid || (in_valid && !in_fill);
  assign lookup_entry = head_valid ? head_entry : in_entry;
  assign lookup_line = head_valid ? head_line : in_line;
  assign lookup_waits = head_valid ? |head_wait : |in_match;

  // Hold back an operation on the set whose tag write is pending
  assign lookup_hazard = s2_write && (head_valid ? s2_set == head_line[SET_W-1:0]
                                                 : s2_set == in_line[SET_W-1:0]);
  assign lookup_ok = port_free && lookup_present && !lookup_waits && !lookup_hazard;
  assign fill_ok = port_free && fill_ready && !(s2_write && s2_set == fill_line[SET_W-1:0]);

  // Alternate between fills and lookups. The choice uses registered state only,
  // so that it can steer the tag address early. A bypassing lookup that turns
  // out to wait for a fill costs one edge, and the queue head then shows it.
  assign lookup_offered = head_valid ? !(|head_wait) : in_valid && !in_fill;
  assign choose_fill = fill_ready && (prefer_fill || !lookup_offered);
  assign go_fill = choose_fill && fill_ok;
  assign go_lookup = !choose_fill && lookup_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_fill <= 1'b0;
    end else if (go_lookup) begin
      prefer_fill <= 1'b1;
    end else if (go_fill) begin
      prefer_fill <= 1'b0;
    end
  end

  // Move lookups through the queue
  assign queue_pop = go_lookup && head_valid;
  assign queue_push = in_valid && !in_fill && !(go_lookup && !head_valid);
  assign fill_issue = go_fill;

  // Read the tag row
  assign read_en = go_lookup || go_fill;
  assign read_set = choose_fill ? fill_line[SET_W-1:0] : lookup_line[SET_W-1:0];

  // Capture the candidate, valid when it was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      cmd_credit <= 1'b0;
    end else begin
      s1_valid <= read_en;
      cmd_credit <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    s1_fill <= choose_fill;
    s1_entry <= choose_fill ? fill_entry : lookup_entry;
    s1_line <= choose_fill ? fill_line : lookup_line;
    s1_index <= fill_index;
    s1_dirty <= fill_dirty;
    s1_pos <= fill_pos;
    s1_oldest <= fill_oldest;
  end

endmodule
