// Slice hub
module slc_hub
  import slc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 13
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Scan
  input  logic                                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                            scan_out,

  // Lookups from the west station
  input  logic                                  req_valid,
  output logic                                  req_ready,
  input  logic [HDR_W-1:0]                      req_hdr,

  // Victim beats from the west station
  input  logic                                  vic_valid,
  output logic                                  vic_ready,
  input  logic [HDR_W-1:0]                      vic_hdr,
  input  logic [BEAT_W-1:0]                     vic_data,
  input  logic                                  vic_last,

  // Response beats to the west station
  output logic                                  rsp_valid,
  input  logic                                  rsp_ready,
  output logic [STATUS_W-1:0]                   rsp_status,
  output logic [BEAT_W-1:0]                     rsp_data,
  output logic                                  rsp_last,
  input  logic                                  rsp_taken,

  // Misses to the miss queue
  output logic                                  miss_valid,
  input  logic                                  miss_ready,
  output logic [HDR_W-1:0]                      miss_hdr,

  // Writeback beats to the writeback queue
  output logic                                  wb_valid,
  input  logic                                  wb_ready,
  output logic [HDR_W-1:0]                      wb_hdr,
  output logic [BEAT_W-1:0]                     wb_data,
  output logic                                  wb_last,

  // Configuration and counters
  input  logic [1:0]                            cfg_threshold,
  input  logic [11:0]                           cfg_insert_pos,
  input  logic [7:0]                            cfg_sample_n,
  output logic                                  train_dropped,
  output logic                                  train_done,
  output logic                                  ready,

  // Bank commands and fill beats
  output logic [BANKS-1:0]                      bank_cmd_valid,
  output logic [BANKS-1:0]                      bank_cmd_fill,
  output logic [BANKS-1:0][ENTRY_W-1:0]         bank_cmd_tag,
  output logic [BANKS-1:0][BANK_LINE_W-1:0]     bank_cmd_line,
  output logic [BANKS-1:0]                      bank_cmd_dirty,
  output logic [BANKS-1:0][AGE_W-1:0]           bank_cmd_pos,
  output logic [BANKS-1:0]                      bank_fill_valid,
  output logic [BANKS-1:0][BEAT_W-1:0]          bank_fill_data,

  // Eviction buffers given back to the banks
  output logic [BANKS-1:0]                      bank_evict_credit,

  // Bank credits and returns
  input  logic [BANKS-1:0]                      bank_cmd_credit,
  input  logic [BANKS-1:0]                      bank_fill_credit,
  input  logic [BANKS-1:0]                      bank_ret_valid,
  input  logic [BANKS-1:0][1:0]                 bank_ret_kind,
  input  logic [BANKS-1:0][ENTRY_W-1:0]         bank_ret_tag,
  input  logic [BANKS-1:0][BEAT_W-1:0]          bank_ret_data,
  input  logic [BANKS-1:0]                      bank_ret_last,
  input  logic [BANKS-1:0]                      bank_ret_dirty,
  input  logic [BANKS-1:0]                      bank_ret_error,
  input  logic [BANKS-1:0]                      bank_ret_corrected,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]     bank_ret_line,
  input  logic [BANKS-1:0]                      bank_ret_clean_drop
);

  // A lookup that misses holds its slot from dispatch until its header leaves for the
  // miss output (its register or the place behind it), seven cycles, and a hit
  // until its last beat loads into the response register, eight cycles; each slot is
  // offered again in the cycle that frees it. A lookup every cycle, half of them hits,
  // holds 7.5 slots, so eight keep lookups at one a cycle on the fast path.
  localparam int SLOTS = 8;

  // Four victim buffers cover a clean victim from its first beat to its last fill
  // beat (six edges) at one victim every two cycles, with one buffer of slack.
  localparam int VICTIM_BUFFERS = 4;

  // Each bank has its own eviction buffers, so a buffer captures straight from its
  // bank and the returns need no crossbar. The bank counts them itself and holds
  // one only for a fill that evicts a dirty line, from its tag read until the line
  // has left on wb_.
  localparam int EVICT_BUFFERS = BANKS * EVICT_SLOTS;

  // Intake to tracker
  logic                                          lookup_select;
  logic                                          victim_select;
  logic [LINE_W-1:0]                             lookup_line;
  logic [ID_W-1:0]                               lookup_id;
  logic [LINE_W-1:0]                             victim_line;
  logic                                          victim_dirty;
  logic [$clog2(VICTIM_BUFFERS)-1:0]             victim_buffer;
  logic                                          lookup_room;
  logic                                          victim_room;
  logic [VICTIM_BUFFERS-1:0]                     buffer_full;
  logic [VICTIM_BUFFERS-1:0][1:0][BEAT_W-1:0]    buffer_data;
  logic [VICTIM_BUFFERS-1:0]                     reject_release;
  logic [VICTIM_BUFFERS-1:0]                     fill_release;

  // Tracker to reuse table
  logic                                          admission_read;
  logic [ENTRY_W-1:0]                            new_entry;
  logic                                          decision_valid;
  logic [ENTRY_W-1:0]                            decision_entry;
  logic                                          decision_admit;
  logic [AGE_W-1:0]                              decision_pos;
  logic                                          sweep_done;

  // Tracker to dispatch
  logic                                          fast_request;
  logic                                          fast_go;
  logic [BANKS-1:0]                              lookup_ok;
  logic [BANKS-1:0]                              fill_ok;
  logic                                          pick_valid;
  logic [TRACKER_DEPTH-1:0]                      pick_entry;
  logic                                          direct_valid;
  logic [TRACKER_DEPTH-1:0]                      direct_entry;
  logic [1:0]                                    direct_bank;
  logic [$clog2(VICTIM_BUFFERS)-1:0]             direct_buffer;
  logic [TRACKER_DEPTH-1:0]                      issued;
  logic [TRACKER_DEPTH-1:0][LINE_W-1:0]          entry_line;
  logic [TRACKER_DEPTH-1:0][ID_W-1:0]            entry_id;
  logic [TRACKER_DEPTH-1:0]                      entry_victim;
  logic [TRACKER_DEPTH-1:0]                      entry_dirty;
  logic [TRACKER_DEPTH-1:0][AGE_W-1:0]           entry_pos;
  logic [TRACKER_DEPTH-1:0][$clog2(VICTIM_BUFFERS)-1:0] entry_buffer;

  // Retirement
  logic [TRACKER_DEPTH-1:0]                      fill_retire;
  logic [TRACKER_DEPTH-1:0]                      taken_retire;
  logic [TRACKER_DEPTH-1:0]                      miss_retire;

  // Dispatch to slots and eviction buffers
  logic [SLOTS-1:0]                              slot_free;
  logic [1:0]                                    alloc_valid;
  logic [1:0][SLOTS-1:0]                         alloc_slot;
  logic [1:0][ID_W-1:0]                          alloc_id;
  logic [1:0][LINE_W-1:0]                        alloc_line;
  logic [1:0][ENTRY_W-1:0]                       alloc_entry;
  logic                                          fill_issue;
  logic [1:0]                                    fill_issue_bank;
  logic [3:0]                                    fill_issue_slice;
  logic [EVICT_BUFFERS-1:0]                      evict_held;
  logic [EVICT_BUFFERS-1:0][1:0]                 evict_bank;
  logic [EVICT_BUFFERS-1:0]                      evict_depart;

  // Training
  logic [BANKS-1:0]                              update_valid;
  logic [BANKS-1:0]                              update_increment;
  logic [BANKS-1:0][11:0]                        update_index;

  // Resets
  logic                                          state_rst_n;
  logic                                          port_rst_n;

  // Tie off the scan chains until insertion
  assign scan_out = 4'b0;

  // Register the reset for the hub state
  // The pin arrives too late in the cycle to reach every reset flop, so the state
  // leaves reset one edge after the rest of the slice. The valid, ready and pulse
  // flops of the ports also take the pin, to hold the ports idle from the first edge.
  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
  end

  assign port_rst_n = rst_n & state_rst_n;

  slc_hub_intake #(
    .VICTIM_BUFFERS(VICTIM_BUFFERS)
  ) u_intake (
    .clk           (clk),
    .rst_n         (state_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .sweep_done    (sweep_done),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_hdr       (req_hdr),
    .vic_valid     (vic_valid),
    .vic_ready     (vic_ready),
    .vic_hdr       (vic_hdr),
    .vic_data      (vic_data),
    .vic_last      (vic_last),
    .lookup_room   (lookup_room),
    .victim_room   (victim_room),
    .lookup_select (lookup_select),
    .victim_select (victim_select),
    .lookup_line   (lookup_line),
    .lookup_id     (lookup_id),
    .victim_line   (victim_line),
    .victim_dirty  (victim_dirty),
    .victim_buffer (victim_buffer),
    .buffer_release(reject_release | fill_release),
    .buffer_full   (buffer_full),
    .buffer_data   (buffer_data)
  );

  slc_hub_tracker #(
    .DEPTH         (TRACKER_DEPTH),
    .VICTIM_BUFFERS(VICTIM_BUFFERS)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (state_rst_n),
    .scan_en       (scan_en),
    .lookup_select (lookup_select),
    .victim_select (victim_select),
    .lookup_line   (lookup_line),
    .lookup_id     (lookup_id),
    .victim_line   (victim_line),
    .victim_dirty  (victim_dirty),
    .victim_buffer (victim_buffer),
    .lookup_room   (lookup_room),
    .victim_room   (victim_room),
    .buffer_full   (buffer_full),
    .reject_release(reject_release),
    .admission_read(admission_read),
    .new_entry     (new_entry),
    .decision_valid(decision_valid),
    .decision_entry(decision_entry),
    .decision_admit(decision_admit),
    .decision_pos  (decision_pos),
    .fast_request  (fast_request),
    .fast_go       (fast_go),
    .lookup_ok     (lookup_ok),
    .fill_ok       (fill_ok),
    .pick_valid    (pick_valid),
    .pick_entry    (pick_entry),
    .direct_valid  (direct_valid),
    .direct_entry  (direct_entry),
    .direct_bank   (direct_bank),
    .direct_buffer (direct_buffer),
    .issued        (issued),
    .entry_line    (entry_line),
    .entry_id      (entry_id),
    .entry_victim  (entry_victim),
    .entry_dirty   (entry_dirty),
    .entry_pos     (entry_pos),
    .entry_buffer  (entry_buffer),
    .fill_retire   (fill_retire),
    .taken_retire  (taken_retire),
    .miss_retire   (miss_retire)
  );

  slc_hub_reuse u_reuse (
    .clk             (clk),
    .rst_n           (state_rst_n),
    .port_rst_n      (port_rst_n),
    .cfg_threshold   (cfg_threshold),
    .cfg_insert_pos  (cfg_insert_pos),
    .cfg_sample_n    (cfg_sample_n),
    .admission_read  (admission_read),
    .admission_index (victim_line[23:12]),
    .admission_entry (new_entry),
    .decision_valid  (decision_valid),
    .decision_entry  (decision_entry),
    .decision_admit  (decision_admit),
    .decision_pos    (decision_pos),
    .update_valid    (update_valid),
    .update_increment(update_increment),
    .update_index    (update_index),
    .train_dropped   (train_dropped),
    .train_done      (train_done),
    .sweep_done      (sweep_done)
  );

  assign ready = sweep_done;

  slc_hub_dispatch #(
    .DEPTH         (TRACKER_DEPTH),
    .SLOTS         (SLOTS),
    .VICTIM_BUFFERS(VICTIM_BUFFERS)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (state_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .bank_cmd_credit (bank_cmd_credit),
    .bank_fill_credit(bank_fill_credit),
    .pick_valid      (pick_valid),
    .pick_entry      (pick_entry),
    .direct_valid    (direct_valid),
    .direct_entry    (direct_entry),
    .direct_bank     (direct_bank),
    .direct_buffer   (direct_buffer),
    .entry_line      (entry_line),
    .entry_id        (entry_id),
    .entry_victim    (entry_victim),
    .entry_dirty     (entry_dirty),
    .entry_pos       (entry_pos),
    .entry_buffer    (entry_buffer),
    .issued          (issued),
    .lookup_ok       (lookup_ok),
    .fill_ok         (fill_ok),
    .fast_request    (fast_request),
    .new_entry       (new_entry),
    .lookup_line     (lookup_line),
    .lookup_id       (lookup_id),
    .fast_go         (fast_go),
    .buffer_full     (buffer_full),
    .buffer_data     (buffer_data),
    .fill_release    (fill_release),
    .fill_retire     (fill_retire),
    .slot_free       (slot_free),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_id        (alloc_id),
    .alloc_line      (alloc_line),
    .alloc_entry     (alloc_entry),
    .fill_issue    (fill_issue),
    .fill_issue_bank(fill_issue_bank),
    .fill_issue_slice(fill_issue_slice),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd_fill   (bank_cmd_fill),
    .bank_cmd_tag    (bank_cmd_tag),
    .bank_cmd_line   (bank_cmd_line),
    .bank_cmd_dirty  (bank_cmd_dirty),
    .bank_cmd_pos    (bank_cmd_pos),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_data  (bank_fill_data)
  );

  slc_hub_response #(
    .DEPTH        (TRACKER_DEPTH),
    .SLOTS        (SLOTS),
    .EVICT_BUFFERS(EVICT_BUFFERS)
  ) u_response (
    .clk                (clk),
    .rst_n              (state_rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .bank_ret_valid     (bank_ret_valid),
    .bank_ret_kind      (bank_ret_kind),
    .bank_ret_tag       (bank_ret_tag),
    .bank_ret_data      (bank_ret_data),
    .bank_ret_last      (bank_ret_last),
    .bank_ret_dirty     (bank_ret_dirty),
    .bank_ret_error     (bank_ret_error),
    .bank_ret_corrected (bank_ret_corrected),
    .bank_ret_line      (bank_ret_line),
    .bank_ret_clean_drop(bank_ret_clean_drop),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_id           (alloc_id),
    .alloc_line         (alloc_line),
    .alloc_entry        (alloc_entry),
    .slot_free          (slot_free),
    .evict_held         (evict_held),
    .evict_bank         (evict_bank),
    .evict_depart       (evict_depart),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_status         (rsp_status),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .rsp_taken          (rsp_taken),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_hdr           (miss_hdr),
    .taken_retire       (taken_retire),
    .miss_retire        (miss_retire),
    .update_valid       (update_valid),
    .update_increment   (update_increment),
    .update_index       (update_index)
  );

  slc_hub_evict u_evict (
    .clk           (clk),
    .rst_n         (state_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .bank_ret_valid(bank_ret_valid),
    .bank_ret_kind (bank_ret_kind),
    .bank_ret_data (bank_ret_data),
    .bank_ret_last (bank_ret_last),
    .bank_ret_error(bank_ret_error),
    .bank_ret_line (bank_ret_line),
    .fill_issue    (fill_issue),
    .fill_issue_bank(fill_issue_bank),
    .fill_issue_slice(fill_issue_slice),
    .evict_credit  (bank_evict_credit),
    .evict_held    (evict_held),
    .evict_bank    (evict_bank),
    .evict_depart  (evict_depart),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_hdr        (wb_hdr),
    .wb_data       (wb_data),
    .wb_last       (wb_last)
  );

endmodule
