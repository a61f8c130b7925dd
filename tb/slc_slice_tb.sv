// Slice testbench
`timescale 1ns/1ps

module slc_slice_tb;

  import slc_tb_model::*;

  localparam int REG_THRESHOLD = 6'h00;
  localparam int REG_INSERT_POS = 6'h01;
  localparam int REG_SAMPLE_N = 6'h02;
  localparam int REG_ERR_INJECT = 6'h03;
  localparam int REG_ECC_CORRECTED = 6'h08;
  localparam int REG_ECC_UNCORRECTED = 6'h0C;
  localparam int REG_TRAIN_DROPPED = 6'h10;
  localparam int REG_TRAIN_DONE = 6'h11;
  localparam int IN_RESET = 20'h80000;
  localparam int SETTLE = 64;

  // Clocks
  real period_ns = 1.0;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run the ring clock at 10 ns with a phase unrelated to clk
  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Ports
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic cl_req_valid = 0;
  logic cl_req_ready;
  logic [55:0] cl_req_hdr = '0;
  logic cl_vic_valid = 0;
  logic cl_vic_ready;
  logic [55:0] cl_vic_hdr = '0;
  logic [255:0] cl_vic_data = '0;
  logic cl_vic_last = 0;
  logic cl_rsp_valid;
  logic cl_rsp_ready = 0;
  logic [15:0] cl_rsp_status;
  logic [255:0] cl_rsp_data;
  logic cl_rsp_last;
  logic mem_miss_valid;
  logic mem_miss_ready;
  logic [55:0] mem_miss_hdr;
  logic mem_wb_valid;
  logic mem_wb_ready;
  logic [55:0] mem_wb_hdr;
  logic [255:0] mem_wb_data;
  logic mem_wb_last;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [31:0] ring_out_data;
  logic scan_en = 0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  slc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cl_req_valid   (cl_req_valid),
    .cl_req_ready   (cl_req_ready),
    .cl_req_hdr     (cl_req_hdr),
    .cl_vic_valid   (cl_vic_valid),
    .cl_vic_ready   (cl_vic_ready),
    .cl_vic_hdr     (cl_vic_hdr),
    .cl_vic_data    (cl_vic_data),
    .cl_vic_last    (cl_vic_last),
    .cl_rsp_valid   (cl_rsp_valid),
    .cl_rsp_ready   (cl_rsp_ready),
    .cl_rsp_status  (cl_rsp_status),
    .cl_rsp_data    (cl_rsp_data),
    .cl_rsp_last    (cl_rsp_last),
    .mem_miss_valid (mem_miss_valid),
    .mem_miss_ready (mem_miss_ready),
    .mem_miss_hdr   (mem_miss_hdr),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_hdr     (mem_wb_hdr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  slc_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  slc_tb_memory memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_miss_valid (mem_miss_valid),
    .mem_miss_ready (mem_miss_ready),
    .mem_miss_hdr   (mem_miss_hdr),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_hdr     (mem_wb_hdr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last)
  );

  slc_tb_protocol protocol (
    .clk            (clk),
    .rst_n          (rst_n),
    .cl_req_valid   (cl_req_valid),
    .cl_req_ready   (cl_req_ready),
    .cl_req_hdr     (cl_req_hdr),
    .cl_vic_valid   (cl_vic_valid),
    .cl_vic_ready   (cl_vic_ready),
    .cl_vic_hdr     (cl_vic_hdr),
    .cl_vic_data    (cl_vic_data),
    .cl_vic_last    (cl_vic_last),
    .cl_rsp_valid   (cl_rsp_valid),
    .cl_rsp_ready   (cl_rsp_ready),
    .cl_rsp_status  (cl_rsp_status),
    .cl_rsp_data    (cl_rsp_data),
    .cl_rsp_last    (cl_rsp_last),
    .mem_miss_valid (mem_miss_valid),
    .mem_miss_ready (mem_miss_ready),
    .mem_miss_hdr   (mem_miss_hdr),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_hdr     (mem_wb_hdr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_last    (mem_wb_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // Cluster operations
  typedef struct {
    line_t line;
    logic [3:0] op;
    int id;
    line_data_t data;
    bit orphan;
    int pool;
  } operation_t;

  operation_t lookup_queue [$];
  operation_t lookup_head;
  operation_t victim_head;
  operation_t lookup_offer;
  operation_t victim_offer;
  longint req_ready_cycle = -1;
  longint vic_ready_cycle = -1;
  operation_t victim_queue [$];
  int victim_beat = 0;
  bit lookup_presented = 0;
  bit victim_presented = 0;
  bit lookup_hold = 0;
  bit release_armed = 0;
  longint release_target = 0;
  int release_delay = 0;
  bit victim_hold = 0;
  int lookup_gap = 0;
  longint lookup_last_accept = -100;
  longint victim_last_accept = -100;
  int rsp_ready_percent = 100;
  bit rsp_stall = 0;
  longint cycle_count = 0;

  // Transfer statistics
  longint lookups_accepted = 0;
  longint victim_beats_accepted = 0;
  longint victims_started = 0;
  longint victims_accepted = 0;
  longint orphans_accepted = 0;
  longint first_lookup_cycle = -1;
  longint first_victim_cycle = -1;
  bit measuring = 0;
  longint measure_start = 0;
  longint measure_end = 0;
  longint window_lookups = 0;
  longint window_victim_beats = 0;
  longint window_rsp_beats = 0;
  longint window_wb_beats = 0;
  answer_t answered [int];
  bit track_miss_latency = 0;
  longint miss_latency_worst = 0;
  bit record_edges = 0;
  longint lookup_edges [$];
  longint victim_edges [$];
  longint miss_edges [$];
  longint request_gaps [$];
  longint victim_gaps [$];

  // Random traffic state
  line_t pool [$];
  bit pool_held [$];
  bit pool_held_dirty [$];
  bit pool_lookup [$];
  bit pool_victim [$];
  bit pool_retired [$];
  int lookup_pool [IDS];
  int set_fills [BANKS*SETS];
  int set_fill_pool [BANKS*SETS];
  int set_lookups [BANKS*SETS];

  typedef struct {
    int pool;
    int set_index;
    bit done;
    longint flow_at_done;
  } fill_track_t;

  fill_track_t fills_open [$];
  longint flow = 0;
  bit flow_wb_only = 0;
  bit generator_on = 0;
  int lookup_rate = 300;
  int victim_rate = 300;
  int hit_bias = 70;
  int dirty_percent = 50;
  bit clean_allowed = 1;
  bit split_sets = 0;
  bit pool_growth = 0;
  bit trace = 0;
  int fresh_tag = 1;
  int fresh_reuse = 0;
  int last_dropped = 0;
  int last_done = 0;

  function automatic int set_index(line_t line);
    return bank_of(line) * SETS + set_of(line);
  endfunction

  function automatic logic [55:0] header(logic [3:0] op, int id, line_t line);
    return {op, 10'(id), line};
  endfunction

  // Watch the cluster ports
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    cycle = cycle_count + 1;
    if (cl_rsp_ready && mem_miss_ready && mem_wb_ready) flow <= flow + 1;
    else if (flow_wb_only && mem_wb_ready) flow <= flow + 1;
    if (rst_n) begin
      if (cl_req_ready && req_ready_cycle < 0) req_ready_cycle = cycle;
      if (cl_vic_ready && vic_ready_cycle < 0) vic_ready_cycle = cycle;
      if (cl_vic_valid && cl_vic_ready) begin
        victim_beats_accepted++;
        if (measuring) window_victim_beats++;
        if (victim_queue.size() == 0) begin
          fail("bench fault: victim beat accepted with an empty queue");
        end else begin
          victim_head = victim_queue[0];
          if (trace) $display("[cycle %0d] victim beat %0d%s line %h op %0d", cycle, victim_beat, victim_head.orphan ? " (lone)" : "", victim_head.line, victim_head.op);
          if (victim_head.orphan) begin
            orphans_accepted++;
            void'(victim_queue.pop_front());
            victim_presented = 0;
          end else if (victim_beat == 0) begin
            model.victim(victim_head.line, victim_head.op, victim_head.data);
            victims_started++;
            if (record_edges) victim_edges.push_back(cycle);
            if (first_victim_cycle < 0) first_victim_cycle = cycle;
            victim_beat = 1;
          end else begin
            victim_beat = 0;
            victims_accepted++;
            victim_last_accept = cycle;
            void'(victim_queue.pop_front());
            victim_presented = 0;
            foreach (fills_open[i]) begin
              if (fills_open[i].pool == victim_head.pool && victim_head.pool >= 0 && !fills_open[i].done) begin
                fills_open[i].done = 1;
                fills_open[i].flow_at_done = flow;
                break;
              end
            end
          end
        end
      end
      if (cl_req_valid && cl_req_ready) begin
        if (lookup_queue.size() == 0) begin
          fail("bench fault: lookup accepted with an empty queue");
        end else begin
          lookup_head = lookup_queue.pop_front();
          if (cl_req_hdr !== header(lookup_head.op, lookup_head.id, lookup_head.line)) fail("bench fault: lookup header differs from the queue");
          if (trace) $display("[cycle %0d] lookup id %0d line %h", cycle, lookup_head.id, lookup_head.line);
          void'(model.lookup(lookup_head.line, lookup_head.id));
          lookup_pool[lookup_head.id] = lookup_head.pool;
          lookups_accepted++;
          if (measuring) window_lookups++;
          if (record_edges) lookup_edges.push_back(cycle);
          if (first_lookup_cycle < 0) first_lookup_cycle = cycle;
          lookup_last_accept = cycle;
          lookup_presented = 0;
        end
      end
      if (cl_rsp_valid && cl_rsp_ready) begin
        if (measuring) window_rsp_beats++;
        if (trace) $display("[cycle %0d] response id %0d status %h last %0b", cycle, cl_rsp_status[9:0], cl_rsp_status, cl_rsp_last);
        model.response_beat(cl_rsp_status, cl_rsp_data, cl_rsp_last);
      end
      if (measuring && mem_wb_valid && mem_wb_ready) window_wb_beats++;
      if (record_edges && mem_miss_valid && mem_miss_ready) miss_edges.push_back(cycle);
      if (record_edges && !cl_req_valid) request_gaps.push_back(cycle);
      if (record_edges && !cl_vic_valid) victim_gaps.push_back(cycle);
    end
  end

  // Drive the cluster ports
  always @(negedge clk) begin
    take_answers();
    release_fills();
    if (generator_on && rst_n) generate_traffic();
    if (release_armed && victims_accepted >= release_target) begin
      if (release_delay == 0) begin
        lookup_hold = 0;
        release_armed = 0;
      end else begin
        release_delay--;
      end
    end

    if (lookup_queue.size() > 0 && rst_n && (lookup_presented || (!lookup_hold && cycle_count - lookup_last_accept >= lookup_gap - 1))) begin
      lookup_offer = lookup_queue[0];
      cl_req_valid <= 1;
      cl_req_hdr <= header(lookup_offer.op, lookup_offer.id, lookup_offer.line);
      lookup_presented = 1;
    end else begin
      cl_req_valid <= 0;
      lookup_presented = 0;
    end

    if (victim_queue.size() > 0 && rst_n && (victim_presented || !victim_hold)) begin
      victim_offer = victim_queue[0];
      cl_vic_valid <= 1;
      cl_vic_hdr <= header(victim_offer.op, victim_offer.id, victim_offer.line);
      cl_vic_data <= (victim_beat == 1) ? victim_offer.data[511:256] : victim_offer.data[255:0];
      cl_vic_last <= victim_offer.orphan || victim_beat == 1;
      victim_presented = 1;
    end else begin
      cl_vic_valid <= 0;
      cl_vic_last <= 0;
      victim_presented = 0;
    end

    cl_rsp_ready <= rst_n && !rsp_stall && ($urandom_range(99) < rsp_ready_percent);
  end

  // Answers from the model
  function automatic void take_answers();
    while (model.answers.size() > 0) begin
      answer_t answer = model.answers.pop_front();
      int index = lookup_pool[answer.id];
      answered[answer.id] = answer;
      if (track_miss_latency && !answer.hit && answer.latency > miss_latency_worst) miss_latency_worst = answer.latency;
      if (index >= 0 && index < pool.size()) begin
        pool_lookup[index] = 0;
        set_lookups[set_index(pool[index])]--;
        pool_held[index] = 1;
        pool_held_dirty[index] = answer.hit && answer.dirty;
        if (answer.error) pool_retired[index] = 1;
      end
      lookup_pool[answer.id] = -1;
    end
  endfunction

  // Release sets whose fills have surely landed
  function automatic void release_fills();
    for (int i = fills_open.size() - 1; i >= 0; i--) begin
      if (fills_open[i].done && flow - fills_open[i].flow_at_done >= SETTLE) begin
        set_fills[fills_open[i].set_index]--;
        pool_victim[fills_open[i].pool] = 0;
        fills_open.delete(i);
      end
    end
  endfunction

  // Queue a lookup
  function automatic int push_lookup(line_t line, int pool_index);
    operation_t operation;
    operation.line = line;
    operation.op = 4'd1;
    operation.id = model.allocate_id();
    operation.data = '0;
    operation.orphan = 0;
    operation.pool = pool_index;
    lookup_queue.push_back(operation);
    return operation.id;
  endfunction

  // Queue a victim, clean ones carrying what memory holds
  function automatic void push_victim(line_t line, bit is_dirty, line_data_t data, int pool_index);
    operation_t operation;
    operation.line = line;
    operation.op = is_dirty ? 4'd3 : 4'd2;
    operation.id = $urandom_range(1023);
    operation.data = (is_dirty || data != '0) ? data : model.expected_data(key_of(line));
    operation.orphan = 0;
    operation.pool = pool_index;
    victim_queue.push_back(operation);
  endfunction

  function automatic void push_orphan(line_t line);
    operation_t operation;
    operation.line = line;
    operation.op = 4'd3;
    operation.id = 0;
    operation.data = random_data();
    operation.orphan = 1;
    operation.pool = -1;
    victim_queue.push_back(operation);
  endfunction

  // Fresh lines with their own reuse counter
  function automatic line_t fresh_line(int bank, int set);
    line_t line;
    line = make_line({18'(fresh_tag), 12'(fresh_reuse)}, set, bank, 4'($urandom_range(15)));
    fresh_tag++;
    fresh_reuse = (fresh_reuse + 1) % COUNTERS;
    return line;
  endfunction

  function automatic line_t region_line(int bank, int set, int reuse);
    line_t line;
    line = make_line({18'(fresh_tag), 12'(reuse)}, set, bank, 4'($urandom_range(15)));
    fresh_tag++;
    return line;
  endfunction

  // Generate random traffic. The order of a fill against other lines of its set is not
  // visible at the ports, so those lines wait until the fill has surely landed.
  function automatic void generate_traffic();
    if (pool.size() == 0) return;
    if (lookup_queue.size() == 0 && $urandom_range(999) < lookup_rate) try_lookup();
    if (victim_queue.size() == 0 && $urandom_range(999) < victim_rate) try_victim();
  endfunction

  function automatic void try_lookup();
    for (int attempt = 0; attempt < 16; attempt++) begin
      int index = $urandom_range(pool.size() - 1);
      int si = set_index(pool[index]);
      if (pool_held[index] || pool_lookup[index] || pool_retired[index]) continue;
      if (set_fills[si] > 0 && set_fill_pool[si] != index) continue;
      if (split_sets && si % 2 == 1) continue;
      if (attempt < 10 && (($urandom_range(99) < hit_bias) != model.present(pool[index]))) continue;
      pool_lookup[index] = 1;
      set_lookups[si]++;
      void'(push_lookup({pool[index][41:4], 4'($urandom_range(15))}, index));
      return;
    end
  endfunction

  function automatic void try_victim();
    for (int attempt = 0; attempt < 16; attempt++) begin
      int index = $urandom_range(pool.size() - 1);
      int si = set_index(pool[index]);
      if (!pool_held[index] || pool_victim[index] || pool_retired[index]) continue;
      if (set_fills[si] > 0 || set_lookups[si] > 0) continue;
      if (split_sets && si % 2 == 0) continue;
      issue_victim(index);
      return;
    end

    // Bring in a line the cluster got elsewhere when no held line is free
    if (pool_growth) begin
      int index = $urandom_range(pool.size() - 1);
      int si = set_index(pool[index]);
      if (set_fills[si] > 0 || set_lookups[si] > 0) return;
      if (split_sets && si % 2 == 0) return;
      pool.push_back(fresh_line(si / SETS, si % SETS));
      pool_held.push_back(1);
      pool_held_dirty.push_back(0);
      pool_lookup.push_back(0);
      pool_victim.push_back(0);
      pool_retired.push_back(0);
      issue_victim(pool.size() - 1);
    end
  endfunction

  function automatic void issue_victim(int index);
    int si = set_index(pool[index]);
    line_t line = {pool[index][41:4], 4'($urandom_range(15))};
    bit is_dirty = pool_held_dirty[index] || $urandom_range(99) < dirty_percent || !clean_allowed;
    if (!is_dirty) begin
      key_t key = key_of(line);
      if (model.writeback_pending(key) || model.expected_poison(key) || !model.admission_certain(line)) is_dirty = 1;
    end
    pool_held[index] = 0;
    pool_victim[index] = 1;
    set_fills[si]++;
    set_fill_pool[si] = index;
    fills_open.push_back('{pool: index, set_index: si, done: 0, flow_at_done: 0});
    push_victim(line, is_dirty, random_data(), index);
  endfunction

  // Pool of lines over a few sets, each line with its own reuse counter
  task automatic build_pool(int sets, int lines_per_set);
    int chosen [$];
    pool.delete();
    pool_held.delete();
    pool_held_dirty.delete();
    pool_lookup.delete();
    pool_victim.delete();
    pool_retired.delete();
    while (chosen.size() < sets) begin
      int candidate = $urandom_range(BANKS * SETS - 1);
      bit taken = 0;
      foreach (chosen[i]) if (chosen[i] == candidate) taken = 1;
      if (!taken) chosen.push_back(candidate);
    end
    foreach (chosen[i]) begin
      for (int j = 0; j < lines_per_set; j++) begin
        pool.push_back(fresh_line(chosen[i] / SETS, chosen[i] % SETS));
        pool_held.push_back($urandom_range(3) != 0);
        pool_held_dirty.push_back(0);
        pool_lookup.push_back(0);
        pool_victim.push_back(0);
        pool_retired.push_back(0);
      end
    end
  endtask

  // Forget every line in flight after a core reset
  function automatic void abandon_traffic();
    lookup_queue.delete();
    victim_queue.delete();
    victim_beat = 0;
    lookup_presented = 0;
    victim_presented = 0;
    fills_open.delete();
    for (int i = 0; i < BANKS * SETS; i++) begin
      set_fills[i] = 0;
      set_lookups[i] = 0;
    end
    for (int i = 0; i < IDS; i++) lookup_pool[i] = -1;
    foreach (pool[i]) begin
      pool_held[i] = 1;
      pool_held_dirty[i] = 0;
      pool_lookup[i] = 0;
      pool_victim[i] = 0;
    end
  endfunction

  // Waiting
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_accepted(int limit = 20000);
    int waited = 0;
    while ((lookup_queue.size() > 0 || victim_queue.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail("cluster operations not accepted in time");
  endtask

  task automatic wait_quiet(int limit = 30000);
    int waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (lookup_queue.size() == 0 && victim_queue.size() == 0 && model.idle() && fills_open.size() == 0
          && cycle_count - victim_last_accept >= SETTLE && model.response_open < 0 && !model.writeback_open) break;
    end
    if (waited >= limit) begin
      fail($sformatf("slice did not drain: %0d lookups and %0d writebacks outstanding", model.lookups.size(), model.writebacks.size()));
      model.report_outstanding();
    end
    take_answers();
  endtask

  // Configuration through the ring, in effect 10 cycles after the last reply left the node
  task automatic wait_config();
    while (cycle_count < ring.received_cycle + 10) @(negedge clk);
  endtask

  task automatic configure(int threshold, int insert_pos, int sample_n, int err_inject);
    ring.expect_write(REG_THRESHOLD, threshold, threshold & 3, "THRESHOLD");
    ring.expect_write(REG_INSERT_POS, insert_pos, insert_pos & 12'hFFF, "INSERT_POS");
    ring.expect_write(REG_SAMPLE_N, sample_n, sample_n & 8'hFF, "SAMPLE_N");
    ring.expect_write(REG_ERR_INJECT, err_inject, err_inject & 3, "ERR_INJECT");
    wait_config();
    model.set_config(threshold & 3, insert_pos & 12'hFFF, sample_n & 8'hFF, err_inject & 3);
  endtask

  task automatic set_err_inject(int value);
    ring.expect_write(REG_ERR_INJECT, value, value, "ERR_INJECT");
    wait_config();
    model.set_config(model.threshold, model.insert_pos, model.sample_n, value);
  endtask

  // Read the core registers at a quiet point and close the counter epoch
  task automatic checkpoint(string where);
    int dropped;
    int done;
    ring.read(REG_TRAIN_DROPPED, dropped);
    ring.read(REG_TRAIN_DONE, done);
    model.checkpoint(dropped - last_dropped, done - last_done);
    last_dropped = dropped;
    last_done = done;
    for (int b = 0; b < BANKS; b++) begin
      ring.expect_read(REG_ECC_CORRECTED + b, model.ecc_corrected[b], $sformatf("ECC_CORRECTED bank %0d", b));
      ring.expect_read(REG_ECC_UNCORRECTED + b, model.ecc_uncorrected[b], $sformatf("ECC_UNCORRECTED bank %0d", b));
    end
    $display("[cycle %0d] checkpoint %s: TRAIN_DONE %0d TRAIN_DROPPED %0d hits %0d misses %0d fills %0d errors %0d",
             cycle_count, where, done, dropped, model.hits, model.misses, model.fills, errors);
  endtask

  task automatic baseline_train();
    ring.read(REG_TRAIN_DROPPED, last_dropped);
    ring.read(REG_TRAIN_DONE, last_done);
    model.rebase();
  endtask

  // Resets
  function automatic void core_reset_assert();
    rst_n = 0;
    generator_on = 0;
    abandon_traffic();
    model.reset_core();
  endfunction

  task automatic core_reset_release(output int ready_cycles);
    int waited = 0;
    @(negedge clk);
    rst_n = 1;
    while (!(cl_req_ready && cl_vic_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    ready_cycles = waited;
    if (waited >= 2000) fail("cl_req_ready and cl_vic_ready never rose after core reset");
    else if (waited > 400) fail($sformatf("ports ready %0d cycles after core reset release", waited));
  endtask

  task automatic power_on();
    int ready_cycles;
    rst_n = 0;
    ring_rst_n = 0;
    for (int i = 0; i < IDS; i++) lookup_pool[i] = -1;
    for (int i = 0; i < BANKS * SETS; i++) begin
      set_fills[i] = 0;
      set_fill_pool[i] = -1;
      set_lookups[i] = 0;
    end
    repeat (6) @(posedge ring_clk);
    wait_cycles(8);
    @(negedge ring_clk);
    ring_rst_n = 1;
    core_reset_release(ready_cycles);
    $display("[cycle %0d] out of reset, ports ready %0d cycles after release", cycle_count, ready_cycles);
    baseline_train();
  endtask

  // Start and end of a run
  function automatic void report_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  task automatic finish_run();
    wait_quiet();
    model.report_outstanding();
    $display("[cycle %0d] hits %0d misses %0d victims %0d dropped %0d fills %0d dirty evictions %0d clean evictions %0d",
             cycle_count, model.hits, model.misses, model.victims, model.victims_dropped, model.fills,
             model.evictions_dirty, model.evictions_clean);
    $display("FIGURE cycles %0d", cycle_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  longint watchdog_cycles = 120000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle_count >= watchdog_cycles);
    fail($sformatf("watchdog: run still going at cycle %0d", cycle_count));
    model.report_outstanding();
    $display("BENCH FAIL");
    $finish;
  end

  // Workload: lookups every other cycle and a victim line every two cycles, half the victims
  // clean, every fill evicting a dirty line. Then a lookup at every edge, every one a miss.
  task automatic test_workload();
    line_t lookup_lines [$];
    line_t clean_lines [$];
    int clean_ids [$];
    int steady = 400;
    int eviction_sets = 20;
    real window;
    real intake;
    real victim_lines_rate;
    real response_lines_rate;
    real writeback_lines_rate;
    longint worst;
    int dropped;
    int done;
    int latency_line [BANKS];

    // Admit clean victims at the reset counter value 2
    configure(2, 12'h2B7, 32, 0);

    // Fill the lookup sets and the eviction sets with dirty lines
    $display("[cycle %0d] workload: installing lines", cycle_count);
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 14; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          line_t line = fresh_line(b, s);
          lookup_lines.push_back(line);
          push_victim(line, 1, random_data(), -1);
        end
      end
      for (int s = 32; s < 32 + eviction_sets; s++) begin
        for (int b = 0; b < BANKS; b++) push_victim(fresh_line(b, s), 1, random_data(), -1);
      end
    end
    wait_quiet();
    if (model.evictions_dirty != 0) fail("workload set-up evicted lines");

    // Run lookups and victims together at the stated rates
    // Each eviction set takes five victims. A clean one goes in at position 2, so it is at
    // most at age 6 when the fifth fill comes, and every fill evicts a dirty line of the set-up.
    $display("[cycle %0d] workload: steady traffic, half the victims clean", cycle_count);
    lookup_gap = 2;
    for (int k = 0; k < steady; k++) begin
      int b = k % BANKS;
      int s = 32 + (k / BANKS) % eviction_sets;
      line_t line = fresh_line(b, s);
      bit clean = (k + k / BANKS) % 2 == 0;
      if (model.next_victim_way(b, s) < 0) fail("bench fault: eviction set not full");
      if (clean) begin
        if (!model.admission_certain(line) || model.classify(model.counter_value(line)) < 0) fail("bench fault: clean workload victim not surely admitted");
        clean_lines.push_back(line);
        push_victim(line, 0, '0, -1);
      end else begin
        push_victim(line, 1, random_data(), -1);
      end
      void'(push_lookup(lookup_lines[k], -1));
    end
    wait_cycles(100);
    window_lookups = 0;
    window_victim_beats = 0;
    window_rsp_beats = 0;
    window_wb_beats = 0;
    measure_start = cycle_count;
    measuring = 1;
    wait_cycles(500);
    measuring = 0;
    measure_end = cycle_count;
    if (lookup_queue.size() == 0 || victim_queue.size() == 0) fail("workload queues ran dry inside the window");
    wait_quiet();
    lookup_gap = 0;

    // Hit latency in every bank, uncontended
    for (int b = 0; b < BANKS; b++) begin
      line_t line = lookup_lines[lookup_lines.size() - BANKS + b];
      int id;
      if (!model.present(line)) fail("bench fault: latency line not present");
      id = push_lookup(line, -1);
      wait_quiet();
      if (!answered.exists(id) || !answered[id].hit) begin
        fail($sformatf("latency lookup in bank %0d did not hit", b));
        latency_line[b] = 0;
      end else begin
        latency_line[b] = int'(answered[id].latency);
      end
      $display("[cycle %0d] hit latency bank %0d: %0d cycles", cycle_count, b, latency_line[b]);
    end
    worst = 0;
    for (int b = 0; b < BANKS; b++) if (latency_line[b] > worst) worst = latency_line[b];

    // Share of counter updates dropped
    ring.read(REG_TRAIN_DROPPED, dropped);
    ring.read(REG_TRAIN_DONE, done);
    dropped -= last_dropped;
    done -= last_done;
    model.checkpoint(dropped, done);

    // Look up the clean victims of the window, which must all have been admitted
    foreach (clean_lines[i]) clean_ids.push_back(push_lookup(clean_lines[i], -1));
    wait_quiet();
    foreach (clean_ids[i]) expect_answer(clean_ids[i], 1, "clean victim of the workload window");

    window = real'(measure_end - measure_start);
    // Count a victim as one operation of two beats
    intake = (real'(window_lookups) + real'(window_victim_beats) / 2.0) / window;
    victim_lines_rate = real'(window_victim_beats) / 2.0 / window;
    response_lines_rate = real'(window_rsp_beats) / 2.0 / window;
    writeback_lines_rate = real'(window_wb_beats) / 2.0 / window;
    $display("[cycle %0d] window of %0d cycles: %0d lookups, %0d victim beats, %0d response beats, %0d writeback beats",
             cycle_count, measure_end - measure_start, window_lookups, window_victim_beats, window_rsp_beats, window_wb_beats);
    report_figure("intake_ops_per_cycle", intake);
    report_figure("victim_lines_per_cycle", victim_lines_rate);
    report_figure("response_lines_per_cycle", response_lines_rate);
    report_figure("writeback_lines_per_cycle", writeback_lines_rate);
    report_figure("hit_latency_cycles", real'(worst));
    report_figure("train_dropped_share", (dropped + done) > 0 ? real'(dropped) / real'(dropped + done) : 0.0);

    // Hold the slice to its stated rates, allowing one line at each window edge
    if (intake < 1.0) fail($sformatf("intake %0.3f operations a cycle, below 1.0", intake));
    if (victim_lines_rate < 0.5 - 1.0 / window) fail($sformatf("cl_vic_ moved %0.3f lines a cycle, below 0.5", victim_lines_rate));
    if (response_lines_rate < 0.5 - 1.0 / window) fail($sformatf("cl_rsp_ moved %0.3f lines a cycle, below 0.5", response_lines_rate));
    if (writeback_lines_rate < 0.5 - 1.0 / window) fail($sformatf("mem_wb_ moved %0.3f lines a cycle, below 0.5", writeback_lines_rate));
    if (worst > 13) fail($sformatf("hit latency %0d cycles, above 13", worst));

    miss_stream();
    mixed_lookup_stream();
  endtask

  // Count the edges of a record that fall in a window
  function automatic int edges_within(longint edges [$], longint first, int span);
    int count = 0;
    foreach (edges[i]) if (edges[i] >= first && edges[i] < first + span) count++;
    return count;
  endfunction

  // Lookups at every edge from the first ready edge after a core reset, every one a miss
  // The lookup window opens at the first ready edge and the MEM_READ window at the first
  // MEM_READ, so that the latency of a miss does not count against either.
  task automatic miss_stream();
    int span = 1000;
    int bank = 0;
    int waited = 0;
    int lookups;
    int reads;
    int hits_before = model.hits;
    longint first_read;
    real lookup_rate;
    real read_rate;

    $display("[cycle %0d] miss stream: core reset, then a new lookup at every edge", cycle_count);
    wait_quiet();
    core_reset_assert();
    wait_cycles(16);
    lookup_edges.delete();
    miss_edges.delete();
    request_gaps.delete();
    req_ready_cycle = -1;
    record_edges = 1;
    @(negedge clk);
    rst_n = 1;

    // Keep lookups queued until both windows have closed
    while (waited < 5000) begin
      while (lookup_queue.size() < 16) begin
        void'(push_lookup(fresh_line(bank, $urandom_range(SETS - 1)), -1));
        bank = (bank + 1) % BANKS;
      end
      @(negedge clk);
      waited++;
      if (req_ready_cycle >= 0 && miss_edges.size() > 0 && cycle_count > req_ready_cycle + span && cycle_count > miss_edges[0] + span) break;
    end
    record_edges = 0;
    if (req_ready_cycle < 0 || miss_edges.size() == 0) begin
      fail("miss stream: cl_req_ready never rose or no MEM_READ left the slice");
      return;
    end
    first_read = miss_edges[0];
    wait_quiet();
    baseline_train();
    if (model.hits != hits_before) fail("miss stream: a lookup hit after the core reset");

    if (edges_within(request_gaps, req_ready_cycle, span) > 0) fail("bench fault: cl_req_valid low inside the miss stream window");
    lookups = edges_within(lookup_edges, req_ready_cycle, span);
    reads = edges_within(miss_edges, first_read, span);
    lookup_rate = real'(lookups) / real'(span);
    read_rate = real'(reads) / real'(span);
    $display("[cycle %0d] miss stream: %0d lookups in %0d cycles from the ready edge %0d, %0d MEM_READ in %0d cycles from edge %0d",
             cycle_count, lookups, span, req_ready_cycle, reads, span, first_read);
    report_figure("lookup_ops_per_cycle", lookup_rate);
    report_figure("miss_reads_per_cycle", read_rate);
    if (lookup_rate < 1.0 - 1.0 / span) fail($sformatf("cl_req_ accepted %0.3f lookups a cycle, below 1.0", lookup_rate));
    if (read_rate < 1.0 - 1.0 / span) fail($sformatf("mem_miss_ moved %0.3f MEM_READ a cycle, below 1.0", read_rate));
  endtask

  // A lookup offered at every edge, half of them hits, banks in turn
  // After a core reset, dirty lines are installed in banks 0 to 3 in turn, at most four
  // in a set. In each group of eight lookups the first four are of installed lines, each
  // looked up once, and the last four of lines never installed, so that every bank sees
  // hit, miss, hit, miss. The slice must take one lookup a cycle, send a line every two
  // cycles on cl_rsp_ and a MEM_READ every two cycles on mem_miss_.
  task automatic mixed_lookup_stream();
    line_t installed [$];
    int lines = 900;
    int warm_up = 100;
    int span = 1000;
    int next_hit = 0;
    int offered = 0;
    int hits_before;
    int evictions_before;
    int reads;
    real lookup_rate;
    real response_rate;
    real read_rate;

    restart_core("mixed lookups");
    rsp_ready_percent = 100;
    memory.miss_ready_percent = 100;
    memory.wb_ready_percent = 100;
    $display("[cycle %0d] mixed lookups: installing %0d dirty lines", cycle_count, lines);
    evictions_before = model.evictions_dirty + model.evictions_clean;
    for (int k = 0; k < lines; k++) begin
      line_t line = fresh_line(k % BANKS, (k / BANKS) % SETS);
      installed.push_back(line);
      push_victim(line, 1, random_data(), -1);
    end
    wait_quiet();
    if (model.evictions_dirty + model.evictions_clean != evictions_before) fail("bench fault: mixed lookups set-up evicted lines");
    hits_before = model.hits;

    // Keep lookups queued at every edge until the window has closed
    miss_edges.delete();
    for (int k = 0; k < warm_up + span; k++) begin
      while (lookup_queue.size() < 16) begin
        int b = offered % BANKS;
        if (offered % 8 < 4) begin
          if (next_hit >= installed.size()) fail("bench fault: mixed lookups ran out of installed lines");
          void'(push_lookup(installed[next_hit % installed.size()], -1));
          next_hit++;
        end else begin
          void'(push_lookup(fresh_line(b, $urandom_range(SETS - 1)), -1));
        end
        offered++;
      end
      if (k == warm_up) begin
        window_lookups = 0;
        window_rsp_beats = 0;
        request_gaps.delete();
        miss_edges.delete();
        measure_start = cycle_count;
        measuring = 1;
        record_edges = 1;
      end
      @(negedge clk);
    end
    measuring = 0;
    record_edges = 0;
    measure_end = cycle_count;
    reads = miss_edges.size();
    if (request_gaps.size() > 0) fail("bench fault: cl_req_valid low inside the mixed lookup window");
    wait_quiet();
    if (model.hits - hits_before != next_hit) fail($sformatf("mixed lookups: %0d hits for %0d lookups of installed lines", model.hits - hits_before, next_hit));
    checkpoint("mixed lookups");

    lookup_rate = real'(window_lookups) / real'(span);
    response_rate = real'(window_rsp_beats) / 2.0 / real'(span);
    read_rate = real'(reads) / real'(span);
    $display("[cycle %0d] mixed lookups: %0d lookups, %0d response beats and %0d MEM_READ in %0d cycles",
             cycle_count, window_lookups, window_rsp_beats, reads, measure_end - measure_start);
    report_figure("mixed_lookup_ops_per_cycle", lookup_rate);
    report_figure("mixed_lookup_response_lines_per_cycle", response_rate);
    report_figure("mixed_lookup_reads_per_cycle", read_rate);
    if (lookup_rate < 1.0 - 1.0 / span) fail($sformatf("mixed lookups: cl_req_ accepted %0.3f lookups a cycle, below 1.0", lookup_rate));
    if (response_rate < 0.5 - 1.0 / span) fail($sformatf("mixed lookups: cl_rsp_ moved %0.3f lines a cycle, below 0.5", response_rate));
    if (read_rate < 0.5 - 1.0 / span) fail($sformatf("mixed lookups: mem_miss_ moved %0.3f MEM_READ a cycle, below 0.5", read_rate));
  endtask

  // One lookup a cycle, every one a miss
  task automatic test_lookup_rate();
    miss_stream();
  endtask

  // Hits at every edge that cl_req_ready allows, and clean and dirty victims back to back
  task automatic test_mixed_rate();
    line_t installed [$];
    int clean_ids [$];
    line_t clean_lines [$];
    int lines = 900;
    int victims = 700;
    int warm_up = 100;
    int span = 1000;
    real intake;
    real victim_lines_rate;
    real response_lines_rate;

    // Admit clean victims at the reset counter value 2
    configure(2, 12'h2B7, 32, 0);

    // Install dirty lines, banks in turn, at most four in a set
    $display("[cycle %0d] mixed rate: installing %0d dirty lines", cycle_count, lines);
    for (int k = 0; k < lines; k++) begin
      line_t line = fresh_line(k % BANKS, (k / BANKS) % SETS);
      installed.push_back(line);
      push_victim(line, 1, random_data(), -1);
    end
    wait_quiet();
    if (model.evictions_dirty != 0) fail("mixed rate: set-up evicted lines");

    // Offer every installed line and the new victims at once
    // A set holds at most four installed lines and takes at most three new ones, so no fill
    // evicts and the way that a fill takes beside a hit in its set is never seen.
    foreach (installed[k]) void'(push_lookup(installed[k], -1));
    for (int k = 0; k < victims; k++) begin
      line_t line = fresh_line(k % BANKS, (k / BANKS) % SETS);
      if ((k + k / BANKS) % 2 == 0) begin
        if (!model.admission_certain(line) || model.classify(model.counter_value(line)) < 0) fail("bench fault: clean victim not surely admitted");
        clean_lines.push_back(line);
        push_victim(line, 0, '0, -1);
      end else begin
        push_victim(line, 1, random_data(), -1);
      end
    end
    $display("[cycle %0d] mixed rate: %0d lookups and %0d victims offered, half clean", cycle_count, lines, victims);

    // Measure after the warm-up
    wait_cycles(warm_up);
    window_lookups = 0;
    window_victim_beats = 0;
    window_rsp_beats = 0;
    window_wb_beats = 0;
    request_gaps.delete();
    victim_gaps.delete();
    measure_start = cycle_count;
    measuring = 1;
    record_edges = 1;
    wait_cycles(span);
    measuring = 0;
    record_edges = 0;
    measure_end = cycle_count;
    if (lookup_queue.size() == 0 || victim_queue.size() == 0) fail("mixed rate: queues ran dry inside the window");
    if (request_gaps.size() > 0 || victim_gaps.size() > 0) fail("bench fault: cl_req_valid or cl_vic_valid low inside the mixed window");
    wait_quiet();
    checkpoint("mixed rate");

    // Check that every clean victim was admitted
    foreach (clean_lines[i]) clean_ids.push_back(push_lookup(clean_lines[i], -1));
    wait_quiet();
    foreach (clean_ids[i]) expect_answer(clean_ids[i], 1, "clean victim of the mixed window");

    intake = (real'(window_lookups) + real'(window_victim_beats) / 2.0) / real'(span);
    victim_lines_rate = real'(window_victim_beats) / 2.0 / real'(span);
    response_lines_rate = real'(window_rsp_beats) / 2.0 / real'(span);
    $display("[cycle %0d] mixed rate: window of %0d cycles, %0d lookups, %0d victim beats, %0d response beats",
             cycle_count, measure_end - measure_start, window_lookups, window_victim_beats, window_rsp_beats);
    report_figure("mixed_intake_ops_per_cycle", intake);
    report_figure("mixed_victim_lines_per_cycle", victim_lines_rate);
    report_figure("mixed_response_lines_per_cycle", response_lines_rate);
    if (intake < 1.0 - 1.0 / span) fail($sformatf("mixed rate: intake %0.3f operations a cycle, below 1.0", intake));
    if (victim_lines_rate < 0.5 - 1.0 / span) fail($sformatf("mixed rate: cl_vic_ moved %0.3f lines a cycle, below 0.5", victim_lines_rate));
    if (response_lines_rate < 0.5 - 1.0 / span) fail($sformatf("mixed rate: cl_rsp_ moved %0.3f lines a cycle, below 0.5", response_lines_rate));
  endtask

  // Dirty victims back to back into sets of one bank, and the rate at which cl_vic_ takes them
  // The rate runs from the first beat of victim n/5 to the first beat of the last victim, so
  // that the lines that the slice buffers at the start do not count. Only bank 0 reports
  // the figure, and every bank is held to the same bound.
  task automatic one_bank_phase(string name, string figure, int bank, int sets [$], int n, int evicting, real required, bit overlapping = 0);
    int skip = n / 5;
    int evictions_before = model.evictions_dirty;
    line_t lines [$];
    longint span;
    real rate;

    // Let the model take overlapping fills of one set in any install order
    // Fills of different lines may pass each other in the hub, so the line that a later
    // fill evicts does not follow from acceptance order.
    if (overlapping) foreach (sets[i]) model.loosen_set(bank, sets[i]);

    $display("[cycle %0d] bank fill rate: %s, %0d dirty victims to bank %0d", cycle_count, name, n, bank);
    victim_edges.delete();
    victim_gaps.delete();
    record_edges = 1;
    for (int k = 0; k < n; k++) begin
      lines.push_back(fresh_line(bank, sets[k % sets.size()]));
      push_victim(lines[k], 1, random_data(), -1);
    end
    wait_accepted();
    record_edges = 0;
    wait_quiet();
    if (model.evictions_dirty - evictions_before != evicting)
      fail($sformatf("bench fault: %s evicted %0d dirty lines, expected %0d", name, model.evictions_dirty - evictions_before, evicting));

    // Look up every line, so that each one was either written back or is still held
    if (overlapping) begin
      int ids [$];
      int held = 0;
      foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
      wait_quiet();
      foreach (ids[i]) if (answered.exists(ids[i]) && answered[ids[i]].hit) held++;
      foreach (sets[i]) model.close_loose_set(bank, sets[i]);
      $display("[cycle %0d] bank fill rate: %s, %0d lines written back and %0d still held", cycle_count, name, n - held, held);
      if (held != n - evicting) fail($sformatf("%s: %0d lines still held, expected %0d", name, held, n - evicting));
    end
    if (victim_edges.size() != n) begin
      fail($sformatf("%s: %0d of %0d victims recorded", name, victim_edges.size(), n));
      return;
    end

    span = victim_edges[n - 1] - victim_edges[skip];
    if (edges_within(victim_gaps, victim_edges[0], int'(victim_edges[n - 1] - victim_edges[0])) > 0) fail($sformatf("bench fault: cl_vic_valid low inside the %s phase", name));
    rate = real'(n - 1 - skip) / real'(span);
    $display("[cycle %0d] bank fill rate: %s, bank %0d, %0d lines in %0d cycles from victim %0d, %0.3f a cycle",
             cycle_count, name, bank, n - 1 - skip, span, skip, rate);
    if (bank == 0) report_figure(figure, rate);
    if (rate < required - 1.0 / real'(span))
      fail($sformatf("bank fill rate: %s in bank %0d took %0.3f fills a cycle, below %0.3f", name, bank, rate, required));
  endtask

  // Dirty victims into full sets of one bank with mem_wb_ stalled and then slowed, so that
  // the bank holds both of its eviction buffers and more fills wait in its fill buffer
  task automatic stalled_eviction_phase(int bank, int sets [$], int n);
    int evictions_before = model.evictions_dirty;

    $display("[cycle %0d] bank fill rate: %0d evicting victims to bank %0d with mem_wb_ stalled", cycle_count, n, bank);
    memory.wb_stall = 1;
    for (int k = 0; k < n; k++) push_victim(fresh_line(bank, sets[k % sets.size()]), 1, random_data(), -1);
    wait_cycles(400);
    memory.wb_stall = 0;
    memory.wb_ready_percent = 30;
    wait_accepted();
    wait_quiet();
    memory.wb_ready_percent = 100;
    if (model.evictions_dirty - evictions_before != n)
      fail($sformatf("bench fault: stalled phase evicted %0d dirty lines, expected %0d", model.evictions_dirty - evictions_before, n));
  endtask

  // Fill rate of each bank in turn without evictions, with evictions, and into one set
  task automatic test_bank_fill_rate();
    for (int b = 0; b < BANKS; b++) bank_fill_phases(b);
    checkpoint("bank fill rate");
  endtask

  task automatic bank_fill_phases(int bank);
    int phase_sets [$];
    int targets [$];

    // Fill 150 lines over 50 empty sets, three a set
    for (int s = 0; s < 50; s++) phase_sets.push_back(s);
    one_bank_phase("no evictions", "one_bank_fill_rate", bank, phase_sets, 150, 0, 1.0 / 3.0);

    // Top up sets 0 to 29 to eight dirty lines, then evict five lines from each
    phase_sets.delete();
    for (int s = 0; s < 30; s++) begin
      phase_sets.push_back(s);
      targets.push_back(where(bank, s));
    end
    fill_sets(targets, 5);
    wait_quiet();
    foreach (phase_sets[i]) if (model.next_victim_way(bank, phase_sets[i]) < 0) fail($sformatf("bench fault: bank %0d set not full before the evicting phase", bank));
    one_bank_phase("every fill evicting", "one_bank_evicting_fill_rate", bank, phase_sets, 150, 150, 0.2);

    // Evict once more from each of those sets behind a stalled mem_wb_
    stalled_eviction_phase(bank, phase_sets, 30);

    // Fill one empty set 60 times, so that all but the first eight evict
    phase_sets.delete();
    phase_sets.push_back(63);
    one_bank_phase("one set", "one_set_fill_rate", bank, phase_sets, 60, 52, 0.2, 1);
  endtask

  // Start a phase on an empty slice, keeping the configuration
  task automatic restart_core(string phase);
    int ready_cycles;
    wait_quiet();
    core_reset_assert();
    wait_cycles(16);
    core_reset_release(ready_cycles);
    baseline_train();
    $display("[cycle %0d] %s: core reset, ports ready %0d cycles after release", cycle_count, phase, ready_cycles);
  endtask

  // Fresh line in a random bank, in that bank's next set that holds fewer than limit lines
  function automatic line_t random_bank_line(ref int set_lines [BANKS*SETS], ref int next_set [BANKS], input int limit);
    int first = $urandom_range(BANKS - 1);
    for (int i = 0; i < BANKS; i++) begin
      int b = (first + i) % BANKS;
      for (int j = 0; j < SETS; j++) begin
        int s = (next_set[b] + j) % SETS;
        if (set_lines[where(b, s)] < limit) begin
          set_lines[where(b, s)]++;
          next_set[b] = (s + 1) % SETS;
          return fresh_line(b, s);
        end
      end
    end
    fail("bench fault: no set with room for a random-bank line");
    return fresh_line(first, 0);
  endfunction

  // Hits and victims with each line's bank chosen at random, every ready input high
  // A set takes at most four installed lines and seven lines in all, so no fill evicts.
  // The figures are a measurement and have no bound.
  task automatic random_bank_rate();
    int set_lines [BANKS*SETS];
    int next_set [BANKS];
    line_t installed [$];
    line_t clean_lines [$];
    int clean_ids [$];
    int lines = 900;
    int victims = 700;
    int warm_up = 100;
    int span = 1000;
    int evictions_before = model.evictions_dirty + model.evictions_clean;
    real intake;
    real victim_lines_rate;
    real response_lines_rate;

    foreach (set_lines[i]) set_lines[i] = 0;
    foreach (next_set[b]) next_set[b] = 0;
    configure(2, 12'h2B7, 32, 0);
    rsp_ready_percent = 100;
    memory.miss_ready_percent = 100;
    memory.wb_ready_percent = 100;

    // Install dirty lines in random banks
    $display("[cycle %0d] random banks: installing %0d dirty lines", cycle_count, lines);
    for (int k = 0; k < lines; k++) begin
      installed.push_back(random_bank_line(set_lines, next_set, 4));
      push_victim(installed[k], 1, random_data(), -1);
    end
    wait_quiet();

    // Offer every installed line and the new victims at once, half the victims clean
    installed.shuffle();
    foreach (installed[k]) void'(push_lookup(installed[k], -1));
    for (int k = 0; k < victims; k++) begin
      line_t line = random_bank_line(set_lines, next_set, 7);
      if (k % 2 == 0) begin
        if (!model.admission_certain(line) || model.classify(model.counter_value(line)) < 0) fail("bench fault: clean random-bank victim not surely admitted");
        clean_lines.push_back(line);
        push_victim(line, 0, '0, -1);
      end else begin
        push_victim(line, 1, random_data(), -1);
      end
    end
    $display("[cycle %0d] random banks: %0d lookups and %0d victims offered, half clean", cycle_count, lines, victims);

    // Measure after the warm-up
    wait_cycles(warm_up);
    window_lookups = 0;
    window_victim_beats = 0;
    window_rsp_beats = 0;
    window_wb_beats = 0;
    request_gaps.delete();
    victim_gaps.delete();
    measure_start = cycle_count;
    measuring = 1;
    record_edges = 1;
    wait_cycles(span);
    measuring = 0;
    record_edges = 0;
    measure_end = cycle_count;
    if (lookup_queue.size() == 0 || victim_queue.size() == 0) fail("random banks: queues ran dry inside the window");
    if (request_gaps.size() > 0 || victim_gaps.size() > 0) fail("bench fault: cl_req_valid or cl_vic_valid low inside the random-bank window");
    wait_quiet();
    if (model.evictions_dirty + model.evictions_clean != evictions_before) fail("bench fault: random-bank fills evicted lines");
    checkpoint("random banks");

    // Check that every clean victim was admitted
    foreach (clean_lines[i]) clean_ids.push_back(push_lookup(clean_lines[i], -1));
    wait_quiet();
    foreach (clean_ids[i]) expect_answer(clean_ids[i], 1, "clean victim of the random-bank window");

    intake = (real'(window_lookups) + real'(window_victim_beats) / 2.0) / real'(span);
    victim_lines_rate = real'(window_victim_beats) / 2.0 / real'(span);
    response_lines_rate = real'(window_rsp_beats) / 2.0 / real'(span);
    $display("[cycle %0d] random banks: window of %0d cycles, %0d lookups, %0d victim beats, %0d response beats",
             cycle_count, measure_end - measure_start, window_lookups, window_victim_beats, window_rsp_beats);
    report_figure("random_bank_intake_ops_per_cycle", intake);
    report_figure("random_bank_victim_lines_per_cycle", victim_lines_rate);
    report_figure("random_bank_response_lines_per_cycle", response_lines_rate);
  endtask

  // Lookups alone in random banks, every one a miss, offered at every edge
  task automatic random_bank_lookups();
    int warm_up = 100;
    int span = 1000;
    int hits_before = model.hits;
    int reads;

    $display("[cycle %0d] random banks: lookups alone, every one a miss", cycle_count);
    wait_quiet();
    miss_edges.delete();
    for (int k = 0; k < warm_up + span; k++) begin
      while (lookup_queue.size() < 16) void'(push_lookup(fresh_line($urandom_range(BANKS - 1), $urandom_range(SETS - 1)), -1));
      if (k == warm_up) begin
        window_lookups = 0;
        request_gaps.delete();
        measure_start = cycle_count;
        measuring = 1;
        record_edges = 1;
      end
      @(negedge clk);
    end
    measuring = 0;
    record_edges = 0;
    measure_end = cycle_count;
    reads = miss_edges.size();
    if (request_gaps.size() > 0) fail("bench fault: cl_req_valid low inside the random-bank lookup window");
    wait_quiet();
    if (model.hits != hits_before) fail("random banks: a lookup of a fresh line hit");
    $display("[cycle %0d] random banks: %0d lookups and %0d MEM_READ in %0d cycles", cycle_count, window_lookups, reads, measure_end - measure_start);
    report_figure("random_bank_lookup_ops_per_cycle", real'(window_lookups) / real'(span));
  endtask

  // Throughput beside the workload: hits with victims, one bank, then random banks
  task automatic test_rates();
    test_mixed_rate();
    restart_core("bank fill rate");
    test_bank_fill_rate();
    restart_core("random banks");
    random_bank_rate();
    random_bank_lookups();
  endtask

  // Random mixed traffic with back-pressure
  task automatic test_random();
    int sets = 16 + $urandom_range(12);
    int sample_choices [7] = '{1, 2, 3, 4, 5, 8, 32};
    int inject_choices [6] = '{0, 0, 0, 1, 2, 3};
    int rounds = 6;
    build_pool(sets, 24 + $urandom_range(12));
    $display("[cycle %0d] random: %0d lines over %0d sets", cycle_count, pool.size(), sets);

    // Fills wait only for writeback entries, so only mem_wb_ back-pressure holds a set
    flow_wb_only = 1;
    for (int round = 0; round < rounds; round++) begin
      int threshold = $urandom_range(3);
      int insert_pos = $urandom_range(12'hFFF);
      int sample_n = sample_choices[$urandom_range(6)];
      int err_inject = inject_choices[$urandom_range(5)];
      $display("[cycle %0d] random round %0d: THRESHOLD %0d INSERT_POS %h SAMPLE_N %0d ERR_INJECT %0d",
               cycle_count, round, threshold, insert_pos, sample_n, err_inject);
      configure(threshold, insert_pos, sample_n, err_inject);
      lookup_rate = 100 + $urandom_range(400);
      victim_rate = 200 + $urandom_range(400);
      hit_bias = 10 + $urandom_range(60);
      dirty_percent = $urandom_range(100);
      rsp_ready_percent = 30 + $urandom_range(70);
      memory.miss_ready_percent = 30 + $urandom_range(70);
      memory.wb_ready_percent = 30 + $urandom_range(70);
      ring.out_ready_percent = 40 + $urandom_range(60);
      generator_on = 1;
      for (int slice = 0; slice < 10; slice++) begin
        wait_cycles(200);
        if ($urandom_range(9) == 0) begin
          rsp_stall = 1;
          wait_cycles($urandom_range(120));
          rsp_stall = 0;
        end
        if ($urandom_range(9) == 0) begin
          memory.wb_stall = 1;
          wait_cycles($urandom_range(120));
          memory.wb_stall = 0;
        end
        if ($urandom_range(9) == 0) begin
          memory.miss_stall = 1;
          wait_cycles($urandom_range(120));
          memory.miss_stall = 0;
        end
      end
      generator_on = 0;
      wait_quiet();
      checkpoint($sformatf("round %0d", round));
    end
    rsp_ready_percent = 100;
    memory.miss_ready_percent = 100;
    memory.wb_ready_percent = 100;
    ring.out_ready_percent = 100;
  endtask

  // Fill sets with dirty lines, one line per set in each round
  task automatic fill_sets(int targets [$], int n);
    for (int round = 0; round < n; round++) begin
      foreach (targets[i]) push_victim(fresh_line(targets[i] / SETS, targets[i] % SETS), 1, random_data(), -1);
      wait_accepted();

      // Let each fill land before the next fill of its set, whose order the bench cannot see
      if (targets.size() < 16) wait_cycles(SETTLE / 2);
    end
  endtask

  function automatic int where(int bank, int set);
    return bank * SETS + set;
  endfunction

  // Let a held lookup go once the victims ahead of it are on the port
  task automatic arm_lookup(int victims, int offset);
    release_target = victims_accepted + victims - 1;
    release_delay = offset;
    release_armed = 1;
  endtask

  // A lookup of an evicted line misses, or hits when it overtook the fill
  function automatic void expect_evicted(int id, string what);
    if (!answered.exists(id)) fail($sformatf("%s: lookup id %0d not answered", what, id));
    else if (answered[id].hit && !model.overtook.exists(id)) fail($sformatf("%s: lookup hit its evicted line", what));
  endfunction

  function automatic void expect_answer(int id, bit hit, string what);
    if (!answered.exists(id)) fail($sformatf("%s: lookup id %0d not answered", what, id));
    else if (answered[id].hit != hit) fail($sformatf("%s: lookup %s, expected %s", what, answered[id].hit ? "hit" : "missed", hit ? "a hit" : "a miss"));
  endfunction

  // Dirty evictions of banks 0 and 1 that reach the hub at the same edge
  // Buffers 0 and 2 hold older lines behind a full writeback queue, so each pair takes
  // buffers 1 and 3. Victims on cl_vic_ are two cycles apart, so the leading victim must be
  // held back at its bank's tag port by a lookup, sent at a swept offset, for the two first
  // beats to meet. A clean leading victim adds its admission read.
  task automatic paired_eviction_trials();
    int pair_sets [$] = '{8, 9, 22, 23, 34, 35, 36, 37, 38, 39};
    int filler_sets [$] = '{34, 35, 36, 37, 38, 39};
    int targets [$];
    int next_pair = 0;
    int next_filler = 0;
    int trials = 0;
    int evictions_before;

    // Fill every set with dirty lines
    configure(0, 12'h000, 32, 0);
    foreach (pair_sets[i]) for (int b = 0; b < 2; b++) targets.push_back(where(b, pair_sets[i]));
    foreach (filler_sets[i]) for (int b = 2; b < BANKS; b++) targets.push_back(where(b, filler_sets[i]));
    fill_sets(targets, 8);
    wait_quiet();

    for (int lead = 0; lead < 2; lead++) begin
      for (int clean = 0; clean < 2; clean++) begin
        for (int offset = -4; offset <= 5; offset++) begin
          bit use_lookup = offset <= 4;
          line_t pair [2];
          evictions_before = model.evictions_dirty;

          // Fill the writeback queue from banks 2 and 3
          memory.wb_stall = 1;
          for (int k = 0; k < 10; k++) begin
            push_victim(fresh_line(2 + k % 2, filler_sets[next_filler % filler_sets.size()]), 1, random_data(), -1);
            if (k % 2 == 1) next_filler++;
          end
          wait_accepted();
          wait_cycles(40);

          // Hold one line in the first buffer of banks 0 and 1
          for (int b = 0; b < 2; b++) begin
            int s = pair_sets[(next_pair + b) % pair_sets.size()];
            if (!model.dirty[b][s][model.next_victim_way(b, s)]) fail($sformatf("bench fault: set %0d of bank %0d has no dirty line to evict", s, b));
            push_victim(fresh_line(b, s), 1, random_data(), -1);
          end
          wait_accepted();
          wait_cycles(40);

          // Offer the leading victim, the other bank's victim and a lookup of the leading bank
          for (int b = 0; b < 2; b++) begin
            int s = pair_sets[(next_pair + 2 + b) % pair_sets.size()];
            if (!model.dirty[b][s][model.next_victim_way(b, s)]) fail($sformatf("bench fault: set %0d of bank %0d has no dirty line to evict", s, b));
            pair[b] = fresh_line(b, s);
          end
          next_pair = (next_pair + 1) % pair_sets.size();
          if (clean && !model.admission_certain(pair[lead])) fail("bench fault: clean victim not certain of admission");
          lookup_hold = 1;
          victim_hold = 1;
          push_victim(pair[lead], !clean, clean ? '0 : random_data(), -1);
          push_victim(pair[1 - lead], 1, random_data(), -1);
          if (use_lookup) void'(push_lookup(fresh_line(lead, 29), -1));
          if (offset < 0) begin
            lookup_hold = 0;
            wait_cycles(-offset);
            victim_hold = 0;
          end else begin
            victim_hold = 0;
            wait_cycles(offset);
            lookup_hold = 0;
          end
          wait_accepted();
          wait_cycles(40);

          // Let memory take every line
          memory.wb_stall = 0;
          wait_quiet();
          if (model.evictions_dirty - evictions_before != 14) fail($sformatf("bench fault: paired trial evicted %0d dirty lines, expected 14", model.evictions_dirty - evictions_before));
          trials++;
        end
      end
    end
    configure(2, 12'h2B7, 32, 0);
    $display("[cycle %0d] order: %0d paired eviction trials from banks 0 and 1 done", cycle_count, trials);
  endtask

  // Ordering cases
  task automatic test_order();
    int id;
    int id2;
    int id3;
    int raced = 0;
    line_t x;
    line_t y;
    line_t lines [$];

    // Three banks evict dirty lines together and a lookup of bank 2's line follows
    for (int offset = 0; offset < 8; offset++) begin
      int s = offset;
      fill_sets('{where(0, s), where(1, s), where(2, s)}, 8);
      wait_quiet();
      y = model.line_in_way(2, s, model.next_victim_way(2, s));
      y[3:0] = 4'($urandom_range(15));
      if (offset >= 5) memory.wb_stall = 1;
      lookup_hold = 1;
      for (int b = 0; b < 3; b++) push_victim(fresh_line(b, s), 1, random_data(), -1);
      id = push_lookup(y, -1);
      arm_lookup(3, offset % 5 * 3);
      if (offset >= 5) begin
        wait_cycles(60);
        memory.wb_stall = 0;
      end
      wait_quiet();
      expect_evicted(id, $sformatf("lookup behind its own eviction, offset %0d", offset * 3 % 15));
      if (answered.exists(id) && !answered[id].hit) raced++;
    end
    $display("[cycle %0d] order: eviction race done, %0d of 8 lookups missed behind their writeback, %0d answered before the fill", cycle_count, raced, model.overtaken);
    if (raced == 0) fail("no lookup reached its bank after the fill that evicts its line");

    // Miss of a line whose writeback waits in the slice behind a stalled mem_wb_
    for (int b = 0; b < BANKS; b++) begin
      int s = 30 + b;
      line_t held [3];
      int held_id [3];
      fill_sets('{where(0, s), where(1, s), where(2, s), where(3, s)}, 8);
      wait_quiet();
      memory.wb_stall = 1;
      for (int k = 0; k < 3; k++) begin
        int bank = (b + k) % BANKS;
        held[k] = model.line_in_way(bank, s, model.next_victim_way(bank, s));
        push_victim(fresh_line(bank, s), 1, random_data(), -1);
      end
      wait_accepted();
      wait_cycles(40 + 300 * b);
      for (int k = 0; k < 3; k++) held_id[k] = push_lookup(held[k], -1);
      wait_cycles(100);
      for (int k = 0; k < 3; k++) begin
        if (answered.exists(held_id[k])) fail($sformatf("lookup of line %h answered while its writeback was held in the slice", held[k]));
      end
      memory.wb_stall = 0;
      wait_quiet();
      for (int k = 0; k < 3; k++) expect_answer(held_id[k], 0, "lookup of a line whose writeback was held");
    end

    // Evictions from two banks together, both lines looked up at once
    for (int pair = 0; pair < 2; pair++) begin
      int s = 10 + pair;
      line_t first;
      line_t second;
      fill_sets('{where(1, s), where(3, s)}, 8);
      wait_quiet();
      first = model.line_in_way(1, s, model.next_victim_way(1, s));
      second = model.line_in_way(3, s, model.next_victim_way(3, s));
      push_victim(fresh_line(1, s), 1, random_data(), -1);
      push_victim(fresh_line(3, s), 1, random_data(), -1);
      if (pair == 1) memory.wb_stall = 1;
      wait_accepted();
      id = push_lookup(first, -1);
      id2 = push_lookup(second, -1);
      wait_cycles(40);
      memory.wb_stall = 0;
      wait_quiet();
      expect_evicted(id, "lookup of bank 1 eviction");
      expect_evicted(id2, "lookup of bank 3 eviction");
    end

    // Lookup of a line whose dirty victim waits behind a stalled mem_wb_
    begin
      int targets [$];
      for (int b = 0; b < BANKS; b++) for (int s = 12; s < 16; s++) targets.push_back(where(b, s));
      fill_sets(targets, 8);
    end
    wait_quiet();
    memory.wb_stall = 1;
    begin
      longint target = victims_accepted + 13;
      int waited = 0;
      for (int i = 0; i < 12; i++) push_victim(fresh_line(i % BANKS, 12 + (i / BANKS)), 1, random_data(), -1);
      x = fresh_line(2, 15);
      push_victim(x, 1, random_data(), -1);
      while (victims_accepted < target && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      $display("[cycle %0d] order: %0d of 13 victims taken with mem_wb_ stalled", cycle_count, 13 - (target - victims_accepted));
      if (victims_accepted < target) begin
        memory.wb_stall = 0;
        wait_accepted();
        memory.wb_stall = 1;
      end
      id = push_lookup(x, -1);
      wait_cycles(300);
      if (answered.exists(id) && !answered[id].hit) fail("lookup behind a stalled writeback missed");
      memory.wb_stall = 0;
      wait_quiet();
      expect_answer(id, 1, "lookup behind a stalled writeback");
    end

    // Lookup while the line waits in the fill buffer, then a new victim of it
    for (int offset = 0; offset < 6; offset++) begin
      int b = offset % BANKS;
      int s = 16 + offset;
      fill_sets('{where(b, s)}, 8);
      wait_quiet();
      x = fresh_line(b, s);
      lookup_hold = 1;
      push_victim(x, offset % 2, random_data(), -1);
      id = push_lookup(x, -1);
      arm_lookup(1, offset % 3);
      wait_quiet();
      expect_answer(id, 1, "lookup of a line in the fill buffer");
      push_victim(x, 1, random_data(), -1);
      id2 = push_lookup(x, -1);
      wait_quiet();
      id3 = push_lookup(x, -1);
      wait_quiet();
      expect_answer(id2, 1, "lookup after a new victim of the same line");
      expect_answer(id3, 0, "second lookup after the line was returned");
    end

    // Lookup accepted before a victim of the same line, present and absent
    for (int present = 0; present < 2; present++) begin
      x = fresh_line(3, 24 + present);
      if (present) begin
        push_victim(x, 1, random_data(), -1);
        wait_quiet();
      end
      id = push_lookup(x, -1);
      wait_accepted();
      push_victim(x, 1, random_data(), -1);
      wait_quiet();
      expect_answer(id, present, "lookup accepted before a victim of its line");
      id2 = push_lookup(x, -1);
      wait_quiet();
      expect_answer(id2, 1, "lookup after the victim");
    end

    // Victim and lookup of one line at the same edge
    for (int b = 0; b < BANKS; b++) begin
      x = fresh_line(b, 26);
      lookup_hold = 1;
      victim_hold = 1;
      push_victim(x, b % 2, random_data(), -1);
      id = push_lookup(x, -1);
      @(negedge clk);
      lookup_hold = 0;
      victim_hold = 0;
      wait_quiet();
      expect_answer(id, 1, "lookup at the edge of its line's victim");
    end

    // Refill in place: dirty over clean, clean over dirty
    for (int b = 0; b < BANKS; b++) begin
      x = fresh_line(b, 27);
      fill_sets('{where(b, 27)}, 3);
      push_victim(x, b >= 2, random_data(), -1);
      wait_quiet();
      fill_sets('{where(b, 27)}, 4);
      wait_quiet();
      if (b < 2) push_victim(x, 1, random_data(), -1);
      else push_victim(x, 0, model.data[b][27][model.find(x)], -1);
      wait_quiet();
      fill_sets('{where(b, 27)}, 2);
      wait_quiet();
      lines.delete();
      for (int w = 0; w < WAYS; w++) if (model.valid[b][27][w]) lines.push_back(model.line_in_way(b, 27, w));
      id = push_lookup(x, -1);
      foreach (lines[i]) if (key_of(lines[i]) != key_of(x)) void'(push_lookup(lines[i], -1));
      wait_quiet();
      if (!answered.exists(id) || !answered[id].hit || !answered[id].dirty) fail("refilled line not returned dirty");
    end

    // Clean refill of a dirty line to age 7 in a part-filled set, then fills up to eviction
    // The oldest way then holds a dirty line while invalid ways remain, which no other
    // sequence produces, and the first evicting fill must write that line back.
    configure(0, 12'hFFF, 32, 0);
    for (int b = 0; b < BANKS; b++) begin
      x = fresh_line(b, 28);
      push_victim(x, 1, random_data(), -1);
      wait_quiet();
      fill_sets('{where(b, 28)}, 1);
      wait_quiet();
      push_victim(x, 0, model.data[b][28][model.find(x)], -1);
      wait_quiet();
      if (model.next_victim_way(b, 28) >= 0 || model.age[b][28][model.find(x)] != 7) fail("bench fault: refilled line not at age 7 in a part-filled set");
      fill_sets('{where(b, 28)}, 7);
      wait_quiet();
      id = push_lookup(x, -1);
      wait_quiet();
      expect_answer(id, 0, "lookup of a dirty line refilled to age 7 after the set filled up");
    end
    configure(2, 12'h2B7, 32, 0);

    // Fills at every insertion position around hits
    for (int p = 0; p < 8; p++) begin
      configure(0, {4{3'(p)}}, 32, 0);
      insertion_sequence(p);
    end
    configure(2, 12'h2B7, 32, 0);

    // Dirty evictions from random banks among hits in other sets, so that two banks now
    // and then return eviction beats in the same cycle. Each set takes eight fills in a
    // random order, which evict its eight older lines whatever order the fills land in.
    begin
      line_t hit_lines [$];
      int targets [$];
      int fills [$];
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 56; s < 60; s++) targets.push_back(where(b, s));
      end
      fill_sets(targets, 8);
      for (int n = 0; n < 8; n++) fills = {fills, targets};
      fills.shuffle();
      for (int i = 0; i < 128; i++) begin
        line_t line = fresh_line(i % BANKS, 50 + (i / BANKS) % 4);
        hit_lines.push_back(line);
        push_victim(line, 1, random_data(), -1);
      end
      wait_quiet();
      hit_lines.shuffle();
      lookup_gap = 2;
      for (int k = 0; k < 128; k++) begin
        push_victim(fresh_line(fills[k] / SETS, fills[k] % SETS), 1, random_data(), -1);
        void'(push_lookup(hit_lines[k], -1));
      end
      wait_quiet();
      lookup_gap = 0;
      $display("[cycle %0d] order: evictions among hits done, %0d dirty evictions so far", cycle_count, model.evictions_dirty);
    end

    // Dirty evictions from banks 0 and 1 among hits with mem_wb_ slowed
    // Each bank then often holds one eviction buffer, and the first beats of the two
    // banks' next evictions now and then reach the hub at the same edge.
    begin
      line_t hit_lines [$];
      int targets [$];
      int fills [$];
      int evictions_before;
      for (int b = 0; b < 2; b++) begin
        for (int s = 60; s < 64; s++) targets.push_back(where(b, s));
      end
      fill_sets(targets, 8);
      for (int b = 0; b < 2; b++) begin
        for (int s = 56; s < 60; s++) targets.push_back(where(b, s));
      end
      for (int n = 0; n < 8; n++) fills = {fills, targets};
      fills.shuffle();
      for (int i = 0; i < 128; i++) begin
        line_t line = fresh_line(i % 2, 48 + (i / 2) % 8);
        hit_lines.push_back(line);
        push_victim(line, 1, random_data(), -1);
      end
      wait_quiet();
      hit_lines.shuffle();
      evictions_before = model.evictions_dirty;
      memory.wb_ready_percent = 40;
      lookup_gap = 2;
      for (int k = 0; k < 128; k++) begin
        push_victim(fresh_line(fills[k] / SETS, fills[k] % SETS), 1, random_data(), -1);
        void'(push_lookup(hit_lines[k], -1));
      end
      wait_quiet();
      lookup_gap = 0;
      memory.wb_ready_percent = 100;
      if (model.evictions_dirty - evictions_before != 128) fail("bench fault: banks 0 and 1 did not evict one dirty line a fill");
      $display("[cycle %0d] order: evictions from banks 0 and 1 behind a slow mem_wb_ done", cycle_count);
    end

    // Pairs of evictions from banks 0 and 1 with buffers 0 and 2 held
    paired_eviction_trials();
  endtask

  // Answers for one line in acceptance order under back-pressure
  task automatic test_line_order();
    int id;
    int id2;
    int id3;
    line_t x;

    // Two lookups of one line, the first a hit held on cl_rsp_
    for (int b = 0; b < BANKS; b++) begin
      x = fresh_line(b, 28);
      push_victim(x, 1, random_data(), -1);
      wait_quiet();
      rsp_stall = 1;
      id = push_lookup(x, -1);
      id2 = push_lookup(x, -1);
      wait_cycles(80);
      rsp_stall = 0;
      wait_quiet();
      expect_answer(id, 1, "first of two lookups");
      expect_answer(id2, 0, "second of two lookups");
    end

    // Lookup, victim and lookup of one line with both answers held
    for (int b = 0; b < BANKS; b++) begin
      x = fresh_line(b, 29);
      push_victim(x, 1, random_data(), -1);
      wait_quiet();
      rsp_stall = 1;
      memory.miss_stall = b % 2;
      id = push_lookup(x, -1);
      wait_accepted();
      push_victim(x, 1, random_data(), -1);
      wait_accepted();
      id2 = push_lookup(x, -1);
      id3 = push_lookup(x, -1);
      wait_cycles(80);
      rsp_stall = 0;
      memory.miss_stall = 0;
      wait_quiet();
      expect_answer(id, 1, "lookup before the victim");
      expect_answer(id2, 1, "lookup after the victim");
      expect_answer(id3, 0, "second lookup after the victim");
    end
  endtask

  // Hits and fills in four sets, one operation per set at a time
  task automatic insertion_sequence(int p);
    int s = 40 + p;
    line_t sent [BANKS][$];
    int steps [5] = '{6, -2, 5, -1, 6};
    for (int phase = 0; phase < 5; phase++) begin
      int n = steps[phase] > 0 ? steps[phase] : -steps[phase];
      for (int k = 0; k < n; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (steps[phase] > 0) begin
            line_t line = fresh_line(b, s);
            sent[b].push_back(line);
            push_victim(line, $urandom_range(2) == 0, random_data(), -1);
          end else begin
            int ways [$];
            for (int w = 0; w < WAYS; w++) if (model.valid[b][s][w]) ways.push_back(w);
            if (ways.size() > 0) void'(push_lookup(model.line_in_way(b, s, ways[$urandom_range(ways.size() - 1)]), -1));
          end
        end
        wait_quiet();
      end
    end

    // Probe every line sent, which shows the victim order
    for (int b = 0; b < BANKS; b++) begin
      foreach (sent[b][i]) void'(push_lookup(sent[b][i], -1));
    end
    wait_quiet();
    $display("[cycle %0d] insertion position %0d done, fills by position %0d %0d %0d %0d %0d %0d %0d %0d", cycle_count, p,
             model.position_count[0], model.position_count[1], model.position_count[2], model.position_count[3],
             model.position_count[4], model.position_count[5], model.position_count[6], model.position_count[7]);
  endtask

  // Long stalls under mixed traffic
  task automatic test_stall();
    longint victims_before;
    build_pool(40, 16);
    configure(2, 12'h2B7, 4, 0);
    flow_wb_only = 1;
    lookup_rate = 400;
    victim_rate = 400;
    hit_bias = 60;
    dirty_percent = 50;
    generator_on = 1;
    wait_cycles(800);

    // Keep lookups and victims in separate sets, so that stuck lookups hold no victim back
    split_sets = 1;
    pool_growth = 1;
    wait_cycles(200);
    memory.miss_stall = 1;
    victims_before = victims_accepted;
    wait_cycles(1500);
    $display("[cycle %0d] stall: %0d victims accepted while mem_miss_ready was low", cycle_count, victims_accepted - victims_before);
    if (victims_accepted - victims_before < 20) fail("victims stopped while mem_miss_ready was low");
    memory.miss_stall = 0;

    rsp_stall = 1;
    victims_before = victims_accepted;
    wait_cycles(1500);
    $display("[cycle %0d] stall: %0d victims accepted while cl_rsp_ready was low", cycle_count, victims_accepted - victims_before);
    if (victims_accepted - victims_before < 20) fail("victims stopped while cl_rsp_ready was low");

    memory.miss_stall = 1;
    victims_before = victims_accepted;
    wait_cycles(1000);
    $display("[cycle %0d] stall: %0d victims accepted with both low", cycle_count, victims_accepted - victims_before);
    if (victims_accepted - victims_before < 20) fail("victims stopped with mem_miss_ready and cl_rsp_ready low");
    memory.miss_stall = 0;
    rsp_stall = 0;
    wait_cycles(200);
    split_sets = 0;
    pool_growth = 0;
    wait_cycles(600);
    generator_on = 0;
    wait_quiet();
    flow_wb_only = 0;
    checkpoint("stall");

    // Misses held behind evictions that wait in the slice, then misses under a slow mem_miss_
    for (int round = 0; round < 16; round++) held_eviction_round(round % 8, round / 8);
    $display("[cycle %0d] stall: lookups behind held evictions done", cycle_count);
    miss_fairness();
    checkpoint("backlog");
  endtask

  // Same-line order and victim flow while held answers crowd the tracker, then the
  // overtake rounds
  task automatic test_crowd();
    for (int round = 0; round < 52; round++) crowd_round(round % 13, round / 13, round);
    checkpoint("crowd");
    test_overtake();
  endtask

  // Same-line order when the lookup ahead of its line's victim is still in the cluster station
  // Thirteen or fourteen held lookups fill the slice up to the station, so the first lookup
  // of the line waits there while the victim's beats pass it.
  task automatic test_overtake();
    for (int round = 0; round < 6; round++) crowd_round(13 + round / 3, round % 3, round);
    checkpoint("overtake");
  endtask

  // Variant 0 looks up an absent line ahead of its dirty victim, variant 1 a present line,
  // and variant 2 an absent line ahead of a clean victim. Variant 3 looks up another line
  // first, then sends unrelated victims, which must keep flowing while the answers are held.
  task automatic crowd_round(int held, int variant, int round);
    line_t fillers [$];
    line_t others [$];
    line_t line;
    line_t first;
    int first_id;
    int second_id;
    longint victims_before;
    int bank = round % BANKS;

    // Install the lines that the held lookups will hit
    for (int i = 0; i < held; i++) begin
      fillers.push_back(fresh_line(i % BANKS, 48 + i / BANKS));
      push_victim(fillers[i], 1, random_data(), -1);
    end
    line = fresh_line(bank, round % 16);
    first = (variant == 3) ? fresh_line((bank + 1) % BANKS, round % 16) : line;
    if (variant == 1) push_victim(line, 1, random_data(), -1);
    wait_quiet();

    // Hold every answer while the lookups pile up
    rsp_stall = 1;
    memory.miss_stall = 1;
    foreach (fillers[i]) void'(push_lookup(fillers[i], -1));
    first_id = push_lookup(first, -1);
    wait_accepted(400);
    wait_cycles(round % 3);

    // Send a victim of the line, then a lookup that must see it
    // In variant 3 the victim comes amid others, so that it may still wait for a tracker
    // entry when the lookup of its line arrives.
    victims_before = victims_accepted;
    if (variant == 3) begin
      for (int i = 0; i < 8; i++) others.push_back(fresh_line(i % BANKS, 20 + (2 * round + i / BANKS) % 8));
      for (int i = 0; i < 2 + round % 4; i++) push_victim(others.pop_front(), 1, random_data(), -1);
    end
    push_victim(line, variant != 2, random_data(), -1);
    begin
      longint target = victims_started + victim_queue.size() - victim_beat;
      int waited = 0;
      while (victims_started < target && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (victims_started < target) fail("crowd: victim of the line not taken");
    end
    second_id = push_lookup(line, -1);
    while (others.size() > 0) push_victim(others.pop_front(), 1, random_data(), -1);

    // Queue unrelated victims behind the held one, and look up the last that the slice took,
    // whose beats may still wait in the cluster station
    if (variant < 3) begin
      longint started = victims_started;
      int waited = 0;
      for (int i = 0; i < 3; i++) begin
        others.push_back(fresh_line(i, 28 + (round + i) % 8));
        push_victim(others[i], 1, random_data(), -1);
      end
      while (victims_started < started + 2 && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (victims_started > started) void'(push_lookup(others[victims_started - started - 1], -1));
      others.delete();
    end
    wait_cycles(150);
    if (variant == 3 && victims_accepted - victims_before < 9) begin
      fail($sformatf("crowd: %0d of 9 victims taken with %0d lookups held", victims_accepted - victims_before, held + 1));
    end
    rsp_stall = 0;
    memory.miss_stall = 0;
    wait_quiet();
    expect_answer(first_id, variant == 1, $sformatf("crowd: lookup behind %0d held lookups", held));
    expect_answer(second_id, 1, $sformatf("crowd: lookup after its line's victim, %0d held lookups", held));
    $display("[cycle %0d] crowd: %0d held lookups, variant %0d done", cycle_count, held, variant);
  endtask

  // Lookups of lines whose evictions wait in the hub behind a full writeback queue
  // Each bank keeps exactly one eviction in the hub, in its first eviction buffer when
  // alone is 0 and in its second when alone is 1. The lookup of bank b's line goes to
  // response slot (3 * round + b) % 8, so eight rounds meet every pair of slot and bank
  // once. Lookups of absent lines fill the other slots.
  task automatic held_eviction_round(int round, int alone);
    int s = 40 + 8 * alone + round;
    line_t held [BANKS];
    int ids [$];
    int checked [$];
    int early = 0;
    int queued;

    fill_sets('{where(0, s), where(1, s), where(2, s), where(3, s)}, 8);
    wait_quiet();

    // Fill the writeback queue with eight lines behind a stalled mem_wb_
    memory.wb_stall = 1;
    for (int n = 0; n < 2; n++) begin
      for (int b = 0; b < BANKS; b++) push_victim(fresh_line(b, s), 1, random_data(), -1);
    end
    wait_accepted();
    wait_cycles(60);

    // Evict one more line per bank, twice when the second buffer is wanted
    for (int n = 0; n <= alone; n++) begin
      queued = model.writebacks.size();
      for (int b = 0; b < BANKS; b++) push_victim(fresh_line(b, s), 1, random_data(), -1);
      wait_accepted();
      for (int i = queued; i < model.writebacks.size(); i++) begin
        line_t line = {model.writebacks[i].key, 4'h0};
        held[bank_of(line)] = line;
      end
      wait_cycles(60);
    end

    // Let memory take four lines, so the older eviction of each bank leaves the hub
    if (alone) begin
      memory.wb_beats_allowed = 8;
      memory.wb_stall = 0;
      while (memory.wb_beats_allowed > 0) @(negedge clk);
      memory.wb_stall = 1;
      memory.wb_beats_allowed = -1;
      wait_cycles(60);
    end

    // Put each bank's held line into its own slot
    for (int slot = 0; slot < 8; slot++) begin
      int bank = -1;
      for (int b = 0; b < BANKS; b++) if ((3 * round + b) % 8 == slot) bank = b;
      if (bank >= 0) begin
        ids.push_back(push_lookup(held[bank], -1));
        checked.push_back(ids[$]);
      end else begin
        ids.push_back(push_lookup(fresh_line(slot % BANKS, s), -1));
      end
    end
    wait_cycles(150);
    foreach (checked[i]) if (answered.exists(checked[i])) early++;
    if (early > 0) fail($sformatf("held evictions: %0d misses left while their lines' writebacks waited in the slice", early));
    memory.wb_stall = 0;
    wait_quiet();
    foreach (checked[i]) expect_answer(checked[i], 0, "lookup of a line whose writeback waited in the slice");
  endtask

  // Misses from every bank while memory takes a header on one edge in three
  // The station, intake, tracker and miss queue hold about 20 lookups between them. At one
  // header every three cycles, 200 cycles is over 60 headers, so a miss that waits longer
  // has been passed over by lookups accepted after it, as when a response slot loses the
  // miss port for as long as others keep asking.
  task automatic miss_fairness();
    miss_latency_worst = 0;
    track_miss_latency = 1;
    memory.miss_every = 3;
    for (int k = 0; k < 1500; k++) begin
      while (lookup_queue.size() < 2) void'(push_lookup(fresh_line($urandom_range(BANKS - 1), $urandom_range(SETS - 1)), -1));
      @(negedge clk);
    end
    memory.miss_every = 1;
    wait_quiet();
    track_miss_latency = 0;
    $display("[cycle %0d] stall: worst miss latency %0d cycles with mem_miss_ready on one edge in three", cycle_count, miss_latency_worst);
    if (miss_latency_worst > 200) fail($sformatf("a miss took %0d cycles from its lookup to mem_miss_, above 200", miss_latency_worst));
  endtask

  // Admission, sampling and the reuse counters
  task automatic test_admission();
    line_t lines [$];
    int ids [$];
    int region = 12'h5A5;
    int region_zero = 12'h5A6;
    int region_one = 12'h5A7;
    int long_periods [2] = '{100, 200};
    int hit_count;
    int dropped;
    int done;
    longint start;
    logic [31:0] frame;
    bit ok;

    // Ring frames for other nodes, replies and unknown registers
    ring.out_ready_percent = 40;
    ring.received.delete();
    ring.send(ring.frame(3, 0, REG_THRESHOLD, 20'h12345));
    ring.receive(frame, ok);
    if (!ok || frame !== ring.frame(2, 0, REG_THRESHOLD, 20'h12345)) fail($sformatf("request for another node passed as %h", frame));
    ring.send(ring.frame(5, 2, 6'h2A, 20'h0BEEF));
    ring.receive(frame, ok);
    if (!ok || frame !== ring.frame(5, 2, 6'h2A, 20'h0BEEF)) fail($sformatf("reply passed as %h", frame));
    ring.expect_read(6'h20, 20'hFFFFF, "unknown register");
    ring.expect_write(6'h05, 20'h00123, 20'hFFFFF, "unknown register");
    ring.expect_read(REG_THRESHOLD, 2, "THRESHOLD");
    ring.expect_read(REG_INSERT_POS, 12'h2B7, "INSERT_POS");
    ring.expect_read(REG_SAMPLE_N, 32, "SAMPLE_N");
    ring.expect_read(REG_ERR_INJECT, 0, "ERR_INJECT");
    // Burst of frames against a slow downstream node, answered in order
    begin
      logic [31:0] burst [$];
      logic [31:0] expected [$];
      int waited = 0;
      burst = '{ring.frame(1, 0, REG_SAMPLE_N, 0), ring.frame(0, 0, REG_THRESHOLD, 0), ring.frame(2, 3, 6'h11, 20'h00042),
                ring.frame(0, 0, REG_TRAIN_DONE, 0), ring.frame(4, 1, REG_ERR_INJECT, 20'h00003), ring.frame(0, 0, 6'h3F, 0),
                ring.frame(0, 1, REG_SAMPLE_N, 32), ring.frame(0, 2, REG_INSERT_POS, 20'h00123), ring.frame(15, 0, 6'h01, 20'hABCDE),
                ring.frame(0, 0, REG_ECC_UNCORRECTED + 3, 0)};
      expected = '{ring.frame(0, 0, REG_SAMPLE_N, 0), ring.frame(0, 2, REG_THRESHOLD, 2), ring.frame(2, 3, 6'h11, 20'h00042),
                   ring.frame(0, 2, REG_TRAIN_DONE, last_done), ring.frame(3, 1, REG_ERR_INJECT, 20'h00003), ring.frame(0, 2, 6'h3F, 20'hFFFFF),
                   ring.frame(0, 3, REG_SAMPLE_N, 32), ring.frame(0, 2, REG_INSERT_POS, 20'h00123), ring.frame(14, 0, 6'h01, 20'hABCDE),
                   ring.frame(0, 2, REG_ECC_UNCORRECTED + 3, 0)};
      ring.out_ready_percent = 25;
      ring.received.delete();
      ring.send_burst(burst);
      while (ring.received.size() < expected.size() && waited < 2000) begin
        @(negedge ring_clk);
        waited++;
      end
      if (ring.received.size() != expected.size()) fail($sformatf("ring burst of %0d frames gave %0d", expected.size(), ring.received.size()));
      foreach (expected[i]) begin
        if (i < ring.received.size() && ring.received[i] !== expected[i])
          fail($sformatf("ring burst frame %0d left as %h, expected %h", i, ring.received[i], expected[i]));
      end
      ring.received.delete();
    end

    // Read core registers and write the configuration back to back
    begin
      logic [31:0] burst [$];
      logic [31:0] expected [$];
      int waited = 0;
      burst = '{ring.frame(0, 0, REG_TRAIN_DROPPED, 0), ring.frame(0, 0, REG_TRAIN_DONE, 0), ring.frame(0, 0, REG_ECC_CORRECTED + 1, 0),
                ring.frame(0, 0, REG_ECC_UNCORRECTED + 2, 0), ring.frame(0, 1, REG_THRESHOLD, 20'h00003), ring.frame(0, 1, REG_SAMPLE_N, 20'h00007),
                ring.frame(0, 1, REG_THRESHOLD, 20'h00001), ring.frame(0, 1, REG_ERR_INJECT, 20'h00000), ring.frame(0, 0, REG_TRAIN_DONE, 0)};
      expected = '{ring.frame(0, 2, REG_TRAIN_DROPPED, last_dropped), ring.frame(0, 2, REG_TRAIN_DONE, last_done), ring.frame(0, 2, REG_ECC_CORRECTED + 1, 0),
                   ring.frame(0, 2, REG_ECC_UNCORRECTED + 2, 0), ring.frame(0, 3, REG_THRESHOLD, 3), ring.frame(0, 3, REG_SAMPLE_N, 7),
                   ring.frame(0, 3, REG_THRESHOLD, 1), ring.frame(0, 3, REG_ERR_INJECT, 0), ring.frame(0, 2, REG_TRAIN_DONE, last_done)};
      ring.out_ready_percent = 100;
      ring.received.delete();
      ring.send_burst(burst);
      while (ring.received.size() < expected.size() && waited < 2000) begin
        @(negedge ring_clk);
        waited++;
      end
      if (ring.received.size() != expected.size()) fail($sformatf("ring burst of %0d frames gave %0d", expected.size(), ring.received.size()));
      foreach (expected[i]) begin
        if (i < ring.received.size() && ring.received[i] !== expected[i])
          fail($sformatf("back-to-back ring frame %0d left as %h, expected %h", i, ring.received[i], expected[i]));
      end
      ring.received.delete();
    end
    ring.out_ready_percent = 40;
    ring.expect_write(REG_THRESHOLD, 20'hFFFFD, 1, "THRESHOLD");
    ring.expect_write(REG_INSERT_POS, 20'hFFFFF, 12'hFFF, "INSERT_POS");
    ring.expect_write(REG_SAMPLE_N, 20'hFFF01, 8'h01, "SAMPLE_N");
    ring.expect_read(REG_THRESHOLD, 1, "THRESHOLD");
    ring.out_ready_percent = 100;

    // Default configuration admits every clean victim at position 2
    configure(2, 12'h2B7, 32, 0);
    for (int i = 0; i < 16; i++) begin
      line_t line = fresh_line(i % BANKS, 2 + i / BANKS);
      lines.push_back(line);
      push_victim(line, 0, '0, -1);
    end
    wait_quiet();
    foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
    wait_quiet();
    foreach (ids[i]) expect_answer(ids[i], 1, "clean victim at the default configuration");
    checkpoint("default admission");

    // Stream of rejected clean victims, then lookups of the same lines
    configure(3, 12'h2B7, 32, 0);
    lines.delete();
    ids.delete();
    start = cycle_count;
    for (int i = 0; i < 64; i++) begin
      line_t line = fresh_line(i % BANKS, 8 + (i / BANKS) % 6);
      lines.push_back(line);
      push_victim(line, 0, '0, -1);
    end
    wait_accepted();
    $display("[cycle %0d] admission: 64 clean victims below the threshold taken in %0d cycles", cycle_count, cycle_count - start);
    if (cycle_count - start > 300) fail("rejected clean victims held the victim port");
    foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
    wait_quiet();
    hit_count = 0;
    foreach (ids[i]) if (answered.exists(ids[i]) && answered[ids[i]].hit) hit_count++;
    $display("[cycle %0d] admission: %0d of 64 rejected-stream lines hit (1 in 32 sampled)", cycle_count, hit_count);
    if (hit_count != 2) fail($sformatf("%0d of 64 clean victims below the threshold were admitted, expected 2", hit_count));
    checkpoint("rejected stream");

    // Long sampling periods, where the count passes 64 and then 128
    foreach (long_periods[k]) begin
      configure(3, 12'h2B7, long_periods[k], 0);
      lines.delete();
      ids.delete();
      for (int i = 0; i < 200; i++) begin
        line_t line = fresh_line(i % BANKS, 16 + (i / BANKS) % 8);
        lines.push_back(line);
        push_victim(line, 0, '0, -1);
      end
      wait_accepted();
      foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
      wait_quiet();
      hit_count = 0;
      foreach (ids[i]) if (answered.exists(ids[i]) && answered[ids[i]].hit) hit_count++;
      $display("[cycle %0d] admission: %0d of 200 clean victims below the threshold admitted with SAMPLE_N %0d", cycle_count, hit_count, long_periods[k]);
      if (hit_count != 200 / long_periods[k]) fail($sformatf("%0d of 200 clean victims admitted with SAMPLE_N %0d, expected %0d", hit_count, long_periods[k], 200 / long_periods[k]));
      checkpoint($sformatf("sample %0d", long_periods[k]));
    end

    // SAMPLE_N of 1 admits all of them at position 7
    configure(3, 12'h2B7, 1, 0);
    lines.delete();
    ids.delete();
    for (int i = 0; i < 8; i++) begin
      line_t line = fresh_line(i % BANKS, 14 + i / BANKS);
      lines.push_back(line);
      push_victim(line, 0, '0, -1);
    end
    wait_quiet();
    foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
    wait_quiet();
    foreach (ids[i]) expect_answer(ids[i], 1, "clean victim with SAMPLE_N 1");
    checkpoint("sample 1");

    // Drive one counter to 0 with two clean evictions, and two more to 0 and 1
    configure(2, 12'h2B7, 4, 0);
    lines.delete();
    lines.push_back(region_line(0, 30, region));
    lines.push_back(region_line(1, 30, region));
    lines.push_back(region_line(2, 30, region_zero));
    lines.push_back(region_line(3, 30, region_zero));
    lines.push_back(region_line(0, 29, region_one));
    foreach (lines[i]) push_victim(lines[i], 0, '0, -1);
    wait_quiet();
    fill_sets('{where(0, 30), where(1, 30), where(2, 30), where(3, 30), where(0, 29)}, 8);
    wait_quiet();
    checkpoint("counter driven down");
    if (model.counter_value(lines[0]) != 0) fail($sformatf("bench fault: counter of region %h is %0d, not 0", region, model.counter_value(lines[0])));
    if (model.counter_value(lines[2]) != 0) fail("bench fault: second region counter not 0");
    if (model.counter_value(lines[4]) != 1) fail("bench fault: third region counter not 1");

    // Loop over the region: one in four below the threshold comes back at position 7
    lines.delete();
    ids.delete();
    for (int i = 0; i < 12; i++) begin
      line_t line = region_line(i % BANKS, 31 + i / BANKS, region);
      lines.push_back(line);
      push_victim(line, 0, '0, -1);
      wait_accepted();
    end
    wait_quiet();
    foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
    wait_quiet();
    hit_count = 0;
    foreach (ids[i]) if (answered.exists(ids[i]) && answered[ids[i]].hit) hit_count++;
    $display("[cycle %0d] admission: region %h at counter 0, %0d of 12 lines re-admitted", cycle_count, region, hit_count);
    if (hit_count != 3) fail($sformatf("%0d of 12 lines re-admitted with SAMPLE_N 4, expected 3", hit_count));
    checkpoint("region re-admitted");
    $display("[cycle %0d] admission: region counter now %0d", cycle_count, model.counter_value(lines[0]));

    // With the counter raised by those hits, the region is admitted again
    lines.delete();
    ids.delete();
    for (int i = 0; i < 4; i++) begin
      line_t line = region_line(i, 35, region);
      lines.push_back(line);
      push_victim(line, 0, '0, -1);
    end
    wait_quiet();
    foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
    wait_quiet();
    foreach (ids[i]) expect_answer(ids[i], 1, "region after its counter rose");
    checkpoint("region recovered");

    // Insertion position by counter value 0, 1, 2 and 3, with THRESHOLD 0
    configure(0, 12'o3571, 4, 0);
    lines.delete();
    for (int i = 0; i < 14; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        line_t line;
        case ((i + b) % 5)
          0: line = region_line(b, 36, region);
          1: line = region_line(b, 36, region_one);
          2: line = region_line(b, 36, region_zero);
          default: line = fresh_line(b, 36);
        endcase
        if (i >= 8) line = fresh_line(b, 36);
        if (i < 8) lines.push_back(line);
        push_victim(line, (i + b) % 5 == 4, random_data(), -1);
      end
      wait_quiet();
    end
    foreach (lines[i]) void'(push_lookup(lines[i], -1));
    wait_quiet();
    checkpoint("positions by counter");

    // SAMPLE_N of 0 admits no clean victim below the threshold
    configure(3, 12'h2B7, 0, 0);
    lines.delete();
    ids.delete();
    for (int i = 0; i < 12; i++) begin
      line_t line = fresh_line(i % BANKS, 40 + i / BANKS);
      lines.push_back(line);
      push_victim(line, 0, '0, -1);
    end
    wait_quiet();
    foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
    wait_quiet();
    foreach (ids[i]) expect_answer(ids[i], 0, "clean victim with SAMPLE_N 0");
    checkpoint("sample 0");

    // Burst of hits and clean victims to load the reuse table port
    configure(2, 12'h2B7, 32, 0);
    lines.delete();
    for (int i = 0; i < 96; i++) begin
      line_t line = fresh_line(i % BANKS, 44 + (i / BANKS) % 12);
      lines.push_back(line);
      push_victim(line, 1, random_data(), -1);
    end
    wait_quiet();
    for (int i = 0; i < 96; i++) begin
      void'(push_lookup(lines[i], -1));
      if (i % 2 == 0) push_victim(fresh_line(i % BANKS, 56 + (i / BANKS) % 8), 0, '0, -1);
    end
    wait_quiet();
    ring.read(REG_TRAIN_DROPPED, dropped);
    ring.read(REG_TRAIN_DONE, done);
    $display("[cycle %0d] admission: burst of 96 hits, %0d updates dropped of %0d (share %0.3f)", cycle_count,
             dropped - last_dropped, dropped - last_dropped + done - last_done,
             real'(dropped - last_dropped) / real'(dropped - last_dropped + done - last_done));
    model.checkpoint(dropped - last_dropped, done - last_done);
    last_dropped = dropped;
    last_done = done;
  endtask

  // Resets of each domain alone, in mid-traffic
  task automatic test_reset();
    int ready_cycles;
    int id;
    int id2;
    int received_at_reset;
    longint release_cycle;
    line_t first_lookup;
    line_t first_victim;
    line_t second_victim;
    logic [31:0] frame;

    build_pool(32, 12);
    configure(3, 12'h1A4, 2, 0);
    lookup_rate = 400;
    victim_rate = 400;
    dirty_percent = 60;
    rsp_ready_percent = 70;
    memory.miss_ready_percent = 80;
    memory.wb_ready_percent = 80;
    generator_on = 1;
    wait_cycles(1200);

    // Core reset between the two beats of a victim
    generator_on = 0;
    push_victim(fresh_line(1, 50), 1, random_data(), -1);
    begin
      longint started_before = victims_started;
      int waited = 0;
      while (victims_started == started_before && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (victim_beat != 1) fail("bench fault: no victim between its beats at the core reset");
    end
    $display("[cycle %0d] reset: core reset asserted between victim beats, %0d lookups outstanding", cycle_count, model.outstanding_lookups());
    core_reset_assert();
    rsp_ready_percent = 100;
    memory.miss_ready_percent = 100;
    memory.wb_ready_percent = 100;

    // Registers during the core reset
    ring.expect_read(REG_ECC_CORRECTED, IN_RESET, "ECC_CORRECTED during core reset");
    ring.expect_read(REG_TRAIN_DONE, IN_RESET, "TRAIN_DONE during core reset");
    ring.expect_read(REG_THRESHOLD, 3, "THRESHOLD during core reset");

    // Offer a lookup and a victim so that they go in at the first ready edge
    first_lookup = fresh_line(2, 51);
    first_victim = fresh_line(3, 51);
    second_victim = fresh_line(0, 51);
    id = push_lookup(first_lookup, -1);
    push_victim(first_victim, 0, '0, -1);
    push_orphan(fresh_line(0, 52));
    push_victim(second_victim, 0, '0, -1);
    req_ready_cycle = -1;
    vic_ready_cycle = -1;
    first_lookup_cycle = -1;
    first_victim_cycle = -1;
    @(negedge clk);
    rst_n = 1;
    release_cycle = cycle_count;
    begin
      int waited = 0;
      while ((first_lookup_cycle < 0 || first_victim_cycle < 0) && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
    end
    ready_cycles = int'(req_ready_cycle - release_cycle);
    $display("[cycle %0d] reset: cl_req_ready %0d and cl_vic_ready %0d cycles after core reset release", cycle_count,
             ready_cycles, vic_ready_cycle - release_cycle);
    if (req_ready_cycle < 0 || ready_cycles > 400) fail("ports not ready within 400 cycles of core reset release");
    if (first_lookup_cycle != req_ready_cycle) fail($sformatf("first lookup after core reset accepted at cycle %0d, cl_req_ready rose at %0d", first_lookup_cycle, req_ready_cycle));
    if (first_victim_cycle != vic_ready_cycle) fail($sformatf("first victim after core reset accepted at cycle %0d, cl_vic_ready rose at %0d", first_victim_cycle, vic_ready_cycle));
    wait_quiet();
    expect_answer(id, 0, "first lookup after core reset");
    id = push_lookup(first_victim, -1);
    id2 = push_lookup(second_victim, -1);
    wait_quiet();
    expect_answer(id, 0, "clean victim sampled out after core reset (configuration kept)");
    expect_answer(id2, 1, "second clean victim sampled in after core reset");
    if (orphans_accepted != 1) fail("lone last beat not taken by the victim port");

    // Counters cleared, configuration kept
    ring.expect_read(REG_TRAIN_DROPPED, 0, "TRAIN_DROPPED after core reset");
    ring.expect_read(REG_TRAIN_DONE, model.epoch_updates, "TRAIN_DONE after core reset");
    for (int b = 0; b < BANKS; b++) begin
      ring.expect_read(REG_ECC_CORRECTED + b, 0, "ECC_CORRECTED after core reset");
      ring.expect_read(REG_ECC_UNCORRECTED + b, 0, "ECC_UNCORRECTED after core reset");
    end
    ring.expect_read(REG_THRESHOLD, 3, "THRESHOLD after core reset");
    ring.expect_read(REG_INSERT_POS, 12'h1A4, "INSERT_POS after core reset");
    ring.expect_read(REG_SAMPLE_N, 2, "SAMPLE_N after core reset");
    baseline_train();

    // Orphan beat in mid-traffic
    generator_on = 1;
    wait_cycles(400);
    generator_on = 0;
    wait_accepted();
    push_orphan(fresh_line(1, 53));
    first_victim = fresh_line(1, 53);
    push_victim(first_victim, 1, random_data(), -1);
    wait_quiet();
    id = push_lookup(first_victim, -1);
    wait_quiet();
    expect_answer(id, 1, "victim after a lone last beat");
    checkpoint("after core reset");

    // Second core reset, with SAMPLE_N written while it is held
    core_reset_assert();
    repeat (20) @(negedge ring_clk);
    ring.expect_write(REG_SAMPLE_N, 1, 1, "SAMPLE_N during core reset");
    model.set_config(3, 12'h1A4, 1, 0);
    core_reset_release(ready_cycles);
    $display("[cycle %0d] reset: second core reset with a SAMPLE_N write, ports ready %0d cycles after release", cycle_count, ready_cycles);
    baseline_train();

    // Admit every clean victim below the threshold with SAMPLE_N 1
    begin
      line_t lines [$];
      int ids [$];
      for (int i = 0; i < 4; i++) begin
        line_t line = fresh_line(i, 55);
        lines.push_back(line);
        push_victim(line, 0, '0, -1);
      end
      wait_quiet();
      foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
      wait_quiet();
      foreach (ids[i]) expect_answer(ids[i], 1, "clean victim with SAMPLE_N written during core reset");
    end
    checkpoint("after second core reset");

    // Ring reset alone while dirty victims and lookups keep flowing
    clean_allowed = 0;
    rsp_ready_percent = 70;
    memory.wb_ready_percent = 80;
    generator_on = 1;
    wait_cycles(300);
    ring.received.delete();
    ring.send(ring.frame(0, 0, REG_TRAIN_DONE, 0));
    @(negedge ring_clk);
    ring_rst_n = 0;

    // Frames already on their way out may still leave while the reset synchronizes
    repeat (3) @(negedge ring_clk);
    received_at_reset = ring.received.size();
    $display("[cycle %0d] reset: ring reset asserted with a read in the node, %0d replies left before it", cycle_count, received_at_reset);
    repeat (25) @(negedge ring_clk);

    // Offer a frame during the reset, taken at the first ready edge after it
    fork
      ring.send(ring.frame(0, 0, REG_THRESHOLD, 0));
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    repeat (40) @(negedge ring_clk);
    if (ring.received.size() != received_at_reset + 1) begin
      fail($sformatf("%0d frames left the node after ring reset, expected one reply", ring.received.size() - received_at_reset));
    end else begin
      frame = ring.received[received_at_reset];
      if (frame !== ring.frame(0, 2, REG_THRESHOLD, 2)) fail($sformatf("reply %h after ring reset, expected THRESHOLD 2", frame));
    end
    ring.received.delete();
    wait_cycles(300);
    generator_on = 0;
    wait_quiet();
    model.set_config(2, 12'h2B7, 32, 0);
    ring.expect_read(REG_INSERT_POS, 12'h2B7, "INSERT_POS after ring reset");
    ring.expect_read(REG_SAMPLE_N, 32, "SAMPLE_N after ring reset");
    ring.expect_read(REG_ERR_INJECT, 0, "ERR_INJECT after ring reset");
    checkpoint("after ring reset");
    clean_allowed = 1;

    // Read a core register across ring resets
    // A read offered during the reset is taken at the node's first ready edge, while the core
    // keeps running, so it must return the register's value.
    for (int delay = 0; delay < 5; delay++) begin
      int done;
      ring.read(REG_TRAIN_DONE, done);
      @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (6) @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (delay) @(negedge ring_clk);
      ring.expect_read(REG_TRAIN_DONE, done, $sformatf("TRAIN_DONE offered %0d ring cycles after a ring reset", delay));
      repeat (10) @(negedge ring_clk);
    end
    $display("[cycle %0d] reset: TRAIN_DONE read around five ring resets", cycle_count);

    // Core takes the reset configuration: fresh clean victims admitted at position 2
    begin
      line_t lines [$];
      int ids [$];
      for (int i = 0; i < 8; i++) begin
        line_t line = fresh_line(i % BANKS, 54);
        lines.push_back(line);
        push_victim(line, 0, '0, -1);
      end
      wait_quiet();
      foreach (lines[i]) ids.push_back(push_lookup(lines[i], -1));
      wait_quiet();
      foreach (ids[i]) expect_answer(ids[i], 1, "clean victim after ring reset");
    end

    // Mixed traffic again to finish
    rsp_ready_percent = 80;
    generator_on = 1;
    wait_cycles(600);
    generator_on = 0;
    wait_quiet();
    checkpoint("end");
  endtask

  // Error injection and the ECC counters
  task automatic test_ecc();
    line_t single_clean [BANKS];
    line_t single_dirty [BANKS];
    line_t double_clean [BANKS];
    line_t double_dirty [BANKS];
    line_t evict_single_clean [BANKS];
    line_t evict_single_dirty [BANKS];
    line_t evict_double_clean [BANKS];
    line_t evict_double_dirty [BANKS];
    int ids [$];

    configure(2, 12'h2B7, 32, 1);
    for (int b = 0; b < BANKS; b++) begin
      single_clean[b] = fresh_line(b, 40);
      single_dirty[b] = fresh_line(b, 40);
      evict_single_clean[b] = fresh_line(b, 41);
      evict_single_dirty[b] = fresh_line(b, 41);
      push_victim(single_clean[b], 0, '0, -1);
      push_victim(single_dirty[b], 1, random_data(), -1);
      push_victim(evict_single_clean[b], 0, '0, -1);
      push_victim(evict_single_dirty[b], 1, random_data(), -1);
    end
    wait_quiet();
    set_err_inject(2);
    for (int b = 0; b < BANKS; b++) begin
      double_clean[b] = fresh_line(b, 42);
      double_dirty[b] = fresh_line(b, 42);
      evict_double_clean[b] = fresh_line(b, 43);
      evict_double_dirty[b] = fresh_line(b, 43);
      push_victim(double_clean[b], 0, '0, -1);
      push_victim(double_dirty[b], 1, random_data(), -1);
      push_victim(evict_double_clean[b], 0, '0, -1);
      push_victim(evict_double_dirty[b], 1, random_data(), -1);
    end
    wait_quiet();
    set_err_inject(0);
    ring.expect_read(REG_ERR_INJECT, 0, "ERR_INJECT");

    // Hits on each kind
    for (int b = 0; b < BANKS; b++) begin
      ids.push_back(push_lookup(single_clean[b], -1));
      ids.push_back(push_lookup(single_dirty[b], -1));
      ids.push_back(push_lookup(double_clean[b], -1));
      ids.push_back(push_lookup(double_dirty[b], -1));
    end
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      expect_answer(ids[4*b], 1, "single error, clean hit");
      expect_answer(ids[4*b+1], 1, "single error, dirty hit");
      expect_answer(ids[4*b+2], 0, "double error, clean hit");
      expect_answer(ids[4*b+3], 1, "double error, dirty hit");
      if (answered.exists(ids[4*b+3]) && !answered[ids[4*b+3]].error) fail("double error on a dirty hit without the error bit");
    end
    checkpoint("ecc hits");

    // Writes to the read-only counters change nothing
    for (int b = 0; b < BANKS; b++) begin
      ring.expect_write(REG_ECC_CORRECTED + b, 20'h0FFFF, model.ecc_corrected[b], "ECC_CORRECTED");
      ring.expect_write(REG_ECC_UNCORRECTED + b, 20'h00000, model.ecc_uncorrected[b], "ECC_UNCORRECTED");
    end
    ring.expect_write(REG_TRAIN_DONE, 20'h00000, last_done, "TRAIN_DONE");
    checkpoint("read-only writes");

    // Evictions of each kind
    fill_sets('{where(0, 41), where(1, 41), where(2, 41), where(3, 41), where(0, 43), where(1, 43), where(2, 43), where(3, 43)}, 8);
    wait_quiet();
    checkpoint("ecc evictions");

    // Poisoned line read back from memory
    ids.delete();
    for (int b = 0; b < BANKS; b++) begin
      ids.push_back(push_lookup(evict_double_dirty[b], -1));
      ids.push_back(push_lookup(evict_single_dirty[b], -1));
    end
    wait_quiet();
    foreach (ids[i]) expect_answer(ids[i], 0, "lookup of an evicted line");

    // Single errors, then double errors through ERR_INJECT 3, among lines stored without one
    set_err_inject(1);
    for (int i = 0; i < 12; i++) push_victim(fresh_line(i % BANKS, 44 + i / BANKS), i % 2, random_data(), -1);
    wait_quiet();
    set_err_inject(3);
    for (int i = 12; i < 24; i++) push_victim(fresh_line(i % BANKS, 44 + i / BANKS), i % 2, random_data(), -1);
    wait_quiet();
    set_err_inject(0);
    for (int i = 0; i < 24; i++) push_victim(fresh_line(i % BANKS, 44 + i / BANKS), 1, random_data(), -1);
    wait_quiet();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 44; s < 50; s++) begin
        for (int w = 0; w < WAYS; w++) if (model.valid[b][s][w]) void'(push_lookup(model.line_in_way(b, s, w), -1));
      end
    end
    wait_quiet();
    checkpoint("ecc mixed");
  endtask

  // Run selection
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    memory.trace = trace;
    ring.trace = trace;
    $display("[cycle 0] test %s seed %0d period %0.3f ns", test, seed, period_ns);
    power_on();
    case (test)
      "workload": test_workload();
      "lookup_rate": test_lookup_rate();
      "mixed_rate": test_mixed_rate();
      "bank_fill_rate": test_bank_fill_rate();
      "rates": test_rates();
      "random": test_random();
      "order": test_order();
      "line_order": test_line_order();
      "stall": test_stall();
      "admission": test_admission();
      "reset": test_reset();
      "ecc": test_ecc();
      "crowd": test_crowd();
      "overtake": test_overtake();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
