// Response slots and miss path
module slc_hub_response
  import slc_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int SLOTS = 7,
  parameter int EVICT_BUFFERS = 12
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,
  input  logic                                        scan_en,

  // Bank returns
  input  logic [BANKS-1:0]                            bank_ret_valid,
  input  logic [BANKS-1:0][1:0]                       bank_ret_kind,
  input  logic [BANKS-1:0][ENTRY_W-1:0]               bank_ret_tag,
  input  logic [BANKS-1:0][BEAT_W-1:0]                bank_ret_data,
  input  logic [BANKS-1:0]                            bank_ret_last,
  input  logic [BANKS-1:0]                            bank_ret_dirty,
  input  logic [BANKS-1:0]                            bank_ret_error,
  input  logic [BANKS-1:0]                            bank_ret_corrected,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]           bank_ret_line,
  input  logic [BANKS-1:0]                            bank_ret_clean_drop,

  // Slot allocation, port 0 from the tracker and port 1 from the fast path
  input  logic [1:0]                                  alloc_valid,
  input  logic [1:0][SLOTS-1:0]                       alloc_slot,
  input  logic [1:0][ID_W-1:0]                        alloc_id,
  input  logic [1:0][LINE_W-1:0]                      alloc_line,
  input  logic [1:0][ENTRY_W-1:0]                     alloc_entry,
  output logic [SLOTS-1:0]                            slot_free,

  // Evictions not yet written back
  input  logic [EVICT_BUFFERS-1:0]                    evict_held,
  input  logic [EVICT_BUFFERS-1:0][1:0]               evict_bank,
  input  logic [EVICT_BUFFERS-1:0]                    evict_depart,

  // Responses to the west station
  output logic                                        rsp_valid,
  input  logic                                        rsp_ready,
  output logic [STATUS_W-1:0]                         rsp_status,
  output logic [BEAT_W-1:0]                           rsp_data,
  output logic                                        rsp_last,
  input  logic                                        rsp_taken,

  // Misses to the miss queue
  output logic                                        miss_valid,
  input  logic                                        miss_ready,
  output logic [HDR_W-1:0]                            miss_hdr,

  // Retirements and training updates
  output logic [DEPTH-1:0]                            taken_retire,
  output logic [DEPTH-1:0]                            miss_retire,
  output logic [BANKS-1:0]                            update_valid,
  output logic [BANKS-1:0]                            update_increment,
  output logic [BANKS-1:0][11:0]                      update_index
);

  localparam int SLOT_W = $clog2(SLOTS);

  // Slot state
  logic [SLOTS-1:0]                        busy;
  logic [SLOTS-1:0]                        first_in;
  logic [SLOTS-1:0]                        last_in;
  logic [SLOTS-1:0]                        missed;
  logic [SLOTS-1:0]                        response_sent;
  logic [SLOTS-1:0]                        miss_sent;
  logic [SLOTS-1:0][EVICT_BUFFERS-1:0]     evict_wait;

  // Slot header, written at dispatch
  logic [SLOTS-1:0][ENTRY_W-1:0]           slot_entry;
  logic [SLOTS-1:0][BANKS-1:0]             slot_bank;
  logic [SLOTS-1:0][ID_W-1:0]              slot_id;
  logic [SLOTS-1:0][LINE_W-1:0]            slot_line;

  // Slot line and status, written by the bank
  logic [SLOTS-1:0][2:0]                   slot_status;
  logic [SLOTS-1:0][1:0][BEAT_W-1:0]       slot_data;

  // Registered return controls
  logic [BANKS-1:0]                        return_valid;
  logic [BANKS-1:0][1:0]                   return_kind;
  logic [BANKS-1:0][SLOT_W-1:0]            return_slot;
  logic [BANKS-1:0]                        return_last;
  logic [BANKS-1:0]                        return_clean_drop;
  logic [BANKS-1:0][11:0]                  return_index;

  // Per-slot events
  logic [SLOTS-1:0]                        write_first;
  logic [SLOTS-1:0]                        write_last;
  logic [SLOTS-1:0]                        first_now;
  logic [SLOTS-1:0]                        last_now;
  logic [SLOTS-1:0]                        miss_now;
  logic [SLOTS-1:0]                        allocated;
  logic [SLOTS-1:0]                        response_done;
  logic [SLOTS-1:0]                        miss_done;

  // Register the return controls
  // Only the beat capture below works on the return ports themselves. Slot state
  // follows these registers, one cycle later, and the paths that pick the next
  // response or miss treat a return in them as already stored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= bank_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_ret_valid[b]) begin
        return_kind[b] <= bank_ret_kind[b];
        return_slot[b] <= bank_ret_tag[b][SLOT_W-1:0];
        return_last[b] <= bank_ret_last[b];
        return_clean_drop[b] <= bank_ret_clean_drop[b];
        return_index[b] <= bank_ret_line[b][17:6];
      end
    end
  end

  // Keep each slot's header, line and state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [BANKS-1:0]   capture_first;
    logic [BANKS-1:0]   capture_last;
    logic [BANKS-1:0]   stored_first;
    logic [BANKS-1:0]   stored_last;
    logic [BANKS-1:0]   stored_miss;
    logic               header_clk;
    logic               first_clk;
    logic               last_clk;
    logic               from_tracker;
    logic [LINE_W-1:0]  alloc_line_in;
    logic [BEAT_W-1:0]  write_data;
    logic [2:0]         write_status;
    logic [ENTRY_W-1:0] entry_q;
    logic [ID_W-1:0]    id_q;
    logic [LINE_W-1:0]  line_q;
    logic [BANKS-1:0]   bank_q;
    logic [2:0]         status_q;
    logic [BEAT_W-1:0]  first_q;
    logic [BEAT_W-1:0]  last_q;

    // Decode the beats for this slot at the return ports
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign capture_first[b] = bank_ret_valid[b] & (bank_ret_kind[b] == RET_HIT) & ~bank_ret_last[b]
                              & (bank_ret_tag[b] == ENTRY_W'(s));
      assign capture_last[b] = bank_ret_valid[b] & (bank_ret_kind[b] == RET_HIT) & bank_ret_last[b]
                             & (bank_ret_tag[b] == ENTRY_W'(s));
      assign stored_first[b] = return_valid[b] & (return_kind[b] == RET_HIT) & ~return_last[b]
                             & (return_slot[b] == SLOT_W'(s));
      assign stored_last[b] = return_valid[b] & (return_kind[b] == RET_HIT) & return_last[b]
                            & (return_slot[b] == SLOT_W'(s));
      assign stored_miss[b] = return_valid[b] & (return_kind[b] == RET_MISS) & (return_slot[b] == SLOT_W'(s));
    end

    assign write_first[s] = busy[s] & |(bank_q & capture_first);
    assign write_last[s] = busy[s] & |(bank_q & capture_last);
    assign first_now[s] = busy[s] & |(bank_q & stored_first);
    assign last_now[s] = busy[s] & |(bank_q & stored_last);
    assign miss_now[s] = busy[s] & |(bank_q & stored_miss);
    assign allocated[s] = (alloc_valid[0] & alloc_slot[0][s]) | (alloc_valid[1] & alloc_slot[1][s]);
    assign from_tracker = alloc_valid[0] & alloc_slot[0][s];
    assign alloc_line_in = from_tracker ? alloc_line[0] : alloc_line[1];

    // Select the slot's own bank, one-hot so the mux maps to and-or cells
    always_comb begin
      write_data = '0;
      write_status = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_q[b]) begin
          write_data = write_data | bank_ret_data[b];
          write_status = write_status | {bank_ret_corrected[b], bank_ret_error[b], bank_ret_dirty[b]};
        end
      end
    end

    slc_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (allocated[s]),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    slc_clock_gate u_first_gate (
      .clk        (clk),
      .enable     (write_first[s]),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    slc_clock_gate u_last_gate (
      .clk        (clk),
      .enable     (write_last[s]),
      .test_enable(scan_en),
      .gated_clk  (last_clk)
    );

    always_ff @(posedge header_clk) begin
      entry_q <= from_tracker ? alloc_entry[0] : alloc_entry[1];
      id_q <= from_tracker ? alloc_id[0] : alloc_id[1];
      line_q <= alloc_line_in;
      for (int b = 0; b < BANKS; b++) begin
        bank_q[b] <= alloc_line_in[5:4] == 2'(b);
      end
    end

    always_ff @(posedge first_clk) begin
      first_q <= write_data;
      status_q <= write_status;
    end

    always_ff @(posedge last_clk) begin
      last_q <= write_data;
    end

    assign slot_entry[s] = entry_q;
    assign slot_id[s] = id_q;
    assign slot_line[s] = line_q;
    assign slot_bank[s] = bank_q;
    assign slot_status[s] = status_q;
    assign slot_data[s] = {last_q, first_q};

    // Hold a miss while an older eviction from its bank is still in the hub
    always_ff @(posedge clk) begin
      for (int x = 0; x < EVICT_BUFFERS; x++) begin
        if (miss_now[s]) begin
          evict_wait[s][x] <= evict_held[x] & bank_q[evict_bank[x]] & ~evict_depart[x];
        end else begin
          evict_wait[s][x] <= evict_wait[s][x] & ~evict_depart[x];
        end
      end
    end
  end

  // Update slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      first_in <= '0;
      last_in <= '0;
      missed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s] | response_done[s] | miss_done[s]) begin
          busy[s] <= allocated[s];
          first_in[s] <= 1'b0;
          last_in[s] <= 1'b0;
          missed[s] <= 1'b0;
        end else begin
          first_in[s] <= first_in[s] | first_now[s];
          last_in[s] <= last_in[s] | last_now[s];
          missed[s] <= missed[s] | miss_now[s];
        end
      end
    end
  end

  // A slot is offered again in the cycle that frees it: when its last beat loads into
  // the response register, or its miss header leaves it for the miss output.
  assign slot_free = ~busy | response_done | miss_done;

  // Response path
  logic                 response_load;
  logic                 need_last;
  logic                 last_ready;
  logic                 start_line;
  logic                 send_last;
  logic                 waiting_last;
  logic [SLOTS-1:0]     response_request;
  logic [SLOTS-1:0]     response_grant;
  logic [SLOTS-1:0]     response_current;
  logic [ENTRY_W-1:0]   response_entry;
  logic [BEAT_W-1:0]    response_beat;
  logic [BANKS-1:0]     grant_bank;
  logic [ID_W-1:0]      grant_id;
  logic [2:0]           grant_status;
  logic [ENTRY_W-1:0]   grant_entry;

  assign response_load = ~rsp_valid | rsp_ready;
  assign need_last = (rsp_valid & ~rsp_last) | waiting_last;
  assign last_ready = |(response_current & (last_in | last_now));
  assign response_request = (first_in | first_now) & ~response_sent;
  assign start_line = response_load & ~need_last & |response_request;
  assign send_last = response_load & need_last & last_ready;

  slc_hub_arbiter #(
    .N(SLOTS)
  ) u_response_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(response_request),
    .advance(start_line),
    .grant  (response_grant)
  );

  // Select the beat and the status of the granted slot
  always_comb begin
    response_beat = '0;
    grant_bank = '0;
    grant_id = '0;
    grant_status = '0;
    grant_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (need_last & response_current[s]) begin
        response_beat = response_beat | slot_data[s][1];
      end
      if (!need_last & response_grant[s]) begin
        response_beat = response_beat | slot_data[s][0];
      end
      if (response_grant[s]) begin
        grant_bank = grant_bank | slot_bank[s];
        grant_id = grant_id | slot_id[s];
        grant_status = grant_status | slot_status[s];
        grant_entry = grant_entry | slot_entry[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rsp_valid <= 1'b0;
    end else if (response_load) begin
      rsp_valid <= send_last | start_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_last <= 1'b0;
      waiting_last <= 1'b0;
    end else if (response_load) begin
      if (send_last) begin
        rsp_last <= 1'b1;
        waiting_last <= 1'b0;
      end else if (start_line) begin
        rsp_last <= 1'b0;
      end else begin
        waiting_last <= need_last;
      end
    end
  end

  // Load the beat behind a gate
  logic response_clk;

  slc_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (send_last | start_line),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= response_beat;
  end

  logic status_clk;

  slc_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (start_line),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  // Keep the status and the line's slot and entry until the next line starts
  always_ff @(posedge status_clk) begin
    rsp_status <= {1'b0, grant_bank[3] | grant_bank[2], grant_bank[3] | grant_bank[1], grant_status, grant_id};
    response_current <= response_grant;
    response_entry <= grant_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_sent <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s]) begin
          response_sent[s] <= 1'b0;
        end else if (start_line & response_grant[s]) begin
          response_sent[s] <= 1'b1;
        end
      end
    end
  end

  // Free a slot once its last beat is in the output register
  assign response_done = send_last ? response_current : '0;

  // Miss path
  // A miss that has just arrived may leave at once when no eviction from its bank
  // is held. A departure in the same cycle is not counted, to keep wb_ready off
  // this path.
  logic                 miss_push;
  logic                 miss_pop;
  logic                 skid_valid;
  logic [HDR_W-1:0]     skid_hdr;
  logic [DEPTH-1:0]     push_entry;
  logic                 port_load;
  logic [SLOTS-1:0]     miss_request;
  logic [SLOTS-1:0]     miss_grant;
  logic [ID_W-1:0]      miss_id;
  logic [LINE_W-1:0]    miss_line;
  logic [ENTRY_W-1:0]   miss_slot_entry;

  assign miss_push = ~skid_valid & |miss_request;
  assign miss_pop = miss_valid & miss_ready;

  for (genvar s = 0; s < SLOTS; s++) begin : g_miss_request
    logic [EVICT_BUFFERS-1:0] same_bank;

    for (genvar x = 0; x < EVICT_BUFFERS; x++) begin : g_held
      assign same_bank[x] = evict_held[x] & slot_bank[s][evict_bank[x]];
    end

    assign miss_request[s] = ~miss_sent[s]
                           & ((missed[s] & ~|evict_wait[s]) | (miss_now[s] & ~|same_bank));
  end

  slc_hub_arbiter #(
    .N(SLOTS)
  ) u_miss_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(miss_request),
    .advance(miss_push),
    .grant  (miss_grant)
  );

  always_comb begin
    miss_id = '0;
    miss_line = '0;
    miss_slot_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (miss_grant[s]) begin
        miss_id = miss_id | slot_id[s];
        miss_line = miss_line | slot_line[s];
        miss_slot_entry = miss_slot_entry | slot_entry[s];
      end
    end
  end

  // Miss output: the port register and one place behind it
  // A header leaves its slot whenever the place behind the port register is empty,
  // whether or not the port register's header is taken at this edge, so that the
  // slot's release depends on flops alone and the slot is offered again in the same
  // cycle. Back to back misses pass straight into the port register.

  for (genvar k = 0; k < DEPTH; k++) begin : g_push_entry
    assign push_entry[k] = miss_slot_entry == ENTRY_W'(k);
  end

  assign port_load = ~miss_valid | miss_pop;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      miss_valid <= 1'b0;
    end else if (port_load) begin
      miss_valid <= skid_valid | miss_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      miss_sent <= '0;
    end else begin
      skid_valid <= port_load ? 1'b0 : (skid_valid | miss_push);
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s]) begin
          miss_sent[s] <= 1'b0;
        end else if (miss_push & miss_grant[s]) begin
          miss_sent[s] <= 1'b1;
        end
      end
    end
  end

  logic miss_clk;
  logic skid_clk;

  slc_clock_gate u_miss_gate (
    .clk        (clk),
    .enable     (port_load & (skid_valid | miss_push)),
    .test_enable(scan_en),
    .gated_clk  (miss_clk)
  );

  slc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (miss_push),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_hdr <= skid_valid ? skid_hdr : {OP_MEM_READ, miss_id, miss_line};
  end

  always_ff @(posedge skid_clk) begin
    skid_hdr <= {OP_MEM_READ, miss_id, miss_line};
  end

  // Free a slot once its miss header has left it
  assign miss_done = miss_push ? miss_grant : '0;

  // Retire hits in the order their lines reach the cluster
  // A hit retires only when the cluster takes its last beat, because a later lookup
  // of the line could otherwise miss and reach memory first. Four places cover the
  // two last beats that the three-beat west queue can hold and one more whose pulse
  // is still on its way back.
  localparam int WEST_LINES = 4;

  logic [1:0]                            west_write;
  logic [1:0]                            west_read;
  logic [WEST_LINES-1:0][ENTRY_W-1:0]    west_entry;
  logic [ENTRY_W-1:0]                    taken_entry;

  // Queue the entry of each line sent to the west station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_write <= '0;
      west_read <= '0;
    end else begin
      if (rsp_valid & rsp_ready & rsp_last) begin
        west_write <= west_write + 2'd1;
      end
      if (rsp_taken) begin
        west_read <= west_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid & rsp_ready & rsp_last) begin
      west_entry[west_write] <= response_entry;
    end
  end

  // Retire the oldest line on each taken pulse
  // The pulse comes from a flop in the west station and is used at the pin, so that a
  // hit gives its entry back one cycle after the cluster took its last beat.
  assign taken_entry = west_entry[west_read];

  for (genvar k = 0; k < DEPTH; k++) begin : g_taken
    assign taken_retire[k] = rsp_taken & (taken_entry == ENTRY_W'(k));
  end

  assign miss_retire = miss_push ? push_entry : '0;

  // Train on a hit and on a dropped clean line
  for (genvar b = 0; b < BANKS; b++) begin : g_update
    logic        hit_return;
    logic [11:0] hit_index;

    assign hit_return = return_valid[b] & (return_kind[b] == RET_HIT) & ~return_last[b];

    always_comb begin
      hit_index = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (return_slot[b] == SLOT_W'(s)) begin
          hit_index = slot_line[s][23:12];
        end
      end
    end

    assign update_valid[b] = hit_return
                           | (return_valid[b] & (return_kind[b] == RET_FILL_DONE) & return_clean_drop[b]);
    assign update_increment[b] = hit_return;
    assign update_index[b] = hit_return ? hit_index : return_index[b];
  end

endmodule
