// Slice reference model
package slc_tb_model;

  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int COUNTERS = 4096;
  localparam int IDS = 1024;
  localparam int EVICTION_WINDOW = 64;

  localparam logic [3:0] OP_LOOKUP = 4'd1;
  localparam logic [3:0] OP_VICTIM_CLEAN = 4'd2;
  localparam logic [3:0] OP_VICTIM_DIRTY = 4'd3;
  localparam logic [3:0] OP_MEM_READ = 4'd4;
  localparam logic [3:0] OP_MEM_WRITE = 4'd5;
  localparam logic [3:0] OP_MEM_WRITE_POISON = 4'd6;

  typedef logic [41:0] line_t;
  typedef logic [37:0] key_t;
  typedef logic [511:0] line_data_t;

  // Run state shared by the bench modules
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors == 41) $display("ERROR [cycle %0d] further errors not printed", cycle);
  endfunction

  // Address fields
  function automatic key_t key_of(line_t line);
    return line[41:4];
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[5:4]);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[11:6]);
  endfunction

  function automatic logic [29:0] tag_of(line_t line);
    return line[41:12];
  endfunction

  function automatic int reuse_of(line_t line);
    return int'(line[23:12]);
  endfunction

  function automatic line_t make_line(logic [29:0] tag, int set, int bank, logic [3:0] slice);
    return {tag, 6'(set), 2'(bank), slice};
  endfunction

  // Fill a line with random data
  function automatic line_data_t random_data();
    line_data_t data;
    for (int i = 0; i < 16; i++) data[i*32 +: 32] = $urandom();
    return data;
  endfunction

  // Derive a line's contents before its first write
  function automatic line_data_t initial_data(key_t key);
    line_data_t data;
    logic [63:0] x;
    x = {26'h2a5f1c3, key} ^ 64'h9e3779b97f4a7c15;
    for (int i = 0; i < 8; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      data[i*64 +: 64] = x;
    end
    return data;
  endfunction

  typedef struct {
    int id;
    line_t line;
    bit hit;
    logic [15:0] status;
    line_data_t data;
    bit skip_word0;
    longint order;
    longint accepted;
    int wb_needed;
    line_data_t mem_data;
    bit mem_poison;
    int beats;
    bit alternative;
    logic [15:0] alternative_status;
    line_data_t alternative_data;
    longint alternative_order;
  } lookup_t;

  typedef struct {
    key_t key;
    bit dirty;
    int error;
    int bank;
    line_data_t data;
    longint order;
    longint accepted;
    line_data_t memory_before;
    bit poison_before;
  } eviction_t;

  typedef struct {
    key_t key;
    line_data_t data;
    bit poison;
    longint order;
    longint evicted_at;
    longint filled_at;
  } writeback_t;

  typedef struct {
    int id;
    line_t line;
    bit hit;
    bit dirty;
    bit error;
    longint latency;
  } answer_t;

  class slc_model;

    // Configuration in effect in the core
    int threshold = 2;
    int insert_pos = 12'h2B7;
    int sample_n = 32;
    int err_inject = 0;

    // Set state
    bit valid [BANKS][SETS][WAYS];
    bit dirty [BANKS][SETS][WAYS];
    logic [29:0] tag [BANKS][SETS][WAYS];
    int err [BANKS][SETS][WAYS];
    line_data_t data [BANKS][SETS][WAYS];
    int age [BANKS][SETS][WAYS];
    longint filled_at [BANKS][SETS][WAYS];

    // Hold each reuse counter as a range, because the ports do not show which update
    // was dropped or in which order two updates landed. A quiet read that finds no
    // drop narrows the range again.
    int counter_low [COUNTERS];
    int counter_high [COUNTERS];
    int epoch_inc [COUNTERS];
    int epoch_dec [COUNTERS];
    int epoch_start_low [COUNTERS];
    int epoch_start_high [COUNTERS];
    bit epoch_maybe [COUNTERS];
    bit epoch_touched [COUNTERS];
    int touched [$];
    int sample_count = 0;
    bit sample_known = 1;
    int epoch_updates = 0;
    int epoch_maybe_updates = 0;
    longint updates_total = 0;

    // Error counters
    int ecc_corrected [BANKS];
    int ecc_uncorrected [BANKS];

    // Memory as the bench sees it and as it must become
    line_data_t memory [key_t];
    bit memory_poison [key_t];
    line_data_t memory_expected [key_t];
    bit memory_expected_poison [key_t];
    int writebacks_predicted [key_t];
    int writebacks_done [key_t];

    // Outstanding work
    lookup_t lookups [int];
    writeback_t writebacks [$];
    answer_t answers [$];
    eviction_t evictions [$];
    int overtaken = 0;
    bit overtook [int];
    bit id_reserved [IDS];
    int next_id = 0;
    longint order = 0;

    // Sets that take overlapping fills of different lines in any install order
    // The slice may install such fills in an order of its own, so which line a fill
    // evicts is not known. The set keeps only its lines, each of which must be written
    // back once or found by a lookup once the fills have landed.
    typedef struct {
      key_t key;
      line_data_t data;
      int error;
    } loose_line_t;

    loose_line_t loose_lines [int][$];
    int loose_evictions_due [int];
    bit ages_unknown [int];

    // Slice bits of the last fills of each set, for the writebacks that they cause
    typedef struct {
      longint accepted;
      logic [3:0] slice;
    } fill_slice_t;

    fill_slice_t fill_slices [int][$];

    // Port state for beat pairing
    int response_open = -1;
    bit writeback_open = 0;
    logic [55:0] writeback_header;
    line_data_t writeback_data;

    // Statistics
    int hits = 0;
    int misses = 0;
    int victims = 0;
    int victims_dropped = 0;
    int fills = 0;
    int evictions_dirty = 0;
    int evictions_clean = 0;
    int position_count [8];
    longint latency_worst [BANKS];

    function new();
      for (int p = 0; p < 8; p++) position_count[p] = 0;
      reset_core();
    endfunction

    // Return to the state after a core reset
    function void reset_core();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            valid[b][s][w] = 0;
            dirty[b][s][w] = 0;
            tag[b][s][w] = '0;
            err[b][s][w] = 0;
            age[b][s][w] = w;
          end
        end
        ecc_corrected[b] = 0;
        ecc_uncorrected[b] = 0;
        latency_worst[b] = 0;
      end
      for (int r = 0; r < COUNTERS; r++) begin
        counter_low[r] = 2;
        counter_high[r] = 2;
        epoch_inc[r] = 0;
        epoch_dec[r] = 0;
        epoch_maybe[r] = 0;
        epoch_touched[r] = 0;
      end
      touched.delete();
      sample_count = 0;
      sample_known = 1;
      epoch_updates = 0;
      epoch_maybe_updates = 0;
      lookups.delete();
      writebacks.delete();
      answers.delete();
      evictions.delete();
      loose_lines.delete();
      loose_evictions_due.delete();
      ages_unknown.delete();
      fill_slices.delete();
      for (int i = 0; i < IDS; i++) id_reserved[i] = 0;
      response_open = -1;
      writeback_open = 0;
      foreach (memory_expected[k]) begin
        memory_expected[k] = memory.exists(k) ? memory[k] : initial_data(k);
        memory_expected_poison[k] = memory_poison.exists(k) ? memory_poison[k] : 1'b0;
      end
      foreach (writebacks_predicted[k]) writebacks_predicted[k] = writebacks_done.exists(k) ? writebacks_done[k] : 0;
    endfunction

    // Configuration writes seen by the core
    function void set_config(int new_threshold, int new_insert_pos, int new_sample_n, int new_err_inject);
      if (new_sample_n != sample_n && new_sample_n != 0 && sample_count > new_sample_n - 1) sample_known = 0;
      threshold = new_threshold;
      insert_pos = new_insert_pos;
      sample_n = new_sample_n;
      err_inject = new_err_inject > 2 ? 2 : new_err_inject;
    endfunction

    // Memory contents
    function line_data_t memory_data(key_t key);
      return memory.exists(key) ? memory[key] : initial_data(key);
    endfunction

    function line_data_t expected_data(key_t key);
      if (memory_expected.exists(key)) return memory_expected[key];
      return memory_data(key);
    endfunction

    function bit expected_poison(key_t key);
      if (memory_expected_poison.exists(key)) return memory_expected_poison[key];
      return memory_poison.exists(key) ? memory_poison[key] : 1'b0;
    endfunction

    function bit writeback_pending(key_t key);
      int predicted = writebacks_predicted.exists(key) ? writebacks_predicted[key] : 0;
      int done = writebacks_done.exists(key) ? writebacks_done[key] : 0;
      return predicted != done;
    endfunction

    // Set queries
    function int find(line_t line);
      int b = bank_of(line);
      int s = set_of(line);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[b][s][w] && tag[b][s][w] == tag_of(line)) return w;
      end
      return -1;
    endfunction

    function bit present(line_t line);
      return find(line) >= 0;
    endfunction

    // Line that the next fill of another line would evict, or -1
    function int next_victim_way(int b, int s);
      for (int w = 0; w < WAYS; w++) begin
        if (!valid[b][s][w]) return -1;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (age[b][s][w] == 7) return w;
      end
      return -1;
    endfunction

    function line_t line_in_way(int b, int s, int w);
      return make_line(tag[b][s][w], s, b, 4'h0);
    endfunction

    function void check_ages(int b, int s);
      bit [7:0] seen = 0;
      for (int w = 0; w < WAYS; w++) seen[age[b][s][w]] = 1;
      if (seen != 8'hFF) fail($sformatf("model ages of bank %0d set %0d are not a permutation", b, s));
    endfunction

    // Admission
    function int classify(int value);
      if (value >= threshold) return (insert_pos >> (3 * value)) & 7;
      return -1;
    endfunction

    function bit admission_certain(line_t line);
      int r = reuse_of(line);
      int first = classify(counter_low[r]);
      for (int v = counter_low[r]; v <= counter_high[r]; v++) begin
        if (classify(v) != first) return 0;
      end
      if (first < 0 && sample_n != 0 && !sample_known) return 0;
      return 1;
    endfunction

    function int counter_value(line_t line);
      int r = reuse_of(line);
      if (counter_low[r] != counter_high[r]) return -1;
      return counter_low[r];
    endfunction

    // Counter updates, each possibly dropped or reordered
    function void counter_update(int r, int delta, bit maybe);
      if (!epoch_touched[r]) begin
        epoch_touched[r] = 1;
        epoch_start_low[r] = counter_low[r];
        epoch_start_high[r] = counter_high[r];
        touched.push_back(r);
      end
      if (delta > 0) begin
        epoch_inc[r]++;
        if (counter_high[r] < 3) counter_high[r]++;
      end else begin
        epoch_dec[r]++;
        if (counter_low[r] > 0) counter_low[r]--;
      end
      if (maybe) begin
        epoch_maybe[r] = 1;
        epoch_maybe_updates++;
      end else begin
        epoch_updates++;
      end
      updates_total++;
    endfunction

    // Close an epoch with the register deltas read at a quiet point
    function void checkpoint(int dropped, int done);
      int low_bound = epoch_updates;
      int high_bound = epoch_updates + epoch_maybe_updates;
      if (dropped + done < low_bound || dropped + done > high_bound)
        fail($sformatf("TRAIN_DONE plus TRAIN_DROPPED grew by %0d, model expects %0d to %0d", dropped + done, low_bound, high_bound));
      foreach (touched[i]) begin
        int r = touched[i];
        int inc = epoch_inc[r];
        int dec = epoch_dec[r];
        int start_low = epoch_start_low[r];
        int start_high = epoch_start_high[r];
        if (dropped == 0 && !epoch_maybe[r]) begin
          if (dec == 0) begin
            counter_low[r] = (start_low + inc > 3) ? 3 : start_low + inc;
            counter_high[r] = (start_high + inc > 3) ? 3 : start_high + inc;
          end else if (inc == 0) begin
            counter_low[r] = (start_low - dec < 0) ? 0 : start_low - dec;
            counter_high[r] = (start_high - dec < 0) ? 0 : start_high - dec;
          end else if (start_high + inc <= 3 && start_low - dec >= 0) begin
            counter_low[r] = start_low + inc - dec;
            counter_high[r] = start_high + inc - dec;
          end
        end
        epoch_inc[r] = 0;
        epoch_dec[r] = 0;
        epoch_maybe[r] = 0;
        epoch_touched[r] = 0;
      end
      touched.delete();
      epoch_updates = 0;
      epoch_maybe_updates = 0;
    endfunction

    // Start counting updates afresh after reading the registers
    function void rebase();
      epoch_updates = 0;
      epoch_maybe_updates = 0;
    endfunction

    // Accept a lookup answered from the set as it was before the fill that evicts its
    // line. Both orders leave the set in the same state, so only the answer, the
    // writeback and the counter update differ.
    function void take_alternative(ref lookup_t entry);
      key_t key = key_of(entry.line);
      int match = -1;
      eviction_t record;
      foreach (evictions[i]) if (evictions[i].key == key && evictions[i].order == entry.alternative_order) match = i;
      if (match < 0) return;
      record = evictions[match];
      if (record.dirty) begin
        int pending = -1;
        foreach (writebacks[i]) if (writebacks[i].key == key && writebacks[i].order == record.order) pending = i;
        if (pending < 0) return;
        writebacks.delete(pending);
        writebacks_predicted[key]--;
        memory_expected[key] = record.memory_before;
        memory_expected_poison[key] = record.poison_before;
        evictions_dirty--;
      end else begin
        epoch_updates--;
        epoch_maybe_updates++;
        epoch_maybe[reuse_of(entry.line)] = 1;
        evictions_clean--;
      end
      counter_update(reuse_of(entry.line), 1, 1);
      evictions.delete(match);
      entry.hit = 1;
      entry.status = entry.alternative_status;
      entry.data = entry.alternative_data;
      entry.skip_word0 = 0;
      hits++;
      misses--;
      overtaken++;
      overtook[entry.id] = 1;
    endfunction

    // Age moves
    function void age_fill(int b, int s, int w, int p);
      int a = age[b][s][w];
      for (int x = 0; x < WAYS; x++) begin
        if (x == w) continue;
        if (p <= a && age[b][s][x] >= p && age[b][s][x] < a) age[b][s][x]++;
        else if (p > a && age[b][s][x] > a && age[b][s][x] <= p) age[b][s][x]--;
      end
      age[b][s][w] = p;
      check_ages(b, s);
    endfunction

    function void age_hit(int b, int s, int w);
      int a = age[b][s][w];
      for (int x = 0; x < WAYS; x++) begin
        if (age[b][s][x] > a) age[b][s][x]--;
      end
      age[b][s][w] = 7;
      check_ages(b, s);
    endfunction

    function void count_ecc(int b, int level);
      if (level == 1 && ecc_corrected[b] < 65535) ecc_corrected[b]++;
      if (level == 2 && ecc_uncorrected[b] < 65535) ecc_uncorrected[b]++;
    endfunction

    // Line leaves its way to make room for a fill
    function void evict(int b, int s, int w);
      line_t line = line_in_way(b, s, w);
      key_t key = key_of(line);
      writeback_t wb;
      eviction_t record;
      if (ages_unknown.exists(b * SETS + s)) fail($sformatf("bench fault: eviction from bank %0d set %0d, whose ages are not known", b, s));
      record.key = key;
      record.dirty = dirty[b][s][w];
      record.error = err[b][s][w];
      record.bank = b;
      record.data = data[b][s][w];
      record.order = order;
      record.accepted = cycle;
      record.memory_before = expected_data(key);
      record.poison_before = expected_poison(key);
      evictions.push_back(record);
      count_ecc(b, err[b][s][w]);
      if (dirty[b][s][w]) begin
        wb.key = key;
        wb.data = data[b][s][w];
        wb.poison = err[b][s][w] == 2;
        wb.order = order++;
        wb.evicted_at = cycle;
        wb.filled_at = filled_at[b][s][w];
        writebacks.push_back(wb);
        memory_expected[key] = wb.data;
        memory_expected_poison[key] = wb.poison;
        writebacks_predicted[key] = (writebacks_predicted.exists(key) ? writebacks_predicted[key] : 0) + 1;
        evictions_dirty++;
      end else begin
        counter_update(reuse_of(line), -1, 0);
        evictions_clean++;
      end
      valid[b][s][w] = 0;
    endfunction

    // Victim accepted at the edge of its first beat
    function void victim(line_t line, logic [3:0] op, line_data_t line_data);
      int b = bank_of(line);
      int s = set_of(line);
      int w;
      int p;
      bit is_dirty = op != OP_VICTIM_CLEAN;
      victims++;
      if (is_dirty) begin
        p = 0;
      end else begin
        int r = reuse_of(line);
        if (!admission_certain(line)) begin
          fail($sformatf("bench fault: admission of clean victim %h is not predictable", line));
          sample_known = 0;
        end
        p = classify(counter_low[r]);
        if (p < 0) begin
          if (sample_n == 0) begin
            p = -1;
            sample_known = 0;
          end else if (sample_count == sample_n - 1) begin
            p = 7;
            sample_count = 0;
          end else begin
            p = -1;
            sample_count = (sample_count + 1) & 255;
          end
        end
      end
      if (p < 0) begin
        victims_dropped++;
        return;
      end
      position_count[p]++;
      fills++;
      note_slice(b, s, line[3:0]);
      if (is_loose(b, s)) begin
        loose_fill(line, is_dirty, line_data);
        return;
      end

      // Replace its own line in place
      w = find(line);
      if (w >= 0) begin
        data[b][s][w] = line_data;
        dirty[b][s][w] = dirty[b][s][w] | is_dirty;
        err[b][s][w] = err_inject;
        filled_at[b][s][w] = cycle;
        age_fill(b, s, w, p);
        return;
      end

      // Choose the lowest invalid way, else the oldest
      for (int x = WAYS - 1; x >= 0; x--) begin
        if (!valid[b][s][x]) w = x;
      end
      if (w < 0) begin
        for (int x = 0; x < WAYS; x++) begin
          if (age[b][s][x] == 7) w = x;
        end
        evict(b, s, w);
      end
      age_fill(b, s, w, p);
      valid[b][s][w] = 1;
      filled_at[b][s][w] = cycle;
      dirty[b][s][w] = is_dirty;
      tag[b][s][w] = tag_of(line);
      data[b][s][w] = line_data;
      err[b][s][w] = err_inject;
    endfunction

    // Lookup accepted
    function bit lookup(line_t line, int id);
      lookup_t entry;
      int b = bank_of(line);
      int s = set_of(line);
      int w = find(line);
      key_t key = key_of(line);
      if (lookups.exists(id)) fail($sformatf("bench fault: id %0d reused while outstanding", id));
      entry.id = id;
      entry.line = line;
      entry.order = order++;
      entry.accepted = cycle;
      entry.beats = 0;
      entry.skip_word0 = 0;
      entry.hit = 0;
      entry.status = '0;
      entry.data = '0;
      id_reserved[id] = 1;
      if (is_loose(b, s) && loose_lookup(entry)) begin
        lookups[id] = entry;
        return 1;
      end
      if (w >= 0 && !(err[b][s][w] == 2 && !dirty[b][s][w])) begin
        entry.hit = 1;
        entry.status = {1'b0, 2'(b), err[b][s][w] == 1, err[b][s][w] == 2, dirty[b][s][w], 10'(id)};
        entry.data = data[b][s][w];
        entry.skip_word0 = err[b][s][w] == 2;
        count_ecc(b, err[b][s][w]);
        age_hit(b, s, w);
        valid[b][s][w] = 0;
        counter_update(reuse_of(line), 1, 0);
        hits++;
      end else begin
        if (w >= 0) begin
          // Uncorrectable clean line: invalidated at age 7, answered as a miss, not trained
          count_ecc(b, 2);
          age_hit(b, s, w);
          valid[b][s][w] = 0;
        end
        entry.mem_data = expected_data(key);
        entry.mem_poison = expected_poison(key);
        entry.wb_needed = writebacks_predicted.exists(key) ? writebacks_predicted[key] : 0;
        entry.alternative = 0;
        if (w < 0) begin
          while (evictions.size() > 0 && cycle - evictions[0].accepted > EVICTION_WINDOW) void'(evictions.pop_front());
          foreach (evictions[i]) begin
            if (evictions[i].key == key && evictions[i].error == 0) begin
              entry.alternative = 1;
              entry.alternative_status = {1'b0, 2'(b), 1'b0, 1'b0, evictions[i].dirty, 10'(id)};
              entry.alternative_data = evictions[i].data;
              entry.alternative_order = evictions[i].order;
            end
          end
        end
        misses++;
      end
      lookups[id] = entry;
      return entry.hit;
    endfunction

    // Ids for lookups
    function int allocate_id();
      for (int i = 0; i < IDS; i++) begin
        int id = (next_id + i) % IDS;
        if (!id_reserved[id]) begin
          id_reserved[id] = 1;
          next_id = (id + 1) % IDS;
          return id;
        end
      end
      fail("bench fault: no free lookup id");
      return 0;
    endfunction

    // Earlier lookup of the same line still open
    function void check_line_order(lookup_t entry, string what);
      foreach (lookups[i]) begin
        if (lookups[i].id != entry.id && key_of(lookups[i].line) == key_of(entry.line) && lookups[i].order < entry.order)
          fail($sformatf("%s of id %0d line %h completed before the earlier lookup id %0d of the same line", what, entry.id, entry.line, lookups[i].id));
      end
    endfunction

    function void complete(lookup_t entry, bit hit);
      answer_t answer;
      answer.id = entry.id;
      answer.line = entry.line;
      answer.hit = hit;
      answer.dirty = entry.status[10];
      answer.error = entry.status[11];
      answer.latency = cycle - entry.accepted;
      answers.push_back(answer);
      lookups.delete(entry.id);
      id_reserved[entry.id] = 0;
    endfunction

    // Response beat on cl_rsp_
    function void response_beat(logic [15:0] status, logic [255:0] beat, bit last);
      int id = int'(status[9:0]);
      lookup_t entry;
      logic [255:0] expected;
      if (response_open >= 0 && response_open != id) begin
        fail($sformatf("response beat for id %0d between the beats of id %0d", id, response_open));
      end
      if (!lookups.exists(id)) begin
        fail($sformatf("response for id %0d that has no outstanding lookup (status %h)", id, status));
        return;
      end
      entry = lookups[id];
      if (!entry.hit && entry.alternative && entry.beats == 0) take_alternative(entry);
      if (!entry.hit) begin
        fail($sformatf("response for id %0d line %h, model expects a miss", id, entry.line));
        lookups.delete(id);
        id_reserved[id] = 0;
        response_open = -1;
        return;
      end
      if (status !== entry.status)
        fail($sformatf("response status %h for id %0d line %h, expected %h", status, id, entry.line, entry.status));
      if (last !== (entry.beats == 1))
        fail($sformatf("response beat %0d of id %0d has last %0b", entry.beats, id, last));
      expected = entry.beats == 0 ? entry.data[255:0] : entry.data[511:256];
      if (entry.skip_word0 && entry.beats == 0) begin
        expected[63:0] = beat[63:0];
      end
      if (beat !== expected)
        fail($sformatf("response data beat %0d of id %0d line %h: got %h expected %h", entry.beats, id, entry.line, beat, expected));
      entry.beats++;
      lookups[id] = entry;
      if (entry.beats == 1 && !last) begin
        response_open = id;
        return;
      end
      response_open = -1;
      check_line_order(entry, "response");
      if (entry.accepted >= 0) begin
        longint latency = cycle - entry.accepted;
        if (latency > latency_worst[bank_of(entry.line)]) latency_worst[bank_of(entry.line)] = latency;
      end
      complete(entry, 1);
    endfunction

    // Miss header on mem_miss_
    function void miss(logic [55:0] header);
      int id = int'(header[51:42]);
      line_t line = header[41:0];
      key_t key = key_of(line);
      lookup_t entry;
      int done;
      if (!lookups.exists(id)) begin
        fail($sformatf("MEM_READ %h for id %0d that has no outstanding lookup", header, id));
        return;
      end
      entry = lookups[id];
      if (entry.hit) begin
        fail($sformatf("MEM_READ for id %0d line %h, model expects a hit", id, entry.line));
        complete(entry, 0);
        return;
      end
      if (header !== {OP_MEM_READ, 10'(id), entry.line})
        fail($sformatf("MEM_READ header %h, expected %h", header, {OP_MEM_READ, 10'(id), entry.line}));
      done = writebacks_done.exists(key) ? writebacks_done[key] : 0;
      if (done < entry.wb_needed)
        fail($sformatf("MEM_READ of line %h left before its writeback was accepted on mem_wb_", line));
      else if ((memory_poison.exists(key) ? memory_poison[key] : 1'b0) !== entry.mem_poison || (!entry.mem_poison && memory_data(key) !== entry.mem_data))
        fail($sformatf("MEM_READ of line %h would return stale data from memory", line));
      check_line_order(entry, "MEM_READ");
      complete(entry, 0);
    endfunction

    // Writeback beat on mem_wb_
    function void writeback_beat(logic [55:0] header, logic [255:0] beat, bit last);
      key_t key = key_of(header[41:0]);
      int match = -1;
      if (!writeback_open) begin
        if (last) fail($sformatf("writeback %h starts with last high", header));
        writeback_open = 1;
        writeback_header = header;
        writeback_data[255:0] = beat;
        return;
      end
      writeback_open = 0;
      if (!last) fail($sformatf("writeback %h second beat has last low", header));
      if (header !== writeback_header) fail($sformatf("writeback header changed between beats: %h then %h", writeback_header, header));
      writeback_data[511:256] = beat;
      if (header[51:42] !== 10'd0) fail($sformatf("writeback header %h has id not 0", header));
      foreach (writebacks[i]) begin
        if (writebacks[i].key == key) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        if (!loose_writeback(key, header, writeback_data)) fail($sformatf("writeback of line %h not expected by the model", header[41:0]));
      end else begin
        writeback_t wb = writebacks[match];
        line_data_t expected = wb.data;
        logic [3:0] op = wb.poison ? OP_MEM_WRITE_POISON : OP_MEM_WRITE;
        if (header[55:52] !== op) fail($sformatf("writeback of line %h has op %0d, expected %0d", header[41:0], header[55:52], op));
        if (wb.poison) expected[63:0] = writeback_data[63:0];
        if (writeback_data !== expected)
          fail($sformatf("writeback data of line %h: got %h expected %h", header[41:0], writeback_data, expected));
        if (!slice_of_fill(header[41:0], wb.filled_at))
          fail($sformatf("writeback of line %h carries slice bits %h of no victim filled into its set near cycle %0d", header[41:0], header[3:0], wb.evicted_at));
        writebacks.delete(match);
      end
      memory[key] = writeback_data;
      memory_poison[key] = header[55:52] == OP_MEM_WRITE_POISON;
      writebacks_done[key] = (writebacks_done.exists(key) ? writebacks_done[key] : 0) + 1;
    endfunction

    // Overlapping fills of different lines into one set
    function void loosen_set(int b, int s);
      int si = b * SETS + s;
      if (loose_lines.exists(si)) return;
      loose_lines[si] = {};
      loose_evictions_due[si] = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (!valid[b][s][w]) continue;
        if (!dirty[b][s][w]) fail($sformatf("bench fault: clean line in bank %0d set %0d before overlapping fills", b, s));
        loose_lines[si].push_back(loose_line_t'{key: key_of(line_in_way(b, s, w)), data: data[b][s][w], error: err[b][s][w]});
        valid[b][s][w] = 0;
      end
    endfunction

    function bit is_loose(int b, int s);
      return loose_lines.exists(b * SETS + s);
    endfunction

    // Dirty fill into a loose set, evicting one of its lines once it is full
    function void loose_fill(line_t line, bit is_dirty, line_data_t line_data);
      int si = bank_of(line) * SETS + set_of(line);
      if (!is_dirty) fail($sformatf("bench fault: clean victim %h into a set with overlapping fills", line));
      foreach (loose_lines[si][i]) begin
        if (loose_lines[si][i].key == key_of(line)) fail($sformatf("bench fault: victim %h of a line already in its loose set", line));
      end
      loose_lines[si].push_back(loose_line_t'{key: key_of(line), data: line_data, error: err_inject});
      if (loose_lines[si].size() - loose_evictions_due[si] > WAYS) begin
        loose_evictions_due[si]++;
        evictions_dirty++;
      end
    endfunction

    // Writeback of one of a loose set's lines, each taken once
    function bit loose_writeback(key_t key, logic [55:0] header, line_data_t line_data);
      line_t line = {key, 4'h0};
      int b = bank_of(line);
      int s = set_of(line);
      int si = b * SETS + s;
      line_data_t expected;
      logic [3:0] op;
      if (!loose_lines.exists(si)) return 0;
      foreach (loose_lines[si][i]) begin
        if (loose_lines[si][i].key != key) continue;
        if (loose_evictions_due[si] == 0) fail($sformatf("writeback of line %h beyond the evictions of its set", header[41:0]));
        else loose_evictions_due[si]--;
        expected = loose_lines[si][i].data;
        op = loose_lines[si][i].error == 2 ? OP_MEM_WRITE_POISON : OP_MEM_WRITE;
        if (header[55:52] !== op) fail($sformatf("writeback of line %h has op %0d, expected %0d", header[41:0], header[55:52], op));
        if (loose_lines[si][i].error == 2) expected[63:0] = line_data[63:0];
        if (line_data !== expected)
          fail($sformatf("writeback data of line %h: got %h expected %h", header[41:0], line_data, expected));
        count_ecc(b, loose_lines[si][i].error);
        memory_expected[key] = line_data;
        memory_expected_poison[key] = op == OP_MEM_WRITE_POISON;
        writebacks_predicted[key] = (writebacks_predicted.exists(key) ? writebacks_predicted[key] : 0) + 1;
        loose_lines[si].delete(i);
        return 1;
      end
      return 0;
    endfunction

    // Lookup in a loose set once its evictions are done, which takes the line out
    function bit loose_lookup(ref lookup_t entry);
      int b = bank_of(entry.line);
      int s = set_of(entry.line);
      int si = b * SETS + s;
      if (loose_evictions_due[si] != 0) fail($sformatf("bench fault: lookup of bank %0d set %0d before its evictions were seen", b, s));
      foreach (loose_lines[si][i]) begin
        if (loose_lines[si][i].key != key_of(entry.line)) continue;
        entry.hit = 1;
        entry.status = {1'b0, 2'(b), loose_lines[si][i].error == 1, loose_lines[si][i].error == 2, 1'b1, 10'(entry.id)};
        entry.data = loose_lines[si][i].data;
        entry.skip_word0 = loose_lines[si][i].error == 2;
        count_ecc(b, loose_lines[si][i].error);
        counter_update(reuse_of(entry.line), 1, 0);
        loose_lines[si].delete(i);
        hits++;
        return 1;
      end
      return 0;
    endfunction

    // End the loose mode once every line is written back or looked up
    // The ways and ages that the set was left with are not known, so a later eviction
    // from the set is a bench fault until a core reset.
    function void close_loose_set(int b, int s);
      int si = b * SETS + s;
      if (!loose_lines.exists(si)) return;
      foreach (loose_lines[si][i])
        fail($sformatf("line %h of bank %0d set %0d neither written back nor looked up", {loose_lines[si][i].key, 4'h0}, b, s));
      if (loose_evictions_due[si] != 0) fail($sformatf("%0d writebacks of bank %0d set %0d never seen", loose_evictions_due[si], b, s));
      loose_lines.delete(si);
      loose_evictions_due.delete(si);
      ages_unknown[si] = 1;
    endfunction

    function int loose_writebacks_due();
      int due = 0;
      foreach (loose_evictions_due[si]) due += loose_evictions_due[si];
      return due;
    endfunction

    // Slice bits that a writeback may carry
    // A writeback takes its slice bits from the victim whose fill evicted it. Fills of one
    // set that overlap in flight may land in another order, and a fill may wait in its
    // bank for an eviction buffer while mem_wb_ is held, so any victim filled into the set
    // from the eviction window before the line's own fill up to the writeback is accepted.
    function void note_slice(int b, int s, logic [3:0] slice);
      int si = b * SETS + s;
      fill_slices[si].push_back(fill_slice_t'{accepted: cycle, slice: slice});
      if (fill_slices[si].size() > 32) void'(fill_slices[si].pop_front());
    endfunction

    function bit slice_of_fill(line_t line, longint filled_at);
      int si = bank_of(line) * SETS + set_of(line);
      if (!fill_slices.exists(si)) return 0;
      foreach (fill_slices[si][i]) begin
        longint distance = fill_slices[si][i].accepted - filled_at;
        if (fill_slices[si][i].accepted <= cycle && distance >= -EVICTION_WINDOW && fill_slices[si][i].slice == line[3:0]) return 1;
      end
      return 0;
    endfunction

    // Nothing outstanding at the ports
    function bit idle();
      return lookups.size() == 0 && writebacks.size() == 0 && loose_writebacks_due() == 0;
    endfunction

    function int outstanding_lookups();
      return lookups.size();
    endfunction

    function void report_outstanding();
      foreach (lookups[i])
        fail($sformatf("lookup id %0d line %h accepted at cycle %0d never answered", lookups[i].id, lookups[i].line, lookups[i].accepted));
      foreach (writebacks[i])
        fail($sformatf("writeback of line %h predicted by the model never seen", {writebacks[i].key, 4'h0}));
      foreach (loose_evictions_due[si])
        if (loose_evictions_due[si] != 0) fail($sformatf("%0d writebacks of bank %0d set %0d never seen", loose_evictions_due[si], si / SETS, si % SETS));
    endfunction

  endclass

  slc_model model = new();

endpackage
