// ----------------------------------------------------------------------------
// parser_ports.sv   Stream parser cut to its inputs, for the proofs
// ----------------------------------------------------------------------------

// Stands in for mst_stream_parser, whose pair queue reads in_pair and
// in_mask only with in_valid high and restart low. The MSA port shows the
// inputs that reach the queue, so comparing the unpacker's outputs compares
// what each parser takes in.
module mst_stream_parser
  import perak_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             in_valid,
  input  logic [7:0][17:0] in_pair,
  input  logic [7:0]       in_mask,
  output logic             line_mark,
  output logic             line_start,
  output logic             line_vblank,
  output logic [9:0]       line_number,
  output logic             word_valid,
  output logic [9:0]       word_index,
  output logic [31:0]      word_data,
  output logic             line_done,
  output logic             line_complete,
  output logic             crc_valid,
  output logic [9:0]       crc_line,
  output logic             crc_pass,
  output logic             blank_end,
  output logic             msa_valid,
  output msa_t             msa,
  output logic             rs_corrected,
  output logic             packet_dropped,
  output logic             pair_error,
  output logic             frame_error
);

  logic write_enable;

  assign write_enable = in_valid && !restart;

  assign msa = msa_t'({restart, in_valid, write_enable ? {in_mask, in_pair} : 152'd0});

  assign line_mark      = 1'b0;
  assign line_start     = 1'b0;
  assign line_vblank    = 1'b0;
  assign line_number    = '0;
  assign word_valid     = 1'b0;
  assign word_index     = '0;
  assign word_data      = '0;
  assign line_done      = 1'b0;
  assign line_complete  = 1'b0;
  assign crc_valid      = 1'b0;
  assign crc_line       = '0;
  assign crc_pass       = 1'b0;
  assign blank_end      = 1'b0;
  assign msa_valid      = 1'b0;
  assign rs_corrected   = 1'b0;
  assign packet_dropped = 1'b0;
  assign pair_error     = 1'b0;
  assign frame_error    = 1'b0;

endmodule
