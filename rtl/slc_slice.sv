// System cache slice
module slc_slice
  import slc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Cluster
  input  logic                cl_req_valid,
  output logic                cl_req_ready,
  input  logic [HDR_W-1:0]    cl_req_hdr,
  input  logic                cl_vic_valid,
  output logic                cl_vic_ready,
  input  logic [HDR_W-1:0]    cl_vic_hdr,
  input  logic [BEAT_W-1:0]   cl_vic_data,
  input  logic                cl_vic_last,
  output logic                cl_rsp_valid,
  input  logic                cl_rsp_ready,
  output logic [STATUS_W-1:0] cl_rsp_status,
  output logic [BEAT_W-1:0]   cl_rsp_data,
  output logic                cl_rsp_last,

  // Memory
  output logic                mem_miss_valid,
  input  logic                mem_miss_ready,
  output logic [HDR_W-1:0]    mem_miss_hdr,
  output logic                mem_wb_valid,
  input  logic                mem_wb_ready,
  output logic [HDR_W-1:0]    mem_wb_hdr,
  output logic [BEAT_W-1:0]   mem_wb_data,
  output logic                mem_wb_last,

  // Register ring
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [31:0]         ring_out_data,

  // Scan
  input  logic                scan_en,
  // Bits 21 and 20 reach the top's own chains only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]         scan_out
);

  // Resets
  logic core_rst_n;
  logic node_rst_n;

  // West station to hub
  logic                req_valid;
  logic                req_ready;
  logic [HDR_W-1:0]    req_hdr;
  logic                vic_valid;
  logic                vic_ready;
  logic [HDR_W-1:0]    vic_hdr;
  logic [BEAT_W-1:0]   vic_data;
  logic                vic_last;
  logic                rsp_valid;
  logic                rsp_ready;
  logic [STATUS_W-1:0] rsp_status;
  logic [BEAT_W-1:0]   rsp_data;
  logic                rsp_last;
  logic                rsp_taken;

  // Hub to memory queues
  logic                miss_valid;
  logic                miss_ready;
  logic [HDR_W-1:0]    miss_hdr;
  logic                wb_valid;
  logic                wb_ready;
  logic [HDR_W-1:0]    wb_hdr;
  logic [BEAT_W-1:0]   wb_data;
  logic                wb_last;
  logic [7:0]          wb_pending;
  logic [7:0][LINE_W-1:0] wb_pending_line;

  // Hub status
  logic                hub_ready;
  logic                train_dropped;
  logic                train_done;

  // Configuration
  logic [1:0]          cfg_threshold;
  logic [11:0]         cfg_insert_pos;
  logic [7:0]          cfg_sample_n;
  logic [1:0]          cfg_err_inject;
  logic                cfg_loaded;
  logic                cfg_write_request;
  logic                cfg_write_allowed;
  logic [1:0]          cfg_address;
  logic [11:0]         cfg_write_value;
  logic [19:0]         cfg_read_value;
  logic                cfg_busy;
  logic                core_ready;

  // Counters and snapshot
  logic [3:0]          ecc_corrected;
  logic [3:0]          ecc_uncorrected;
  logic [9:0][15:0]    counters;
  logic                snap_start;
  logic [3:0]          snap_index;
  logic                snap_idle;
  logic                snap_done;
  logic [19:0]         snap_value;

  // Hub to banks
  logic [BANKS-1:0]                   bank_cmd_valid;
  logic [BANKS-1:0]                   bank_cmd_fill;
  logic [BANKS-1:0][ENTRY_W-1:0]      bank_cmd_tag;
  logic [BANKS-1:0][BANK_LINE_W-1:0]  bank_cmd_line;
  logic [BANKS-1:0]                   bank_cmd_dirty;
  logic [BANKS-1:0][AGE_W-1:0]        bank_cmd_pos;
  logic [BANKS-1:0]                   bank_fill_valid;
  logic [BANKS-1:0][BEAT_W-1:0]       bank_fill_data;
  logic [BANKS-1:0]                   bank_cmd_credit;
  logic [BANKS-1:0]                   bank_fill_credit;
  logic [BANKS-1:0]                   bank_evict_credit;
  logic [BANKS-1:0]                   bank_ret_valid;
  logic [BANKS-1:0][1:0]              bank_ret_kind;
  logic [BANKS-1:0][ENTRY_W-1:0]      bank_ret_tag;
  logic [BANKS-1:0][BEAT_W-1:0]       bank_ret_data;
  logic [BANKS-1:0]                   bank_ret_last;
  logic [BANKS-1:0]                   bank_ret_dirty;
  logic [BANKS-1:0]                   bank_ret_error;
  logic [BANKS-1:0]                   bank_ret_corrected;
  logic [BANKS-1:0][BANK_LINE_W-1:0]  bank_ret_line;
  logic [BANKS-1:0]                   bank_ret_clean_drop;

  // Synchronize the resets
  slc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .sync_rst_n (core_rst_n)
  );

  slc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n (node_rst_n)
  );

  // Cluster station
  slc_slice_west u_west (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cl_req_valid (cl_req_valid),
    .cl_req_ready (cl_req_ready),
    .cl_req_hdr   (cl_req_hdr),
    .cl_vic_valid (cl_vic_valid),
    .cl_vic_ready (cl_vic_ready),
    .cl_vic_hdr   (cl_vic_hdr),
    .cl_vic_data  (cl_vic_data),
    .cl_vic_last  (cl_vic_last),
    .cl_rsp_valid (cl_rsp_valid),
    .cl_rsp_ready (cl_rsp_ready),
    .cl_rsp_status(cl_rsp_status),
    .cl_rsp_data  (cl_rsp_data),
    .cl_rsp_last  (cl_rsp_last),
    .hub_ready    (hub_ready),
    .cfg_loaded   (cfg_loaded),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_hdr      (req_hdr),
    .vic_valid    (vic_valid),
    .vic_ready    (vic_ready),
    .vic_hdr      (vic_hdr),
    .vic_data     (vic_data),
    .vic_last     (vic_last),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_status   (rsp_status),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .rsp_taken    (rsp_taken)
  );

  // Hub
  slc_hub u_hub (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_hdr            (req_hdr),
    .vic_valid          (vic_valid),
    .vic_ready          (vic_ready),
    .vic_hdr            (vic_hdr),
    .vic_data           (vic_data),
    .vic_last           (vic_last),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_status         (rsp_status),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .rsp_taken          (rsp_taken),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_hdr           (miss_hdr),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_hdr             (wb_hdr),
    .wb_data            (wb_data),
    .wb_last            (wb_last),
    .cfg_threshold      (cfg_threshold),
    .cfg_insert_pos     (cfg_insert_pos),
    .cfg_sample_n       (cfg_sample_n),
    .train_dropped      (train_dropped),
    .train_done         (train_done),
    .ready              (hub_ready),
    .bank_cmd_valid     (bank_cmd_valid),
    .bank_cmd_fill      (bank_cmd_fill),
    .bank_cmd_tag       (bank_cmd_tag),
    .bank_cmd_line      (bank_cmd_line),
    .bank_cmd_dirty     (bank_cmd_dirty),
    .bank_cmd_pos       (bank_cmd_pos),
    .bank_fill_valid    (bank_fill_valid),
    .bank_fill_data     (bank_fill_data),
    .bank_cmd_credit    (bank_cmd_credit),
    .bank_fill_credit   (bank_fill_credit),
    .bank_evict_credit  (bank_evict_credit),
    .bank_ret_valid     (bank_ret_valid),
    .bank_ret_kind      (bank_ret_kind),
    .bank_ret_tag       (bank_ret_tag),
    .bank_ret_data      (bank_ret_data),
    .bank_ret_last      (bank_ret_last),
    .bank_ret_dirty     (bank_ret_dirty),
    .bank_ret_error     (bank_ret_error),
    .bank_ret_corrected (bank_ret_corrected),
    .bank_ret_line      (bank_ret_line),
    .bank_ret_clean_drop(bank_ret_clean_drop)
  );

  // Banks, north to south
  slc_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cmd_valid      (bank_cmd_valid[0]),
    .cmd_fill       (bank_cmd_fill[0]),
    .cmd_tag        (bank_cmd_tag[0]),
    .cmd_line       (bank_cmd_line[0]),
    .cmd_dirty      (bank_cmd_dirty[0]),
    .cmd_pos        (bank_cmd_pos[0]),
    .fill_valid     (bank_fill_valid[0]),
    .fill_data      (bank_fill_data[0]),
    .err_inject     (cfg_err_inject),
    .evict_credit   (bank_evict_credit[0]),
    .cmd_credit     (bank_cmd_credit[0]),
    .fill_credit    (bank_fill_credit[0]),
    .ret_valid      (bank_ret_valid[0]),
    .ret_kind       (bank_ret_kind[0]),
    .ret_tag        (bank_ret_tag[0]),
    .ret_data       (bank_ret_data[0]),
    .ret_last       (bank_ret_last[0]),
    .ret_dirty      (bank_ret_dirty[0]),
    .ret_error      (bank_ret_error[0]),
    .ret_corrected  (bank_ret_corrected[0]),
    .ret_line       (bank_ret_line[0]),
    .ret_clean_drop (bank_ret_clean_drop[0]),
    .ecc_corrected  (ecc_corrected[0]),
    .ecc_uncorrected(ecc_uncorrected[0])
  );

  slc_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cmd_valid      (bank_cmd_valid[1]),
    .cmd_fill       (bank_cmd_fill[1]),
    .cmd_tag        (bank_cmd_tag[1]),
    .cmd_line       (bank_cmd_line[1]),
    .cmd_dirty      (bank_cmd_dirty[1]),
    .cmd_pos        (bank_cmd_pos[1]),
    .fill_valid     (bank_fill_valid[1]),
    .fill_data      (bank_fill_data[1]),
    .err_inject     (cfg_err_inject),
    .evict_credit   (bank_evict_credit[1]),
    .cmd_credit     (bank_cmd_credit[1]),
    .fill_credit    (bank_fill_credit[1]),
    .ret_valid      (bank_ret_valid[1]),
    .ret_kind       (bank_ret_kind[1]),
    .ret_tag        (bank_ret_tag[1]),
    .ret_data       (bank_ret_data[1]),
    .ret_last       (bank_ret_last[1]),
    .ret_dirty      (bank_ret_dirty[1]),
    .ret_error      (bank_ret_error[1]),
    .ret_corrected  (bank_ret_corrected[1]),
    .ret_line       (bank_ret_line[1]),
    .ret_clean_drop (bank_ret_clean_drop[1]),
    .ecc_corrected  (ecc_corrected[1]),
    .ecc_uncorrected(ecc_uncorrected[1])
  );

  slc_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cmd_valid      (bank_cmd_valid[2]),
    .cmd_fill       (bank_cmd_fill[2]),
    .cmd_tag        (bank_cmd_tag[2]),
    .cmd_line       (bank_cmd_line[2]),
    .cmd_dirty      (bank_cmd_dirty[2]),
    .cmd_pos        (bank_cmd_pos[2]),
    .fill_valid     (bank_fill_valid[2]),
    .fill_data      (bank_fill_data[2]),
    .err_inject     (cfg_err_inject),
    .evict_credit   (bank_evict_credit[2]),
    .cmd_credit     (bank_cmd_credit[2]),
    .fill_credit    (bank_fill_credit[2]),
    .ret_valid      (bank_ret_valid[2]),
    .ret_kind       (bank_ret_kind[2]),
    .ret_tag        (bank_ret_tag[2]),
    .ret_data       (bank_ret_data[2]),
    .ret_last       (bank_ret_last[2]),
    .ret_dirty      (bank_ret_dirty[2]),
    .ret_error      (bank_ret_error[2]),
    .ret_corrected  (bank_ret_corrected[2]),
    .ret_line       (bank_ret_line[2]),
    .ret_clean_drop (bank_ret_clean_drop[2]),
    .ecc_corrected  (ecc_corrected[2]),
    .ecc_uncorrected(ecc_uncorrected[2])
  );

  slc_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .cmd_valid      (bank_cmd_valid[3]),
    .cmd_fill       (bank_cmd_fill[3]),
    .cmd_tag        (bank_cmd_tag[3]),
    .cmd_line       (bank_cmd_line[3]),
    .cmd_dirty      (bank_cmd_dirty[3]),
    .cmd_pos        (bank_cmd_pos[3]),
    .fill_valid     (bank_fill_valid[3]),
    .fill_data      (bank_fill_data[3]),
    .err_inject     (cfg_err_inject),
    .evict_credit   (bank_evict_credit[3]),
    .cmd_credit     (bank_cmd_credit[3]),
    .fill_credit    (bank_fill_credit[3]),
    .ret_valid      (bank_ret_valid[3]),
    .ret_kind       (bank_ret_kind[3]),
    .ret_tag        (bank_ret_tag[3]),
    .ret_data       (bank_ret_data[3]),
    .ret_last       (bank_ret_last[3]),
    .ret_dirty      (bank_ret_dirty[3]),
    .ret_error      (bank_ret_error[3]),
    .ret_corrected  (bank_ret_corrected[3]),
    .ret_line       (bank_ret_line[3]),
    .ret_clean_drop (bank_ret_clean_drop[3]),
    .ecc_corrected  (ecc_corrected[3]),
    .ecc_uncorrected(ecc_uncorrected[3])
  );

  // Memory queues
  slc_slice_wb_queue u_wb_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_hdr       (wb_hdr),
    .wb_data      (wb_data),
    .wb_last      (wb_last),
    .pending      (wb_pending),
    .pending_line (wb_pending_line),
    .mem_wb_valid (mem_wb_valid),
    .mem_wb_ready (mem_wb_ready),
    .mem_wb_hdr   (mem_wb_hdr),
    .mem_wb_data  (mem_wb_data),
    .mem_wb_last  (mem_wb_last)
  );

  slc_slice_miss_queue u_miss_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_hdr      (miss_hdr),
    .wb_pending    (wb_pending),
    .wb_line       (wb_pending_line),
    .mem_miss_valid(mem_miss_valid),
    .mem_miss_ready(mem_miss_ready),
    .mem_miss_hdr  (mem_miss_hdr)
  );

  // Register ring
  slc_slice_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (node_rst_n),
    .in_valid         (ring_in_valid),
    .in_ready         (ring_in_ready),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_ready        (ring_out_ready),
    .out_data         (ring_out_data),
    .cfg_write_request(cfg_write_request),
    .cfg_write_allowed(cfg_write_allowed),
    .cfg_address      (cfg_address),
    .cfg_write_value  (cfg_write_value),
    .cfg_read_value   (cfg_read_value),
    .cfg_busy         (cfg_busy),
    .core_ready       (core_ready),
    .snap_start       (snap_start),
    .snap_index       (snap_index),
    .snap_idle        (snap_idle),
    .snap_done        (snap_done),
    .snap_value       (snap_value)
  );

  slc_slice_config u_config (
    .ring_clk      (ring_clk),
    .ring_rst_n    (node_rst_n),
    .write_request (cfg_write_request),
    .write_allowed (cfg_write_allowed),
    .address       (cfg_address),
    .write_value   (cfg_write_value),
    .read_value    (cfg_read_value),
    .busy          (cfg_busy),
    .core_ready    (core_ready),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_threshold (cfg_threshold),
    .cfg_insert_pos(cfg_insert_pos),
    .cfg_sample_n  (cfg_sample_n),
    .cfg_err_inject(cfg_err_inject),
    .cfg_loaded    (cfg_loaded)
  );

  slc_slice_snapshot u_snapshot (
    .ring_clk  (ring_clk),
    .ring_rst_n(node_rst_n),
    .start     (snap_start),
    .index     (snap_index),
    .core_ready(core_ready),
    .idle      (snap_idle),
    .done      (snap_done),
    .value     (snap_value),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .counters  (counters)
  );

  // Event counters
  slc_slice_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ecc_corrected  (ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .train_dropped  (train_dropped),
    .train_done     (train_done),
    .counters       (counters)
  );

  // Leave the top's own chains to the scan flow, which stitches them
  assign scan_out[21:20] = 2'b00;

endmodule
