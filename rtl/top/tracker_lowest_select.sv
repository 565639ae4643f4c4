// Picks the lowest set request, searched in two levels of groups.
module tracker_lowest_select #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] select,
  output logic             any
);

  localparam int GROUPS = WIDTH / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_below;

  // GROUP LEVEL
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |request[g*GROUP +: GROUP];
    if (g == 0) begin : g_first
      assign group_below[g] = 1'b0;
    end else begin : g_rest
      assign group_below[g] = |group_any[g-1:0];
    end
  end

  assign any = |group_any;

  // BIT LEVEL
  for (genvar g = 0; g < GROUPS; g++) begin : g_bits
    for (genvar j = 0; j < GROUP; j++) begin : g_bit
      if (j == 0) begin : g_first
        assign select[g*GROUP+j] = request[g*GROUP+j] & ~group_below[g];
      end else begin : g_rest
        assign select[g*GROUP+j] = request[g*GROUP+j] & ~(|request[g*GROUP +: j]) & ~group_below[g];
      end
    end
  end

endmodule
