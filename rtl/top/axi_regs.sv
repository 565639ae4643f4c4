// AXI4-Lite register slave for control, counters and BIST results.
module axi_regs
  import torgau_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // AXI4-LITE
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [11:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  // CONTROL
  output logic              dispatch_enable,
  output logic              bist_start,
  output logic              counter_clear,

  // STATUS, CORE DOMAIN
  input  logic [31:0]       headers_in,
  input  logic [31:0]       headers_out,
  input  logic [31:0]       stalls,
  input  logic              dispatch_idle,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  // REGISTER OFFSETS, WORD INDEX
  localparam logic [9:0] ID_INDEX          = 10'h000;
  localparam logic [9:0] CONTROL_INDEX     = 10'h001;
  localparam logic [9:0] STATUS_INDEX      = 10'h002;
  localparam logic [9:0] HEADERS_IN_INDEX  = 10'h004;
  localparam logic [9:0] HEADERS_OUT_INDEX = 10'h005;
  localparam logic [9:0] STALLS_INDEX      = 10'h006;
  localparam logic [9:0] BIST_FAIL0_INDEX  = 10'h008;
  localparam logic [9:0] BIST_FAIL1_INDEX  = 10'h009;
  localparam logic [9:0] SCRATCH_INDEX     = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h5452_4F42;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // WRITE DECODE
  logic [9:0] write_index_q;
  logic       write_mapped;

  always_comb begin
    case (write_index_q)
      ID_INDEX,
      CONTROL_INDEX,
      STATUS_INDEX,
      HEADERS_IN_INDEX,
      HEADERS_OUT_INDEX,
      STALLS_INDEX,
      BIST_FAIL0_INDEX,
      BIST_FAIL1_INDEX,
      SCRATCH_INDEX: write_mapped = 1'b1;
      default:       write_mapped = 1'b0;
    endcase
  end

  // WRITE CHANNELS
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        write_now;

  // Address and data are held until both have arrived, then written in one cycle
  assign write_now = !awready_q && !wready_q && !bvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      bvalid_q  <= 1'b0;
      bresp_q   <= OKAY;
    end else begin
      if (s_axi_awvalid && awready_q) begin
        awready_q <= 1'b0;
      end
      if (s_axi_wvalid && wready_q) begin
        wready_q <= 1'b0;
      end
      if (write_now) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_mapped ? OKAY : SLVERR;
      end
      if (bvalid_q && s_axi_bready) begin
        bvalid_q  <= 1'b0;
        awready_q <= 1'b1;
        wready_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && awready_q) begin
      write_index_q <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && wready_q) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  // CONTROL AND SCRATCH
  logic        dispatch_enable_q;
  logic        bist_start_q;
  logic        counter_clear_q;
  logic [31:0] scratch_q;
  logic        control_write;

  assign control_write = write_now && (write_index_q == CONTROL_INDEX) && wstrb_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_enable_q <= 1'b1;
      bist_start_q      <= 1'b0;
      counter_clear_q   <= 1'b0;
      scratch_q         <= '0;
    end else begin
      bist_start_q    <= control_write && wdata_q[1];
      counter_clear_q <= control_write && wdata_q[2];
      if (control_write) begin
        dispatch_enable_q <= wdata_q[0];
      end
      if (write_now && (write_index_q == SCRATCH_INDEX)) begin
        for (int i = 0; i < 4; i++) begin
          if (wstrb_q[i]) begin
            scratch_q[8*i +: 8] <= wdata_q[8*i +: 8];
          end
        end
      end
    end
  end

  assign dispatch_enable = dispatch_enable_q;
  assign bist_start      = bist_start_q;
  assign counter_clear   = counter_clear_q;

  // READ DECODE
  // Core-domain inputs are sampled directly, because the two clocks are synchronous.
  // Fail bits read as zero until a run is done, so a new run looks cleared at once.
  logic [9:0]        read_index_q;
  logic              read_mapped;
  logic [31:0]       read_value;
  logic [MACROS-1:0] fail_seen;
  logic              bist_pass;

  assign fail_seen = bist_done ? bist_fail : '0;
  assign bist_pass = bist_done && !(|bist_fail);

  always_comb begin
    read_mapped = 1'b1;
    read_value  = '0;
    case (read_index_q)
      ID_INDEX:          read_value = ID_VALUE;
      CONTROL_INDEX:     read_value = {31'd0, dispatch_enable_q};
      STATUS_INDEX:      read_value = {28'd0, dispatch_idle, bist_pass, bist_done, bist_busy};
      HEADERS_IN_INDEX:  read_value = headers_in;
      HEADERS_OUT_INDEX: read_value = headers_out;
      STALLS_INDEX:      read_value = stalls;
      BIST_FAIL0_INDEX:  read_value = fail_seen[31:0];
      BIST_FAIL1_INDEX:  read_value = {24'd0, fail_seen[MACROS-1:32]};
      SCRATCH_INDEX:     read_value = scratch_q;
      default:           read_mapped = 1'b0;
    endcase
  end

  // READ CHANNEL
  logic        arready_q;
  logic        read_pending_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q      <= 1'b1;
      read_pending_q <= 1'b0;
      rvalid_q       <= 1'b0;
      rresp_q        <= OKAY;
    end else begin
      if (s_axi_arvalid && arready_q) begin
        arready_q      <= 1'b0;
        read_pending_q <= 1'b1;
      end
      if (read_pending_q) begin
        read_pending_q <= 1'b0;
        rvalid_q       <= 1'b1;
        rresp_q        <= read_mapped ? OKAY : SLVERR;
      end
      if (rvalid_q && s_axi_rready) begin
        rvalid_q  <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && arready_q) begin
      read_index_q <= s_axi_araddr[11:2];
    end
    if (read_pending_q) begin
      rdata_q <= read_value;
    end
  end

  // OUTPUTS
  // Ready and valid outputs drop with the asynchronous reset, not at the next edge
  assign s_axi_awready = awready_q & rst_n;
  assign s_axi_wready  = wready_q & rst_n;
  assign s_axi_bvalid  = bvalid_q & rst_n;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = arready_q & rst_n;
  assign s_axi_rvalid  = rvalid_q & rst_n;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

endmodule
