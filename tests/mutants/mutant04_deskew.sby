# ----------------------------------------------------------------------------
# mutant04_deskew.sby   Mutant 4 in the path deskew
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
prove: read_slang --top mutant04_deskew perak_pkg.sv path_deskew.sv path_deskew_mutant.sv mutant04_deskew.sv
strict: read_slang --top mutant04_deskew -D STRICT perak_pkg.sv path_deskew.sv path_deskew_mutant.sv mutant04_deskew.sv
prep -top mutant04_deskew
async2sync
flatten
techmap
opt -fast
setundef -zero -init
setundef -zero

[files]
../../rtl/perak_pkg.sv
../../rtl/path_deskew.sv
../../build/mutants/src/path_deskew_mutant.sv
mutant04_deskew.sv
