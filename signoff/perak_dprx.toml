# ----------------------------------------------------------------------------
# perak_dprx.toml   Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/perak_dprx.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/perak_dprx.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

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
# Faults
# ============================================================================

# A copy may not keep file dates, so each command marks its built input as
# old with -o, and make runs the check alone instead of the layout flow.

# The Gray bus fault is planted in the SPEF files of the final stage, named on
# the command line, so that it does not rely on an earlier sign-off run.
[[fault]]
name    = "slow_gray_bit"
build   = "python3 tests/faults/slow_gray_bit.py"
command = "make -o build/layout/final.def gray_bus_check GRAY_BUS_SPEF_SS=build/layout/final_ss.spef GRAY_BUS_SPEF_FF=build/layout/final_ff.spef"
says    = "gray bus: u_elastic_a0 write_gray: skew"
needs   = ["build/layout/final.def", "build/layout/final_ss.spef", "build/layout/final_ff.spef"]

[[fault]]
name    = "open_scan_link"
build   = "python3 tests/faults/open_scan_link.py"
command = "make -o build/layout/final.v scan_shift"
says    = "pclk          557         0  FAIL"
needs   = ["build/layout/final.v"]

[[fault]]
name    = "pslverr_reset"
patch   = "tests/faults/pslverr_reset.patch"
command = "make four_state"
says    = "apb_pslverr = x"

[[fault]]
name    = "late_clock_leaf"
build   = "make layout_fault FAULT=tests/faults/late_clock_leaf.tcl"
command = "make -o build/layout/cts.odb clock_report_cts"
says    = "3.0/0.5   miss"
needs   = ["build/layout/cts.odb"]

[[fault]]
name    = "turned_sram"
build   = "python3 tests/faults/turned_sram.py"
command = "make -o build/layout/scan_stitch.odb floorplan_check"
says    = "MISS  u_line_buffer_1.u_bank1.u_macro orientation S"
needs   = ["build/layout/scan_stitch.def", "build/layout/scan_swap.def"]
