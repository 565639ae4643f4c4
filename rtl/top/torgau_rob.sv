// Top level of the header dispatch and reorder block.
module torgau_rob
  import torgau_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        core_clk,
  input  logic                        axi_clk,
  input  logic                        tck,
  input  logic                        core_rst_n,
  input  logic                        axi_rst_n,
  input  logic                        trst_n,

  // PARSER
  input  logic                        prs_valid,
  output logic                        prs_ready,
  input  logic [BEAT_BITS-1:0]        prs_data,
  input  logic                        prs_last,
  input  logic [SOURCE_BITS-1:0]      prs_source,
  input  logic [LENGTH_BITS-1:0]      prs_length,
  input  logic [META_BITS-1:0]        prs_meta,

  // PROCESSORS
  output logic [PROCS-1:0]              proc_start_valid,
  input  logic [PROCS-1:0]              proc_start_ready,
  output logic [PROCS*CONTEXT_BITS-1:0] proc_start_context,
  input  logic [PROCS-1:0]              proc_req_valid,
  output logic [PROCS-1:0]              proc_req_ready,
  input  logic [PROCS-1:0]              proc_req_write,
  input  logic [PROCS*CONTEXT_BITS-1:0] proc_req_context,
  input  logic [PROCS*2-1:0]            proc_req_word,
  input  logic [PROCS*WORD_BITS-1:0]    proc_req_data,
  output logic [PROCS-1:0]              proc_rsp_valid,
  output logic [PROCS*WORD_BITS-1:0]    proc_rsp_data,
  input  logic [PROCS-1:0]              proc_done_valid,
  output logic [PROCS-1:0]              proc_done_ready,
  input  logic [PROCS*CONTEXT_BITS-1:0] proc_done_context,

  // EGRESS
  output logic                        egr_valid,
  input  logic                        egr_ready,
  output logic [BEAT_BITS-1:0]        egr_data,
  output logic                        egr_last,
  output logic [SOURCE_BITS-1:0]      egr_source,
  output logic [LENGTH_BITS-1:0]      egr_length,
  output logic [META_BITS-1:0]        egr_meta,

  // AXI4-LITE
  input  logic [11:0]                 s_axi_awaddr,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  output logic [1:0]                  s_axi_bresp,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  input  logic [11:0]                 s_axi_araddr,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,

  // TAP
  input  logic                        tap_tms,
  input  logic                        tap_tdi,
  output logic                        tap_tdo,

  // SCAN
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // RESETS
  logic test_mode;
  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_raw (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst_sync_n)
  );

  // DISPATCH
  logic                     dsp_valid;
  logic                     dsp_last;
  logic [PROC_BITS-1:0]     dsp_proc;
  logic [CONTEXT_BITS-1:0]  dsp_context;
  logic [SOURCE_BITS-1:0]   dsp_queue;
  logic [BEAT_BITS-1:0]     dsp_data;
  logic [STORES-1:0]        dsp_credit;
  logic                     app_valid;
  logic [SOURCE_BITS-1:0]   app_queue;
  logic [SLOT_BITS-1:0]     app_slot;
  logic [LENGTH_BITS-1:0]   app_length;
  logic [META_BITS-1:0]     app_meta;
  logic                     free_valid;
  logic [SLOT_BITS-1:0]     free_slot;
  logic                     dispatch_hold;
  logic                     dispatch_enable;
  logic                     dispatch_idle;
  logic                     header_in;

  dispatcher u_dispatcher (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .prs_valid       (prs_valid),
    .prs_ready       (prs_ready),
    .prs_data        (prs_data),
    .prs_last        (prs_last),
    .prs_source      (prs_source),
    .prs_length      (prs_length),
    .prs_meta        (prs_meta),
    .dsp_valid       (dsp_valid),
    .dsp_last        (dsp_last),
    .dsp_proc        (dsp_proc),
    .dsp_context     (dsp_context),
    .dsp_queue       (dsp_queue),
    .dsp_data        (dsp_data),
    .dsp_credit      (dsp_credit),
    .app_valid       (app_valid),
    .app_queue       (app_queue),
    .app_slot        (app_slot),
    .app_length      (app_length),
    .app_meta        (app_meta),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .hold            (dispatch_hold | ~dispatch_enable),
    .idle            (dispatch_idle),
    .header_in       (header_in)
  );

  // CONTEXT STORES
  logic                         row_dsp_valid   [STORES];
  logic                         row_dsp_last    [STORES];
  logic [PROC_BITS-1:0]         row_dsp_proc    [STORES];
  logic [CONTEXT_BITS-1:0]      row_dsp_context [STORES];
  logic [SOURCE_BITS-1:0]       row_dsp_queue   [STORES];
  logic [BEAT_BITS-1:0]         row_dsp_data    [STORES];
  logic                         row_ret_valid   [STORES];
  logic                         row_ret_last    [STORES];
  logic [BEAT_BITS-1:0]         row_ret_data    [STORES];
  logic [PROCS-1:0]             cmp_valid;
  logic [PROCS*CONTEXT_BITS-1:0] cmp_context;
  logic [PROCS*SOURCE_BITS-1:0] cmp_queue;
  logic [STORES-1:0]            erq_valid;
  logic [1:0]                   erq_proc;
  logic [CONTEXT_BITS-1:0]      erq_context;
  logic [PROCS-1:0]             read_hold;
  logic                         bist_start;
  logic [STORES-1:0]            store_bist_done;
  logic [STORES*8-1:0]          store_bist_fail;

  // Processors 4s to 4s+3 belong to u_store<s>. West stores take the dispatcher's bus and
  // forward it registered to their east neighbours, which return beats through them.
  context_store u_store0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .store_id           (2'd0),
    .ret_east           (1'b0),
    .proc_start_valid   (proc_start_valid[0 +: 4]),
    .proc_start_ready   (proc_start_ready[0 +: 4]),
    .proc_start_context (proc_start_context[0 +: 4*CONTEXT_BITS]),
    .proc_req_valid     (proc_req_valid[0 +: 4]),
    .proc_req_ready     (proc_req_ready[0 +: 4]),
    .proc_req_write     (proc_req_write[0 +: 4]),
    .proc_req_context   (proc_req_context[0 +: 4*CONTEXT_BITS]),
    .proc_req_word      (proc_req_word[0 +: 8]),
    .proc_req_data      (proc_req_data[0 +: 4*WORD_BITS]),
    .proc_rsp_valid     (proc_rsp_valid[0 +: 4]),
    .proc_rsp_data      (proc_rsp_data[0 +: 4*WORD_BITS]),
    .proc_done_valid    (proc_done_valid[0 +: 4]),
    .proc_done_ready    (proc_done_ready[0 +: 4]),
    .proc_done_context  (proc_done_context[0 +: 4*CONTEXT_BITS]),
    .dsp_in_valid       (dsp_valid),
    .dsp_in_last        (dsp_last),
    .dsp_in_proc        (dsp_proc),
    .dsp_in_context     (dsp_context),
    .dsp_in_queue       (dsp_queue),
    .dsp_in_data        (dsp_data),
    .dsp_out_valid      (row_dsp_valid[0]),
    .dsp_out_last       (row_dsp_last[0]),
    .dsp_out_proc       (row_dsp_proc[0]),
    .dsp_out_context    (row_dsp_context[0]),
    .dsp_out_queue      (row_dsp_queue[0]),
    .dsp_out_data       (row_dsp_data[0]),
    .dsp_credit         (dsp_credit[0]),
    .cmp_valid          (cmp_valid[0 +: 4]),
    .cmp_context        (cmp_context[0 +: 4*CONTEXT_BITS]),
    .cmp_queue          (cmp_queue[0 +: 4*SOURCE_BITS]),
    .erq_valid          (erq_valid[0]),
    .erq_proc           (erq_proc),
    .erq_context        (erq_context),
    .read_hold          (read_hold[0 +: 4]),
    .ret_in_valid       (1'b0),
    .ret_in_last        (1'b0),
    .ret_in_data        ('0),
    .ret_out_valid      (row_ret_valid[0]),
    .ret_out_last       (row_ret_last[0]),
    .ret_out_data       (row_ret_data[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0 +: STORE_CHAINS]),
    .scan_out           (scan_out[0 +: STORE_CHAINS]),
    .bist_start         (bist_start),
    .bist_done          (store_bist_done[0]),
    .bist_fail          (store_bist_fail[0 +: 8])
  );

  context_store u_store1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .store_id           (2'd1),
    .ret_east           (1'b1),
    .proc_start_valid   (proc_start_valid[4 +: 4]),
    .proc_start_ready   (proc_start_ready[4 +: 4]),
    .proc_start_context (proc_start_context[20 +: 4*CONTEXT_BITS]),
    .proc_req_valid     (proc_req_valid[4 +: 4]),
    .proc_req_ready     (proc_req_ready[4 +: 4]),
    .proc_req_write     (proc_req_write[4 +: 4]),
    .proc_req_context   (proc_req_context[20 +: 4*CONTEXT_BITS]),
    .proc_req_word      (proc_req_word[8 +: 8]),
    .proc_req_data      (proc_req_data[1024 +: 4*WORD_BITS]),
    .proc_rsp_valid     (proc_rsp_valid[4 +: 4]),
    .proc_rsp_data      (proc_rsp_data[1024 +: 4*WORD_BITS]),
    .proc_done_valid    (proc_done_valid[4 +: 4]),
    .proc_done_ready    (proc_done_ready[4 +: 4]),
    .proc_done_context  (proc_done_context[20 +: 4*CONTEXT_BITS]),
    .dsp_in_valid       (row_dsp_valid[0]),
    .dsp_in_last        (row_dsp_last[0]),
    .dsp_in_proc        (row_dsp_proc[0]),
    .dsp_in_context     (row_dsp_context[0]),
    .dsp_in_queue       (row_dsp_queue[0]),
    .dsp_in_data        (row_dsp_data[0]),
    .dsp_out_valid      (row_dsp_valid[1]),
    .dsp_out_last       (row_dsp_last[1]),
    .dsp_out_proc       (row_dsp_proc[1]),
    .dsp_out_context    (row_dsp_context[1]),
    .dsp_out_queue      (row_dsp_queue[1]),
    .dsp_out_data       (row_dsp_data[1]),
    .dsp_credit         (dsp_credit[1]),
    .cmp_valid          (cmp_valid[4 +: 4]),
    .cmp_context        (cmp_context[20 +: 4*CONTEXT_BITS]),
    .cmp_queue          (cmp_queue[24 +: 4*SOURCE_BITS]),
    .erq_valid          (erq_valid[1]),
    .erq_proc           (erq_proc),
    .erq_context        (erq_context),
    .read_hold          (read_hold[4 +: 4]),
    .ret_in_valid       (row_ret_valid[0]),
    .ret_in_last        (row_ret_last[0]),
    .ret_in_data        (row_ret_data[0]),
    .ret_out_valid      (row_ret_valid[1]),
    .ret_out_last       (row_ret_last[1]),
    .ret_out_data       (row_ret_data[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[16 +: STORE_CHAINS]),
    .scan_out           (scan_out[16 +: STORE_CHAINS]),
    .bist_start         (bist_start),
    .bist_done          (store_bist_done[1]),
    .bist_fail          (store_bist_fail[8 +: 8])
  );

  context_store u_store2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .store_id           (2'd2),
    .ret_east           (1'b0),
    .proc_start_valid   (proc_start_valid[8 +: 4]),
    .proc_start_ready   (proc_start_ready[8 +: 4]),
    .proc_start_context (proc_start_context[40 +: 4*CONTEXT_BITS]),
    .proc_req_valid     (proc_req_valid[8 +: 4]),
    .proc_req_ready     (proc_req_ready[8 +: 4]),
    .proc_req_write     (proc_req_write[8 +: 4]),
    .proc_req_context   (proc_req_context[40 +: 4*CONTEXT_BITS]),
    .proc_req_word      (proc_req_word[16 +: 8]),
    .proc_req_data      (proc_req_data[2048 +: 4*WORD_BITS]),
    .proc_rsp_valid     (proc_rsp_valid[8 +: 4]),
    .proc_rsp_data      (proc_rsp_data[2048 +: 4*WORD_BITS]),
    .proc_done_valid    (proc_done_valid[8 +: 4]),
    .proc_done_ready    (proc_done_ready[8 +: 4]),
    .proc_done_context  (proc_done_context[40 +: 4*CONTEXT_BITS]),
    .dsp_in_valid       (dsp_valid),
    .dsp_in_last        (dsp_last),
    .dsp_in_proc        (dsp_proc),
    .dsp_in_context     (dsp_context),
    .dsp_in_queue       (dsp_queue),
    .dsp_in_data        (dsp_data),
    .dsp_out_valid      (row_dsp_valid[2]),
    .dsp_out_last       (row_dsp_last[2]),
    .dsp_out_proc       (row_dsp_proc[2]),
    .dsp_out_context    (row_dsp_context[2]),
    .dsp_out_queue      (row_dsp_queue[2]),
    .dsp_out_data       (row_dsp_data[2]),
    .dsp_credit         (dsp_credit[2]),
    .cmp_valid          (cmp_valid[8 +: 4]),
    .cmp_context        (cmp_context[40 +: 4*CONTEXT_BITS]),
    .cmp_queue          (cmp_queue[48 +: 4*SOURCE_BITS]),
    .erq_valid          (erq_valid[2]),
    .erq_proc           (erq_proc),
    .erq_context        (erq_context),
    .read_hold          (read_hold[8 +: 4]),
    .ret_in_valid       (1'b0),
    .ret_in_last        (1'b0),
    .ret_in_data        ('0),
    .ret_out_valid      (row_ret_valid[2]),
    .ret_out_last       (row_ret_last[2]),
    .ret_out_data       (row_ret_data[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[32 +: STORE_CHAINS]),
    .scan_out           (scan_out[32 +: STORE_CHAINS]),
    .bist_start         (bist_start),
    .bist_done          (store_bist_done[2]),
    .bist_fail          (store_bist_fail[16 +: 8])
  );

  context_store u_store3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .store_id           (2'd3),
    .ret_east           (1'b1),
    .proc_start_valid   (proc_start_valid[12 +: 4]),
    .proc_start_ready   (proc_start_ready[12 +: 4]),
    .proc_start_context (proc_start_context[60 +: 4*CONTEXT_BITS]),
    .proc_req_valid     (proc_req_valid[12 +: 4]),
    .proc_req_ready     (proc_req_ready[12 +: 4]),
    .proc_req_write     (proc_req_write[12 +: 4]),
    .proc_req_context   (proc_req_context[60 +: 4*CONTEXT_BITS]),
    .proc_req_word      (proc_req_word[24 +: 8]),
    .proc_req_data      (proc_req_data[3072 +: 4*WORD_BITS]),
    .proc_rsp_valid     (proc_rsp_valid[12 +: 4]),
    .proc_rsp_data      (proc_rsp_data[3072 +: 4*WORD_BITS]),
    .proc_done_valid    (proc_done_valid[12 +: 4]),
    .proc_done_ready    (proc_done_ready[12 +: 4]),
    .proc_done_context  (proc_done_context[60 +: 4*CONTEXT_BITS]),
    .dsp_in_valid       (row_dsp_valid[2]),
    .dsp_in_last        (row_dsp_last[2]),
    .dsp_in_proc        (row_dsp_proc[2]),
    .dsp_in_context     (row_dsp_context[2]),
    .dsp_in_queue       (row_dsp_queue[2]),
    .dsp_in_data        (row_dsp_data[2]),
    .dsp_out_valid      (row_dsp_valid[3]),
    .dsp_out_last       (row_dsp_last[3]),
    .dsp_out_proc       (row_dsp_proc[3]),
    .dsp_out_context    (row_dsp_context[3]),
    .dsp_out_queue      (row_dsp_queue[3]),
    .dsp_out_data       (row_dsp_data[3]),
    .dsp_credit         (dsp_credit[3]),
    .cmp_valid          (cmp_valid[12 +: 4]),
    .cmp_context        (cmp_context[60 +: 4*CONTEXT_BITS]),
    .cmp_queue          (cmp_queue[72 +: 4*SOURCE_BITS]),
    .erq_valid          (erq_valid[3]),
    .erq_proc           (erq_proc),
    .erq_context        (erq_context),
    .read_hold          (read_hold[12 +: 4]),
    .ret_in_valid       (row_ret_valid[2]),
    .ret_in_last        (row_ret_last[2]),
    .ret_in_data        (row_ret_data[2]),
    .ret_out_valid      (row_ret_valid[3]),
    .ret_out_last       (row_ret_last[3]),
    .ret_out_data       (row_ret_data[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[48 +: STORE_CHAINS]),
    .scan_out           (scan_out[48 +: STORE_CHAINS]),
    .bist_start         (bist_start),
    .bist_done          (store_bist_done[3]),
    .bist_fail          (store_bist_fail[24 +: 8])
  );

  // EAST BAND RESET
  // The order tracker and staging have a synchronizer of their own beside them, because the
  // west band's synchronized reset can't cross the block in one cycle. Both synchronizers
  // assert at once, and the one-cycle release skew between them is covered by the stores'
  // four-cycle credit delay.
  logic east_rst_sync_n;

  reset_sync u_east_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (east_rst_sync_n)
  );

  // ORDER TRACKER AND ARBITER
  logic                     grt_valid;
  logic [SLOT_BITS-1:0]     grt_slot;
  logic [SIDEBAND_BITS-1:0] grt_sideband;
  logic                     stg_ready;
  logic                     sbr_valid;
  logic [SLOT_BITS-1:0]     sbr_slot;
  logic                     sbr_ack;
  logic [SIDEBAND_BITS-1:0] sbr_sideband;
  logic                     links_bist_en;
  logic                     links_bist_ce;
  logic                     links_bist_we;
  logic [6:0]               links_bist_addr;
  logic [63:0]              links_bist_wdata;
  logic [4*64-1:0]          links_bist_rdata;

  // APPEND AT THE TRACKER
  // The append crosses the block in a cycle of its own and enters the queue decode from these
  // registers. It then reaches the tracker three cycles after beat 0 is accepted, still three
  // cycles ahead of the earliest completion of that header.
  logic                   trk_app_valid;
  logic [SOURCE_BITS-1:0] trk_app_queue;
  logic [SLOT_BITS-1:0]   trk_app_slot;
  logic [LENGTH_BITS-1:0] trk_app_length;
  logic [META_BITS-1:0]   trk_app_meta;

  always_ff @(posedge core_clk) begin
    if (!east_rst_sync_n) begin
      trk_app_valid <= 1'b0;
    end else begin
      trk_app_valid <= app_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    trk_app_queue <= app_queue;
    trk_app_slot <= app_slot;
    trk_app_length <= app_length;
    trk_app_meta <= app_meta;
  end

  order_tracker u_tracker (
    .clk          (core_clk),
    .rst_n        (east_rst_sync_n),
    .app_valid    (trk_app_valid),
    .app_queue    (trk_app_queue),
    .app_slot     (trk_app_slot),
    .app_length   (trk_app_length),
    .app_meta     (trk_app_meta),
    .cmp_valid    (cmp_valid),
    .cmp_context  (cmp_context),
    .cmp_queue    (cmp_queue),
    .read_hold    (read_hold),
    .erq_valid    (erq_valid),
    .erq_proc     (erq_proc),
    .erq_context  (erq_context),
    .grt_valid    (grt_valid),
    .grt_slot     (grt_slot),
    .grt_sideband (grt_sideband),
    .stg_ready    (stg_ready),
    .sbr_valid    (sbr_valid),
    .sbr_slot     (sbr_slot),
    .sbr_ack      (sbr_ack),
    .sbr_sideband (sbr_sideband),
    .bist_en      (links_bist_en),
    .bist_ce      (links_bist_ce),
    .bist_we      (links_bist_we),
    .bist_addr    (links_bist_addr),
    .bist_wdata   (links_bist_wdata),
    .bist_rdata   (links_bist_rdata)
  );

  // EGRESS STAGING
  logic               header_out;
  logic               staging_bist_en;
  logic               staging_bist_ce;
  logic               staging_bist_we;
  logic [5:0]         staging_bist_addr;
  logic [255:0]       staging_bist_wdata;
  logic [4*256-1:0]   staging_bist_rdata;

  egress_staging u_staging (
    .clk          (core_clk),
    .rst_n        (east_rst_sync_n),
    .scan_en      (scan_en),
    .ret_valid    ({row_ret_valid[3], row_ret_valid[1]}),
    .ret_last     ({row_ret_last[3], row_ret_last[1]}),
    .ret_data     ({row_ret_data[3], row_ret_data[1]}),
    .grt_valid    (grt_valid),
    .grt_slot     (grt_slot),
    .grt_sideband (grt_sideband),
    .stg_ready    (stg_ready),
    .sbr_valid    (sbr_valid),
    .sbr_slot     (sbr_slot),
    .sbr_ack      (sbr_ack),
    .sbr_sideband (sbr_sideband),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_last     (egr_last),
    .egr_source   (egr_source),
    .egr_length   (egr_length),
    .egr_meta     (egr_meta),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .header_out   (header_out),
    .bist_en      (staging_bist_en),
    .bist_ce      (staging_bist_ce),
    .bist_we      (staging_bist_we),
    .bist_addr    (staging_bist_addr),
    .bist_wdata   (staging_bist_wdata),
    .bist_rdata   (staging_bist_rdata)
  );

  // BIST
  logic        tap_bist_request;
  logic        axi_bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [MACROS-1:0] bist_fail;
  logic        staging_march_done;
  logic [3:0]  staging_march_fail;
  logic        links_march_done;
  logic [3:0]  links_march_fail;
  logic        east_bist_start;

  // The engines of staging and the link regfiles sit in the east band, a block's width from the
  // controller, so their start passes a register beside them and they begin one cycle after the
  // stores. It needs no reset, because it only repeats the controller's reset start pulse. The
  // engines take the east reset, so that u_core_reset has no load in the east band.
  always_ff @(posedge core_clk) begin
    east_bist_start <= bist_start;
  end

  march_engine #(
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .MEMS      (4)
  ) u_march_staging (
    .clk       (core_clk),
    .rst_n     (east_rst_sync_n),
    .start     (east_bist_start),
    .busy      (),
    .done      (staging_march_done),
    .fail      (staging_march_fail),
    .mem_en    (staging_bist_en),
    .mem_ce    (staging_bist_ce),
    .mem_we    (staging_bist_we),
    .mem_addr  (staging_bist_addr),
    .mem_wdata (staging_bist_wdata),
    .mem_rdata (staging_bist_rdata)
  );

  march_engine #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .MEMS      (4)
  ) u_march_links (
    .clk       (core_clk),
    .rst_n     (east_rst_sync_n),
    .start     (east_bist_start),
    .busy      (),
    .done      (links_march_done),
    .fail      (links_march_fail),
    .mem_en    (links_bist_en),
    .mem_ce    (links_bist_ce),
    .mem_we    (links_bist_we),
    .mem_addr  (links_bist_addr),
    .mem_wdata (links_bist_wdata),
    .mem_rdata (links_bist_rdata)
  );

  bist_controller u_bist (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .axi_start     (axi_bist_start),
    .tap_request   (tap_bist_request),
    .dispatch_idle (dispatch_idle),
    .dispatch_hold (dispatch_hold),
    .engine_start  (bist_start),
    .engine_done   ({links_march_done, staging_march_done, store_bist_done}),
    .engine_fail   ({links_march_fail, staging_march_fail, store_bist_fail}),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // EGRESS STALL
  // Registered beside the egress port, because egr_ready arrives too late to reach the
  // counters in the west band, and again beside the counters, so that the port register has a
  // single load and stall cycles are counted with the same lag as headers.
  logic egress_stall_q;
  logic stall_event_q;

  always_ff @(posedge core_clk) begin
    if (!east_rst_sync_n) begin
      egress_stall_q <= 1'b0;
    end else begin
      egress_stall_q <= egr_valid & ~egr_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      stall_event_q <= 1'b0;
    end else begin
      stall_event_q <= egress_stall_q;
    end
  end

  // COUNTERS
  logic        counter_clear;
  logic [31:0] headers_in_count;
  logic [31:0] headers_out_count;
  logic [31:0] stall_count;

  event_counters u_counters (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (counter_clear),
    .header_in   (header_in),
    .header_out  (header_out),
    .egress_stall(stall_event_q),
    .headers_in  (headers_in_count),
    .headers_out (headers_out_count),
    .stalls      (stall_count)
  );

  // AXI REGISTERS
  axi_regs u_axi (
    .clk             (axi_clk),
    .rst_n           (axi_rst_sync_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .dispatch_enable (dispatch_enable),
    .bist_start      (axi_bist_start),
    .counter_clear   (counter_clear),
    .headers_in      (headers_in_count),
    .headers_out     (headers_out_count),
    .stalls          (stall_count),
    .dispatch_idle   (dispatch_idle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // TAP
  tap_controller u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .test_mode    (test_mode),
    .bist_request (tap_bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:STORES*STORE_CHAINS] = '0;

endmodule
