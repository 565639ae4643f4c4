// Sizes shared by the top and the context_store partition.
package torgau_pkg;

  // SIZING
  localparam int CONTEXTS = 16;         // contexts per processor, 16 to 32
  localparam int PROCS = 16;
  localparam int STORES = 4;
  localparam int PROCS_PER_STORE = 4;
  localparam int QUEUES = 64;

  // WIDTHS
  localparam int BEAT_BITS = 512;
  localparam int WORD_BITS = 256;
  localparam int SOURCE_BITS = 6;
  localparam int LENGTH_BITS = 14;
  localparam int META_BITS = 32;
  localparam int SIDEBAND_BITS = SOURCE_BITS + LENGTH_BITS + META_BITS;
  localparam int CONTEXT_BITS = 5;      // context within one processor
  localparam int PROC_BITS = 4;
  localparam int SLOT_BITS = PROC_BITS + CONTEXT_BITS;  // {processor, context}
  localparam int SLOTS = PROCS * 32;

  // BUFFERS
  localparam int WB_HEADERS = 3;        // write-buffer headers per partition, one credit each
  localparam int STAGING_DEPTH = 64;

  // TEST
  localparam int MACROS = 40;
  localparam int SCAN_CHAINS = 80;
  localparam int STORE_CHAINS = 16;

endpackage
