// Hub tracker
module slc_hub_tracker
  import slc_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int VICTIM_BUFFERS = 4
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  // Intake candidates
  input  logic                                             lookup_select,
  input  logic                                             victim_select,
  input  logic [LINE_W-1:0]                                lookup_line,
  input  logic [ID_W-1:0]                                  lookup_id,
  input  logic [LINE_W-1:0]                                victim_line,
  input  logic                                             victim_dirty,
  input  logic [$clog2(VICTIM_BUFFERS)-1:0]                victim_buffer,
  output logic                                             lookup_room,
  output logic                                             victim_room,

  // Victim buffers
  input  logic [VICTIM_BUFFERS-1:0]                        buffer_full,
  output logic [VICTIM_BUFFERS-1:0]                        reject_release,

  // Admission
  output logic                                             admission_read,
  output logic [ENTRY_W-1:0]                               new_entry,
  input  logic                                             decision_valid,
  input  logic [ENTRY_W-1:0]                               decision_entry,
  input  logic                                             decision_admit,
  input  logic [AGE_W-1:0]                                 decision_pos,

  // Dispatch
  output logic                                             fast_request,
  input  logic                                             fast_go,
  input  logic [BANKS-1:0]                                 lookup_ok,
  input  logic [BANKS-1:0]                                 fill_ok,
  output logic                                             pick_valid,
  output logic [DEPTH-1:0]                                 pick_entry,
  output logic                                             direct_valid,
  output logic [DEPTH-1:0]                                 direct_entry,
  output logic [1:0]                                       direct_bank,
  output logic [$clog2(VICTIM_BUFFERS)-1:0]                direct_buffer,
  input  logic [DEPTH-1:0]                                 issued,
  output logic [DEPTH-1:0][LINE_W-1:0]                     entry_line,
  output logic [DEPTH-1:0][ID_W-1:0]                       entry_id,
  output logic [DEPTH-1:0]                                 entry_victim,
  output logic [DEPTH-1:0]                                 entry_dirty,
  output logic [DEPTH-1:0][AGE_W-1:0]                      entry_pos,
  output logic [DEPTH-1:0][$clog2(VICTIM_BUFFERS)-1:0]     entry_buffer,

  // Retire: a victim's second fill beat, a hit's taken pulse and a miss's header
  // leaving its response slot, each at most one entry an edge
  input  logic [DEPTH-1:0]                                 fill_retire,
  input  logic [DEPTH-1:0]                                 taken_retire,
  input  logic [DEPTH-1:0]                                 miss_retire
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int INDEX_W = $clog2(DEPTH);

  // Entry state
  logic [DEPTH-1:0]              live;
  logic [DEPTH-1:0]              tail;
  logic [DEPTH-1:0]              waiting;
  logic [DEPTH-1:0]              dispatched;
  logic [DEPTH-1:0]              decided;
  logic [DEPTH-1:0]              admitted;
  logic [DEPTH-1:0]              retired;
  logic [DEPTH-1:0][ENTRY_W-1:0] predecessor;

  // Candidate and allocation
  logic [LINE_W-1:0]             candidate_line;
  logic                          allocate;
  logic [DEPTH-1:0]              free_entry;
  logic [DEPTH-1:0]              allocated;
  logic [DEPTH-1:0]              same_line;
  logic [DEPTH-1:0]              match;
  logic                          has_predecessor;
  logic [ENTRY_W-1:0]            match_index;
  logic [DEPTH-1:0]              reject;
  logic [DEPTH-1:0]              retiring;
  logic [DEPTH-1:0]              decision_hit;
  logic [DEPTH-1:0]              ready;
  logic [DEPTH-1:0]              grant;
  logic [COUNT_W-1:0]            free_count;
  logic [COUNT_W-1:0]            early_count;
  logic [COUNT_W-1:0]            free_after;

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] value);
    lowest_one = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (value[k]) begin
        lowest_one = '0;
        lowest_one[k] = 1'b1;
      end
    end
  endfunction

  function automatic logic [ENTRY_W-1:0] encode(input logic [DEPTH-1:0] value);
    encode = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (value[k]) begin
        encode = encode | ENTRY_W'(k);
      end
    end
  endfunction

  // Select the candidate line on the shallower of the two selects
  assign candidate_line = lookup_select ? lookup_line : victim_line;
  assign allocate = lookup_select | victim_select;

  // Pick the lowest free entry
  assign free_entry = lowest_one(~live);
  assign allocated = allocate ? free_entry : '0;
  assign new_entry = encode(free_entry);

  // Compare against the tail of every live chain
  // Only the youngest live entry of a line keeps its tail bit, so at most one entry
  // matches and the new operation waits for that one alone.
  for (genvar k = 0; k < DEPTH; k++) begin : g_compare
    assign same_line[k] = entry_line[k][LINE_W-1:4] == candidate_line[LINE_W-1:4];
  end

  assign match = tail & same_line;
  assign has_predecessor = |match;
  assign match_index = encode(match);
  assign fast_request = lookup_select & ~has_predecessor;
  assign admission_read = victim_select & ~victim_dirty;

  // Retire victims that were not admitted
  for (genvar k = 0; k < DEPTH; k++) begin : g_reject
    assign reject[k] = live[k] & entry_victim[k] & decided[k] & ~admitted[k] & ~waiting[k]
                     & buffer_full[entry_buffer[k]];
  end

  always_comb begin
    reject_release = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (reject[k]) begin
        reject_release[entry_buffer[k]] = 1'b1;
      end
    end
  end

  assign retiring = fill_retire | taken_retire | miss_retire | reject;

  // Decode the admission decision
  for (genvar k = 0; k < DEPTH; k++) begin : g_decision
    assign decision_hit[k] = decision_valid & (decision_entry == ENTRY_W'(k));
  end

  // Find entries whose predecessor retired at the last edge
  logic [DEPTH-1:0] released;

  for (genvar k = 0; k < DEPTH; k++) begin : g_released
    assign released[k] = retired[predecessor[k][INDEX_W-1:0]];
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      tail <= '0;
      waiting <= '0;
      dispatched <= '0;
      decided <= '0;
      admitted <= '0;
      retired <= '0;
    end else begin
      retired <= retiring;
      for (int k = 0; k < DEPTH; k++) begin
        if (allocated[k]) begin
          live[k] <= 1'b1;
          tail[k] <= 1'b1;
          waiting[k] <= has_predecessor;
          dispatched[k] <= fast_go;
          decided[k] <= victim_select & victim_dirty;
          admitted[k] <= victim_select & victim_dirty;
        end else begin
          live[k] <= live[k] & ~retiring[k];
          tail[k] <= tail[k] & ~retiring[k] & ~(allocate & match[k]);
          waiting[k] <= waiting[k] & ~released[k];
          dispatched[k] <= dispatched[k] | issued[k];
          decided[k] <= decided[k] | decision_hit[k];
          admitted[k] <= admitted[k] | (decision_hit[k] & decision_admit);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (allocated[k]) begin
        predecessor[k] <= match_index;
        entry_pos[k] <= '0;
      end else if (decision_hit[k]) begin
        entry_pos[k] <= decision_pos;
      end
    end
  end

  // Store the payload behind a gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                               entry_clk;
    logic [LINE_W-1:0]                  line_q;
    logic [ID_W-1:0]                    id_q;
    logic                               victim_q;
    logic                               dirty_q;
    logic [$clog2(VICTIM_BUFFERS)-1:0]  buffer_q;

    slc_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocated[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= candidate_line;
      id_q <= lookup_id;
      victim_q <= victim_select;
      dirty_q <= victim_dirty;
      buffer_q <= victim_buffer;
    end

    assign entry_line[k] = line_q;
    assign entry_id[k] = id_q;
    assign entry_victim[k] = victim_q;
    assign entry_dirty[k] = dirty_q;
    assign entry_buffer[k] = buffer_q;
  end

  // Count free entries for the intake
  // free_count holds the free entries of this cycle, and the room flags those of the
  // next, with the allocation and the retirements at this edge. Each retire input
  // retires at most one live entry an edge, and no two retire the same entry.
  always_comb begin
    early_count = COUNT_W'(|fill_retire) + COUNT_W'(|taken_retire) + COUNT_W'(|miss_retire);
    for (int k = 0; k < DEPTH; k++) begin
      early_count = early_count + COUNT_W'(reject[k]);
    end
  end

  assign free_after = free_count + early_count - COUNT_W'(allocate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(DEPTH);
    end else begin
      free_count <= free_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_room <= 1'b0;
      victim_room <= 1'b0;
    end else begin
      // A lookup leaves at least one entry free, so that victims always find one
      lookup_room <= free_after >= COUNT_W'(2);
      victim_room <= free_after != '0;
    end
  end

  // Send admitted victims straight to dispatch
  logic direct_from_allocation;
  logic direct_from_decision;

  assign direct_from_allocation = victim_select & victim_dirty & ~has_predecessor;
  assign direct_from_decision = decision_valid & decision_admit & ~|(decision_hit & waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_valid <= 1'b0;
    end else begin
      direct_valid <= direct_from_allocation | direct_from_decision;
    end
  end

  logic [1:0]                  decision_bank;
  logic [$clog2(VICTIM_BUFFERS)-1:0] decision_buffer;

  always_comb begin
    decision_bank = '0;
    decision_buffer = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (decision_hit[k]) begin
        decision_bank = decision_bank | entry_line[k][5:4];
        decision_buffer = decision_buffer | entry_buffer[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (direct_from_decision) begin
      direct_entry <= decision_hit;
      direct_bank <= decision_bank;
      direct_buffer <= decision_buffer;
    end else begin
      direct_entry <= free_entry;
      direct_bank <= victim_line[5:4];
      direct_buffer <= victim_buffer;
    end
  end

  // Find entries ready for dispatch
  for (genvar k = 0; k < DEPTH; k++) begin : g_ready
    logic [1:0] bank;
    logic       held;

    assign bank = entry_line[k][5:4];
    assign held = (pick_valid & pick_entry[k]) | (direct_valid & direct_entry[k]);
    assign ready[k] = live[k] & ~dispatched[k] & ~waiting[k] & ~held
                    & (entry_victim[k] ? (admitted[k] & buffer_full[entry_buffer[k]] & fill_ok[bank])
                                       : lookup_ok[bank]);
  end

  // Pick one entry per cycle
  slc_hub_arbiter #(
    .N(DEPTH)
  ) u_pick (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(ready),
    .advance(|ready),
    .grant  (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
    end else begin
      pick_valid <= |ready;
      pick_entry <= grant;
    end
  end

endmodule
