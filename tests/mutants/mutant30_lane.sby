# ----------------------------------------------------------------------------
# mutant30_lane.sby   Mutant 30 in the lane front end, each symbol
# ----------------------------------------------------------------------------

[tasks]
symbol0
symbol1
symbol2
symbol3
symbol4
symbol5
symbol6
symbol7
strict

[options]
~strict: mode prove
strict: mode bmc
strict: depth 12

[engines]
~strict: abc pdr
strict: smtbmc yices

[script]
symbol0: read_slang --top mutant30_lane -G K=0 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
symbol1: read_slang --top mutant30_lane -G K=1 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
symbol2: read_slang --top mutant30_lane -G K=2 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
symbol3: read_slang --top mutant30_lane -G K=3 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
symbol4: read_slang --top mutant30_lane -G K=4 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
symbol5: read_slang --top mutant30_lane -G K=5 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
symbol6: read_slang --top mutant30_lane -G K=6 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
symbol7: read_slang --top mutant30_lane -G K=7 perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
strict: read_slang --top mutant30_lane -G K=3 -D STRICT perak_pkg.sv lane_frontend.sv lane_frontend_mutant.sv mutant30_lane.sv
prep -top mutant30_lane
async2sync
setundef -zero -init
setundef -zero

[files]
../../rtl/perak_pkg.sv
../../rtl/lane_frontend.sv
../../build/mutants/src/lane_frontend_mutant.sv
mutant30_lane.sv
related.svh
