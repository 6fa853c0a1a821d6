{
  "top": "perak_dprx",
  "files": [
    "build/rel3/src/rtl/perak_pkg.sv",
    "build/rel3/src/rtl/sync_2ff.sv",
    "build/rel3/src/rtl/reset_sync.sv",
    "build/rel3/src/rtl/reset_sync_request.sv",
    "build/rel3/src/rtl/clock_mux.sv",
    "build/rel3/src/rtl/clock_gate.sv",
    "build/rel3/src/rtl/sram_512x32.sv",
    "build/rel3/src/rtl/lane_frontend.sv",
    "build/rel3/src/rtl/elastic_buffer.sv",
    "build/rel3/src/rtl/path_deskew.sv",
    "build/rel3/src/rtl/mst_packet_decoder.sv",
    "build/rel3/src/rtl/mst_stream_parser.sv",
    "build/rel3/src/rtl/mst_unpacker.sv",
    "build/rel3/src/rtl/line_buffer.sv",
    "build/rel3/src/rtl/output_timing.sv",
    "build/rel3/src/rtl/pixel_clock_loop.sv",
    "build/rel3/src/rtl/apb_regs.sv",
    "build/rel3/src/rtl/perak_dprx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",    "period_ns": 12.5,  "target_ns": 12.5},
    {"port": "lane_a0_clk", "period_ns": 14.81, "target_ns": 14.81},
    {"port": "lane_a1_clk", "period_ns": 14.81, "target_ns": 14.81},
    {"port": "lane_b0_clk", "period_ns": 14.81, "target_ns": 14.81},
    {"port": "lane_b1_clk", "period_ns": 14.81, "target_ns": 14.81},
    {"port": "pclk",        "period_ns": 20.0,  "target_ns": 20.0},
    {"port": "scan_clk",    "period_ns": 50.0,  "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_a0_rst_n", "active": "low", "sync": false},
    {"port": "lane_a1_rst_n", "active": "low", "sync": false},
    {"port": "lane_b0_rst_n", "active": "low", "sync": false},
    {"port": "lane_b1_rst_n", "active": "low", "sync": false},
    {"port": "presetn",       "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_perak_dprx",
    "files": [
      "build/rel3/src/tb/tb_link_pkg.sv",
      "build/rel3/src/tb/tb_source_pkg.sv",
      "build/rel3/src/tb/tb_check_pkg.sv",
      "build/rel3/src/tb/tb_apb_if.sv",
      "build/rel3/src/tb/tb_apb_pkg.sv",
      "build/rel3/src/tb/link_source.sv",
      "build/rel3/src/tb/pixel_checker.sv",
      "build/rel3/src/tb/tb_perak_dprx.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rs_codewords.hex",
      "tests/cases/crc_lines.hex",
      "tests/cases/lane_words.hex",
      "tests/cases/selection.txt"
    ],
    "seconds": 75,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wander",
      "+test=lane_skew",
      "+test=paths_in_step",
      "+test=path_join",
      "+test=path_drop",
      "+test=copy_selection",
      "+test=packets",
      "+test=segment_limits",
      "+test=resets",
      "+test=apb_regs",
      "+test=past_deadline"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["VESA DisplayPort Standard, version 1.2", "AMBA 3 APB Protocol Specification"]}
}
