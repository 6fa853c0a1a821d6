# ----------------------------------------------------------------------------
# capture.sdc   Scan capture mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 50.00 [get_ports scan_clk]

set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Case analysis: scan_mode high switches all six clock muxes to scan_clk and
# holds every reset synchronizer output inactive, and scan_en low selects D
# at every scan flop and hands each clock gate back to its own enable.
# Unlike shift, hold is checked at the first stage of every Gray pointer
# synchronizer, which here takes the pointer of another domain.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates and limits
# ============================================================================

# On-chip variation, 5% each way
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it is derated by 10% each way to stand
# in for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM's 0.04 ns limit on its address and mask pins is the edge of its
# characterization table, and no cell drives that fast. Those pins are held
# to this design limit instead, half the cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# ============================================================================
# Port environment
# ============================================================================

# Loads in pF, the library's unit
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports (scan_clk)
# ============================================================================

# The tester keeps the shift budgets in capture cycles.
set data_inputs [get_ports {lane_*_data* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in*}]
set reset_ports [get_ports {core_rst_n lane_a0_rst_n lane_a1_rst_n lane_b0_rst_n lane_b1_rst_n presetn}]

set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 20.0 $data_inputs
set_input_delay  {*}$scan_outside -min  0.0 $data_inputs
set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
set_output_delay {*}$scan_outside -min  0.0 [all_outputs]

# ============================================================================
# Resets
# ============================================================================

# The tester may assert a reset at any time, asynchronously, and each release
# still passes a two-flop synchronizer, so its delay to those flops is bounded
# and hold is not checked.
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
