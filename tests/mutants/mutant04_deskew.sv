// ----------------------------------------------------------------------------
// mutant04_deskew.sv   Path deskew against mutant 4
// ----------------------------------------------------------------------------

module mutant04_deskew (
  input logic        clk,
  input logic        rst_n,
  input logic        lanes_locked,
  input logic        lane0_valid,
  input logic [79:0] lane0_data,
  input logic        lane1_valid,
  input logic [79:0] lane1_data
);

  logic        lane0_read [2];
  logic        lane1_read [2];
  logic        aligned    [2];
  logic        out_valid  [2];
  logic [79:0] out_lane0  [2];
  logic [79:0] out_lane1  [2];

  path_deskew u_original (
    .clk, .rst_n, .lanes_locked, .lane0_valid, .lane0_data, .lane1_valid, .lane1_data,
    .lane0_read (lane0_read[0]), .lane1_read (lane1_read[0]), .aligned (aligned[0]),
    .out_valid  (out_valid[0]),  .out_lane0  (out_lane0[0]),  .out_lane1 (out_lane1[0])
  );

  path_deskew_mutant u_mutant (
    .clk, .rst_n, .lanes_locked, .lane0_valid, .lane0_data, .lane1_valid, .lane1_data,
    .lane0_read (lane0_read[1]), .lane1_read (lane1_read[1]), .aligned (aligned[1]),
    .out_valid  (out_valid[1]),  .out_lane0  (out_lane0[1]),  .out_lane1 (out_lane1[1])
  );

  // Reset first, inputs free after
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  // Lane 1's word may differ only while neither valid nor aligned
  always @* if (!first) begin
    assert (lane0_read[0] == lane0_read[1]);
    assert (lane1_read[0] == lane1_read[1]);
    assert (aligned[0]    == aligned[1]);
    assert (out_valid[0]  == out_valid[1]);
    assert (out_lane0[0]  == out_lane0[1]);
`ifdef STRICT
    assert (out_lane1[0]  == out_lane1[1]);
`else
    if (out_valid[0] || aligned[0]) assert (out_lane1[0] == out_lane1[1]);
`endif
  end

endmodule
