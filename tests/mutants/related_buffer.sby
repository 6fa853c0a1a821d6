# ----------------------------------------------------------------------------
# related_buffer.sby   Related lane words through the elastic buffer
# ----------------------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top related_buffer perak_pkg.sv clock_gate_model.sv clock_gate.sv sync_2ff.sv elastic_buffer.sv related_buffer.sv
prep -top related_buffer
flatten
techmap
opt -fast
setundef -zero -init
setundef -zero

[files]
../../rtl/perak_pkg.sv
clock_gate_model.sv
../../rtl/clock_gate.sv
../../rtl/sync_2ff.sv
../../rtl/elastic_buffer.sv
related_buffer.sv
related.svh
