# ----------------------------------------------------------------------------
# perak_dprx_eco2.toml   Sign-off of the release 2.1 metal-only change
# ----------------------------------------------------------------------------

include = "signoff/perak_dprx_compact.limits.toml"
design  = "eco/design2.json"

[files]
synth = "build/eco2/synth/perak_dprx.v"
def   = "build/eco2/layout/final.def"
gds   = "build/eco2/layout/final.gds"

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

# The routed database of release 2.0 is the start. Only spare cells are
# connected, and only the changed nets are routed, on met1 to met4, so the
# base layers, met5 and via4 stay as they are.
[frozen]
start  = "build/compact/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["met5", "via4"]
reason = "a metal-only change: the base layers and the supply straps on met5 stay as released"

# ============================================================================
# Faults
# ============================================================================

# The copy selection of release 2.1 on its patched RTL, each caught by the
# bench's failed_lines scenario: release 1.1's rule shows the failing copies
# again, and a failed black line counted as an underflow no longer tells a
# failing line from a missing one.
[[fault]]
name    = "eco2_old_rule"
patch   = "tests/faults/eco2_old_rule.patch"
command = "make eco2_sim TEST=failed_lines"
says    = "failed_lines: stream 1 line 1 was not shown black as a line of failed copies"
needs   = ["build/eco2/src/rtl/line_buffer.sv"]

[[fault]]
name    = "eco2_failed_underflow"
patch   = "tests/faults/eco2_failed_underflow.patch"
command = "make eco2_sim TEST=failed_lines"
says    = "failed_lines after line 1: UNDERFLOW reads 00010000, expected 00000000"
needs   = ["build/eco2/src/rtl/line_buffer.sv"]

# The checks of release 2.0's layout, on the release 2.1 layout, its
# parasitics and chains. Each command marks its built input as old with -o.
[[fault]]
name    = "slow_gray_bit"
build   = "python3 tests/faults/slow_gray_bit.py build/eco2/layout/final_ss.spef build/eco2/layout/final_ff.spef"
command = "make -o build/eco2/layout/final.def gray_bus_check LAYOUT_DIR=build/eco2/layout CHECKS_DIR=build/eco2/checks GRAY_BUS_SPEF_SS=build/eco2/layout/final_ss.spef GRAY_BUS_SPEF_FF=build/eco2/layout/final_ff.spef"
says    = "gray bus: u_elastic_a0 write_gray: skew"
needs   = ["build/eco2/layout/final.def", "build/eco2/layout/final_ss.spef", "build/eco2/layout/final_ff.spef"]

[[fault]]
name    = "pslverr_reset"
patch   = "tests/faults/pslverr_reset_eco2.patch"
command = "make four_state FOUR_STATE_DESIGN=eco/design2.json CHECKS_DIR=build/eco2/checks"
says    = "apb_pslverr = x"
needs   = ["build/eco2/src/rtl/apb_regs.sv"]

[[fault]]
name    = "open_scan_link"
build   = "python3 tests/faults/open_scan_link.py build/eco2/layout"
command = "make -o build/eco2/layout/final.v scan_shift LAYOUT_DIR=build/eco2/layout CHECKS_DIR=build/eco2/checks"
says    = "pclk          621         0  FAIL"
needs   = ["build/eco2/layout/final.v", "build/eco2/layout/scan_chains.rpt"]

[[fault]]
name    = "late_clock_leaf"
build   = "make layout_fault FAULT=tests/faults/late_clock_leaf.tcl LAYOUT_DIR=build/eco2/layout FAULT_STAGE=final"
command = "make -o build/eco2/layout/final.odb eco2_clock_report_estimated"
says    = "3.0/0.5   miss"
needs   = ["build/eco2/layout/final.odb"]

[[fault]]
name    = "missing_spare_cluster"
build   = "python3 tests/faults/missing_spare_cluster.py build/eco2/layout/final.def"
command = "make -o build/eco2/layout/final.odb eco2_floorplan_check"
says    = "MISS  spare cluster"
needs   = ["build/eco2/layout/final.def", "build/compact/layout/scan_swap.def"]

[[fault]]
name    = "serial_reset_chain"
build   = "make layout_fault FAULT=tests/faults/serial_reset_chain.tcl LAYOUT_DIR=build/eco2/layout FAULT_STAGE=final LAYOUT_SETTINGS=flow/compact_settings.tcl"
command = "make -o build/eco2/layout/final.odb tree_report LAYOUT_DIR=build/eco2/layout TREE_DATABASE=build/eco2/layout/final.odb TREE_SETTINGS=flow/compact_settings.tcl"
says    = "trees miss their limits"
needs   = ["build/eco2/layout/final.odb"]

# A poly shape in the release 2.1 GDS, which the layer comparison must find
[[fault]]
name    = "base_layer_change"
build   = "klayout -zz -r tests/faults/base_layer_change.py -rd gds=build/eco2/layout/final.gds"
command = "make -o build/eco2/layout/final.gds -o build/eco2/layout/final.odb eco2_layers"
says    = "FAIL: layers outside the plan differ: poly"
needs   = ["build/eco2/layout/final.gds", "build/compact/layout/final.gds"]
