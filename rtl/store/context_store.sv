// Context store partition, placed four times, with the headers of four processors in eight SRAMs.
module context_store
  import torgau_pkg::*;
(
  // CLOCK, RESET AND TIE-OFFS
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic [1:0]                              store_id,
  input  logic                                    ret_east,

  // PROCESSORS
  output logic [PROCS_PER_STORE-1:0]              proc_start_valid,
  input  logic [PROCS_PER_STORE-1:0]              proc_start_ready,
  output logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] proc_start_context,
  input  logic [PROCS_PER_STORE-1:0]              proc_req_valid,
  output logic [PROCS_PER_STORE-1:0]              proc_req_ready,
  input  logic [PROCS_PER_STORE-1:0]              proc_req_write,
  input  logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] proc_req_context,
  input  logic [PROCS_PER_STORE*2-1:0]            proc_req_word,
  input  logic [PROCS_PER_STORE*WORD_BITS-1:0]    proc_req_data,
  output logic [PROCS_PER_STORE-1:0]              proc_rsp_valid,
  output logic [PROCS_PER_STORE*WORD_BITS-1:0]    proc_rsp_data,
  input  logic [PROCS_PER_STORE-1:0]              proc_done_valid,
  output logic [PROCS_PER_STORE-1:0]              proc_done_ready,
  input  logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] proc_done_context,

  // DISPATCH BUS
  input  logic                                    dsp_in_valid,
  input  logic                                    dsp_in_last,
  input  logic [PROC_BITS-1:0]                    dsp_in_proc,
  input  logic [CONTEXT_BITS-1:0]                 dsp_in_context,
  input  logic [SOURCE_BITS-1:0]                  dsp_in_queue,
  input  logic [BEAT_BITS-1:0]                    dsp_in_data,
  output logic                                    dsp_out_valid,
  output logic                                    dsp_out_last,
  output logic [PROC_BITS-1:0]                    dsp_out_proc,
  output logic [CONTEXT_BITS-1:0]                 dsp_out_context,
  output logic [SOURCE_BITS-1:0]                  dsp_out_queue,
  output logic [BEAT_BITS-1:0]                    dsp_out_data,
  output logic                                    dsp_credit,

  // COMPLETIONS
  output logic [PROCS_PER_STORE-1:0]              cmp_valid,
  output logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] cmp_context,
  output logic [PROCS_PER_STORE*SOURCE_BITS-1:0]  cmp_queue,

  // EGRESS READ
  input  logic                                    erq_valid,
  input  logic [1:0]                              erq_proc,
  input  logic [CONTEXT_BITS-1:0]                 erq_context,
  output logic [PROCS_PER_STORE-1:0]              read_hold,

  // RETURN BUS
  input  logic                                    ret_in_valid,
  input  logic                                    ret_in_last,
  input  logic [BEAT_BITS-1:0]                    ret_in_data,
  output logic                                    ret_out_valid,
  output logic                                    ret_out_last,
  output logic [BEAT_BITS-1:0]                    ret_out_data,

  // TEST
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic [STORE_CHAINS-1:0]                 scan_in,
  output logic [STORE_CHAINS-1:0]                 scan_out,
  input  logic                                    bist_start,
  output logic                                    bist_done,
  output logic [2*PROCS_PER_STORE-1:0]            bist_fail
);

  // RESET
  logic rst_n;

  reset_sync u_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // DISPATCH FEEDTHROUGH
  logic dsp_out_valid_q;
  logic dsp_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dsp_out_valid_q <= 1'b0;
    end else begin
      dsp_out_valid_q <= dsp_in_valid;
    end
  end

  clock_gate u_dsp_gate (
    .clk         (core_clk),
    .enable      (dsp_in_valid),
    .test_enable (scan_en),
    .gated_clk   (dsp_clk)
  );

  always_ff @(posedge dsp_clk) begin
    dsp_out_last <= dsp_in_last;
    dsp_out_proc <= dsp_in_proc;
    dsp_out_context <= dsp_in_context;
    dsp_out_queue <= dsp_in_queue;
    dsp_out_data <= dsp_in_data;
  end

  assign dsp_out_valid = dsp_out_valid_q;

  // WRITE BUFFER
  logic [PROCS_PER_STORE-1:0]              write_ready;
  logic [PROCS_PER_STORE-1:0]              write_last;
  logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] write_context;
  logic [PROCS_PER_STORE-1:0]              write_first;
  logic [PROCS_PER_STORE-1:0]              write_open;
  logic [PROCS_PER_STORE-1:0]              write_issue;
  logic [BEAT_BITS-1:0]                    write_data;
  logic [PROCS_PER_STORE-1:0]              written_valid;
  logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] written_context;
  logic [PROCS_PER_STORE*SOURCE_BITS-1:0]  written_queue;
  logic [PROCS_PER_STORE-1:0]              egress_valid;

  store_write_buffer u_write_buffer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .store_id        (store_id),
    .dsp_in_valid    (dsp_in_valid),
    .dsp_in_last     (dsp_in_last),
    .dsp_in_store    (dsp_in_proc[3:2]),
    .dsp_proc        (dsp_out_proc[1:0]),
    .dsp_context     (dsp_out_context),
    .dsp_queue       (dsp_out_queue),
    .dsp_data        (dsp_out_data),
    .write_ready     (write_ready),
    .write_last      (write_last),
    .write_context   (write_context),
    .write_first     (write_first),
    .write_open      (write_open),
    .egress_valid    (egress_valid),
    .write_issue     (write_issue),
    .write_data      (write_data),
    .written_valid   (written_valid),
    .written_context (written_context),
    .written_queue   (written_queue),
    .credit          (dsp_credit),
    .read_hold       (read_hold)
  );

  // EGRESS AND RETURN
  logic                                     egress_last;
  logic [CONTEXT_BITS-1:0]                  egress_context;
  logic [PROCS_PER_STORE*BEAT_BITS-1:0]     read_data;
  logic [PROCS_PER_STORE-1:0]               chain_select;
  logic [(PROCS_PER_STORE+1)*BEAT_BITS-1:0] chain;          // stage p reads slice p

  store_return u_return (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ret_east       (ret_east),
    .erq_valid      (erq_valid),
    .erq_proc       (erq_proc),
    .erq_context    (erq_context),
    .egress_valid   (egress_valid),
    .egress_last    (egress_last),
    .egress_context (egress_context),
    .chain_select   (chain_select),
    .chain_start    (chain[0 +: BEAT_BITS]),
    .chain_end      (chain[PROCS_PER_STORE*BEAT_BITS +: BEAT_BITS]),
    .ret_in_valid   (ret_in_valid),
    .ret_in_last    (ret_in_last),
    .ret_in_data    (ret_in_data),
    .ret_out_valid  (ret_out_valid),
    .ret_out_last   (ret_out_last),
    .ret_out_data   (ret_out_data)
  );

  // BIST
  logic                                   bist_busy;
  logic                                   mem_en;
  logic                                   mem_ce;
  logic                                   mem_we;
  logic [5:0]                             mem_addr;
  logic [WORD_BITS-1:0]                   mem_wdata;
  logic [2*PROCS_PER_STORE-1:0]           mem_all_ones;    // bit 2p is SRAM A of processor p
  logic [2*PROCS_PER_STORE-1:0]           mem_any_ones;
  logic [2*PROCS_PER_STORE*WORD_BITS-1:0] mem_rdata;

  // The engine judges a read word only by its AND and OR, so each word is rebuilt from the two
  // bits that its bank reduces, and no read data crosses the partition.
  for (genvar m = 0; m < 2 * PROCS_PER_STORE; m++) begin : g_bist_word
    assign mem_rdata[m*WORD_BITS +: WORD_BITS] = {{(WORD_BITS-1){mem_all_ones[m]}}, mem_any_ones[m]};
  end

  march_engine #(
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .MEMS      (8)
  ) u_march (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_en    (mem_en),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  // PROCESSORS
  for (genvar p = 0; p < PROCS_PER_STORE; p++) begin : g_proc
    logic                    request_ready;
    logic                    request_boost;
    logic                    request_write;
    logic [CONTEXT_BITS-1:0] request_context;
    logic [1:0]              request_word;
    logic                    request_entry;
    logic [2*WORD_BITS-1:0]  entry_data;
    logic                    request_issue;
    logic [CONTEXT_BITS-1:0] lookup_context;
    logic [SOURCE_BITS-1:0]  lookup_queue;

    store_request_queue u_requests (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .proc_req_valid    (proc_req_valid[p]),
      .proc_req_ready    (proc_req_ready[p]),
      .proc_req_write    (proc_req_write[p]),
      .proc_req_context  (proc_req_context[p*CONTEXT_BITS +: CONTEXT_BITS]),
      .proc_req_word     (proc_req_word[p*2 +: 2]),
      .proc_req_data     (proc_req_data[p*WORD_BITS +: WORD_BITS]),
      .proc_done_valid   (proc_done_valid[p]),
      .proc_done_ready   (proc_done_ready[p]),
      .proc_done_context (proc_done_context[p*CONTEXT_BITS +: CONTEXT_BITS]),
      .request_ready     (request_ready),
      .request_boost     (request_boost),
      .request_write     (request_write),
      .request_context   (request_context),
      .request_word      (request_word),
      .request_entry     (request_entry),
      .entry_data        (entry_data),
      .request_issue     (request_issue),
      .lookup_context    (lookup_context),
      .lookup_queue      (lookup_queue),
      .cmp_valid         (cmp_valid[p]),
      .cmp_context       (cmp_context[p*CONTEXT_BITS +: CONTEXT_BITS]),
      .cmp_queue         (cmp_queue[p*SOURCE_BITS +: SOURCE_BITS])
    );

    store_queue_table u_queue_table (
      .clk           (core_clk),
      .write_valid   (written_valid[p]),
      .write_context (written_context[p*CONTEXT_BITS +: CONTEXT_BITS]),
      .write_queue   (written_queue[p*SOURCE_BITS +: SOURCE_BITS]),
      .read_context  (lookup_context),
      .read_queue    (lookup_queue)
    );

    store_start_queue u_starts (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .push_valid         (written_valid[p]),
      .push_context       (written_context[p*CONTEXT_BITS +: CONTEXT_BITS]),
      .proc_start_valid   (proc_start_valid[p]),
      .proc_start_ready   (proc_start_ready[p]),
      .proc_start_context (proc_start_context[p*CONTEXT_BITS +: CONTEXT_BITS])
    );

    store_bank u_bank (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .egress_valid    (egress_valid[p]),
      .egress_last     (egress_last),
      .egress_context  (egress_context),
      .write_ready     (write_ready[p]),
      .write_last      (write_last[p]),
      .write_context   (write_context[p*CONTEXT_BITS +: CONTEXT_BITS]),
      .write_first     (write_first[p]),
      .write_open      (write_open[p]),
      .write_issue     (write_issue[p]),
      .write_data      (write_data),
      .request_ready   (request_ready),
      .request_boost   (request_boost),
      .request_write   (request_write),
      .request_context (request_context),
      .request_word    (request_word),
      .request_entry   (request_entry),
      .entry_data      (entry_data),
      .request_issue   (request_issue),
      .rsp_valid       (proc_rsp_valid[p]),
      .rsp_data        (proc_rsp_data[p*WORD_BITS +: WORD_BITS]),
      .read_data       (read_data[p*BEAT_BITS +: BEAT_BITS]),
      .bist_en         (mem_en),
      .bist_ce         (mem_ce),
      .bist_we         (mem_we),
      .bist_addr       (mem_addr),
      .bist_wdata      (mem_wdata),
      .bist_all_ones   (mem_all_ones[2*p +: 2]),
      .bist_any_ones   (mem_any_ones[2*p +: 2])
    );

    store_return_stage u_return_stage (
      .select    (chain_select[p]),
      .read_data (read_data[p*BEAT_BITS +: BEAT_BITS]),
      .chain_in  (chain[p*BEAT_BITS +: BEAT_BITS]),
      .chain_out (chain[(p+1)*BEAT_BITS +: BEAT_BITS])
    );
  end

  // SCAN
  // Chains are stitched by the flow after placement
  assign scan_out = '0;

endmodule
