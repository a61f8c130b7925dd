// Bank fill buffer
module slc_bank_fill_buffer
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   alloc,
  input  logic [ENTRY_W-1:0]     alloc_entry,
  input  logic [BANK_LINE_W-1:0] alloc_line,
  input  logic                   alloc_dirty,
  input  logic [AGE_W-1:0]       alloc_pos,

  input  logic                   fill_valid,
  input  logic [BEAT_W-1:0]      fill_data,

  output logic                   head_ready,
  output logic [FILL_W-1:0]      head_index,
  output logic [ENTRY_W-1:0]     head_entry,
  output logic [BANK_LINE_W-1:0] head_line,
  output logic                   head_dirty,
  output logic [AGE_W-1:0]       head_pos,
  input  logic                   issue,

  input  logic [BANK_LINE_W-1:0] lookup_line,
  output logic [FILL_SLOTS-1:0]  lookup_match,

  input  logic                   line_written,
  output logic [2*BEAT_W-1:0]    write_line,
  output logic [2*BEAT_W/8-1:0]  write_check,

  input  logic [FILL_SLOTS-1:0]  fill_done,
  output logic                   fill_credit
);

  localparam int BEAT_WORDS = BEAT_W / 64;

  logic                   beat_valid;
  logic [BEAT_W-1:0]      beat_data;
  logic [BEAT_W/8-1:0]    beat_check;
  logic                   beat_clk;
  logic [FILL_W-1:0]      alloc_ptr;
  logic [FILL_W-1:0]      issue_ptr;
  logic [FILL_W-1:0]      beat_slot_ptr;
  logic                   beat_half_ptr;
  logic [FILL_W-1:0]      write_ptr;
  logic [FILL_SLOTS-1:0]  present;
  logic [FILL_SLOTS-1:0]  issued;
  logic [1:0]             beat_in [FILL_SLOTS];
  logic [ENTRY_W-1:0]     slot_entry [FILL_SLOTS];
  logic [BANK_LINE_W-1:0] slot_line [FILL_SLOTS];
  logic                   slot_dirty [FILL_SLOTS];
  logic [AGE_W-1:0]       slot_pos [FILL_SLOTS];
  logic [BEAT_W-1:0]      slot_data [FILL_SLOTS][2];
  logic [BEAT_W/8-1:0]    slot_check [FILL_SLOTS][2];

  // Register the beat at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  slc_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
  end

  // Encode the beat on its way into the buffer
  for (genvar word = 0; word < BEAT_WORDS; word++) begin : g_encode
    slc_bank_secded_encode u_encode (
      .data (beat_data[64*word +: 64]),
      .check(beat_check[8*word +: 8])
    );
  end

  // Advance allocation, beat, issue and write pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      issue_ptr <= '0;
      beat_slot_ptr <= '0;
      beat_half_ptr <= 1'b0;
      write_ptr <= '0;
    end else begin
      if (alloc) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (issue) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
      if (beat_valid) begin
        beat_half_ptr <= !beat_half_ptr;
        beat_slot_ptr <= beat_slot_ptr + FILL_W'(beat_half_ptr);
      end
      if (line_written) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_slot
    logic                   load;
    logic                   command_clk;
    logic [ENTRY_W-1:0]     entry;
    logic [BANK_LINE_W-1:0] line;
    logic                   dirty;
    logic [AGE_W-1:0]       pos;

    assign load = alloc && alloc_ptr == FILL_W'(slot);

    // Track the entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present[slot] <= 1'b0;
        issued[slot] <= 1'b0;
        beat_in[slot] <= '0;
      end else if (fill_done[slot]) begin
        present[slot] <= 1'b0;
        issued[slot] <= 1'b0;
        beat_in[slot] <= '0;
      end else begin
        if (load) begin
          present[slot] <= 1'b1;
        end
        if (issue && issue_ptr == FILL_W'(slot)) begin
          issued[slot] <= 1'b1;
        end
        if (beat_valid && beat_slot_ptr == FILL_W'(slot)) begin
          beat_in[slot][beat_half_ptr] <= 1'b1;
        end
      end
    end

    // Store the command
    slc_clock_gate u_command_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (command_clk)
    );

    always_ff @(posedge command_clk) begin
      entry <= alloc_entry;
      line <= alloc_line;
      dirty <= alloc_dirty;
      pos <= alloc_pos;
    end

    assign slot_entry[slot] = entry;
    assign slot_line[slot] = line;
    assign slot_dirty[slot] = dirty;
    assign slot_pos[slot] = pos;

    // Store the beats with their check bits
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                slot_clk;
      logic [BEAT_W-1:0]   data;
      logic [BEAT_W/8-1:0] check;

      slc_clock_gate u_gate (
        .clk        (clk),
        .enable     (beat_valid && beat_slot_ptr == FILL_W'(slot) && beat_half_ptr == 1'(half)),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= beat_data;
        check <= beat_check;
      end

      assign slot_data[slot][half] = data;
      assign slot_check[slot][half] = check;
    end

    // Match a lookup against a fill whose tag row is not yet written
    assign lookup_match[slot] = present[slot] && line == lookup_line;
  end

  // Offer the oldest fill once both beats are in
  assign head_ready = present[issue_ptr] && !issued[issue_ptr] && &beat_in[issue_ptr];
  assign head_index = issue_ptr;
  assign head_entry = slot_entry[issue_ptr];
  assign head_line = slot_line[issue_ptr];
  assign head_dirty = slot_dirty[issue_ptr];
  assign head_pos = slot_pos[issue_ptr];

  // Read the oldest line not yet written
  assign write_line = {slot_data[write_ptr][1], slot_data[write_ptr][0]};
  assign write_check = {slot_check[write_ptr][1], slot_check[write_ptr][0]};

  // Return the credit with the tag write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= |fill_done;
    end
  end

endmodule
