// ----------------------------------------------------------------------------
// unpacker_inputs.sv   Unpacker outputs under differing lane words
// ----------------------------------------------------------------------------

module unpacker_inputs (
  (* gclk *) input logic gclk,
  input logic         clk, rst_n, scan_en, aligned, in_valid,
  input logic [79:0]  in_lane0_a, in_lane1_a, in_lane0_b, in_lane1_b,
  input logic [127:0] slot_table
);
  import perak_pkg::*;
  `include "related.svh"

  logic framed [2], table_error [2];
  logic [1:0] line_mark [2], line_start [2], line_vblank [2], word_valid [2], line_done [2];
  logic [1:0] line_complete [2], crc_valid [2], crc_pass [2], blank_end [2], msa_valid [2];
  logic [1:0] rs_corrected [2], packet_dropped [2], pair_error [2], frame_error [2];
  logic [1:0][9:0] line_number [2], word_index [2], crc_line [2];
  logic [1:0][31:0] word_data [2];
  msa_t [1:0] msa [2];

  mst_unpacker u_a (.clk, .rst_n, .scan_en, .aligned, .in_valid, .in_lane0(in_lane0_a), .in_lane1(in_lane1_a),
    .slot_table, .framed(framed[0]), .line_mark(line_mark[0]), .line_start(line_start[0]),
    .line_vblank(line_vblank[0]), .line_number(line_number[0]), .word_valid(word_valid[0]),
    .word_index(word_index[0]), .word_data(word_data[0]), .line_done(line_done[0]),
    .line_complete(line_complete[0]), .crc_valid(crc_valid[0]), .crc_line(crc_line[0]),
    .crc_pass(crc_pass[0]), .blank_end(blank_end[0]), .msa_valid(msa_valid[0]), .msa(msa[0]),
    .rs_corrected(rs_corrected[0]), .packet_dropped(packet_dropped[0]), .pair_error(pair_error[0]),
    .frame_error(frame_error[0]), .table_error(table_error[0]));

  mst_unpacker u_b (.clk, .rst_n, .scan_en, .aligned, .in_valid, .in_lane0(in_lane0_b), .in_lane1(in_lane1_b),
    .slot_table, .framed(framed[1]), .line_mark(line_mark[1]), .line_start(line_start[1]),
    .line_vblank(line_vblank[1]), .line_number(line_number[1]), .word_valid(word_valid[1]),
    .word_index(word_index[1]), .word_data(word_data[1]), .line_done(line_done[1]),
    .line_complete(line_complete[1]), .crc_valid(crc_valid[1]), .crc_line(crc_line[1]),
    .crc_pass(crc_pass[1]), .blank_end(blank_end[1]), .msa_valid(msa_valid[1]), .msa(msa[1]),
    .rs_corrected(rs_corrected[1]), .packet_dropped(packet_dropped[1]), .pair_error(pair_error[1]),
    .frame_error(frame_error[1]), .table_error(table_error[1]));

  // Reset first, inputs free after
  logic first = 1'b1;
  always @(posedge gclk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  // The clock alternates at every step, and every input changes only in the
  // step in which the clock rises
  logic         clk_last = 1'b1;
  logic [451:0] inputs_last = '0;
  logic [451:0] inputs_now;
  assign inputs_now = {rst_n, scan_en, aligned, in_valid, in_lane0_a, in_lane1_a, in_lane0_b, in_lane1_b, slot_table};
  always @(posedge gclk) begin
    clk_last    <= clk;
    inputs_last <= inputs_now;
  end
  always @* if (!first) begin
    assume (clk != clk_last);
    if (!clk) assume (inputs_now == inputs_last);
  end
`ifdef MUTANT30
  // Lane words related as the two lane front ends deliver them
  always @* assume (related(in_lane0_a, in_lane0_b) && related(in_lane1_a, in_lane1_b));
`else
  // Lane words free unless valid and aligned, as the two deskews deliver them
  always @* if (in_valid || aligned) assume (in_lane0_a == in_lane0_b && in_lane1_a == in_lane1_b);
`endif

  always @* if (!first) begin
    assert (framed[0] == framed[1]);
    assert (table_error[0] == table_error[1]);
    assert (line_mark[0] == line_mark[1]);
    assert (line_start[0] == line_start[1]);
    assert (line_vblank[0] == line_vblank[1]);
    assert (line_number[0] == line_number[1]);
    assert (word_valid[0] == word_valid[1]);
    assert (word_index[0] == word_index[1]);
    assert (word_data[0] == word_data[1]);
    assert (line_done[0] == line_done[1]);
    assert (line_complete[0] == line_complete[1]);
    assert (crc_valid[0] == crc_valid[1]);
    assert (crc_line[0] == crc_line[1]);
    assert (crc_pass[0] == crc_pass[1]);
    assert (blank_end[0] == blank_end[1]);
    assert (msa_valid[0] == msa_valid[1]);
    assert (msa[0] == msa[1]);
    assert (rs_corrected[0] == rs_corrected[1]);
    assert (packet_dropped[0] == packet_dropped[1]);
    assert (pair_error[0] == pair_error[1]);
    assert (frame_error[0] == frame_error[1]);
  end
endmodule
