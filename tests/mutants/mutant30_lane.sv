// ----------------------------------------------------------------------------
// mutant30_lane.sv   Lane front end against mutant 30
// ----------------------------------------------------------------------------

module mutant30_lane #(
  parameter int K = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [79:0] raw_data
);

  `include "related.svh"

  logic        word_valid [2];
  logic        locked     [2];
  logic [79:0] word       [2];

  lane_frontend u_original (
    .clk, .rst_n, .raw_data,
    .word_valid (word_valid[0]), .word (word[0]), .locked (locked[0])
  );

  lane_frontend_mutant #(.MUTANT_K(K)) u_mutant (
    .clk, .rst_n, .raw_data,
    .word_valid (word_valid[1]), .word (word[1]), .locked (locked[1])
  );

  // Reset first, inputs free after
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  always @* if (!first) begin
    assert (word_valid[0] == word_valid[1]);
    assert (locked[0]     == locked[1]);
`ifdef STRICT
    assert (word[0] == word[1]);
`else
    assert (related(word[0], word[1]));
`endif
  end

endmodule
