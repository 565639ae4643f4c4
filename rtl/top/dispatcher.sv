// Header dispatcher: target choice, context allocation, dispatch bus and credits.
module dispatcher
  import torgau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // PARSER
  input  logic                      prs_valid,
  output logic                      prs_ready,
  input  logic [BEAT_BITS-1:0]      prs_data,
  input  logic                      prs_last,
  input  logic [SOURCE_BITS-1:0]    prs_source,
  input  logic [LENGTH_BITS-1:0]    prs_length,
  input  logic [META_BITS-1:0]      prs_meta,

  // DISPATCH BUS
  output logic                      dsp_valid,
  output logic                      dsp_last,
  output logic [PROC_BITS-1:0]      dsp_proc,
  output logic [CONTEXT_BITS-1:0]   dsp_context,
  output logic [SOURCE_BITS-1:0]    dsp_queue,
  output logic [BEAT_BITS-1:0]      dsp_data,
  input  logic [STORES-1:0]         dsp_credit,

  // APPEND
  output logic                      app_valid,
  output logic [SOURCE_BITS-1:0]    app_queue,
  output logic [SLOT_BITS-1:0]      app_slot,
  output logic [LENGTH_BITS-1:0]    app_length,
  output logic [META_BITS-1:0]      app_meta,

  // CONTEXT FREE
  input  logic                      free_valid,
  input  logic [SLOT_BITS-1:0]      free_slot,

  // CONTROL
  input  logic                      hold,
  output logic                      idle,
  output logic                      header_in
);

  localparam int CREDIT_BITS = $clog2(WB_HEADERS + 1);

  // Position i of the dealing order is processor 4 * (i % 4) + i / 4, so the
  // processor number is the position with its two bit pairs swapped.
  function automatic logic [PROC_BITS-1:0] proc_at(input logic [3:0] position);
    proc_at = {position[1:0], position[3:2]};
  endfunction

  function automatic logic [15:0] lowest_one16(input logic [15:0] bits);
    logic [15:0] below;
    below = bits;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    lowest_one16 = bits & ~(below << 1);
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] lowest_index32(input logic [31:0] bits);
    logic [31:0] below;
    logic [31:0] first;
    below = bits;
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    first = bits & ~(below << 1);
    lowest_index32 = '0;
    for (int i = 0; i < 32; i++) begin
      if (first[i]) begin
        lowest_index32 = lowest_index32 | CONTEXT_BITS'(i);
      end
    end
  endfunction

  // HANDSHAKE
  logic ready_q;
  logic ready_port_q;     // copy of ready_q that drives the port alone
  logic second_due;
  logic accept;
  logic accept_first;
  logic accept_second;

  assign prs_ready = ready_port_q & rst_n;
  assign accept = prs_valid & ready_q & rst_n;
  assign accept_first = accept & ~second_due;
  assign accept_second = accept & second_due;

  // ALLOCATION MAP
  logic [CONTEXTS-1:0]  allocated [PROCS];
  logic                 free_q_valid;
  logic [SLOT_BITS-1:0] free_q_slot;

  // Left without reset, so that synthesis can't merge it with the headers-out event register of
  // the counters, which takes the same pulse. The map ignores it during reset.
  always_ff @(posedge clk) begin
    free_q_valid <= free_valid;
    free_q_slot <= free_slot;
  end

  // TARGET REGISTER
  logic [3:0]              target_position;
  logic [CONTEXT_BITS-1:0] target_context;
  logic [PROC_BITS-1:0]    target_proc;
  logic [1:0]              target_store;
  logic [PROCS-1:0]        target_proc_hot;
  logic [CONTEXTS-1:0]     target_context_hot;

  assign target_proc = proc_at(target_position);
  assign target_store = target_position[1:0];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      target_context_hot[c] = target_context == CONTEXT_BITS'(c);
    end
  end

  // TAKE REGISTER
  // The map, the credits and the round-robin pointer are updated one cycle after beat 0 from a
  // registered copy of the take, because prs_valid arrives late and the accept term would
  // otherwise fan out across the whole west band within the transfer cycle.
  logic                take_q;
  logic [3:0]          take_position;
  logic [1:0]          take_store;
  logic [PROCS-1:0]    take_proc_hot;
  logic [CONTEXTS-1:0] take_context_hot;
  logic [CONTEXTS-1:0] pending [PROCS];    // take not yet in the map

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= accept_first;
    end
  end

  always_ff @(posedge clk) begin
    take_position <= target_position;
    take_proc_hot <= target_proc_hot;
    take_context_hot <= target_context_hot;
  end

  assign take_store = take_position[1:0];

  always_comb begin
    for (int p = 0; p < PROCS; p++) begin
      pending[p] = (take_q && take_proc_hot[p]) ? take_context_hot : '0;
    end
  end

  // MAP UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PROCS; p++) begin
        allocated[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PROCS; p++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (pending[p][c]) begin
            allocated[p][c] <= 1'b1;
          end else if (free_q_valid && free_q_slot == SLOT_BITS'(p * 32 + c)) begin
            allocated[p][c] <= 1'b0;
          end
        end
      end
    end
  end

  // CREDITS
  // A take reaches the count one cycle late. In that cycle the choice asks its store for two
  // credits instead of one, which gives the same choice as a count taken at beat 0.
  logic [STORES-1:0][CREDIT_BITS-1:0] credits;
  logic [STORES-1:0]                  credit_ok;      // at least one
  logic [STORES-1:0]                  credit_two;     // at least two

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STORES; s++) begin
        credits[s] <= '0;
        credit_ok[s] <= 1'b0;
        credit_two[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < STORES; s++) begin
        logic [CREDIT_BITS-1:0] count;
        count = credits[s] + CREDIT_BITS'(dsp_credit[s]) - CREDIT_BITS'(take_q && take_store == 2'(s));
        credits[s] <= count;
        credit_ok[s] <= count != '0;
        credit_two[s] <= count > CREDIT_BITS'(1);
      end
    end
  end

  // FREE CONTEXTS
  // First stage of the target choice, registered per processor from the map and the take that
  // has not reached it yet.
  logic [CONTEXTS-1:0]     in_use [PROCS];
  logic [CONTEXT_BITS-1:0] lowest_free [PROCS];
  logic [PROCS-1:0]        has_free;

  always_comb begin
    for (int p = 0; p < PROCS; p++) begin
      in_use[p] = allocated[p] | pending[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROCS; p++) begin
      logic [31:0] free_bits;
      free_bits = '0;
      free_bits[CONTEXTS-1:0] = ~in_use[p];
      lowest_free[p] <= lowest_index32(free_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_free <= '0;
    end else begin
      for (int p = 0; p < PROCS; p++) begin
        has_free[p] <= ~&in_use[p];
      end
    end
  end

  // TARGET CHOICE
  // Second stage. The first stage lags the map by one cycle, so the processor
  // that took a header in the previous cycle is left out for this cycle. It is
  // last in the dealing order then, and the next beat 0 is two cycles away.
  logic [15:0]             after_last;     // positions after the last target
  logic [15:0]             after_take;
  logic [15:0]             after_current;
  logic [1:0][15:0]        eligible;       // without and with a take in flight
  logic [1:0][15:0]        pick_choice;
  logic [15:0]             pick;
  logic                    pick_valid;
  logic [3:0]              pick_position;
  logic [CONTEXT_BITS-1:0] pick_context;

  // The pointer also reaches its register one cycle after the take, and the take overrides it
  // in that cycle.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      after_take[i] = 4'(i) > take_position;
    end
    after_current = take_q ? after_take : after_last;
  end

  // Both choices are made from registers, and take_q only selects between them, because take_q
  // also fans out to the map and the credits and is placed away from the choice logic.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      eligible[0][i] = has_free[proc_at(4'(i))] & credit_ok[i % 4];
      eligible[1][i] = has_free[proc_at(4'(i))] & ~take_proc_hot[proc_at(4'(i))]
                     & ((take_store == 2'(i % 4)) ? credit_two[i % 4] : credit_ok[i % 4]);
    end
    pick_choice[0] = (|(eligible[0] & after_last)) ? lowest_one16(eligible[0] & after_last) : lowest_one16(eligible[0]);
    pick_choice[1] = (|(eligible[1] & after_take)) ? lowest_one16(eligible[1] & after_take) : lowest_one16(eligible[1]);
    pick = take_q ? pick_choice[1] : pick_choice[0];
    pick_valid = take_q ? (|eligible[1]) : (|eligible[0]);
    pick_position = '0;
    pick_context = '0;
    for (int i = 0; i < 16; i++) begin
      if (pick[i]) begin
        pick_position = pick_position | 4'(i);
        pick_context = pick_context | lowest_free[proc_at(4'(i))];
      end
    end
  end

  always_ff @(posedge clk) begin
    target_position <= pick_position;
    target_context <= pick_context;
    for (int i = 0; i < 16; i++) begin
      target_proc_hot[proc_at(4'(i))] <= pick[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else begin
      after_last <= after_current;
    end
  end

  // READY
  // prs_valid reaches only these registers, the take and its append copy, the bus valid and
  // idle. The port copy has no reset, so that it stays apart from ready_q in synthesis. It is
  // masked by the reset at the port, and it loads the same low value as ready_q from the second
  // cycle of any reset.
  logic second_due_next;
  logic ready_next;

  assign second_due_next = accept_first | (second_due & ~accept_second);
  assign ready_next = second_due_next | (pick_valid & ~hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      second_due <= second_due_next;
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_port_q <= ready_next;
  end

  // CURRENT HEADER
  // Bus and append registers load whether or not a beat is taken, so that neither prs_valid nor
  // ready_q drives their enables. They are read only under their valid bits.
  logic [PROC_BITS-1:0]    header_proc;
  logic [CONTEXT_BITS-1:0] header_context;
  logic [SOURCE_BITS-1:0]  header_queue;

  always_ff @(posedge clk) begin
    if (!second_due) begin
      header_proc <= target_proc;
      header_context <= target_context;
      header_queue <= prs_source;
    end
  end

  // DISPATCH BUS
  logic                    bus_valid;
  logic                    bus_last;
  logic [PROC_BITS-1:0]    bus_proc;
  logic [CONTEXT_BITS-1:0] bus_context;
  logic [SOURCE_BITS-1:0]  bus_queue;
  logic [BEAT_BITS-1:0]    bus_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    bus_last <= second_due;
    bus_proc <= second_due ? header_proc : target_proc;
    bus_context <= second_due ? header_context : target_context;
    bus_queue <= second_due ? header_queue : prs_source;
    bus_data <= prs_data;
  end

  assign dsp_valid = bus_valid;
  assign dsp_last = bus_last;
  assign dsp_proc = bus_proc;
  assign dsp_context = bus_context;
  assign dsp_queue = bus_queue;
  assign dsp_data = bus_data;

  // PARSER SIDEBAND
  // Registered at the pins in every cycle. The append leaves from the take, one cycle after
  // beat 0 is on the bus. A start comes at least four cycles after that, so no completion can
  // reach the tracker ahead of its append.
  logic [SOURCE_BITS-1:0] side_source;
  logic [LENGTH_BITS-1:0] side_length;
  logic [META_BITS-1:0]   side_meta;

  always_ff @(posedge clk) begin
    side_source <= prs_source;
    side_length <= prs_length;
    side_meta <= prs_meta;
  end

  // APPEND
  logic                   append_valid;
  logic [SOURCE_BITS-1:0] append_queue;
  logic [SLOT_BITS-1:0]   append_slot;
  logic [LENGTH_BITS-1:0] append_length;
  logic [META_BITS-1:0]   append_meta;

  // The append has a take register of its own, so that take_q is not pulled toward the
  // tracker. The copy has no reset to stay apart from take_q in synthesis, and it loads the
  // same low value from the second cycle of any reset.
  logic append_take_q;

  always_ff @(posedge clk) begin
    append_take_q <= accept_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= append_take_q;
    end
  end

  always_ff @(posedge clk) begin
    append_queue <= side_source;
    append_slot <= {header_proc, header_context};
    append_length <= side_length;
    append_meta <= side_meta;
  end

  assign app_valid = append_valid;
  assign app_queue = append_queue;
  assign app_slot = append_slot;
  assign app_length = append_length;
  assign app_meta = append_meta;

  // STATUS
  // The map term lags a beat 0 by two cycles, so idle also waits for the take
  // register and the header in progress. Once hold has been high for one cycle
  // an idle dispatcher accepts nothing more.
  logic any_allocated;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_allocated <= 1'b0;
    end else begin
      any_allocated <= take_q;
      for (int p = 0; p < PROCS; p++) begin
        if (|allocated[p]) begin
          any_allocated <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~any_allocated & ~second_due & ~second_due_next;
    end
  end

  assign idle = idle_q;

  // Beat 1 on the bus is the beat 1 accepted in the cycle before
  assign header_in = bus_valid & bus_last;

  // ASSERTIONS
  logic [CONTEXTS-1:0]     target_row;
  logic [CONTEXTS-1:0]     free_row;
  logic [CONTEXT_BITS-1:0] free_context;

  assign target_row = allocated[target_proc];
  assign free_row = allocated[free_q_slot[SLOT_BITS-1 -: PROC_BITS]];
  assign free_context = free_q_slot[CONTEXT_BITS-1:0];

  beat_marking: assert property (@(posedge clk) disable iff (!rst_n) !accept || (prs_last == second_due));
  target_usable: assert property (@(posedge clk) disable iff (!rst_n) !accept_first || (!target_row[target_context] && credits[target_store] != '0));
  free_of_allocated: assert property (@(posedge clk) disable iff (!rst_n) !free_q_valid || (32'(free_context) < 32'(CONTEXTS) && free_row[free_context]));
  port_ready_copy: assert property (@(posedge clk) disable iff (!rst_n) ready_port_q == ready_q);
  append_take_copy: assert property (@(posedge clk) disable iff (!rst_n) append_take_q == take_q);
  free_not_target: assert property (@(posedge clk) disable iff (!rst_n) !(free_q_valid && accept_first) || (free_q_slot != {target_proc, target_context}));

  for (genvar s = 0; s < STORES; s++) begin : g_credit_check
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n) !dsp_credit[s] || (32'(credits[s]) < 32'(WB_HEADERS)));
  end

endmodule
