// Memory BIST sequencer that drains dispatch, runs every March engine and collects the results.
module bist_controller
  import torgau_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_start,
  input  logic              tap_request,
  input  logic              dispatch_idle,
  output logic              dispatch_hold,
  output logic              engine_start,
  input  logic [5:0]        engine_done,
  input  logic [MACROS-1:0] engine_fail,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] fail
);

  // START REQUESTS
  logic tap_request_sync;
  logic tap_request_q;
  logic axi_start_q;
  logic start_request;

  bit_sync u_tap_request_sync (
    .clk (clk),
    .d   (tap_request),
    .q   (tap_request_sync)
  );

  // A TAP request still high when reset ends starts a run, because the TAP holds it until it sees busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_request_q <= 1'b0;
      axi_start_q   <= 1'b0;
    end else begin
      tap_request_q <= tap_request_sync;
      axi_start_q   <= axi_start;
    end
  end

  assign start_request = (axi_start && !axi_start_q) || (tap_request_sync && !tap_request_q);

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN
  } state_t;

  // Idle is sampled only after the guard, so that a header taken as hold rises is
  // seen as in flight. Done is ignored in the cycle of the start pulse and the cycle
  // after, because the top-level engines take the start through a register beside
  // them and clear their done one edge later than the stores.
  localparam logic [2:0] GUARD_CYCLES = 3'd3;

  state_t      state_q;
  logic [2:0]  guard_q;
  logic        hold_q;
  logic        start_q;
  logic        started_q;
  logic        busy_q;
  logic        done_q;
  logic [MACROS-1:0] fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      guard_q <= '0;
      hold_q  <= 1'b0;
      start_q <= 1'b0;
      started_q <= 1'b0;
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      start_q <= 1'b0;
      started_q <= start_q;
      if (guard_q != '0) begin
        guard_q <= guard_q - 3'd1;
      end

      case (state_q)
        IDLE: begin
          if (start_request) begin
            state_q <= DRAIN;
            guard_q <= GUARD_CYCLES;
            hold_q  <= 1'b1;
            busy_q  <= 1'b1;
            done_q  <= 1'b0;
          end
        end

        DRAIN: begin
          if (guard_q == '0 && dispatch_idle) begin
            state_q <= RUN;
            start_q <= 1'b1;
          end
        end

        RUN: begin
          if (!start_q && !started_q && (&engine_done)) begin
            state_q <= IDLE;
            hold_q  <= 1'b0;
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  // The result has no reset and changes only as done rises, so the TAP can capture it
  // qualified by its synchronized done. Readers mask it with done.
  always_ff @(posedge clk) begin
    if (state_q == RUN && !start_q && !started_q && (&engine_done)) begin
      fail_q <= engine_fail;
    end
  end

  assign dispatch_hold = hold_q;
  assign engine_start  = start_q;
  assign busy          = busy_q;
  assign done          = done_q;
  assign fail          = fail_q;

endmodule
