// Eviction buffers and writeback path
module slc_hub_evict
  import slc_pkg::*;
#(
  localparam int EVICT_PER_BANK = EVICT_SLOTS,
  localparam int EVICT_BUFFERS = BANKS * EVICT_PER_BANK
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,
  input  logic                                        scan_en,

  // Bank returns
  input  logic [BANKS-1:0]                            bank_ret_valid,
  input  logic [BANKS-1:0][1:0]                       bank_ret_kind,
  input  logic [BANKS-1:0][BEAT_W-1:0]                bank_ret_data,
  input  logic [BANKS-1:0]                            bank_ret_last,
  input  logic [BANKS-1:0]                            bank_ret_error,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]           bank_ret_line,

  // Fills sent to the banks
  input  logic                                        fill_issue,
  input  logic [1:0]                                  fill_issue_bank,
  input  logic [3:0]                                  fill_issue_slice,
  output logic [BANKS-1:0]                            evict_credit,

  // Evictions not yet written back
  output logic [EVICT_BUFFERS-1:0]                    evict_held,
  output logic [EVICT_BUFFERS-1:0][1:0]               evict_bank,
  output logic [EVICT_BUFFERS-1:0]                    evict_depart,

  // Writebacks to the writeback queue
  output logic                                        wb_valid,
  input  logic                                        wb_ready,
  output logic [HDR_W-1:0]                            wb_hdr,
  output logic [BEAT_W-1:0]                           wb_data,
  output logic                                        wb_last
);

  localparam int SLICE_W = $clog2(FILL_SLOTS);

  // Buffer state
  logic [EVICT_BUFFERS-1:0]                       busy;
  logic [EVICT_BUFFERS-1:0]                       last_in;
  logic [EVICT_BUFFERS-1:0]                       sent;
  logic [EVICT_BUFFERS-1:0][EVICT_BUFFERS-1:0]    ahead;
  logic [EVICT_BUFFERS-1:0][3:0]                  slice;
  logic [EVICT_BUFFERS-1:0][BANK_LINE_W-1:0]      evict_line;
  logic [EVICT_BUFFERS-1:0]                       poison;
  logic [EVICT_BUFFERS-1:0][1:0][BEAT_W-1:0]      evict_data;

  // Return decode
  logic [BANKS-1:0]                               evict_first;
  logic [BANKS-1:0]                               evict_last;
  logic [BANKS-1:0]                               fill_done;
  logic [EVICT_BUFFERS-1:0]                       capture_first;
  logic [EVICT_BUFFERS-1:0]                       capture_last;
  logic [EVICT_BUFFERS-1:0]                       first_free;
  logic [BANKS-1:0][3:0]                          answer_slice;

  // Writeback path
  logic                                           wb_load;
  logic                                           need_last;
  logic                                           last_ready;
  logic                                           start_line;
  logic                                           send_last;
  logic                                           waiting_last;
  logic [EVICT_BUFFERS-1:0]                       oldest;
  logic [EVICT_BUFFERS-1:0]                       wb_current;
  logic [BEAT_W-1:0]                              wb_beat;
  logic [HDR_W-1:0]                               oldest_hdr;

  // Decode returns per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_decode
    assign evict_first[b] = bank_ret_valid[b] & (bank_ret_kind[b] == RET_EVICT) & ~bank_ret_last[b];
    assign evict_last[b] = bank_ret_valid[b] & (bank_ret_kind[b] == RET_EVICT) & bank_ret_last[b];
    assign fill_done[b] = bank_ret_valid[b] & (bank_ret_kind[b] == RET_FILL_DONE);
  end

  // Keep the slice of each fill in flight
  // A bank answers its fills in command order, one answer each, so the slice of the
  // line that a fill evicts stands at the head of its bank's queue.
  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    logic [FILL_SLOTS-1:0][3:0] queue_slice;
    logic [SLICE_W-1:0]         push_ptr;
    logic [SLICE_W-1:0]         pop_ptr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_ptr <= '0;
        pop_ptr <= '0;
      end else begin
        if (fill_issue & (fill_issue_bank == 2'(b))) begin
          push_ptr <= push_ptr + 1'b1;
        end
        if (fill_done[b] | evict_first[b]) begin
          pop_ptr <= pop_ptr + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill_issue & (fill_issue_bank == 2'(b))) begin
        queue_slice[push_ptr] <= fill_issue_slice;
      end
    end

    assign answer_slice[b] = queue_slice[pop_ptr];
  end

  // Find the first free buffer of each bank
  // The bank sends a dirty eviction only while it holds one of its buffers, so the
  // first beat always finds one.
  always_comb begin
    first_free = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = EVICT_PER_BANK - 1; j >= 0; j--) begin
        if (!busy[b * EVICT_PER_BANK + j]) begin
          first_free[b * EVICT_PER_BANK +: EVICT_PER_BANK] = '0;
          first_free[b * EVICT_PER_BANK + j] = 1'b1;
        end
      end
    end
  end

  // Capture each buffer straight from its own bank
  for (genvar x = 0; x < EVICT_BUFFERS; x++) begin : g_buffer
    localparam int BANK = x / EVICT_PER_BANK;

    logic                   first_clk;
    logic                   last_clk;
    logic [BEAT_W-1:0]      first_q;
    logic [BEAT_W-1:0]      last_q;
    logic [BANK_LINE_W-1:0] line_q;
    logic                   poison_q;

    assign capture_first[x] = first_free[x] & evict_first[BANK];
    assign capture_last[x] = busy[x] & ~last_in[x] & evict_last[BANK];
    assign evict_bank[x] = 2'(BANK);

    slc_clock_gate u_first_gate (
      .clk        (clk),
      .enable     (capture_first[x]),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    slc_clock_gate u_last_gate (
      .clk        (clk),
      .enable     (capture_last[x]),
      .test_enable(scan_en),
      .gated_clk  (last_clk)
    );

    always_ff @(posedge first_clk) begin
      first_q <= bank_ret_data[BANK];
      line_q <= bank_ret_line[BANK];
      poison_q <= bank_ret_error[BANK];
    end

    always_ff @(posedge last_clk) begin
      last_q <= bank_ret_data[BANK];
    end

    assign evict_data[x] = {last_q, first_q};
    assign evict_line[x] = line_q;
    assign poison[x] = poison_q;

    always_ff @(posedge clk) begin
      if (capture_first[x]) begin
        slice[x] <= answer_slice[BANK];
      end
    end
  end

  // Track reservation, arrival and age
  // Each buffer keeps the set of buffers that arrived before it, so writebacks
  // leave in arrival order and every bank keeps its own eviction order. The set is
  // formed in the cycle after the first beat, from registered flags, to keep the
  // return ports off this logic. Buffers that arrive together are ordered by index.
  logic [EVICT_BUFFERS-1:0]                       arrived;
  logic [EVICT_BUFFERS-1:0][EVICT_BUFFERS-1:0]    ahead_now;

  for (genvar x = 0; x < EVICT_BUFFERS; x++) begin : g_ahead
    for (genvar y = 0; y < EVICT_BUFFERS; y++) begin : g_other
      if (y == x) begin : g_self
        assign ahead_now[x][y] = 1'b0;
      end else if (y < x) begin : g_lower
        assign ahead_now[x][y] = arrived[x] ? evict_held[y] : ahead[x][y];
      end else begin : g_higher
        assign ahead_now[x][y] = arrived[x] ? (evict_held[y] & ~arrived[y]) : ahead[x][y];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      evict_held <= '0;
      last_in <= '0;
      sent <= '0;
      arrived <= '0;
      ahead <= '0;
    end else begin
      arrived <= capture_first;
      for (int x = 0; x < EVICT_BUFFERS; x++) begin
        if (evict_depart[x]) begin
          busy[x] <= 1'b0;
          evict_held[x] <= 1'b0;
          last_in[x] <= 1'b0;
          sent[x] <= 1'b0;
        end else begin
          busy[x] <= busy[x] | capture_first[x];
          evict_held[x] <= evict_held[x] | capture_first[x];
          last_in[x] <= last_in[x] | capture_last[x];
          sent[x] <= sent[x] | (start_line & oldest[x]);
        end
        ahead[x] <= ahead_now[x] & ~evict_depart;
      end
    end
  end

  // Return a buffer to its bank as its line leaves
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      evict_credit <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        evict_credit[b] <= |evict_depart[b * EVICT_PER_BANK +: EVICT_PER_BANK];
      end
    end
  end

  // Find the oldest buffer not yet sent
  for (genvar x = 0; x < EVICT_BUFFERS; x++) begin : g_oldest
    assign oldest[x] = evict_held[x] & ~sent[x] & ~|(ahead_now[x] & ~sent);
  end

  assign wb_load = ~wb_valid | wb_ready;
  assign need_last = (wb_valid & ~wb_last) | waiting_last;
  assign last_ready = |(wb_current & last_in);
  assign start_line = wb_load & ~need_last & |oldest;
  assign send_last = wb_load & need_last & last_ready;

  always_comb begin
    wb_beat = '0;
    oldest_hdr = '0;
    for (int x = 0; x < EVICT_BUFFERS; x++) begin
      if (need_last & wb_current[x]) begin
        wb_beat = wb_beat | evict_data[x][1];
      end
      if (!need_last & oldest[x]) begin
        wb_beat = wb_beat | evict_data[x][0];
      end
      if (oldest[x]) begin
        oldest_hdr = oldest_hdr
                   | {poison[x] ? OP_MEM_WRITE_POISON : OP_MEM_WRITE, ID_W'(0), evict_line[x], evict_bank[x], slice[x]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      wb_valid <= 1'b0;
    end else if (wb_load) begin
      wb_valid <= send_last | start_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_last <= 1'b0;
      waiting_last <= 1'b0;
      wb_current <= '0;
    end else if (wb_load) begin
      if (send_last) begin
        wb_last <= 1'b1;
        waiting_last <= 1'b0;
      end else if (start_line) begin
        wb_last <= 1'b0;
        wb_current <= oldest;
      end else begin
        waiting_last <= need_last;
      end
    end
  end

  // Load the beat and the header behind gates
  logic beat_clk;
  logic header_clk;

  slc_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (send_last | start_line),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  slc_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (start_line),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge beat_clk) begin
    wb_data <= wb_beat;
  end

  always_ff @(posedge header_clk) begin
    wb_hdr <= oldest_hdr;
  end

  assign evict_depart = (wb_valid & wb_ready & wb_last) ? wb_current : '0;

endmodule
