# ----------------------------------------------------------------------------
# perak_dprx_rel3.toml   Sign-off of release 3.0
# ----------------------------------------------------------------------------

include = "signoff/perak_dprx_compact.limits.toml"
design  = "eco/design3.json"

[files]
synth = "build/rel3/synth/perak_dprx.v"
def   = "build/rel3/layout/final.def"
gds   = "build/rel3/layout/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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

# Shift and capture: every port is timed against scan_clk, 40% of its period
# each way
[[timing.port]]
name      = ["lane_*_data*", "pix*", "freq_*", "apb_*", "scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Capture cycles on the test clock of shift
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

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
scheme = "synchroniser"
from   = ["u_reset_sync_lane_*.stage_2"]
to     = ["u_reset_sync_read_*.stage_1"]
reason = "each lane's synchronized reset is taken as data by a two-flop synchronizer on core_clk, so the core side of its elastic buffer enters and leaves a lane reset on core_clk edges; the core reset clears both stages at once"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_*_rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer of the domain it clears, in shift as well; a lane reset reaches the core side of its buffer only through the synchronizer above"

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
# Faults
# ============================================================================

# As for release 2.0, on release 3.0's layout, its parasitics and chains.
# Each command marks its built input as old with -o, or through REL3_OLD
# where it reaches the layout through release 3.0's make wrapper.
[[fault]]
name    = "slow_gray_bit"
build   = "python3 tests/faults/slow_gray_bit.py build/rel3/layout/final_ss.spef build/rel3/layout/final_ff.spef"
command = "make -o build/rel3/layout/final.def gray_bus_check LAYOUT_DIR=build/rel3/layout CHECKS_DIR=build/rel3/checks GRAY_BUS_SPEF_SS=build/rel3/layout/final_ss.spef GRAY_BUS_SPEF_FF=build/rel3/layout/final_ff.spef"
says    = "gray bus: u_elastic_a0 write_gray: skew"
needs   = ["build/rel3/layout/final.def", "build/rel3/layout/final_ss.spef", "build/rel3/layout/final_ff.spef"]

[[fault]]
name    = "pslverr_reset"
patch   = "tests/faults/pslverr_reset_rel3.patch"
command = "make four_state FOUR_STATE_DESIGN=eco/design3.json CHECKS_DIR=build/rel3/checks"
says    = "apb_pslverr = x"
needs   = ["build/rel3/src/rtl/apb_regs.sv"]

[[fault]]
name    = "open_scan_link"
build   = "python3 tests/faults/open_scan_link.py build/rel3/layout"
command = "make -o build/rel3/layout/final.v scan_shift LAYOUT_DIR=build/rel3/layout CHECKS_DIR=build/rel3/checks"
says    = "pclk          622         0  FAIL"
needs   = ["build/rel3/layout/final.v", "build/rel3/layout/scan_chains.rpt"]

[[fault]]
name    = "late_clock_leaf"
build   = "make layout_fault FAULT=tests/faults/late_clock_leaf.tcl LAYOUT_DIR=build/rel3/layout FAULT_STAGE=final"
command = "make rel3_clock_report_estimated REL3_OLD=build/rel3/layout/final.odb"
says    = "3.0/0.5   miss"
needs   = ["build/rel3/layout/final.odb"]

# The compact rows turn bank 0 of stream 1 to R180, which its row never uses.
[[fault]]
name    = "turned_sram"
build   = "python3 tests/faults/turned_sram.py build/rel3/layout/final.def u_line_buffer_1.u_bank0.u_macro"
command = "make rel3_floorplan_check REL3_OLD='build/rel3/layout/final.odb build/rel3/layout/spare_cells.odb'"
says    = "MISS  u_line_buffer_1.u_bank0.u_macro in the south row, column 2 as S"
needs   = ["build/rel3/layout/final.def", "build/rel3/layout/scan_swap.def"]

[[fault]]
name    = "missing_spare_cluster"
build   = "python3 tests/faults/missing_spare_cluster.py build/rel3/layout/final.def"
command = "make rel3_floorplan_check REL3_OLD='build/rel3/layout/final.odb build/rel3/layout/spare_cells.odb'"
says    = "MISS  spare cluster"
needs   = ["build/rel3/layout/final.def", "build/rel3/layout/scan_swap.def"]

# A serial chain of repair buffers ahead of the core reset tree
[[fault]]
name    = "serial_reset_chain"
build   = "make layout_fault FAULT=tests/faults/serial_reset_chain.tcl LAYOUT_DIR=build/rel3/layout FAULT_STAGE=final LAYOUT_SETTINGS=flow/rel3_settings.tcl"
command = "make -o build/rel3/layout/final.odb tree_report LAYOUT_DIR=build/rel3/layout TREE_DATABASE=build/rel3/layout/final.odb TREE_SETTINGS=flow/rel3_settings.tcl"
says    = "trees miss their limits"
needs   = ["build/rel3/layout/final.odb"]
