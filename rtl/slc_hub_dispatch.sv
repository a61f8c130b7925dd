// Bank dispatch and fill data
module slc_hub_dispatch
  import slc_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int SLOTS = 7,
  parameter int VICTIM_BUFFERS = 4
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             port_rst_n,
  input  logic                                             scan_en,

  // Credits from the banks
  input  logic [BANKS-1:0]                                 bank_cmd_credit,
  input  logic [BANKS-1:0]                                 bank_fill_credit,

  // Tracker sources
  input  logic                                             pick_valid,
  input  logic [DEPTH-1:0]                                 pick_entry,
  input  logic                                             direct_valid,
  input  logic [DEPTH-1:0]                                 direct_entry,
  input  logic [1:0]                                       direct_bank,
  input  logic [$clog2(VICTIM_BUFFERS)-1:0]                direct_buffer,
  input  logic [DEPTH-1:0][LINE_W-1:0]                     entry_line,
  input  logic [DEPTH-1:0][ID_W-1:0]                       entry_id,
  input  logic [DEPTH-1:0]                                 entry_victim,
  input  logic [DEPTH-1:0]                                 entry_dirty,
  input  logic [DEPTH-1:0][AGE_W-1:0]                      entry_pos,
  input  logic [DEPTH-1:0][$clog2(VICTIM_BUFFERS)-1:0]     entry_buffer,
  output logic [DEPTH-1:0]                                 issued,
  output logic [BANKS-1:0]                                 lookup_ok,
  output logic [BANKS-1:0]                                 fill_ok,

  // Lookup allocated in this cycle
  input  logic                                             fast_request,
  input  logic [ENTRY_W-1:0]                               new_entry,
  input  logic [LINE_W-1:0]                                lookup_line,
  input  logic [ID_W-1:0]                                  lookup_id,
  output logic                                             fast_go,

  // Victim buffers
  input  logic [VICTIM_BUFFERS-1:0]                        buffer_full,
  input  logic [VICTIM_BUFFERS-1:0][1:0][BEAT_W-1:0]       buffer_data,
  output logic [VICTIM_BUFFERS-1:0]                        fill_release,
  output logic [DEPTH-1:0]                                 fill_retire,

  // Response slots
  input  logic [SLOTS-1:0]                                 slot_free,
  output logic [1:0]                                       alloc_valid,
  output logic [1:0][SLOTS-1:0]                            alloc_slot,
  output logic [1:0][ID_W-1:0]                             alloc_id,
  output logic [1:0][LINE_W-1:0]                           alloc_line,
  output logic [1:0][ENTRY_W-1:0]                          alloc_entry,

  // Fills sent, for the eviction buffers
  output logic                                             fill_issue,
  output logic [1:0]                                       fill_issue_bank,
  output logic [3:0]                                       fill_issue_slice,

  // Bank commands and fill beats
  output logic [BANKS-1:0]                                 bank_cmd_valid,
  output logic [BANKS-1:0]                                 bank_cmd_fill,
  output logic [BANKS-1:0][ENTRY_W-1:0]                    bank_cmd_tag,
  output logic [BANKS-1:0][BANK_LINE_W-1:0]                bank_cmd_line,
  output logic [BANKS-1:0]                                 bank_cmd_dirty,
  output logic [BANKS-1:0][AGE_W-1:0]                      bank_cmd_pos,
  output logic [BANKS-1:0]                                 bank_fill_valid,
  output logic [BANKS-1:0][BEAT_W-1:0]                     bank_fill_data
);

  localparam int BUFFER_W = $clog2(VICTIM_BUFFERS);
  localparam int SLOT_W = $clog2(SLOTS);
  localparam logic [ENTRY_W-1:0] FILL_TAG = ENTRY_W'(24);

  function automatic logic [ENTRY_W-1:0] encode_entry(input logic [DEPTH-1:0] value);
    encode_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (value[k]) begin
        encode_entry = encode_entry | ENTRY_W'(k);
      end
    end
  endfunction

  function automatic logic [SLOT_W-1:0] encode_slot(input logic [SLOTS-1:0] value);
    encode_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (value[s]) begin
        encode_slot = encode_slot | SLOT_W'(s);
      end
    end
  endfunction

  // Credits and resource flags
  logic [BANKS-1:0]            cmd_credit;
  logic [BANKS-1:0]            fill_credit;
  logic [BANKS-1:0][2:0]       cmd_count;
  logic [BANKS-1:0][2:0]       fill_count;
  logic [BANKS-1:0]            cmd_ok;
  logic [BANKS-1:0]            fill_room;
  logic                        queue_ok;
  logic [SLOTS-1:0]            slot_first;
  logic [SLOTS-1:0]            slot_second;
  logic                        slot_one;
  logic                        slot_two;

  // Issue from the tracker
  logic                        direct_go;
  logic                        pick_go;
  logic                        issue;
  logic [DEPTH-1:0]            issue_entry;
  logic [1:0]                  pick_bank;
  logic                        pick_victim;
  logic [1:0]                  issue_bank;
  logic                        issue_victim;
  logic                        issue_lookup;
  logic [LINE_W-1:0]           issue_line;
  logic [ID_W-1:0]             issue_id;
  logic                        issue_dirty;
  logic [AGE_W-1:0]            issue_pos;
  logic [BUFFER_W-1:0]         issue_buffer;
  logic [1:0]                  fast_bank;
  logic                        fast_claim;
  logic [SLOTS-1:0]            fast_slot;

  // Fill queue
  logic [1:0]                  queue_valid;
  logic [1:0][1:0]             queue_bank;
  logic [1:0][BUFFER_W-1:0]    queue_buffer;
  logic [1:0][ENTRY_W-1:0]     queue_entry;
  logic                        queue_push;
  logic                        queue_pop;
  logic                        fill_phase;

  // Register the credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= '0;
      fill_credit <= '0;
    end else begin
      cmd_credit <= bank_cmd_credit;
      fill_credit <= bank_fill_credit;
    end
  end

  // Flag the resources held in flops
  always_comb begin
    slot_first = '0;
    slot_second = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        slot_second = slot_first;
        slot_first = '0;
        slot_first[s] = 1'b1;
      end
    end
  end

  assign slot_one = |slot_free;
  assign slot_two = |slot_second;
  assign queue_ok = ~queue_valid[1];

  for (genvar b = 0; b < BANKS; b++) begin : g_flags
    assign cmd_ok[b] = cmd_count[b] != 3'd0;
    assign fill_room[b] = (fill_count[b] != 3'd0) | fill_credit[b];
    assign lookup_ok[b] = cmd_ok[b] & slot_one;
    assign fill_ok[b] = cmd_ok[b] & fill_room[b] & queue_ok;
  end

  // Issue one tracker entry
  // The picked entry goes first, so that an entry that lost the fast path or the
  // direct path is never passed again. A victim on the direct path also yields its
  // bank to a lookup that takes the fast path to that bank in this cycle, and waits
  // for the pick instead. A lookup that cannot take the fast path (an older entry of
  // its line, no response slot, or the picked entry in its bank) takes nothing from it.
  always_comb begin
    pick_bank = '0;
    pick_victim = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (pick_entry[k]) begin
        pick_bank = pick_bank | entry_line[k][5:4];
        pick_victim = pick_victim | entry_victim[k];
      end
    end
  end

  assign fast_bank = lookup_line[5:4];
  assign fast_claim = fast_request & cmd_ok[fast_bank] & ~(pick_go & (pick_bank == fast_bank))
                    & ((pick_go & ~pick_victim) ? slot_two : slot_one);
  assign pick_go = pick_valid & (pick_victim ? fill_ok[pick_bank] : lookup_ok[pick_bank]);
  assign direct_go = direct_valid & ~pick_go & fill_ok[direct_bank] & buffer_full[direct_buffer]
                   & ~(fast_claim & (fast_bank == direct_bank));
  assign issue = direct_go | pick_go;
  assign issue_entry = pick_go ? pick_entry : direct_entry;
  assign issue_bank = pick_go ? pick_bank : direct_bank;
  assign issue_victim = pick_go ? pick_victim : 1'b1;
  assign issue_lookup = issue & ~issue_victim;
  assign issued = issue ? issue_entry : '0;

  always_comb begin
    issue_line = '0;
    issue_id = '0;
    issue_dirty = 1'b0;
    issue_pos = '0;
    issue_buffer = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (issue_entry[k]) begin
        issue_line = issue_line | entry_line[k];
        issue_id = issue_id | entry_id[k];
        issue_dirty = issue_dirty | entry_dirty[k];
        issue_pos = issue_pos | entry_pos[k];
        issue_buffer = issue_buffer | entry_buffer[k];
      end
    end
  end

  // Send a lookup allocated in this cycle to another bank
  assign fast_go = fast_request & cmd_ok[fast_bank] & ~(issue & (issue_bank == fast_bank))
                 & (issue_lookup ? slot_two : slot_one);
  assign fast_slot = issue_lookup ? slot_second : slot_first;

  // Allocate response slots
  assign alloc_valid = {fast_go, issue_lookup};
  assign alloc_slot = {fast_slot, slot_first};
  assign alloc_id = {lookup_id, issue_id};
  assign alloc_line = {lookup_line, issue_line};
  assign alloc_entry = {new_entry, encode_entry(issue_entry)};

  // Tell the eviction buffers the slice of each fill
  assign fill_issue = issue & issue_victim;
  assign fill_issue_bank = issue_bank;
  assign fill_issue_slice = issue_line[3:0];

  // Load the command registers
  logic [BANKS-1:0] cmd_used;
  logic [BANKS-1:0] fill_used;

  for (genvar b = 0; b < BANKS; b++) begin : g_used
    assign cmd_used[b] = (issue & (issue_bank == 2'(b))) | (fast_go & (fast_bank == 2'(b)));
    assign fill_used[b] = issue & issue_victim & (issue_bank == 2'(b));
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      bank_cmd_valid <= '0;
    end else begin
      bank_cmd_valid <= cmd_used;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_cmd_fill <= '0;
      bank_cmd_tag <= '0;
      bank_cmd_dirty <= '0;
      bank_cmd_pos <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (issue & (issue_bank == 2'(b))) begin
          bank_cmd_fill[b] <= issue_victim;
          bank_cmd_dirty[b] <= issue_victim & issue_dirty;
          bank_cmd_pos[b] <= issue_victim ? issue_pos : '0;
          bank_cmd_tag[b] <= issue_victim ? FILL_TAG : ENTRY_W'(encode_slot(slot_first));
        end else if (fast_go & (fast_bank == 2'(b))) begin
          bank_cmd_fill[b] <= 1'b0;
          bank_cmd_dirty[b] <= 1'b0;
          bank_cmd_pos[b] <= '0;
          bank_cmd_tag[b] <= ENTRY_W'(encode_slot(fast_slot));
        end
      end
    end
  end

  // Load each bank's command line behind a gate
  for (genvar b = 0; b < BANKS; b++) begin : g_command
    logic                   command_clk;
    logic [BANK_LINE_W-1:0] line_q;

    slc_clock_gate u_gate (
      .clk        (clk),
      .enable     (cmd_used[b]),
      .test_enable(scan_en),
      .gated_clk  (command_clk)
    );

    always_ff @(posedge command_clk) begin
      line_q <= (issue & (issue_bank == 2'(b))) ? issue_line[LINE_W-1:6] : lookup_line[LINE_W-1:6];
    end

    assign bank_cmd_line[b] = line_q;
  end

  // Count the credits
  // Both counts are formed ahead of the dispatch decision, which then only selects
  // one, because the fast path decides late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        cmd_count[b] <= 3'(CMD_SLOTS);
        fill_count[b] <= 3'(FILL_SLOTS);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        cmd_count[b] <= cmd_used[b] ? cmd_count[b] + 3'(cmd_credit[b]) - 3'd1
                                    : cmd_count[b] + 3'(cmd_credit[b]);
        fill_count[b] <= fill_used[b] ? fill_count[b] + 3'(fill_credit[b]) - 3'd1
                                      : fill_count[b] + 3'(fill_credit[b]);
      end
    end
  end

  // Queue the fill beats in command order
  assign queue_push = issue & issue_victim;
  assign queue_pop = queue_valid[0] & fill_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      fill_phase <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] | queue_push;
        queue_valid[1] <= queue_valid[1] & queue_push;
      end else begin
        queue_valid[0] <= queue_valid[0] | queue_push;
        queue_valid[1] <= queue_valid[1] | (queue_valid[0] & queue_push);
      end
      if (queue_valid[0]) begin
        fill_phase <= ~fill_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop & queue_valid[1]) begin
      queue_bank[0] <= queue_bank[1];
      queue_buffer[0] <= queue_buffer[1];
      queue_entry[0] <= queue_entry[1];
    end else if (queue_push & (queue_pop | ~queue_valid[0])) begin
      queue_bank[0] <= issue_bank;
      queue_buffer[0] <= issue_buffer;
      queue_entry[0] <= encode_entry(issue_entry);
    end
    if (queue_push & (queue_pop ? queue_valid[1] : queue_valid[0])) begin
      queue_bank[1] <= issue_bank;
      queue_buffer[1] <= issue_buffer;
      queue_entry[1] <= encode_entry(issue_entry);
    end
  end

  // Send one fill beat per cycle
  logic [BEAT_W-1:0] fill_beat;

  always_comb begin
    fill_beat = '0;
    for (int j = 0; j < VICTIM_BUFFERS; j++) begin
      if ((queue_buffer[0] == BUFFER_W'(j)) & ~fill_phase) begin
        fill_beat = fill_beat | buffer_data[j][0];
      end
      if ((queue_buffer[0] == BUFFER_W'(j)) & fill_phase) begin
        fill_beat = fill_beat | buffer_data[j][1];
      end
    end
  end

  // Load one fill register for each bank edge
  // Banks 0 and 1 face the north edge and banks 2 and 3 the south edge. Each copy
  // loads only for fills to its own edge, so that synthesis keeps both.
  for (genvar e = 0; e < 2; e++) begin : g_fill
    logic              edge_clk;
    logic [BEAT_W-1:0] edge_q;

    slc_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_valid[0] & (queue_bank[0][1] == 1'(e))),
      .test_enable(scan_en),
      .gated_clk  (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      edge_q <= fill_beat;
    end

    assign bank_fill_data[2 * e] = edge_q;
    assign bank_fill_data[2 * e + 1] = edge_q;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      bank_fill_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_fill_valid[b] <= queue_valid[0] & (queue_bank[0] == 2'(b));
      end
    end
  end

  // Retire the victim as its second beat goes out
  for (genvar j = 0; j < VICTIM_BUFFERS; j++) begin : g_release
    assign fill_release[j] = queue_pop & (queue_buffer[0] == BUFFER_W'(j));
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_retire
    assign fill_retire[k] = queue_pop & (queue_entry[0] == ENTRY_W'(k));
  end

endmodule
