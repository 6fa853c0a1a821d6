# ----------------------------------------------------------------------------
# unpacker_inputs.sby   Unpacker outputs under differing lane words
# ----------------------------------------------------------------------------

[tasks]
mutant4
mutant30
cut4
cut30

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
mutant4: read_slang --top unpacker_inputs -D SAMPLED_GATE perak_pkg.sv clock_gate_model.sv clock_gate.sv mst_packet_decoder.sv mst_stream_parser.sv mst_unpacker.sv unpacker_inputs.sv
mutant30: read_slang --top unpacker_inputs -D SAMPLED_GATE -D MUTANT30 perak_pkg.sv clock_gate_model.sv clock_gate.sv mst_packet_decoder.sv mst_stream_parser.sv mst_unpacker.sv unpacker_inputs.sv
cut4: read_slang --top unpacker_inputs -D SAMPLED_GATE perak_pkg.sv clock_gate_model.sv clock_gate.sv parser_ports.sv mst_unpacker.sv unpacker_inputs.sv
cut30: read_slang --top unpacker_inputs -D SAMPLED_GATE -D MUTANT30 perak_pkg.sv clock_gate_model.sv clock_gate.sv parser_ports.sv mst_unpacker.sv unpacker_inputs.sv
prep -top unpacker_inputs
flatten
techmap
opt -fast
setundef -zero -init
setundef -zero

[files]
../../rtl/perak_pkg.sv
clock_gate_model.sv
../../rtl/clock_gate.sv
../../rtl/mst_packet_decoder.sv
../../rtl/mst_stream_parser.sv
../../rtl/mst_unpacker.sv
unpacker_inputs.sv
parser_ports.sv
related.svh
