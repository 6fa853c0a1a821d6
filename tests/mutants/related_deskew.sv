// ----------------------------------------------------------------------------
// related_deskew.sv   Path deskew keeps lane words related
// ----------------------------------------------------------------------------

module related_deskew (
  input logic        clk,
  input logic        rst_n,
  input logic        lanes_locked,
  input logic        lane0_valid,
  input logic        lane1_valid,
  input logic [79:0] lane0_data_a,
  input logic [79:0] lane1_data_a,
  input logic [79:0] lane0_data_b,
  input logic [79:0] lane1_data_b
);

  `include "related.svh"

  logic        lane0_read [2];
  logic        lane1_read [2];
  logic        aligned    [2];
  logic        out_valid  [2];
  logic [79:0] out_lane0  [2];
  logic [79:0] out_lane1  [2];

  path_deskew u_a (
    .clk, .rst_n, .lanes_locked, .lane0_valid, .lane1_valid,
    .lane0_data (lane0_data_a),  .lane1_data (lane1_data_a),
    .lane0_read (lane0_read[0]), .lane1_read (lane1_read[0]), .aligned (aligned[0]),
    .out_valid  (out_valid[0]),  .out_lane0  (out_lane0[0]),  .out_lane1 (out_lane1[0])
  );

  path_deskew u_b (
    .clk, .rst_n, .lanes_locked, .lane0_valid, .lane1_valid,
    .lane0_data (lane0_data_b),  .lane1_data (lane1_data_b),
    .lane0_read (lane0_read[1]), .lane1_read (lane1_read[1]), .aligned (aligned[1]),
    .out_valid  (out_valid[1]),  .out_lane0  (out_lane0[1]),  .out_lane1 (out_lane1[1])
  );

  // Reset first, related words after
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);
  always @* assume (related(lane0_data_a, lane0_data_b) && related(lane1_data_a, lane1_data_b));

  always @* if (!first) begin
    assert (lane0_read[0] == lane0_read[1]);
    assert (lane1_read[0] == lane1_read[1]);
    assert (aligned[0]    == aligned[1]);
    assert (out_valid[0]  == out_valid[1]);
    assert (related(out_lane1[0], out_lane1[1]));
`ifdef STRICT
    assert (out_lane0[0] == out_lane0[1]);
`else
    assert (related(out_lane0[0], out_lane0[1]));
`endif
  end

endmodule
