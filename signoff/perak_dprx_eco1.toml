# ----------------------------------------------------------------------------
# perak_dprx_eco1.toml   Sign-off of the release 1.1 ECO layout
# ----------------------------------------------------------------------------

include = ["signoff/perak_dprx.limits.toml", "signoff/perak_dprx_eco1_except.toml"]
design  = "eco/design.json"

[files]
synth = "build/eco1/synth/perak_dprx.v"
def   = "build/eco1/layout/final.def"
gds   = "build/eco1/layout/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# ============================================================================
# Timing
# ============================================================================

# The SRAM limits the slew at its address and mask pins to 0.04 ns, the edge
# of its own tables, which no cell meets.
[[timing.macro_pin]]
name   = ["u_line_buffer_*.u_bank*.u_macro/addr0*",
          "u_line_buffer_*.u_bank*.u_macro/wmask0*",
          "u_line_buffer_*.u_bank*.u_macro/addr1*"]
reason = "the SRAM's 0.04 ns input slew limit is the edge of its characterization, and the pins are held to the SDC's design limit instead"

# Clocks, resets and test ports come from the same kind of driver as the data
[[timing.port]]
name    = ["core_clk", "lane_*_clk", "pclk", "scan_clk",
           "core_rst_n", "lane_*_rst_n", "presetn",
           "scan_mode", "scan_en", "scan_in*", "scan_out*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Shift: every port is timed against scan_clk, 40% of its period each way
[[timing.port]]
name      = ["lane_*_data*", "pix*", "freq_*", "apb_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_*.write_gray", "u_elastic_*.read_gray"]
reason = "elastic buffer pointers in Gray code, one bit changing per step, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.commit_request", "u_apb_regs.commit_acknowledge",
          "u_apb_regs.snapshot_toggle", "u_apb_regs.snapshot_acknowledge"]
reason = "handshake toggles of the configuration commit and the status snapshot, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_*.word_valid", "u_elastic_*.overflow_toggle"]
reason = "lane lock level and buffer overflow toggle, status bits that each enter the core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_*_rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer of the domain it clears, in shift as well"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_*.g_entry[*].data"]
reason = "buffer entries are held from their write until the core reads them, after the write pointer has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.transfer_*"]
reason = "the configuration copy is held while its commit toggle crosses, and the core loads it after that"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.snapshot_held"]
reason = "the status snapshot is held while its toggle crosses, and the APB side copies it after that"

# ============================================================================
# Frozen layout
# ============================================================================

# The routed database of release 1.0 is the start. Cells that the sweep
# removed and the clock drivers that the ECO resized are listed, with their
# reason, in the included exception file.
[frozen]
start = "build/layout/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ============================================================================
# ECO targets
# ============================================================================

# Derived in the ECO plan (runs/eco1.rst, Section 2.6). The patch adds 926
# cells and the clock stage four. Repair and antenna cells are allowed one
# for every five of the 1,993 nets that the stages touch, and the router's
# moves of neighbouring nets half as many again as those nets. The clock
# stage resizes 13 drivers, 11 of which outgrow their place.
[[goal]]
figure = "cells_added"
max    = 1329

[[goal]]
figure = "cells_removed"
max    = 480

[[goal]]
figure = "cells_resized"
max    = 13

[[goal]]
figure = "cells_moved"
max    = 11

[[goal]]
figure = "nets_rerouted"
max    = 2990

# ============================================================================
# Faults
# ============================================================================

# As for release 1.0, on the ECO layout, its parasitics, chains and patched
# RTL. Each command marks its built input as old with -o.
[[fault]]
name    = "slow_gray_bit"
build   = "python3 tests/faults/slow_gray_bit.py build/eco1/layout/final_ss.spef build/eco1/layout/final_ff.spef"
command = "make -o build/eco1/layout/final.def gray_bus_check LAYOUT_DIR=build/eco1/layout CHECKS_DIR=build/eco1/checks GRAY_BUS_SPEF_SS=build/eco1/layout/final_ss.spef GRAY_BUS_SPEF_FF=build/eco1/layout/final_ff.spef"
says    = "gray bus: u_elastic_a0 write_gray: skew"
needs   = ["build/eco1/layout/final.def", "build/eco1/layout/final_ss.spef", "build/eco1/layout/final_ff.spef"]

[[fault]]
name    = "open_scan_link"
build   = "python3 tests/faults/open_scan_link.py build/eco1/layout"
command = "make -o build/eco1/layout/final.v scan_shift LAYOUT_DIR=build/eco1/layout CHECKS_DIR=build/eco1/checks"
says    = "pclk          621         0  FAIL"
needs   = ["build/eco1/layout/final.v", "build/eco1/layout/scan_chains.rpt"]

[[fault]]
name    = "pslverr_reset"
patch   = "tests/faults/pslverr_reset_eco1.patch"
command = "make four_state FOUR_STATE_DESIGN=eco/design.json CHECKS_DIR=build/eco1/checks"
says    = "apb_pslverr = x"
needs   = ["build/eco1/src/rtl/apb_regs.sv"]

[[fault]]
name    = "late_clock_leaf"
build   = "make layout_fault FAULT=tests/faults/late_clock_leaf.tcl LAYOUT_DIR=build/eco1/layout FAULT_STAGE=final"
command = "make -o build/eco1/layout/final.odb eco1_clock_report_estimated"
says    = "3.0/0.5   miss"
needs   = ["build/eco1/layout/final.odb"]

[[fault]]
name    = "turned_sram"
build   = "python3 tests/faults/turned_sram.py build/eco1/layout/final.def"
command = "make -o build/eco1/layout/final.odb eco1_floorplan_check"
says    = "MISS  u_line_buffer_1.u_bank1.u_macro orientation S"
needs   = ["build/eco1/layout/final.def", "build/layout/scan_swap.def"]
