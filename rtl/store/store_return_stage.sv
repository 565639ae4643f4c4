// One processor's stage of the return chain, placed beside its SRAM pair.

// Kept as a module of its own, because flattened synthesis would rebalance the chain into a tree
// that gathers every processor's beat in the middle of the partition.
(* keep_hierarchy *)
module store_return_stage
  import torgau_pkg::*;
(
  input  logic                 select,
  input  logic [BEAT_BITS-1:0] read_data,
  input  logic [BEAT_BITS-1:0] chain_in,
  output logic [BEAT_BITS-1:0] chain_out
);

  assign chain_out = chain_in | ({BEAT_BITS{select}} & read_data);

endmodule
