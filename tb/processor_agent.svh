  typedef enum int {
    JOB_IDLE,
    JOB_IDENTIFY,    // read of word 0 due
    JOB_WAIT_ID,
    JOB_WORK,
    JOB_FINISH,
    JOB_READY,       // done may go
    JOB_LATE_SAME,   // last write and done wait to go in one cycle
    JOB_BROKEN
  } job_state_e;

  typedef struct {
    int         context_id;
    int         index;
    bit         identify;
    bit [255:0] expected;
    longint     accepted;
  } read_t;

  localparam int READ_LATENCY_MIN = 4;

  // One match-action processor, which takes starts, reads word 0 to learn which header it holds,
  // reads and writes a few words and completes, several contexts at a time.
  class processor_agent;
    int           proc;
    scoreboard    board;
    random_source random;

    // POLICY
    int start_ready_percent = 100;
    int start_stall_percent;   // share of time in long start stalls, which queue up starts
    int think_min = 0;
    int think_max = 3;
    int reads_min = 0;
    int reads_max = 2;
    int writes_min = 1;
    int writes_max = 2;
    int finish_min = 1;
    int finish_max = 12;
    bit hold_done;
    int release_count;       // held dones that may still go
    bit in_order;            // dones in start order
    bit reverse_order;       // dones newest first
    int late_next_percent;   // jobs whose done follows their last write by one cycle
    int late_same_percent;   // jobs whose last write and done go in one cycle

    // JOBS
    job_state_e state[CONTEXTS];
    int         header_id[CONTEXTS];
    int         start_order[CONTEXTS];
    longint     start_cycle[CONTEXTS];
    longint     due[CONTEXTS];
    int         op_index[CONTEXTS][$];
    bit         op_write[CONTEXTS][$];
    int         reads_pending[CONTEXTS];
    int         late_kind[CONTEXTS];
    bit         urgent[CONTEXTS];
    int         active;
    int         start_count;

    // PORT DRIVE
    bit         start_ready;
    bit         req_valid;
    bit         req_write;
    int         req_context;
    int         req_index;
    bit [255:0] req_data;
    bit         done_valid;
    int         done_context;
    bit         late_write_presented;

    read_t      reads[$];
    bit         start_stalled;
    int         stalled_context;
    bit         start_stall_phase;
    bit         in_reset;

    // STATISTICS
    longint     last_done_cycle;
    int         last_done_header;
    longint     late_write_cycle;
    int         late_write_context;
    int         late_next_hits;
    int         late_same_hits;
    longint     late_hit_cycles[$];
    int         requests;
    int         reads_checked;
    int         read_latency_min = 1000;
    int         dones;

    function new(int proc, scoreboard board, bit [63:0] seed);
      this.proc = proc;
      this.board = board;
      random = new(seed ^ (64'(proc) << 40));
      for (int c = 0; c < CONTEXTS; c++)
        state[c] = JOB_IDLE;
      late_write_context = -1;
    endfunction

    function int count(job_state_e wanted);
      int total;
      total = 0;
      for (int c = 0; c < CONTEXTS; c++)
        if (state[c] == wanted)
          total++;
      return total;
    endfunction

    // RESET
    function void reset_begin();
      for (int c = 0; c < CONTEXTS; c++) begin
        state[c] = JOB_IDLE;
        op_index[c].delete();
        op_write[c].delete();
        reads_pending[c] = 0;
        urgent[c] = 0;
      end
      reads.delete();
      active = 0;
      start_stalled = 0;
      late_write_presented = 0;
      late_write_context = -1;
      in_reset = 1;
      junk();
    endfunction

    // Every valid stays high while the core is in reset.
    function void junk();
      start_ready = 1;
      req_valid = 1;
      req_write = random.chance(50);
      req_context = random.range(0, CONTEXTS - 1);
      req_index = random.range(0, WORDS - 1);
      req_data = random.word();
      done_valid = 1;
      done_context = random.range(0, CONTEXTS - 1);
    endfunction

    function void reset_end();
      in_reset = 0;
      req_valid = 0;
      done_valid = 0;
      start_ready = random.chance(start_ready_percent);
    endfunction

    // CLOCK EDGE
    // Called at every core clock edge with the outputs of the cycle that ends there.
    function void step(longint cycle, bit start_valid_out, int start_context_out, bit req_ready_out,
                       bit rsp_valid_out, bit [255:0] rsp_data_out, bit done_ready_out);
      bit request_taken;
      bit done_taken;

      if (in_reset) begin
        junk();
        return;
      end

      // Responses
      if (rsp_valid_out)
        response(cycle, rsp_data_out);

      // Start channel
      if (start_stalled && !(start_valid_out && start_context_out == stalled_context))
        board.error($sformatf("processor %0d: start of context %0d withdrawn before it was taken",
                              proc, stalled_context));
      if (start_valid_out && start_ready)
        take_start(cycle, start_context_out);
      start_stalled = start_valid_out && !start_ready;
      stalled_context = start_context_out;

      // Request and done, the request first because it counts as earlier
      request_taken = req_valid && req_ready_out;
      done_taken = done_valid && done_ready_out;
      if (request_taken)
        request_accepted(cycle);
      if (done_taken && !request_taken && req_valid && req_context == done_context &&
          state[done_context] == JOB_LATE_SAME) begin
        board.error($sformatf("processor %0d: done of context %0d taken without the write presented with it",
                              proc, done_context));
        req_valid = 0;
        done_valid = 0;
        state[done_context] = JOB_BROKEN;
        done_taken = 0;
      end
      if (done_taken)
        done_accepted(cycle);

      // Next cycle
      if (random.range(0, 149) == 0)
        start_stall_phase = random.chance(start_stall_percent);
      start_ready = !start_stall_phase && random.chance(start_ready_percent);
      if (!req_valid)
        pick_request(cycle);
      if (!done_valid)
        pick_done(cycle);
    endfunction

    // A write and its done may go together only in a cycle where both readies are high,
    // so that neither can be taken without the other. Decided at the falling edge.
    function bit falling_edge(bit req_ready_out, bit done_ready_out);
      int c;
      if (in_reset || req_valid || done_valid || !req_ready_out || !done_ready_out)
        return 0;
      c = -1;
      for (int i = 0; i < CONTEXTS; i++)
        if (state[i] == JOB_LATE_SAME) begin
          c = i;
          break;
        end
      if (c < 0)
        return 0;
      present_request(c);
      done_valid = 1;
      done_context = c;
      return 1;
    endfunction

    // JOB STEPS
    function void take_start(longint cycle, int context_id);
      board.start(proc, context_id);
      if (context_id >= CONTEXTS)
        return;
      if (state[context_id] != JOB_IDLE)
        board.error($sformatf("processor %0d: context %0d started while the processor still works on it",
                              proc, context_id));
      state[context_id] = JOB_IDENTIFY;
      start_order[context_id] = start_count;
      start_cycle[context_id] = cycle;
      start_count++;
      due[context_id] = cycle + random.range(think_min, think_max);
      reads_pending[context_id] = 0;
      urgent[context_id] = 0;
      late_kind[context_id] = 0;
      if (random.chance(late_next_percent))
        late_kind[context_id] = 1;
      else if (random.chance(late_same_percent))
        late_kind[context_id] = 2;
      active++;
    endfunction

    function void response(longint cycle, bit [255:0] data);
      read_t entry;
      int    id;
      if (reads.size() == 0) begin
        board.error($sformatf("processor %0d: response with no read outstanding", proc));
        return;
      end
      entry = reads.pop_front();
      if (cycle - entry.accepted < read_latency_min)
        read_latency_min = int'(cycle - entry.accepted);
      if (cycle - entry.accepted < READ_LATENCY_MIN)
        board.error($sformatf("processor %0d: read data %0d cycles after the read, at least %0d expected",
                              proc, cycle - entry.accepted, READ_LATENCY_MIN));
      if (entry.identify) begin
        id = board.identify(proc, entry.context_id, data, start_order[entry.context_id],
                            start_cycle[entry.context_id]);
        if (id < 0) begin
          state[entry.context_id] = JOB_BROKEN;
          return;
        end
        header_id[entry.context_id] = id;
        plan(entry.context_id);
        state[entry.context_id] = JOB_WORK;
        due[entry.context_id] = cycle + random.range(think_min, think_max);
        return;
      end
      reads_pending[entry.context_id]--;
      reads_checked++;
      if (data != entry.expected)
        board.error($sformatf("processor %0d context %0d: read of word %0d of header %0d returned %h, expected %h",
                              proc, entry.context_id, entry.index, header_id[entry.context_id], data,
                              entry.expected));
    endfunction

    function void plan(int context_id);
      int reads_count;
      int writes_count;
      int total;
      int swap;
      int index_value;
      bit write_value;

      op_index[context_id].delete();
      op_write[context_id].delete();
      reads_count = random.range(reads_min, reads_max);
      writes_count = random.range(writes_min, writes_max);
      for (int i = 0; i < reads_count; i++) begin
        op_index[context_id].push_back(random.range(0, WORDS - 1));
        op_write[context_id].push_back(0);
      end
      for (int i = 0; i < writes_count; i++) begin
        op_index[context_id].push_back(random.range(0, WORDS - 1));
        op_write[context_id].push_back(1);
      end
      total = op_index[context_id].size();
      for (int i = total - 1; i > 0; i--) begin
        swap = random.range(0, i);
        index_value = op_index[context_id][i];
        write_value = op_write[context_id][i];
        op_index[context_id][i] = op_index[context_id][swap];
        op_write[context_id][i] = op_write[context_id][swap];
        op_index[context_id][swap] = index_value;
        op_write[context_id][swap] = write_value;
      end
      if (late_kind[context_id] != 0) begin
        op_index[context_id].push_back(random.chance(50) ? 3 : random.range(0, WORDS - 1));
        op_write[context_id].push_back(1);
      end
    endfunction

    function void present_request(int context_id);
      req_valid = 1;
      req_context = context_id;
      if (state[context_id] == JOB_IDENTIFY) begin
        req_write = 0;
        req_index = 0;
        req_data = random.word();
        return;
      end
      req_write = op_write[context_id][0];
      req_index = op_index[context_id][0];
      req_data = random.word();
      if (req_write && req_index == 0)
        req_data[63:0] = board.headers[header_id[context_id]].data[63:0];
      if (late_kind[context_id] == 1 && op_index[context_id].size() == 1)
        late_write_presented = 1;
    endfunction

    function void request_accepted(longint cycle);
      int    c;
      read_t entry;

      c = req_context;
      req_valid = 0;
      requests++;
      if (state[c] == JOB_IDENTIFY) begin
        entry.context_id = c;
        entry.index = 0;
        entry.identify = 1;
        entry.expected = '0;
        entry.accepted = cycle;
        reads.push_back(entry);
        state[c] = JOB_WAIT_ID;
        return;
      end

      if (req_write)
        board.write(header_id[c], req_index, req_data);
      else begin
        entry.context_id = c;
        entry.index = req_index;
        entry.identify = 0;
        entry.expected = board.word(header_id[c], req_index);
        entry.accepted = cycle;
        reads.push_back(entry);
        reads_pending[c]++;
      end
      void'(op_index[c].pop_front());
      void'(op_write[c].pop_front());
      due[c] = cycle + random.range(think_min, think_max);

      if (state[c] == JOB_LATE_SAME) begin
        late_write_cycle = cycle;
        late_write_context = c;
        state[c] = JOB_READY;
        return;
      end
      if (op_index[c].size() > 0)
        return;
      if (late_kind[c] == 1) begin
        late_write_presented = 0;
        late_write_cycle = cycle;
        late_write_context = c;
        state[c] = JOB_READY;
        urgent[c] = 1;
        return;
      end
      state[c] = JOB_FINISH;
      due[c] = cycle + random.range(finish_min, finish_max);
    endfunction

    function void done_accepted(longint cycle);
      int c;
      c = done_context;
      done_valid = 0;
      if (state[c] != JOB_READY) begin
        board.error($sformatf("processor %0d: done of context %0d in state %s", proc, c, state[c].name()));
        return;
      end
      if (late_write_context == c && late_kind[c] == 1 && cycle == late_write_cycle + 1) begin
        late_next_hits++;
        late_hit_cycles.push_back(cycle);
      end
      if (late_write_context == c && late_kind[c] == 2 && cycle == late_write_cycle) begin
        late_same_hits++;
        late_hit_cycles.push_back(cycle);
      end
      board.done(header_id[c]);
      state[c] = JOB_IDLE;
      urgent[c] = 0;
      active--;
      dones++;
      last_done_cycle = cycle;
      last_done_header = header_id[c];
      if (hold_done && release_count > 0)
        release_count--;
    endfunction

    function void pick_request(longint cycle);
      int offset;
      int c;
      offset = random.range(0, CONTEXTS - 1);
      for (int i = 0; i < CONTEXTS; i++) begin
        c = (offset + i) % CONTEXTS;
        if (due[c] > cycle)
          continue;
        if (state[c] == JOB_IDENTIFY) begin
          present_request(c);
          return;
        end
        if (state[c] == JOB_WORK && op_index[c].size() > 0) begin
          if (late_kind[c] == 2 && op_index[c].size() == 1) begin
            if (reads_pending[c] == 0)
              state[c] = JOB_LATE_SAME;
            continue;
          end
          if (late_kind[c] == 1 && op_index[c].size() == 1 && (done_valid || reads_pending[c] > 0))
            continue;
          present_request(c);
          return;
        end
      end
    endfunction

    function void pick_done(longint cycle);
      int chosen;
      int offset;
      int c;

      if (late_write_presented)
        return;

      // Finished work becomes ready once its read data is back
      for (int i = 0; i < CONTEXTS; i++)
        if (state[i] == JOB_FINISH && due[i] <= cycle && reads_pending[i] == 0)
          state[i] = JOB_READY;

      chosen = -1;
      for (int i = 0; i < CONTEXTS; i++)
        if (state[i] == JOB_READY && urgent[i])
          chosen = i;
      if (chosen < 0) begin
        if (hold_done && release_count == 0)
          return;
        offset = random.range(0, CONTEXTS - 1);
        for (int i = 0; i < CONTEXTS; i++) begin
          c = (offset + i) % CONTEXTS;
          if (state[c] != JOB_READY)
            continue;
          if (chosen < 0 ||
              (in_order && start_order[c] < start_order[chosen]) ||
              (reverse_order && start_order[c] > start_order[chosen]))
            chosen = c;
        end
      end
      if (chosen < 0)
        return;
      done_valid = 1;
      done_context = chosen;
    endfunction
  endclass

