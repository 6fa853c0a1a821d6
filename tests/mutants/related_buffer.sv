// ----------------------------------------------------------------------------
// related_buffer.sv   Elastic buffer keeps lane words related
// ----------------------------------------------------------------------------

module related_buffer (
  (* gclk *) input logic gclk,
  input logic        write_clk,
  input logic        write_rst_n,
  input logic        write_valid,
  input logic        write_locked,
  input logic        read_clk,
  input logic        read_rst_n,
  input logic        scan_en,
  input logic        read_enable,
  input logic [79:0] write_data_a,
  input logic [79:0] write_data_b
);

  `include "related.svh"

  logic        read_valid     [2];
  logic        read_locked    [2];
  logic        overflow_event [2];
  logic [79:0] read_data      [2];

  elastic_buffer u_a (
    .write_clk, .write_rst_n, .write_valid, .write_locked, .read_clk, .read_rst_n, .scan_en,
    .read_enable, .write_data (write_data_a),
    .read_valid (read_valid[0]), .read_data (read_data[0]), .read_locked (read_locked[0]),
    .overflow_event (overflow_event[0])
  );

  elastic_buffer u_b (
    .write_clk, .write_rst_n, .write_valid, .write_locked, .read_clk, .read_rst_n, .scan_en,
    .read_enable, .write_data (write_data_b),
    .read_valid (read_valid[1]), .read_data (read_data[1]), .read_locked (read_locked[1]),
    .overflow_event (overflow_event[1])
  );

  // Both resets first, related words after, clocks free
  logic first = 1'b1;
  always @(posedge gclk) first <= 1'b0;
  always @* if (first) assume (!write_rst_n && !read_rst_n);
  always @* assume (related(write_data_a, write_data_b));

  always @* if (!first) begin
    assert (read_valid[0]     == read_valid[1]);
    assert (read_locked[0]    == read_locked[1]);
    assert (overflow_event[0] == overflow_event[1]);
    assert (related(read_data[0], read_data[1]));
  end

endmodule
