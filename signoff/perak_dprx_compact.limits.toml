# Perak-DPRX compact outline limits, from the block's requirements

kind = "block"
kit  = "sky130hd"

# Planned size is about 37,000 cells; this is a ceiling at twice that,
# because synthesis settings alone move the count by half.
cells = 74000

# Corners: ss 1.60 V 100 C with maximum RC, ff with minimum RC, and the typical one
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# Crossings and asynchronous inputs, including the Gray pointer buses
[timing]
max_delay_ns = 12.0

# Clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

# 67.5 MHz lane clocks, period covering +300 ppm
[[timing.clock]]
name           = "lane_*_clk"
modes          = ["func"]
period_ns      = 14.81
uncertainty_ns = [0.05, 0.444]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz from one test clock
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# West edge: raw symbols from the adjacent PHYs, 40% of the lane period
[[timing.port]]
name     = "lane_*_data*"
modes    = ["func"]
input_ns = [0.0, 5.9]
driver   = "sky130_fd_sc_hd__buf_4"

# North edge: pixel ports to the LVDS transmitters, 45% of the core period
[[timing.port]]
name      = "pix*"
modes     = ["func"]
output_ns = [0.0, 5.6]
load_ff   = 10

# South-east corner: frequency word and strobe to the synthesizer, 35%
[[timing.port]]
name      = "freq_*"
modes     = ["func"]
output_ns = [0.0, 4.4]
load_ff   = 10

# South edge, west half: APB from the distant fabric, 55% of the pclk period
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Signals on met1 to met4, power on met4 and met5
[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Static IR drop per rail, assuming 5 mW per active SRAM
[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0 }

[limits]
ir_drop_pct = 3.0

# Throughput: one pixel per core cycle per stream, from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 1.0

# Compact outline: 1.6:1, at most four fifths of the full outline's
# 7,128,600 um2, about 3,020 x 1,888 um
[[goal]]
figure = "die_area_um2"
max    = 5702880
