// ----------------------------------------------------------------------------
// mutant24_decoder.sv   Packet decoder against mutant 24
// ----------------------------------------------------------------------------

module mutant24_decoder
  import perak_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        pre_a,
  input logic        pre_b,
  input logic        post_b,
  input logic [15:0] data_a,
  input logic [15:0] data_b,
  input logic        pre_bad,
  input logic        post_bad,
  input logic        end_valid,
  input logic        end_drop,
  input logic        end_silent,
  input logic        start,
  input logic        last_valid,
  input logic [9:0]  last_number,
  input logic        last_complete,
  input logic [15:0] last_crc
);

  logic       crc_valid      [2];
  logic [9:0] crc_line       [2];
  logic       crc_pass       [2];
  logic       msa_valid      [2];
  msa_t       msa            [2];
  logic       rs_corrected   [2];
  logic       packet_dropped [2];

  mst_packet_decoder u_original (
    .clk, .rst_n, .scan_en, .pre_a, .pre_b, .post_b, .data_a, .data_b, .pre_bad, .post_bad,
    .end_valid, .end_drop, .end_silent, .start, .last_valid, .last_number, .last_complete,
    .last_crc,
    .crc_valid (crc_valid[0]), .crc_line (crc_line[0]), .crc_pass (crc_pass[0]),
    .msa_valid (msa_valid[0]), .msa (msa[0]), .rs_corrected (rs_corrected[0]),
    .packet_dropped (packet_dropped[0])
  );

  mst_packet_decoder_mutant u_mutant (
    .clk, .rst_n, .scan_en, .pre_a, .pre_b, .post_b, .data_a, .data_b, .pre_bad, .post_bad,
    .end_valid, .end_drop, .end_silent, .start, .last_valid, .last_number, .last_complete,
    .last_crc,
    .crc_valid (crc_valid[1]), .crc_line (crc_line[1]), .crc_pass (crc_pass[1]),
    .msa_valid (msa_valid[1]), .msa (msa[1]), .rs_corrected (rs_corrected[1]),
    .packet_dropped (packet_dropped[1])
  );

  // Reset first, inputs free after
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  always @* if (!first) begin
    assert (crc_valid[0]      == crc_valid[1]);
    assert (crc_line[0]       == crc_line[1]);
    assert (crc_pass[0]       == crc_pass[1]);
    assert (msa_valid[0]      == msa_valid[1]);
    assert (msa[0]            == msa[1]);
    assert (rs_corrected[0]   == rs_corrected[1]);
    assert (packet_dropped[0] == packet_dropped[1]);
  end

endmodule
