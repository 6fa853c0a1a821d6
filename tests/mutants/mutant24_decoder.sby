# ----------------------------------------------------------------------------
# mutant24_decoder.sby   Mutant 24 in the packet decoder
# ----------------------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top mutant24_decoder perak_pkg.sv clock_gate_model.sv clock_gate.sv mst_packet_decoder.sv mst_packet_decoder_mutant.sv mutant24_decoder.sv
prep -top mutant24_decoder
setundef -zero -init

[files]
../../rtl/perak_pkg.sv
clock_gate_model.sv
../../rtl/clock_gate.sv
../../rtl/mst_packet_decoder.sv
../../build/mutants/src/mst_packet_decoder_mutant.sv
mutant24_decoder.sv
