# ----------------------------------------------------------------------------
# related_deskew.sby   Related lane words through the path deskew
# ----------------------------------------------------------------------------

[tasks]
prove
strict

[options]
prove: mode prove
strict: mode bmc
strict: depth 12

[engines]
prove: abc pdr
strict: smtbmc yices

[script]
prove: read_slang --top related_deskew perak_pkg.sv path_deskew.sv related_deskew.sv
strict: read_slang --top related_deskew -D STRICT perak_pkg.sv path_deskew.sv related_deskew.sv
prep -top related_deskew
async2sync
flatten
techmap
opt -fast
setundef -zero -init
setundef -zero

[files]
../../rtl/perak_pkg.sv
../../rtl/path_deskew.sv
related_deskew.sv
related.svh
