`timescale 1ns/1ps

package torgau_ref_model;

  // SIZES
  localparam int PROCS = 16;
  localparam int CONTEXTS = torgau_pkg::CONTEXTS;   // sizing parameter of the block
  localparam int QUEUES = 64;
  localparam int WORDS = 4;
  localparam int STAGING_HEADERS = 64;

  // A free context reaches the dispatcher some cycles after beat 1 leaves, so a skip or a
  // context choice is judged against the state of this many cycles before the decision.
  localparam int DEAL_WINDOW = 8;

  // Headers a store can hold before it has written them, one dispatch credit each. While every
  // processor has a free context, dealing gives a store one header in four, which its buffer
  // always absorbs. Once a processor is full, several headers in a row may go to one store, whose
  // buffer may then fill and pass its processors over.
  localparam int STORE_BUFFER_HEADERS = 3;
  localparam int CROWDED_WINDOW = 40;

  localparam int SLOT_FREE = -1;
  localparam int SLOT_STARTED = -2;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // DEALING ORDER
  function automatic int deal_rank(int proc);
    return (proc % 4) * 4 + proc / 4;
  endfunction

  function automatic int deal_proc(int rank);
    return (rank % 4) * 4 + rank / 4;
  endfunction

  function automatic int deal_next(int proc);
    return deal_proc((deal_rank(proc) + 1) % PROCS);
  endfunction

  // HEADER TAG
  // Word 0 bits 63:0 carry the header number and a check word, so that a header can be
  // recognised at a processor read and at egress whatever else was rewritten.
  function automatic bit [63:0] make_tag(int unsigned id);
    bit [31:0] check;
    check = (id * 32'h9E37_79B1) ^ 32'h5EED_C0DE;
    return {check, id};
  endfunction

  function automatic bit tag_valid(bit [63:0] tag);
    return tag[63:32] == ((tag[31:0] * 32'h9E37_79B1) ^ 32'h5EED_C0DE);
  endfunction

  // RANDOM SOURCE
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [255:0] word();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // HEADER RECORD
  typedef struct {
    bit [5:0]    source;
    bit [13:0]   length;
    bit [31:0]   meta;
    bit [1023:0] data;          // dispatched header with every accepted write applied
    longint      accept_cycle;  // beat 0 taken
    longint      window_start;  // earliest cycle the dispatcher may have chosen its target
    longint      start_cycle;
    longint      done_cycle;
    longint      first_beat_cycle;
    longint      left_cycle;
    int          epoch;
    int          proc;
    int          context_id;
    int          start_order;
    bit          accepted;
    bit          complete_in;
    bit          done;
    bit          left;
    bit          dropped;
  } header_t;

  typedef struct {
    longint start;
    longint stop;
  } interval_t;

  // SCOREBOARD
  class scoreboard;
    header_t     headers[$];
    int unsigned source_fifo[QUEUES][$];
    int          slot_header[PROCS][CONTEXTS];
    longint      cycle;
    int          epoch;
    int          errors;
    string       first_error;
    longint      first_error_cycle;
    int          accepted_count;
    int          in_count;
    int          left_count;
    int          dropped_count;
    int          outstanding;
    int          done_count;
    int          dealt[PROCS];
    int          identified_count;
    int          buffer_skips;     // skips passed because the processor's store buffer was full

    function new();
      for (int p = 0; p < PROCS; p++)
        for (int c = 0; c < CONTEXTS; c++)
          slot_header[p][c] = SLOT_FREE;
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1) begin
        first_error = text;
        first_error_cycle = cycle;
      end
      if (errors <= 12)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function string describe(int id);
      header_t h;
      h = headers[id];
      return $sformatf("header %0d (source %0d, proc %0d context %0d, accepted %0d, done %0d)",
                       id, h.source, h.proc, h.context_id, h.accept_cycle, h.done ? h.done_cycle : -1);
    endfunction

    // PARSER SIDE
    function int create(bit [5:0] source, bit [13:0] length, bit [31:0] meta, bit [1023:0] data);
      header_t h;
      h.source = source;
      h.length = length;
      h.meta = meta;
      h.data = data;
      h.data[63:0] = make_tag(headers.size());
      h.proc = -1;
      h.context_id = -1;
      h.start_order = -1;
      h.epoch = epoch;
      h.done_cycle = NEVER;
      h.first_beat_cycle = NEVER;
      h.left_cycle = NEVER;
      headers.push_back(h);
      return headers.size() - 1;
    endfunction

    function void accept(int id, longint window_start);
      headers[id].accepted = 1;
      headers[id].accept_cycle = cycle;
      headers[id].window_start = window_start;
      headers[id].epoch = epoch;
      source_fifo[headers[id].source].push_back(id);
      accepted_count++;
      outstanding++;
    endfunction

    function void complete_in(int id);
      headers[id].complete_in = 1;
      in_count++;
    endfunction

    // PROCESSOR SIDE
    function void start(int proc, int context_id);
      if (context_id >= CONTEXTS) begin
        error($sformatf("processor %0d started context %0d, beyond %0d contexts", proc, context_id, CONTEXTS));
        return;
      end
      if (slot_header[proc][context_id] >= 0)
        error($sformatf("processor %0d context %0d started again before %s left",
                        proc, context_id, describe(slot_header[proc][context_id])));
      else if (slot_header[proc][context_id] == SLOT_STARTED)
        error($sformatf("processor %0d context %0d started twice", proc, context_id));
      slot_header[proc][context_id] = SLOT_STARTED;
    endfunction

    function int identify(int proc, int context_id, bit [255:0] word0, int start_order, longint start_cycle);
      int id;
      if (!tag_valid(word0[63:0]) || word0[31:0] >= headers.size()) begin
        error($sformatf("processor %0d context %0d: first read carries no header tag (%h)",
                        proc, context_id, word0[63:0]));
        return -1;
      end
      id = int'(word0[31:0]);
      if (!headers[id].accepted || headers[id].dropped) begin
        error($sformatf("processor %0d context %0d holds header %0d, which is not in the block",
                        proc, context_id, id));
        return -1;
      end
      if (headers[id].proc >= 0) begin
        error($sformatf("processor %0d context %0d holds %s, started already", proc, context_id, describe(id)));
        return -1;
      end
      if (!headers[id].complete_in)
        error($sformatf("processor %0d context %0d started with header %0d before its beat 1 was taken",
                        proc, context_id, id));
      if (word0 != headers[id].data[255:0])
        error($sformatf("processor %0d context %0d: word 0 of header %0d read %h, expected %h",
                        proc, context_id, id, word0, headers[id].data[255:0]));
      headers[id].proc = proc;
      headers[id].context_id = context_id;
      headers[id].start_order = start_order;
      headers[id].start_cycle = start_cycle;
      if (slot_header[proc][context_id] == SLOT_STARTED)
        slot_header[proc][context_id] = id;
      dealt[proc]++;
      identified_count++;
      return id;
    endfunction

    function bit [255:0] word(int id, int index);
      return headers[id].data[256*index +: 256];
    endfunction

    function void write(int id, int index, bit [255:0] value);
      if (headers[id].done || headers[id].left || headers[id].dropped) begin
        error($sformatf("processor write to %s after its done", describe(id)));
        return;
      end
      headers[id].data[256*index +: 256] = value;
    endfunction

    function void done(int id);
      headers[id].done = 1;
      headers[id].done_cycle = cycle;
      done_count++;
    endfunction

    // EGRESS SIDE
    function void first_beat(bit [511:0] beat0);
      int id;
      id = int'(beat0[31:0]);
      if (tag_valid(beat0[63:0]) && id < headers.size() && headers[id].first_beat_cycle == NEVER)
        headers[id].first_beat_cycle = cycle;
    endfunction

    function int egress(bit [1023:0] data, bit [5:0] source, bit [13:0] length, bit [31:0] meta);
      int expected;
      int id;
      int position;

      id = -1;
      if (tag_valid(data[63:0]) && data[31:0] < headers.size())
        id = int'(data[31:0]);

      if (source_fifo[source].size() == 0) begin
        if (id >= 0 && headers[id].dropped)
          error($sformatf("egress: %s left, but it was dropped by a core reset", describe(id)));
        else if (id >= 0)
          error($sformatf("egress: %s left with source %0d, which has no header outstanding",
                          describe(id), source));
        else
          error($sformatf("egress: header with source %0d and no valid tag (%h) while none outstanding",
                          source, data[63:0]));
        return -1;
      end

      expected = source_fifo[source][0];
      if (id != expected) begin
        if (id < 0)
          error($sformatf("egress: source %0d header carries no valid tag (%h), expected %s",
                          source, data[63:0], describe(expected)));
        else if (headers[id].dropped)
          error($sformatf("egress: %s left, but it was dropped by a core reset", describe(id)));
        else if (headers[id].source != source)
          error($sformatf("egress: %s left with source %0d", describe(id), source));
        else if (headers[id].left)
          error($sformatf("egress: %s left twice", describe(id)));
        else
          error($sformatf("egress: source %0d order, %s left before %s", source, describe(id),
                          describe(expected)));
        if (id >= 0 && !headers[id].left && !headers[id].dropped && headers[id].source == source) begin
          position = -1;
          foreach (source_fifo[source][i])
            if (source_fifo[source][i] == id)
              position = i;
          if (position >= 0) begin
            source_fifo[source].delete(position);
            retire(id);
          end
        end
        return id;
      end

      if (!headers[id].done)
        error($sformatf("egress: %s left before its processor was done", describe(id)));
      if (length != headers[id].length || meta != headers[id].meta)
        error($sformatf("egress: %s sideband length %0d meta %h, expected length %0d meta %h",
                        describe(id), length, meta, headers[id].length, headers[id].meta));
      if (data != headers[id].data)
        for (int w = 0; w < WORDS; w++)
          if (data[256*w +: 256] != headers[id].data[256*w +: 256]) begin
            error($sformatf("egress: %s word %0d is %h, expected %h", describe(id), w,
                            data[256*w +: 256], headers[id].data[256*w +: 256]));
            break;
          end
      void'(source_fifo[source].pop_front());
      retire(id);
      return id;
    endfunction

    function void retire(int id);
      headers[id].left = 1;
      headers[id].left_cycle = cycle;
      left_count++;
      outstanding--;
      if (headers[id].proc >= 0) begin
        if (slot_header[headers[id].proc][headers[id].context_id] == id)
          slot_header[headers[id].proc][headers[id].context_id] = SLOT_FREE;
      end
      else
        error($sformatf("egress: %s left, but no processor was ever started on it", describe(id)));
    endfunction

    // CORE RESET
    function int reset();
      int lost;
      lost = 0;
      for (int q = 0; q < QUEUES; q++) begin
        foreach (source_fifo[q][i]) begin
          headers[source_fifo[q][i]].dropped = 1;
          headers[source_fifo[q][i]].left_cycle = cycle;
          lost++;
        end
        source_fifo[q].delete();
      end
      for (int p = 0; p < PROCS; p++)
        for (int c = 0; c < CONTEXTS; c++)
          slot_header[p][c] = SLOT_FREE;
      dropped_count += lost;
      outstanding = 0;
      epoch++;
      return lost;
    endfunction

    // END OF RUN
    function void check_all_left();
      int shown;
      if (outstanding == 0)
        return;
      error($sformatf("%0d headers never left egress", outstanding));
      shown = 0;
      for (int q = 0; q < QUEUES && shown < 6; q++)
        if (source_fifo[q].size() > 0) begin
          $display("  stuck: %s started %0d done %0d", describe(source_fifo[q][0]),
                   headers[source_fifo[q][0]].proc >= 0, headers[source_fifo[q][0]].done);
          shown++;
        end
    endfunction

    // Starts reach each processor in dispatch order.
    function void check_start_order();
      int last[PROCS];
      for (int p = 0; p < PROCS; p++)
        last[p] = -1;
      foreach (headers[id])
        if (headers[id].proc >= 0) begin
          if (headers[id].start_order <= last[headers[id].proc])
            error($sformatf("processor %0d was started on header %0d after a later header",
                            headers[id].proc, id));
          last[headers[id].proc] = headers[id].start_order;
        end
    endfunction

    // Round-robin dealing over processors with a free context, lowest free context first,
    // judged after the run from the occupancy every header caused. With start_limit above zero,
    // a header dealt while every processor had a free context must also start within that many
    // cycles of its beat 0.
    function void check_dealing(output int checked, input int start_limit);
      interval_t full[PROCS][$];
      interval_t busy[PROCS][CONTEXTS][$];
      interval_t buffer_full[PROCS / 4][$];
      longint    events[PROCS][$];
      longint    store_events[PROCS / 4][$];
      int        occupancy;
      longint    full_start;
      int        previous;
      int        target;
      int        skipped;
      longint    low;
      longint    high;
      bit        blind;
      int        reported;

      checked = 0;
      reported = 0;

      // Occupancy per processor: an allocation sorts before a free of the same cycle.
      foreach (headers[id])
        if (headers[id].accepted && headers[id].proc >= 0) begin
          events[headers[id].proc].push_back(headers[id].accept_cycle * 2);
          if (headers[id].left_cycle != NEVER)
            events[headers[id].proc].push_back(headers[id].left_cycle * 2 + 1);
          busy[headers[id].proc][headers[id].context_id].push_back('{headers[id].accept_cycle,
                                                                   headers[id].left_cycle});
          store_events[headers[id].proc / 4].push_back(headers[id].accept_cycle * 2);
          store_events[headers[id].proc / 4].push_back(headers[id].start_cycle * 2 + 1);
        end
      for (int p = 0; p < PROCS; p++) begin
        events[p].sort();
        occupancy = 0;
        full_start = 0;
        foreach (events[p][i]) begin
          if (events[p][i] % 2 == 0) begin
            occupancy++;
            if (occupancy == CONTEXTS)
              full_start = events[p][i] / 2;
          end
          else begin
            if (occupancy == CONTEXTS)
              full[p].push_back('{full_start, events[p][i] / 2});
            occupancy--;
          end
        end
        if (occupancy >= CONTEXTS)
          full[p].push_back('{full_start, NEVER});
      end

      // A store holding as many unwritten headers as it has buffer slots takes no header, so its
      // processors may be passed over. A header counts from beat 0 until its start.
      for (int store = 0; store < PROCS / 4; store++) begin
        store_events[store].sort();
        occupancy = 0;
        full_start = 0;
        foreach (store_events[store][i]) begin
          if (store_events[store][i] % 2 == 0) begin
            occupancy++;
            if (occupancy == STORE_BUFFER_HEADERS)
              full_start = store_events[store][i] / 2;
          end
          else begin
            if (occupancy == STORE_BUFFER_HEADERS)
              buffer_full[store].push_back('{full_start, store_events[store][i] / 2});
            occupancy--;
          end
        end
      end

      previous = -1;
      blind = 0;
      foreach (headers[id]) begin
        if (!headers[id].accepted)
          continue;
        // The first header of an epoch goes to processor 0, which follows 15.
        if (previous < 0 || headers[previous].epoch != headers[id].epoch) begin
          blind = 0;
          target = PROCS - 1;
        end
        else
          target = headers[previous].proc;
        previous = id;
        if (blind)
          continue;
        if (headers[id].proc < 0 || target < 0) begin
          // A header dropped by reset before its start hides the occupancy after it.
          blind = 1;
          continue;
        end
        low = headers[id].window_start - DEAL_WINDOW;
        high = headers[id].accept_cycle;
        skipped = deal_next(target);
        while (skipped != headers[id].proc) begin
          if (!overlaps(full[skipped], low, high) && overlaps(buffer_full[skipped / 4], low, high) &&
              skipped / 4 != headers[id].proc / 4 && crowded(full, low, high))
            buffer_skips++;
          if (!overlaps(full[skipped], low, high) &&
              !(skipped / 4 != headers[id].proc / 4 && crowded(full, low, high) &&
                overlaps(buffer_full[skipped / 4], low, high)) &&
              reported < 8) begin
            error($sformatf("dealing: header %0d went to processor %0d after processor %0d, skipping processor %0d with a free context",
                            id, headers[id].proc, target, skipped));
            $display("  taken at cycle %0d, window from %0d, processor %0d last full until %0d",
                     high, low, skipped, last_full(full[skipped], high));
            foreach (headers[other])
              if (headers[other].proc / 4 == skipped / 4 && headers[other].accept_cycle >= low - 30 &&
                  headers[other].accept_cycle <= high)
                $display("  store %0d: header %0d proc %0d taken %0d started %0d", skipped / 4, other,
                         headers[other].proc, headers[other].accept_cycle, headers[other].start_cycle);
            reported++;
          end
          skipped = deal_next(skipped);
        end
        if (start_limit > 0 && headers[id].start_cycle - headers[id].accept_cycle > start_limit &&
            !crowded(full, low, high) && reported < 8) begin
          error($sformatf("header %0d of processor %0d started %0d cycles after its beat 0 at cycle %0d, limit %0d",
                          id, headers[id].proc, headers[id].start_cycle - headers[id].accept_cycle,
                          headers[id].accept_cycle, start_limit));
          reported++;
        end
        for (int c = 0; c < headers[id].context_id; c++)
          if (!overlaps(busy[headers[id].proc][c], low, high) && reported < 8) begin
            error($sformatf("dealing: header %0d took context %0d of processor %0d while context %0d was free",
                            id, headers[id].context_id, headers[id].proc, c));
            reported++;
            break;
          end
        checked++;
      end
    endfunction

    function bit crowded(interval_t full[PROCS][$], longint low, longint high);
      for (int p = 0; p < PROCS; p++)
        if (overlaps(full[p], low - CROWDED_WINDOW, high))
          return 1;
      return 0;
    endfunction

    function longint last_full(interval_t list[$], longint limit);
      longint latest;
      latest = -1;
      foreach (list[i])
        if (list[i].start <= limit && list[i].stop > latest)
          latest = list[i].stop;
      return latest;
    endfunction

    function bit overlaps(interval_t list[$], longint low, longint high);
      foreach (list[i])
        if (list[i].start <= high && list[i].stop >= low)
          return 1;
      return 0;
    endfunction
  endclass

  // PROCESSOR AGENT
  `include "processor_agent.svh"

endpackage
