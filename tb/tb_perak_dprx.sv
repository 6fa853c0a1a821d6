// ----------------------------------------------------------------------------
// tb_perak_dprx.sv   Self-checking top-level testbench of perak_dprx
// ----------------------------------------------------------------------------

module tb_perak_dprx;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_link_pkg::*;
  import tb_source_pkg::*;
  import tb_check_pkg::*;
  import tb_apb_pkg::*;

  // ==========================================================================
  // STATUS and FLAGS fields
  // ==========================================================================
  function automatic logic [31:0] locked(input int lane);
    return 32'(1) << lane;
  endfunction

  function automatic logic [31:0] aligned(input int path);
    return 32'(1) << (4 + path);
  endfunction

  function automatic logic [31:0] framed(input int path);
    return 32'(1) << (6 + path);
  endfunction

  function automatic logic [31:0] path_up(input int path);
    return 32'(1) << (8 + path);
  endfunction

  function automatic logic [31:0] admitted(input int stream, input int path);
    return 32'(1) << (10 + 2 * stream + path);
  endfunction

  function automatic logic [31:0] timing_differs(input int stream);
    return 32'(1) << (16 + stream);
  endfunction

  localparam logic [31:0] STATUS_ALL_UP    = 32'h00003FFF;
  localparam logic [31:0] STATUS_LINK_UP   = 32'h000000FF;
  localparam logic [31:0] STATUS_ADMITTED  = 32'h00003C00;
  localparam logic [31:0] STATUS_REFERENCE = 32'h0000C000;
  localparam logic [31:0] FLAGS_OVERFLOW   = 32'h00000030;

  function automatic logic [31:0] admitted_bits(input bit path_a, input bit path_b);
    return {18'b0, path_b, path_a, path_b, path_a, 10'b0};
  endfunction

  function automatic logic [31:0] reference_bits(input bit path);
    return path ? STATUS_REFERENCE : 32'h0;
  endfunction

  function automatic logic [31:0] stream_bits(input int shift, input bit stream_0,
                                              input bit stream_1);
    return {30'b0, stream_1, stream_0} << shift;
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  core_period     = 12.5;
  real  pclk_period     = 20.0;
  real  lane_period [4] = '{14.81, 14.81, 14.81, 14.81};
  real  lane_phase  [4] = '{0.0, 4.37, 2.11, 9.63};
  bit   clocks_on       = 0;
  bit   core_hold       = 0;
  bit   lanes_hold      = 0;

  logic core_clk        = 0;
  logic pclk            = 0;
  logic lane_clk    [4] = '{0, 0, 0, 0};
  logic core_rst_n      = 0;
  logic presetn         = 0;
  logic lane_rst_n  [4] = '{0, 0, 0, 0};

  // Test mode: every bench clock follows scan_clk while scan_clocks is set
  real  scan_period     = 50.0;
  bit   scan_clocks     = 0;
  logic scan_clk        = 0;
  logic scan_mode       = 0;
  logic scan_en         = 0;

  // Edges are placed from a running real time, so that a few ppm of offset
  // survive the 1 ps time step. Clearing clocks_on stops every clock low
  // within half a period, and setting it again restarts them with the same
  // phases as at time 0, so that each scenario of a run sees the clock
  // phases of its first cycle alone. Setting core_hold or lanes_hold parks
  // those clocks low at their next rising edge, and clearing it restarts them
  // half a period (plus the lane's phase) later, as clocks_on does.
  initial begin : core_clock
    real edge_time;
    forever begin
      wait (clocks_on);
      edge_time = $realtime + core_period / 2.0;
      while (clocks_on) begin
        #(edge_time - $realtime);
        if (core_hold && !core_clk && !scan_clocks) begin
          wait (!core_hold || !clocks_on);
          edge_time = $realtime + core_period / 2.0;
          continue;
        end
        if (!scan_clocks && clocks_on) core_clk = ~core_clk;
        edge_time += core_period / 2.0;
      end
      core_clk = 0;
    end
  end

  initial begin : apb_clock
    real edge_time;
    forever begin
      wait (clocks_on);
      edge_time = $realtime + 1.3 + pclk_period / 2.0;
      while (clocks_on) begin
        #(edge_time - $realtime);
        if (!scan_clocks && clocks_on) pclk = ~pclk;
        edge_time += pclk_period / 2.0;
      end
      pclk = 0;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : lane_clock
    initial begin
      real edge_time;
      forever begin
        wait (clocks_on);
        edge_time = $realtime + lane_phase[l] + lane_period[l] / 2.0;
        while (clocks_on) begin
          #(edge_time - $realtime);
          if (lanes_hold && !lane_clk[l] && !scan_clocks) begin
            wait (!lanes_hold || !clocks_on);
            edge_time = $realtime + lane_phase[l] + lane_period[l] / 2.0;
            continue;
          end
          if (!scan_clocks && clocks_on) lane_clk[l] = ~lane_clk[l];
          edge_time   += lane_period[l] / 2.0;
        end
        lane_clk[l] = 0;
      end
    end
  end

  initial begin : test_clock
    wait (scan_clocks);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(scan_clk) begin
    if (scan_clocks) begin
      core_clk = scan_clk;
      pclk     = scan_clk;
      lane_clk = '{scan_clk, scan_clk, scan_clk, scan_clk};
    end
  end

  always @(posedge core_clk) core_tick <= core_tick + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [79:0] lane_data [4];
  logic [17:0] pix0_rgb;
  logic [17:0] pix1_rgb;
  logic        pix0_de;
  logic        pix0_hs;
  logic        pix0_vs;
  logic        pix1_de;
  logic        pix1_hs;
  logic        pix1_vs;
  logic [31:0] freq_word;
  logic        freq_strobe;
  logic [21:0] scan_out;

  tb_apb_if apb_bus (.pclk(pclk));

  perak_dprx dut (
    .lane_a0_clk   (lane_clk[0]),
    .lane_a0_rst_n (lane_rst_n[0]),
    .lane_a0_data  (lane_data[0]),
    .lane_a1_clk   (lane_clk[1]),
    .lane_a1_rst_n (lane_rst_n[1]),
    .lane_a1_data  (lane_data[1]),
    .lane_b0_clk   (lane_clk[2]),
    .lane_b0_rst_n (lane_rst_n[2]),
    .lane_b0_data  (lane_data[2]),
    .lane_b1_clk   (lane_clk[3]),
    .lane_b1_rst_n (lane_rst_n[3]),
    .lane_b1_data  (lane_data[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix0_rgb      (pix0_rgb),
    .pix0_de       (pix0_de),
    .pix0_hs       (pix0_hs),
    .pix0_vs       (pix0_vs),
    .pix1_rgb      (pix1_rgb),
    .pix1_de       (pix1_de),
    .pix1_hs       (pix1_hs),
    .pix1_vs       (pix1_vs),
    .freq_word     (freq_word),
    .freq_strobe   (freq_strobe),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_bus.paddr),
    .apb_psel      (apb_bus.psel),
    .apb_penable   (apb_bus.penable),
    .apb_pwrite    (apb_bus.pwrite),
    .apb_pwdata    (apb_bus.pwdata),
    .apb_prdata    (apb_bus.prdata),
    .apb_pready    (apb_bus.pready),
    .apb_pslverr   (apb_bus.pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (22'h000000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Sources, checkers and APB master
  // ==========================================================================
  link_source #(.PATH(0)) u_source_a (
    .core_clk   (core_clk),
    .lane0_clk  (lane_clk[0]),
    .lane1_clk  (lane_clk[1]),
    .lane0_data (lane_data[0]),
    .lane1_data (lane_data[1])
  );

  link_source #(.PATH(1)) u_source_b (
    .core_clk   (core_clk),
    .lane0_clk  (lane_clk[2]),
    .lane1_clk  (lane_clk[3]),
    .lane0_data (lane_data[2]),
    .lane1_data (lane_data[3])
  );

  pixel_checker #(.STREAM(0)) u_check_0 (
    .core_clk (core_clk),
    .rgb      (pix0_rgb),
    .de       (pix0_de),
    .hs       (pix0_hs),
    .vs       (pix0_vs)
  );

  pixel_checker #(.STREAM(1)) u_check_1 (
    .core_clk (core_clk),
    .rgb      (pix1_rgb),
    .de       (pix1_de),
    .hs       (pix1_hs),
    .vs       (pix1_vs)
  );

  path_source  source [2];
  port_checker check  [2];
  apb_master   apb;

  // ==========================================================================
  // Run timeline
  // ==========================================================================
  // Line index = frame x 800 + line. The sources start late in the vertical
  // blank of frame 0, and frame 1 is the one shown.
  localparam longint GRID_TICK   = 600;
  localparam longint FIRST_SHOWN = V_TOTAL;

  // One SR per 512 MTPs of eight lane words, in core cycles
  localparam longint SR_PERIOD_TICKS = 4854;

  // A run is a list of scenarios, and test_name holds the one under way.
  // The MTP phases of the scenarios in PHASE_ORDER follow their place in it.
  string  run_name;
  string  test_name;
  string  PHASE_ORDER [$] = '{"workload", "wander", "lane_skew", "path_join", "path_drop",
                              "crc_errors", "rs_packets", "msa_mismatch", "reset_core",
                              "reset_lane", "reset_apb", "apb_regs"};
  longint start_index       = 752;
  int     shown_lines       = 20;
  bit     registers_planned = 0;
  bit     display_planned   = 1;
  real    watchdog_ns       = 0.0;
  real    watchdog_at       = 0.0;

  function automatic longint line_tick(input longint index);
    return GRID_TICK + (index - start_index) * H_TOTAL;
  endfunction

  // Sleeps through most of the wait in one delay, then counts edges
  task automatic wait_tick(input longint tick);
    if (tick > core_tick + 4) #(real'(tick - core_tick - 3) * core_period);
    while (core_tick < tick) @(posedge core_clk);
  endtask

  task automatic wait_line(input longint index, input int offset = 0);
    wait_tick(line_tick(index) + offset);
  endtask

  // Frame 1 line n has left the pixel port of the reference path
  task automatic wait_shown(input int line, input int offset = 0);
    wait_line(FIRST_SHOWN + line, READ_DEADLINE + H_TOTAL + offset);
  endtask

  function automatic void set_checkers(input int primary, input int reference);
    for (int s = 0; s < 2; s++) begin
      check[s].primary   = primary;
      check[s].reference = reference;
    end
  endfunction

  function automatic void set_admitted(input int path, input int state);
    check[0].admitted[path] = state;
    check[1].admitted[path] = state;
  endfunction

  // Each source measures its pixel clock against its own link clock
  function automatic int mvid_for(input real lane_ns, input real core_ns);
    return int'($floor(real'(N_VID) * lane_ns / (8.0 * core_ns) + 0.5));
  endfunction

  function automatic void set_mvid(input int path, input int mvid);
    source[path].msa[0].mvid = mvid;
    source[path].msa[1].mvid = mvid;
  endfunction

  function automatic void plan_pixel_error(input int path, input int stream, input int line,
                                           input int count);
    source[path].pixel_error_plan[stream * 100000 + FIRST_SHOWN + line] = count;
  endfunction

  function automatic void plan_crc(input int path, input int stream, input int line, input int plan);
    source[path].crc_plan[stream * 100000 + FIRST_SHOWN + line] = plan;
  endfunction

  // Both copies fail with different errors, so the line shows the primary
  function automatic void plan_both_fail(input int stream, input int line);
    plan_pixel_error(0, stream, line, 1);
    plan_pixel_error(1, stream, line, 2);
  endfunction

  // Expected register contents at the end of a scenario
  logic [31:0] flags_expected = 32'h0;
  int          crc_fail_min [2][2];
  int          crc_fail_max [2][2];

  function automatic int plan_key(input int stream, input int line);
    return stream * 100000 + int'(FIRST_SHOWN) + line;
  endfunction

  // A failing copy is counted in CRC_FAIL of its path
  function automatic void plan_fail(input int path, input int stream, input int line,
                                    input int count = 1);
    source[path].pixel_error_plan[plan_key(stream, line)] = count;
    crc_fail_min[path][stream]++;
    crc_fail_max[path][stream]++;
  endfunction

  function automatic void plan_missing(input int path, input int stream, input int line);
    source[path].crc_plan[plan_key(stream, line)] = CRC_DROP;
  endfunction

  // Whether the CRC packet of a cut line counts as a failure is left open
  function automatic void plan_cut(input int path, input int stream, input int line,
                                   input int pair);
    source[path].cut_plan[plan_key(stream, line)] = pair;
    crc_fail_max[path][stream]++;
  endfunction

  // A VB-ID pair error: the line is counted but never written. Whether its
  // CRC packet then counts as a failure is left open.
  function automatic void plan_unwritten(input int path, input int stream, input int line);
    source[path].header_error_plan[plan_key(stream, line)] = 1;
    crc_fail_max[path][stream]++;
  endfunction

  task automatic start_sources(input bit path_a = 1, input bit path_b = 1);
    wait_tick(GRID_TICK - 300);
    if (path_a) source[0].start(core_tick);
    if (path_b) source[1].start(core_tick);
  endtask

  // The last line checked has left the port of the reference path
  task automatic wait_end_of_display();
    wait_line(FIRST_SHOWN + shown_lines, READ_DEADLINE + 600);
  endtask

  // ==========================================================================
  // Frequency word monitor
  // ==========================================================================
  longint      freq_bases [$];
  longint      freq_tolerance        = 1024 * 64;
  bit          freq_check_on         = 0;
  logic [31:0] freq_last             = '0;
  int          reset_cycles          = 0;
  longint      release_tick          = -1;
  int          strobes_after_release = 0;
  longint      freq_checks           = 0;
  longint      freq_lowest           = 64'h7FFFFFFF;
  longint      freq_highest          = 0;
  int          freq_misses           = 0;
  int          range_misses          = 0;
  int          strobe_misses         = 0;

  function automatic string list_words(input longint words [$]);
    string text = "";
    foreach (words[i]) text = {text, i > 0 ? ", " : "", $sformatf("%0d", words[i])};
    return text;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      reset_cycles++;
      release_tick = -1;
      if (reset_cycles > 2 && freq_word !== 32'(FREQ_NOMINAL))
        fail($sformatf("freq_word %0d in core reset, expected %0d", freq_word, FREQ_NOMINAL));
    end else begin
      if (release_tick < 0) begin
        release_tick          = core_tick;
        strobes_after_release = 0;
      end
      reset_cycles = 0;
      if (longint'(freq_word) < FREQ_MIN || longint'(freq_word) > FREQ_MAX) begin
        if (range_misses == 0)
          fail($sformatf("freq_word %0d outside %0d to %0d", freq_word, FREQ_MIN, FREQ_MAX));
        range_misses++;
      end
      if (freq_word !== freq_last && freq_strobe !== 1'b1 && core_tick > release_tick + 1) begin
        if (strobe_misses == 0)
          fail($sformatf("freq_word changed to %0d without freq_strobe", freq_word));
        strobe_misses++;
      end
      if (freq_strobe === 1'b1 && core_tick - release_tick < 100) strobes_after_release++;
      if (core_tick - release_tick == 100 && strobes_after_release != 1)
        fail($sformatf("%0d freq_strobe pulses in the 100 cycles after core reset, expected 1",
                       strobes_after_release));
      if (freq_check_on && core_tick % 64 == 0) begin
        bit near;
        near = 0;
        foreach (freq_bases[i])
          if (longint'(freq_word) >= freq_bases[i] - freq_tolerance &&
              longint'(freq_word) <= freq_bases[i] + freq_tolerance) near = 1;
        if (!near) begin
          freq_misses++;
          if (freq_misses == 1)
            fail($sformatf("freq_word %0d is not within %0d of %s", freq_word, freq_tolerance,
                           list_words(freq_bases)));
        end
        if (longint'(freq_word) < freq_lowest)  freq_lowest  = freq_word;
        if (longint'(freq_word) > freq_highest) freq_highest = freq_word;
        freq_checks++;
      end
    end
    freq_last = freq_word;
  end

  function automatic void expect_freq_from(input int mvid_list [$]);
    freq_bases.delete();
    foreach (mvid_list[i]) freq_bases.push_back(link_code::frequency_word(mvid_list[i], N_VID));
  endfunction

  // The word is checked from the third line shown on
  task automatic begin_freq_check();
    fork
      begin
        wait_shown(2);
        freq_check_on = 1;
      end
    join_none
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_on_reset();
    core_rst_n = 0;
    presetn    = 0;
    lane_rst_n = '{0, 0, 0, 0};
    #(137.0);
    lane_rst_n[0] = 1;
    #(3.1);
    lane_rst_n[1] = 1;
    #(5.3);
    lane_rst_n[2] = 1;
    #(2.9);
    lane_rst_n[3] = 1;
    #(11.7);
    presetn = 1;
    #(17.3);
    core_rst_n = 1;
  endtask

  // Back-to-back STATUS reads across the release of core_rst_n. A read may
  // fail until the release has passed the pclk synchronizer. Every read
  // that ends after that must be served.
  task automatic reads_across_core_release(input real length_ns, input string what);
    bit          writes [$];
    logic [11:0] addresses [$];
    logic [31:0] data [$];
    logic [31:0] values [$];
    bit          errors [$];
    real         ends [$];
    real         release_time;
    bit          served = 0;
    release_time = $realtime + length_ns;
    fork
      begin
        #(length_ns);
        core_rst_n = 1;
      end
    join_none
    repeat (int'(length_ns / (2.0 * pclk_period)) + 8) begin
      writes.push_back(0);
      addresses.push_back(REG_STATUS);
      data.push_back(32'h0);
    end
    apb.run_transfers(writes, addresses, data, values, errors, ends);
    foreach (ends[i]) begin
      if (errors[i] && values[i] !== 32'h0)
        fail($sformatf("%s: failed STATUS read returned %08h", what, values[i]));
      if (!errors[i]) begin
        if (ends[i] < release_time)
          fail($sformatf("%s: STATUS read served while core_rst_n was asserted", what));
        if (!served && (values[i] & 32'h0003FF00) != 0)
          fail($sformatf("%s: STATUS %08h right after core reset", what, values[i]));
        served = 1;
      end else begin
        if (served)
          fail($sformatf("%s: PSLVERR after a served read", what));
        if (ends[i] > release_time + 3.5 * pclk_period)
          fail($sformatf("%s: PSLVERR %0.1f ns after core_rst_n rose", what, ends[i] - release_time));
      end
    end
    if (!served) fail($sformatf("%s: no STATUS read served after core reset", what));
  endtask

  // Core reset alone, with a commit tried while it is asserted
  task automatic core_reset_pulse(input string what);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 0;
    check[0].restart();
    check[1].restart();
    for (int p = 0; p < 2; p++) begin
      source[p].mark_broken(core_tick - 2 * H_TOTAL);
      source[p].receiver_reset = 1;
    end
    apb.expect_write(REG_COMMIT, 32'h1, 1, {what, ", commit in core reset"});
    apb.expect_read_error(REG_STATUS, {what, ", STATUS in core reset"});
    apb.expect_read_error(REG_CRC_FAIL_A, {what, ", CRC_FAIL_A in core reset"});
    if (pix0_de !== 0 || pix0_hs !== 0 || pix0_vs !== 0 || pix0_rgb !== 0 ||
        pix1_de !== 0 || pix1_hs !== 0 || pix1_vs !== 0 || pix1_rgb !== 0)
      fail($sformatf("%s: pixel ports active in core reset", what));
    reads_across_core_release(300.0, what);
    for (int p = 0; p < 2; p++) source[p].receiver_reset = 0;
    apb.expect_read(REG_FREQ_WORD, 32'(FREQ_NOMINAL), '1, {what, ", FREQ_WORD after core reset"});
    apb.expect_read(REG_COMMIT, 32'h0, 32'h1, {what, ", BUSY after core reset"});
    apb.expect_read(REG_FLAGS, 32'h0, '1, {what, ", FLAGS after core reset"});
    for (int r = 0; r < 6; r++)
      apb.expect_read(12'h020 + 12'(4 * r), 32'h0, '1, {what, ", counters after core reset"});
  endtask

  task automatic apb_reset_pulse(input string what);
    logic [31:0] value;
    bit          error;
    real         started;
    @(posedge pclk);
    #(pclk_period * 0.31);
    presetn = 0;
    repeat (3) begin
      @(negedge pclk);
      if (apb_bus.pready !== 1'b0)
        fail($sformatf("%s: PREADY %b while presetn is asserted", what, apb_bus.pready));
    end
    #(pclk_period * 4.2);
    presetn = 1;

    // An access set up in the first cycle after the release
    started = $realtime;
    apb.transfer(0, REG_CONTROL, 32'h0, value, error);
    if (error || value !== CONTROL_DEFAULT)
      fail($sformatf("%s: first CONTROL read after presetn gave PSLVERR %b and %08h", what, error,
                     value));
    if (apb.done_time - started > 8.0 * pclk_period)
      fail($sformatf("%s: first access after presetn took %0.1f ns", what, apb.done_time - started));
    for (int t = 0; t < 4; t++)
      apb.expect_read(REG_SLOT_TABLE[t], SLOT_DEFAULT[t], '1, {what, ", SLOT_TABLE after presetn"});
    apb.expect_read(REG_COMMIT, 32'h0, 32'h1, {what, ", BUSY after presetn"});
  endtask

  task automatic lane_reset_pulse(input int lane, input real length_ns, input string what);
    logic [31:0] value;
    bit          error;
    source[lane / 2].mark_broken(core_tick - 2 * H_TOTAL);
    source[lane / 2].receiver_reset = 1;
    #(3.7);
    lane_rst_n[lane] = 0;
    #(length_ns - 100.0 * pclk_period);
    apb.settle();
    apb.read(REG_STATUS, value, error);
    if (error || (value & locked(lane)) != 0)
      fail($sformatf("%s: STATUS %08h (PSLVERR %b) while lane %0d is in reset", what, value,
                     error, lane));
    lane_rst_n[lane] = 1;
    apb.transfer(0, REG_STATUS, 32'h0, value, error);
    if (error) fail($sformatf("%s: STATUS read right after the lane reset gave PSLVERR", what));
  endtask

  // ==========================================================================
  // Reference cases of the coding
  // ==========================================================================
  logic [119:0] rs_cases        [278];
  logic [79:0]  crc_cases       [2304];
  logic [243:0] lane_cases      [48];
  logic [43:0]  selection_cases [200];

  task automatic check_reference_cases();
    int          bad = 0;
    logic [7:0]  data [4];
    logic [7:0]  codeword [5];
    int          outcome;
    logic [15:0] crc;
    logic [15:0] lfsr [2];
    logic        disparity [2];
    logic [8:0]  plain;
    logic [8:0]  scrambled;
    logic [9:0]  code;
    logic [9:0]  fast_code;
    logic [15:0] fast_lfsr [2];
    logic        fast_disparity [2];
    int          lane;
    int          digit [11];
    bit          eligible [2];
    int          result [2];
    bit          complete [2];
    bit          clean [2];
    outcome_t    o;
    int          choice;

    foreach (rs_cases[i]) rs_cases[i] = 'x;
    foreach (crc_cases[i]) crc_cases[i] = 'x;
    foreach (lane_cases[i]) lane_cases[i] = 'x;
    foreach (selection_cases[i]) selection_cases[i] = 'x;
    $readmemh("tests/cases/rs_codewords.hex", rs_cases);
    $readmemh("tests/cases/crc_lines.hex", crc_cases);
    $readmemh("tests/cases/lane_words.hex", lane_cases);
    $readmemh("tests/cases/selection.txt", selection_cases);

    // RS(15,13) parity and decoding
    foreach (rs_cases[i]) begin
      if ($isunknown(rs_cases[i])) begin
        fail($sformatf("RS case %0d missing", i));
        bad++;
        break;
      end
      for (int j = 0; j < 4; j++) data[j] = rs_cases[i][88 + 8 * j +: 8];
      if (link_code::rs_parity(data) !== rs_cases[i][87:80]) begin
        bad++;
        fail($sformatf("RS case %0d: parity %02h, reference %02h", i, link_code::rs_parity(data),
                       rs_cases[i][87:80]));
      end
      for (int j = 0; j < 5; j++) codeword[j] = rs_cases[i][40 + 8 * j +: 8];
      outcome = link_code::rs_decode(codeword);
      if (outcome != int'(rs_cases[i][39:36]) ||
          (outcome != 2 && {codeword[3], codeword[2], codeword[1], codeword[0]} !== rs_cases[i][31:0])) begin
        bad++;
        fail($sformatf("RS case %0d: outcome %0d, reference %0d", i, outcome, rs_cases[i][39:36]));
      end
    end

    // Line CRC, word by word
    crc = 16'hFFFF;
    foreach (crc_cases[i]) begin
      if ($isunknown(crc_cases[i])) begin
        fail($sformatf("CRC case %0d missing", i));
        bad++;
        break;
      end
      if (crc_cases[i][63:48] == 16'd0) crc = 16'hFFFF;
      for (int b = 0; b < 4; b++) crc = link_code::crc16_byte(crc, crc_cases[i][16 + 8 * b +: 8]);
      if (crc !== crc_cases[i][15:0]) begin
        bad++;
        fail($sformatf("CRC case %0d (line %0d word %0d): %04h, reference %04h", i,
                       crc_cases[i][79:64], crc_cases[i][63:48], crc, crc_cases[i][15:0]));
        crc = crc_cases[i][15:0];
      end
    end

    // Lane words: plain symbols, scrambled and encoded, give the raw word,
    // both step by step and through the sources' tables
    disparity = '{1'b0, 1'b0};
    lfsr      = '{16'hFFFF, 16'hFFFF};
    fast_disparity = '{1'b0, 1'b0};
    fast_lfsr      = '{16'hFFFF, 16'hFFFF};
    foreach (lane_cases[i]) begin
      if ($isunknown(lane_cases[i])) begin
        fail($sformatf("lane case %0d missing", i));
        bad++;
        break;
      end
      lane = int'(lane_cases[i][243:240]);
      for (int k = 0; k < 8; k++) begin
        plain     = lane_cases[i][10 * k +: 9];
        scrambled = link_code::scramble(plain, lfsr[lane]);
        code      = link_code::encode_8b10b(scrambled, disparity[lane]);
        fast_code = link_code::send_symbol(plain, fast_lfsr[lane], fast_disparity[lane]);
        if (scrambled !== lane_cases[i][80 + 10 * k +: 9] || code !== lane_cases[i][160 + 10 * k +: 10] ||
            fast_code !== code) begin
          bad++;
          fail($sformatf("lane case %0d symbol %0d: scrambled %03h code %03h, reference %03h %03h",
                         i, k, scrambled, code, lane_cases[i][80 + 10 * k +: 10],
                         lane_cases[i][160 + 10 * k +: 10]));
        end
      end
    end

    // Copy selection of the checkers, digits from the most significant end
    foreach (selection_cases[i]) begin
      if ($isunknown(selection_cases[i])) begin
        fail($sformatf("selection case %0d missing", i));
        bad++;
        break;
      end
      for (int d = 0; d < 11; d++) digit[d] = int'(selection_cases[i][40 - 4 * d +: 4]);
      eligible = '{digit[1] == 1 && !(digit[7] == 1 && digit[0] != 0),
                   digit[2] == 1 && !(digit[7] == 1 && digit[0] != 1)};
      result   = '{digit[3] == 0 ? COPY_PASS : digit[3] == 1 ? COPY_FAIL : COPY_MISSING,
                   digit[5] == 0 ? COPY_PASS : digit[5] == 1 ? COPY_FAIL : COPY_MISSING};
      complete = '{digit[4] == 1, digit[6] == 1};
      clean    = '{1, 1};
      o        = link_code::select_copy(digit[0], eligible, result, complete, clean);
      choice   = o.black ? 2 : o.path;
      if (choice != digit[8] || int'(o.counted_error) != digit[9] || int'(o.black) != digit[10]) begin
        bad++;
        fail($sformatf("selection case %011h: choice %0d, error %0d, black %0d",
                       selection_cases[i], choice, o.counted_error, o.black));
      end
    end

    $display("reference cases: %0d RS, %0d CRC, %0d lane words, %0d selections, %0d differ",
             $size(rs_cases), $size(crc_cases), $size(lane_cases), $size(selection_cases), bad);
  endtask

  // ==========================================================================
  // Restart and late join timing
  // ==========================================================================
  // The new frame of restart lies RESTART_SHIFT cycles off the old line grid
  localparam int RESTART_LINE  = 20;
  localparam int RESTART_SHIFT = H_TOTAL / 2 + 4;

  // Path B of late_join runs LATE_JOIN_LINES lines and LATE_JOIN_SHIFT
  // cycles behind path A
  localparam int LATE_JOIN_LINES = 4;
  localparam int LATE_JOIN_SHIFT = 320;

  // Path A must stay admitted until line 2's read has started, because its
  // drop ends the MSA difference. It stops ahead of its line 3 CRC packets.
  localparam int LATE_JOIN_STOP  = 1140;

  // ==========================================================================
  // Scenario settings
  // ==========================================================================
  // Scenarios are kept short because the design costs the same per simulated
  // microsecond whatever the traffic. The first SR follows the second line's
  // BS, and framing ends at the next SR, 4.85 lines after the sources start.
  // The MSA on line 798 then brings each path up, and line 799 admits it.
  function automatic void configure_run();
    int mvid;

    // Defaults: path B 200 cycles behind A, mixed bit offsets and phases
    source[0].line_offset   = 0;
    source[1].line_offset   = 200;
    source[0].bit_offset    = '{2, 7};
    source[1].bit_offset    = '{0, 9};
    source[0].mtp_phase     = 3;
    source[1].mtp_phase     = 6;

    // MTP boundaries fall at a different symbol of the word in each scenario
    for (int r = 0; r < PHASE_ORDER.size(); r++)
      if (PHASE_ORDER[r] == test_name) begin
        source[0].mtp_phase = r % 8;
        source[1].mtp_phase = (r * 3 + 5) % 8;
      end
    source[0].crc_position  = '{1150, 1100};
    source[1].crc_position  = '{1250, 1200};
    source[0].stream_offset = '{0, 45};
    source[1].stream_offset = '{0, 45};
    start_index       = V_TOTAL - 8;
    shown_lines       = 8;
    registers_planned = 0;
    display_planned   = 1;
    for (int p = 0; p < 2; p++) source[p].msa_lines = '{V_TOTAL - 2};

    case (test_name)
      "workload": begin
        source[0].lane_skew   = '{0, 3};
        source[1].lane_skew   = '{5, 0};
        source[0].line_offset = 200;
        source[1].line_offset = 0;
      end
      "wander": begin
        core_period = 12.698;
        lane_period = '{14.8148 / 1.0003, 14.8148 / 1.0003, 14.8148 / 0.9997, 14.8148 / 0.9997};
        source[0].lane_skew    = '{0, 8};
        source[1].lane_skew    = '{8, 0};
        source[1].line_offset  = 656;
        source[0].crc_position = '{0, 0};
        source[1].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
        shown_lines = 30;
      end
      "lane_skew": begin
        lane_period = '{14.8148 / 1.0003, 14.8148 / 1.0003, 14.8148 / 1.0003, 14.8148 / 1.0003};
        source[0].lane_skew     = '{0, 16};
        source[1].lane_skew     = '{8, 0};
        source[0].stream_offset = '{0, 0};
        source[1].stream_offset = '{0, 0};
      end
      "path_join": begin
        source[0].line_offset = 500;
        source[1].line_offset = 0;
        shown_lines = 12;
      end
      "path_drop": begin
        source[1].line_offset = 400;
        shown_lines = 16;
      end
      "crc_errors": begin
        source[1].line_offset  = 100;
        source[0].crc_position = '{1000, 1000};
        source[1].crc_position = '{1200, H_TOTAL};
        shown_lines = 12;
      end
      "rs_packets": begin
        for (int p = 0; p < 2; p++) source[p].msa_lines = '{V_TOTAL - 4, V_TOTAL - 2};
        start_index = V_TOTAL - 10;
        shown_lines = 10;
      end
      "reset_core": start_index = V_TOTAL - 11;
      "reset_lane": begin
        source[1].line_offset = 300;
        start_index = V_TOTAL - 11;
      end
      "core_clock_late": display_planned = 0;
      "apb_regs": begin
        start_index = V_TOTAL - 9;
        shown_lines = 10;

        // The MTP header falls at symbol 5 on path A and 6 on path B, just
        // after the ignored thirteenth slots of the table switch
        source[0].mtp_phase = 5;
      end
      "bank_meet": begin
        registers_planned = 1;
        lane_phase = '{0.0, 4.37, 0.0, 4.37};
        source[1].line_offset   = 5;
        source[1].bit_offset    = source[0].bit_offset;
        source[1].mtp_phase     = 4;
        source[1].crc_position  = source[0].crc_position;
        shown_lines = 10;
      end
      "drop_reuse": begin
        registers_planned = 1;
        source[1].line_offset = 300;
        shown_lines = 22;
      end
      "overflow": begin
        registers_planned = 1;
        source[0].crc_position = '{H_TOTAL, 1100};
        shown_lines = 16;
      end
      "reference_behind": begin
        registers_planned = 1;
        source[0].line_offset  = 200;
        source[1].line_offset  = 0;
        source[1].crc_position = '{H_TOTAL, 1200};
        shown_lines = 12;
      end
      "selection": begin
        registers_planned = 1;
        source[1].line_offset = 150;
        shown_lines = 9;
      end
      "lost_vbid": begin
        registers_planned = 1;
        source[1].line_offset = 250;
        shown_lines = 9;
      end
      "line0_order_a", "line0_order_b": begin
        registers_planned = 1;
        lane_phase = '{0.0, 4.37, 0.0, 4.37};
        source[1].line_offset  = 0;
        source[1].bit_offset   = source[0].bit_offset;
        source[1].mtp_phase    = source[0].mtp_phase - 3;
        source[1].crc_position = source[0].crc_position;
        shown_lines = 4;
      end
      "restart": begin
        registers_planned = 1;
        for (int p = 0; p < 2; p++) source[p].msa_lines = '{V_TOTAL - 6, V_TOTAL - 2};
        shown_lines = RESTART_LINE + 5;
      end
      "late_join": begin
        registers_planned = 1;
        source[1].line_offset = LATE_JOIN_LINES * H_TOTAL + LATE_JOIN_SHIFT;
        source[1].msa[0].misc1 = 1;
        source[1].msa[1].misc1 = 1;
        shown_lines = 10;
      end
      "skew_past_deadline": begin
        registers_planned = 1;
        shown_lines = 10;
      end
      "skew_far_behind": begin
        registers_planned = 1;
        source[0].line_offset = 200;
        source[1].line_offset = 0;
        shown_lines = 16;
      end
      "path_skew": begin
        registers_planned = 1;
        source[1].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
        shown_lines = 12;
      end
      default: ;
    endcase

    mvid = mvid_for(lane_period[0], core_period);
    set_mvid(0, mvid);
    set_mvid(1, mvid_for(lane_period[2], core_period));
    for (int p = 0; p < 2; p++) begin
      source[p].grid_tick = GRID_TICK;
      source[p].grid_line = start_index;
    end
    expect_freq_from('{mvid});

    // When the reference path drops, the other path becomes the reference
    // and the read phase error, trimmed in, grows by the offset between them.
    if (test_name == "path_drop" || test_name == "reset_lane")
      freq_tolerance = 1024 * (64 + source[1].line_offset - source[0].line_offset);
    watchdog_ns = 1.3 * core_period * real'(line_tick(FIRST_SHOWN + shown_lines) + 2 * H_TOTAL);
    if (test_name == "lane_skew") watchdog_ns += 1.3 * core_period * real'(3 * SR_PERIOD_TICKS);
    if (test_name == "apb_regs")  watchdog_ns += 1.3 * scan_period * real'(3 * H_TOTAL);
  endfunction

  // ==========================================================================
  // workload
  // ==========================================================================
  // Path B leads by 200 cycles, so it is the reference of both streams
  task automatic run_workload();
    set_checkers(0, 1);
    start_sources();
    begin_freq_check();
    wait_line(V_TOTAL - 2, -300);
    apb.expect_status(32'h3FF, 32'hFF, "workload, paths framed but no MSA sent yet");
    wait_shown(4);
    apb.expect_status('1, STATUS_ALL_UP | 32'h0000C000, "workload, path B the reference");
    wait_end_of_display();
    apb.expect_read(REG_FLAGS, 32'h0, '1, "workload FLAGS");
    expect_line_counters();
    apb.expect_counter(REG_CRC_FAIL_A, 0, 0, 0, 0, "CRC_FAIL_A");
    apb.expect_counter(REG_CRC_FAIL_B, 0, 0, 0, 0, "CRC_FAIL_B");
    expect_packet_counters();
  endtask

  // ==========================================================================
  // wander
  // ==========================================================================
  task automatic run_wander();
    start_sources();
    begin_freq_check();
    wait_shown(4);
    apb.expect_status('1, STATUS_ALL_UP, "wander");
    wait_end_of_display();
    apb.expect_read(REG_FLAGS, 32'h0, '1, "wander FLAGS, no overflow");
    expect_line_counters();
    apb.expect_counter(REG_CRC_FAIL_A, 0, 0, 0, 0, "CRC_FAIL_A");
    apb.expect_counter(REG_CRC_FAIL_B, 0, 0, 0, 0, "CRC_FAIL_B");
  endtask

  // ==========================================================================
  // lane_skew
  // ==========================================================================
  // Path A delays lane 1 by 16 symbols and path B lane 0 by 8. The runs
  // with default settings cover no skew. Each BS waits 0 to 7 stream slots,
  // so it lands on every symbol phase, and both streams start their lines
  // together, so one MTP carries the BS of each.
  task automatic run_lane_skew();
    start_sources();
    begin_freq_check();
    wait_line(V_TOTAL - 2);
    apb.expect_status(32'hFF, 32'hFF, "lane_skew, both paths aligned and framed");
    for (int p = 0; p < 2; p++) begin
      foreach (source[p].bs_phase_seen[l, k]) source[p].bs_phase_seen[l][k] = 0;
      source[p].shared_bs_mtps = 0;
    end
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP, "lane_skew, both paths admitted");
    wait_end_of_display();
    for (int p = 0; p < 2; p++)
      if (source[p].shared_bs_mtps == 0)
        fail($sformatf("lane_skew: path %0d sent no MTP with both streams' BS", p));
    $display("lane_skew: MTPs with both streams' BS: A %0d, B %0d", source[0].shared_bs_mtps,
             source[1].shared_bs_mtps);
    apb.expect_read(REG_FLAGS, 32'h0, '1, "lane_skew FLAGS");
    expect_line_counters();
    realign_after_skew_step();
  endtask

  // Path A's lane 0 falls eight symbols further behind two MTPs ahead of an
  // SR, which leaves lane 1 eight symbols late. The next SR no longer lines
  // up, so the alignment is lost, and the deskew must find the new one on
  // later BS and SR symbols. Path B carries the lines meanwhile.
  task automatic realign_after_skew_step();
    logic [31:0] value;
    bit          error;
    longint      step_tick;
    longint      lost_tick = -1;
    longint      found_tick = -1;

    set_admitted(0, 2);
    freq_tolerance = 1024 * (64 + source[1].line_offset - source[0].line_offset);
    source[0].skew_step      = 8;
    source[0].skew_step_lane = 0;
    while (source[0].skew_steps_done == 0) @(posedge core_clk);
    step_tick = core_tick;
    source[0].mark_broken(core_tick - 2 * H_TOTAL);
    source[0].receiver_reset = 1;

    // Three SR periods cover the lost alignment, one rejected pairing and
    // the accepted one
    while (found_tick < 0 && core_tick < step_tick + 3 * SR_PERIOD_TICKS) begin
      apb.settle();
      apb.read(REG_STATUS, value, error);
      if (error) fail("lane_skew: STATUS read after the skew step gave PSLVERR");
      if (lost_tick < 0 && (value & aligned(0)) == 0) lost_tick = core_tick;
      if (lost_tick >= 0 && (value & aligned(0)) != 0) found_tick = core_tick;
    end
    if (lost_tick < 0)
      fail("lane_skew: path A stayed aligned after its lanes moved eight symbols apart");
    else if (found_tick < 0)
      fail($sformatf("lane_skew: path A not aligned again %0d cycles after its lanes moved", core_tick - step_tick));
    else
      $display("lane_skew: path A lost its alignment %0d cycles after the skew step and found it again after %0d",
               lost_tick - step_tick, found_tick - step_tick);
    apb.expect_status(locked(0) | locked(1) | locked(2) | locked(3) | aligned(1) | framed(1) | path_up(1),
                      locked(0) | locked(1) | locked(2) | locked(3) | aligned(1) | framed(1) | path_up(1),
                      "lane_skew, path B kept through the step on path A");
    apb.expect_read(REG_FLAGS, 32'h0, 32'h3F, "lane_skew FLAGS after the skew step");
  endtask

  // ==========================================================================
  // path_join
  // ==========================================================================
  // Path B leads by 500 cycles but comes up mid-frame, after path A was
  // admitted alone. It must wait for the next vertical blank, and no line
  // may suffer meanwhile.
  task automatic run_path_join();
    longint base;
    longint word;
    set_admitted(1, 0);
    set_mvid(0, 4854);
    base = link_code::frequency_word(4854, N_VID);
    freq_bases = '{base, FREQ_MAX};
    start_sources(1, 0);
    begin_freq_check();
    wait_line(FIRST_SHOWN + 1, 100);
    apb.expect_status('1, locked(0) | locked(1) | aligned(0) | framed(0) | path_up(0) |
                      admitted(0, 0) | admitted(1, 0), "path_join, path A alone");
    source[1].start(core_tick);

    // Path A's lines move 100 cycles earlier. The trim of 100 x 1024 would
    // take the word above the range, so it must stop at the top of it.
    wait_line(FIRST_SHOWN + 4);
    source[0].line_offset -= 100;
    wait_line(FIRST_SHOWN + 11);
    apb.expect_status(32'h000000FF, 32'h000000FF, "path_join, path B locked, aligned and framed");
    apb.expect_status(admitted(0, 1) | admitted(1, 1), 32'h0, "path_join, path B not admitted mid-frame");
    wait_end_of_display();
    word = longint'(freq_word);
    if (word != FREQ_MAX && (word < base - 102400 - 16384 || word > base - 102400 + 16384))
      fail($sformatf("path_join: freq_word %0d after a phase step of 100 cycles, expected %0d (clamped) or near %0d",
                     word, FREQ_MAX, base - 102400));
    $display("path_join: freq_word %0d after a phase step of 100 cycles", word);
    apb.expect_read(REG_FLAGS, 32'h0, '1, "path_join FLAGS");
    expect_line_counters();
  endtask

  // ==========================================================================
  // path_drop
  // ==========================================================================
  // Path A, primary and reference, is lost mid-line and comes back three
  // lines later. Path B, 400 cycles behind, carries every line meanwhile.
  task automatic run_path_drop();
    start_sources();
    begin_freq_check();
    wait_line(FIRST_SHOWN + 1, 100);
    apb.expect_status('1, STATUS_ALL_UP, "path_drop, both paths");
    wait_line(FIRST_SHOWN + 1, 700);
    source[0].stop_path(1);
    set_admitted(0, 2);
    wait_line(FIRST_SHOWN + 4);
    set_admitted(0, 0);
    apb.expect_status(path_up(0) | path_up(1) | admitted(0, 0) | admitted(1, 0) | admitted(0, 1) |
                      admitted(1, 1), path_up(1) | admitted(0, 1) | admitted(1, 1),
                      "path_drop, path A dropped");
    wait_line(FIRST_SHOWN + 4, 300);
    source[0].stop_path(0);
    wait_line(FIRST_SHOWN + 15);
    apb.expect_status(32'hFF | admitted(0, 0) | admitted(1, 0), 32'hFF,
                      "path_drop, path A back but not admitted");
    wait_end_of_display();
    apb.expect_read(REG_FLAGS, 32'h0, '1, "path_drop FLAGS, no overflow or underflow");
    expect_line_counters();
  endtask

  // ==========================================================================
  // crc_errors
  // ==========================================================================
  // A leads B by 100 cycles, the sources report different Mvid, and B's line
  // CRC packets stop for a few lines. Lines 8 to 10 of stream 0 fail on A
  // alone, so they must come from B.
  task automatic run_crc_errors();
    int a_lines [2][$];
    int b_lines [2][$];
    int fails   [2][2];
    a_lines[0] = '{1, 3, 5, 8, 9, 10};
    a_lines[1] = '{2, 6};
    b_lines[0] = '{2, 3};
    b_lines[1] = '{2, 4};
    set_mvid(0, 4853);
    set_mvid(1, 4851);
    expect_freq_from('{4853, 4851});
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < a_lines[s].size(); i++) plan_pixel_error(0, s, a_lines[s][i], 1 + i % 2);
      for (int i = 0; i < b_lines[s].size(); i++) plan_pixel_error(1, s, b_lines[s][i], 1);
      fails[0][s] = a_lines[s].size();
      fails[1][s] = b_lines[s].size();
    end
    source[1].crc_drop_first = '{FIRST_SHOWN + 4, FIRST_SHOWN + 5};
    source[1].crc_drop_last  = '{FIRST_SHOWN + 7, FIRST_SHOWN + 9};

    // Lines cut by a pair error: stream 1 line 10 on both paths, which must
    // be black, and stream 0 line 11 on path A. Whether a cut line's CRC
    // packet counts as a failure is left open.
    source[0].cut_plan[1 * 100000 + FIRST_SHOWN + 10] = 500;
    source[1].cut_plan[1 * 100000 + FIRST_SHOWN + 10] = 700;
    source[0].cut_plan[0 * 100000 + FIRST_SHOWN + 11] = 100;
    start_sources();
    begin_freq_check();
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP, "crc_errors");

    // Single bit errors on both lanes of path A during line 11, whose copies
    // on path B pass in both streams
    wait_line(FIRST_SHOWN + 11, 400);
    source[0].flip_lane_bit(0, 37);
    wait_line(FIRST_SHOWN + 11, 800);
    source[0].flip_lane_bit(1, 52);
    wait_line(FIRST_SHOWN + 12, 200);
    apb.expect_status(locked(0) | locked(1) | path_up(0) | admitted(0, 0) | admitted(1, 0),
                      locked(0) | locked(1) | path_up(0) | admitted(0, 0) | admitted(1, 0),
                      "crc_errors, path A kept through one code error on each lane");
    wait_end_of_display();
    apb.settle();
    apb.expect_read(REG_FLAGS, 32'h80, '1, "crc_errors FLAGS, stream 1 underflow and no overflow");
    expect_line_counters();
    apb.expect_counter(REG_CRC_FAIL_A, fails[0][0], fails[0][0] + 1, fails[0][1], fails[0][1] + 1,
                       "CRC_FAIL_A");
    apb.expect_counter(REG_CRC_FAIL_B, fails[1][0], fails[1][0], fails[1][1], fails[1][1] + 1,
                       "CRC_FAIL_B");
    if (check[1].lines_black != 1) fail("crc_errors: stream 1 line 10 was not shown black");
    if (check[0].lines_from[1] != 0 || check[1].lines_from[1] != 0)
      fail("crc_errors: a failing copy of path B was shown");
  endtask

  // ==========================================================================
  // rs_packets
  // ==========================================================================
  task automatic run_rs_packets();
    check_reference_cases();
    if (failures > 0) report_and_finish();
    source[0].msa_plan[0 * 100000 + V_TOTAL - 4] = MSA_FIX_TWO;
    source[0].msa_plan[1 * 100000 + V_TOTAL - 2] = MSA_FIX_TWO;
    source[1].msa_plan[0 * 100000 + V_TOTAL - 4] = MSA_UNCORRECTABLE;
    plan_crc(0, 0, 1, CRC_FIX_HEADER);
    plan_crc(1, 0, 2, CRC_FIX_DATA);
    plan_crc(1, 1, 3, CRC_FIX_WRONG_COUNT);
    plan_crc(0, 0, 4, CRC_UNCORRECTABLE);
    source[0].extra_packet_plan[1 * 100000 + FIRST_SHOWN + 5] = 1;
    plan_crc(1, 1, 6, CRC_WRONG_COUNT);
    plan_crc(0, 1, 7, CRC_EXTRA_CODEWORD);
    plan_crc(0, 0, 8, CRC_UNCORRECTABLE);
    plan_pixel_error(1, 0, 8, 1);
    plan_crc(0, 1, 9, CRC_CUT);
    source[1].header_error_plan[0 * 100000 + FIRST_SHOWN + 6] = 1;
    start_sources();
    begin_freq_check();
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP, "rs_packets");
    wait_end_of_display();
    apb.settle();
    apb.expect_read(REG_FLAGS, 32'h0, '1, "rs_packets FLAGS");
    expect_line_counters();
    expect_packet_counters();
    apb.expect_counter(REG_CRC_FAIL_A, 0, 0, 0, 0, "CRC_FAIL_A");

    // Whether the CRC packet of B's unwritten line 6 counts is left open
    apb.expect_counter(REG_CRC_FAIL_B, 1, 2, 0, 0, "CRC_FAIL_B");
  endtask

  // ==========================================================================
  // msa_mismatch
  // ==========================================================================
  // Path B's stream 0 MSA has Vstart 30, so stream 0 takes path A alone.
  // Path A's stream 0 MSA asks for a word above the range, which the loop
  // must refuse.
  task automatic run_msa_mismatch();
    source[1].msa[0].vstart = 30;
    source[0].msa[0].mvid   = 5000;
    check[0].msa_differ     = 1;
    freq_bases = '{FREQ_NOMINAL};
    for (int s = 0; s < 2; s++) begin
      plan_pixel_error(0, s, 2, 1);
      plan_pixel_error(0, s, 5, 1);
    end

    // Lines that end 100 pairs short: on path A in stream 0, which must
    // then be black, and on path B in stream 1, which A covers
    source[0].short_plan[0 * 100000 + FIRST_SHOWN + 6] = LINE_BYTES / 2 - 100;
    source[1].short_plan[1 * 100000 + FIRST_SHOWN + 6] = LINE_BYTES / 2 - 100;
    start_sources();
    begin_freq_check();
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP | timing_differs(0), "msa_mismatch");
    wait_end_of_display();
    apb.settle();
    apb.expect_read(REG_FLAGS, 32'h40, '1, "msa_mismatch FLAGS, stream 0 underflow");
    if (check[0].lines_black != 1) fail("msa_mismatch: stream 0 line 6 was not shown black");
    expect_line_counters();
    apb.expect_counter(REG_CRC_FAIL_A, 2, 3, 2, 2, "CRC_FAIL_A");
    if (check[0].lines_from[0] != 2)
      fail($sformatf("msa_mismatch: stream 0 showed %0d failing copies of path A, expected 2",
                     check[0].lines_from[0]));
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================
  task automatic run_reset_core();
    plan_both_fail(0, 2);
    plan_both_fail(0, 5);
    plan_both_fail(1, 3);
    start_sources();

    // Even count: two commits, then PRIMARY = B written but not committed
    wait_line(start_index + 1);
    apb.commit(32'h7, 0, "reset_core commit 1");
    apb.commit(32'h6, 0, "reset_core commit 2");
    apb.expect_write(REG_CONTROL, 32'h7, 0, "reset_core");
    wait_line(start_index + 1, 700);
    core_reset_pulse("reset_core after two commits");
    apb.expect_read(REG_CONTROL, 32'h7, '1, "reset_core, CONTROL kept through core reset");

    // Odd count: one commit of PRIMARY = B, which the reset must undo
    wait_line(start_index + 2);
    apb.commit(32'h7, 0, "reset_core commit 3");
    wait_line(start_index + 2, 401);
    core_reset_pulse("reset_core after one commit");

    begin_freq_check();
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP, "reset_core, after both resets");
    wait_end_of_display();
    apb.settle();
    apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_core FLAGS");
    expect_line_counters();
    if (check[0].lines_from[0] != 2 || check[1].lines_from[0] != 1)
      fail("reset_core: the failing copies shown were not path A's");
  endtask

  // ==========================================================================
  // reset_lane
  // ==========================================================================
  task automatic run_reset_lane();
    start_sources();

    // Path B's lanes ahead of the vertical blank
    wait_line(start_index + 1);
    lane_reset_pulse(2, 3000.0, "reset_lane B0");
    wait_line(start_index + 2, 711);
    lane_reset_pulse(3, 3000.0, "reset_lane B1");
    wait_line(start_index + 4);
    apb.expect_status(locked(2) | locked(3), locked(2) | locked(3), "reset_lane, B lanes locked again");
    source[1].receiver_reset = 0;

    // Path A's lanes while lines are shown
    begin_freq_check();
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP, "reset_lane, both paths admitted");
    wait_line(FIRST_SHOWN + 1, 900);
    set_admitted(0, 2);
    lane_reset_pulse(0, 3000.0, "reset_lane A0");
    wait_line(FIRST_SHOWN + 4);
    set_admitted(0, 0);
    apb.expect_status(admitted(0, 0) | admitted(1, 0) | admitted(0, 1) | admitted(1, 1),
                      admitted(0, 1) | admitted(1, 1), "reset_lane, path A dropped");
    apb.expect_status(locked(0), locked(0), "reset_lane, A0 locked again");
    wait_line(FIRST_SHOWN + 4, 333);
    lane_reset_pulse(1, 3000.0, "reset_lane A1");
    wait_line(FIRST_SHOWN + 6);
    apb.expect_status(locked(1), locked(1), "reset_lane, A1 locked again");
    wait_end_of_display();
    apb.settle();
    apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_lane FLAGS, no overflow or underflow");
    expect_line_counters();
  endtask

  // ==========================================================================
  // reset_apb
  // ==========================================================================
  task automatic run_reset_apb();
    plan_both_fail(0, 2);
    plan_both_fail(0, 5);
    plan_both_fail(1, 3);
    start_sources();

    // Even count, ending with PRIMARY = B
    wait_line(start_index + 1);
    apb.commit(32'h6, 0, "reset_apb commit 1");
    apb.commit(32'h7, 0, "reset_apb commit 2");
    wait_line(start_index + 2, 123);
    apb_reset_pulse("reset_apb after two commits");

    // Odd count, PRIMARY = B again
    wait_line(start_index + 3);
    apb.commit(32'h7, 0, "reset_apb commit 3");
    wait_line(start_index + 4, 555);
    apb_reset_pulse("reset_apb after three commits");

    set_checkers(1, 0);
    begin_freq_check();
    wait_shown(3, 300);
    apb_reset_pulse("reset_apb while lines are shown");
    apb.expect_status('1, STATUS_ALL_UP, "reset_apb, core still running");
    wait_end_of_display();
    apb.settle();
    apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_apb FLAGS");
    expect_line_counters();
    if (check[0].lines_from[1] != 2 || check[1].lines_from[1] != 1)
      fail("reset_apb: the failing copies shown were not path B's");
  endtask

  // ==========================================================================
  // core_clock_late
  // ==========================================================================
  // core_clk stopped across the release of core_rst_n while path A's lanes
  // run (Section 4.1). Each lane's write side leaves reset two lane clock
  // edges after the release and writes one entry per edge; the read side is
  // still in reset, so the eleventh write is the first dropped. Drops before
  // the third rising core_clk edge after the release set the lane's overflow
  // flag only when their number is odd. The core clock is restarted so that
  // its second edge falls between the lane's last two writes and its third
  // just after the last, and the lanes are parked there until FLAGS is read.
  // Only path A runs, so path B's lanes are not locked and write nothing.
  // The pixel ports are not checked in this scenario.

  // Rising edges counted from a release, split at the third core edge
  bit  edge_count_on          = 0;
  real third_core_edge        = 0.0;
  int  core_edges_counted     = 0;
  int  lane_edges_early   [4] = '{0, 0, 0, 0};
  int  lane_edges_late    [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    if (edge_count_on) begin
      core_edges_counted++;
      if (core_edges_counted == 3) third_core_edge = $realtime;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : lane_edge_count
    always @(posedge lane_clk[l]) begin
      if (edge_count_on) begin
        if (core_edges_counted < 3) lane_edges_early[l]++;
        else                        lane_edges_late[l]++;
      end
    end
  end

  task automatic drops_across_core_release(input int drops, input string what);
    real         release_time;
    logic [31:0] expected;

    // Both buffer sides of every lane in reset, the core clock parked low
    core_rst_n = 0;
    #(3.1);
    core_hold = 1;
    #(2.0 * core_period);
    if (core_clk !== 1'b0) fail($sformatf("%s: core clock not parked", what));

    // Released 2 ns after a lane A1 edge
    @(posedge lane_clk[1]);
    #(2.0);
    core_rst_n         = 1;
    release_time       = $realtime;
    lane_edges_early   = '{0, 0, 0, 0};
    lane_edges_late    = '{0, 0, 0, 0};
    core_edges_counted = 0;
    third_core_edge    = 0.0;
    edge_count_on      = 1;

    // The lane's last write is its (12 + drops)th edge after the release
    repeat (10 + drops) @(posedge lane_clk[1]);
    #(2.0 * lane_period[1] - 3.0 - 1.5 * core_period);
    core_hold = 0;
    repeat (2) @(posedge lane_clk[1]);
    #(1.0);
    lanes_hold = 1;

    // FLAGS with the lanes parked
    repeat (20) @(posedge core_clk);
    apb.settle();
    edge_count_on = 0;
    expected = 32'h0;
    for (int l = 0; l < 4; l++)
      if (lane_edges_late[l] != 0)
        fail($sformatf("%s: lane %0d ran %0d edges past the third core edge", what, l,
                       lane_edges_late[l]));
    for (int l = 0; l < 2; l++)
      if (lane_edges_early[l] > 12 && (lane_edges_early[l] - 12) % 2 == 1)
        expected |= 32'(1) << l;
    if (lane_edges_early[1] != 12 + drops)
      fail($sformatf("%s: lane A1 ran %0d edges, planned %0d", what, lane_edges_early[1],
                     12 + drops));
    if (third_core_edge - release_time < 12.0 * lane_period[1])
      fail($sformatf("%s: third core edge %0.2f ns after the release", what,
                     third_core_edge - release_time));
    $display("%s: lane edges %0d %0d %0d %0d before the third core edge, %0.2f ns after the release, FLAGS expected %08h",
             what, lane_edges_early[0], lane_edges_early[1], lane_edges_early[2],
             lane_edges_early[3], third_core_edge - release_time, expected);
    apb.expect_read(REG_FLAGS, expected, 32'h0000000F, {what, ", overflow flags"});

    // Core side in reset again before the lanes run on
    core_rst_n = 0;
    #(5.0);
    lanes_hold = 0;
    #(20.0 * lane_period[1]);
  endtask

  task automatic run_core_clock_late();
    logic [31:0] value;
    bit          error;
    bit          up = 0;

    check[0].enabled = 0;
    check[1].enabled = 0;
    start_sources(1, 0);
    for (int i = 0; i < 40 && !up; i++) begin
      #(1000.0);
      apb.read(REG_STATUS, value, error);
      up = !error && (value & (locked(0) | locked(1))) == (locked(0) | locked(1));
    end
    if (!up) fail("core_clock_late: lanes A0 and A1 never locked");
    apb.expect_status(locked(2) | locked(3), 32'h0, "core_clock_late, path B's lanes idle");
    apb.expect_read(REG_FLAGS, 32'h0, 32'h0000000F, "core_clock_late, FLAGS before");

    drops_across_core_release(1, "core_clock_late, one drop");
    drops_across_core_release(2, "core_clock_late, two drops");

    // Released with both clocks running: no drop
    #(300.0);
    core_rst_n = 1;
    #(2000.0);
    apb.settle();
    apb.expect_read(REG_FLAGS, 32'h0, 32'h0000000F, "core_clock_late, running release");
    apb.expect_status(locked(0) | locked(1), locked(0) | locked(1),
                      "core_clock_late, path A's lanes still locked");
  endtask

  // ==========================================================================
  // apb_regs
  // ==========================================================================
  task automatic run_apb_regs();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] patterns [$];
    logic [31:0] moved [4];
    logic [1:0]  owners [64];
    logic [31:0] value;
    bit          error;
    logic [31:0] values [$];
    bit          errors [$];
    real         ends [$];

    unmapped  = '{12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h044, 12'h0FC, 12'h110,
                  12'h200, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_STATUS, REG_FLAGS, REG_CRC_FAIL_A, REG_CRC_FAIL_B, REG_LINE_ERROR,
                  REG_UNDERFLOW, REG_RS_CORRECTED, REG_PACKET_DROPPED, REG_FREQ_WORD};
    patterns  = '{32'hA5A5A5A4, 32'h5A5A5A58, 32'hFFFFFFFC, 32'h00000000};

    // Each stream owns thirteen slots, one above the limit: stream 0 slots
    // 1 to 7 and 57 to 62, stream 1 slots 8 to 19 and 63. The thirteenth of
    // each shares a word with the next MTP header and must be ignored.
    foreach (owners[s]) owners[s] = 2'd0;
    for (int s = 1; s <= 7; s++) owners[s] = 2'd1;
    for (int s = 57; s <= 62; s++) owners[s] = 2'd1;
    for (int s = 8; s <= 19; s++) owners[s] = 2'd2;
    owners[63] = 2'd2;
    foreach (moved[t])
      for (int s = 0; s < 16; s++) moved[t][2 * s +: 2] = owners[16 * t + s];

    // Reset values
    apb.settle();
    apb.expect_read(REG_ID, ID_VALUE, '1, "ID");
    apb.expect_read(REG_CONTROL, CONTROL_DEFAULT, '1, "CONTROL reset value");
    apb.expect_read(REG_COMMIT, 32'h0, '1, "COMMIT reset value");
    apb.expect_read(REG_STATUS, 32'h0, '1, "STATUS reset value");
    apb.expect_read(REG_FLAGS, 32'h0, '1, "FLAGS reset value");
    for (int r = 0; r < 6; r++)
      apb.expect_read(12'h020 + 12'(4 * r), 32'h0, '1, "counter reset value");
    apb.expect_read(REG_FREQ_WORD, 32'h25555555, '1, "FREQ_WORD reset value");
    for (int t = 0; t < 4; t++)
      apb.expect_read(REG_SLOT_TABLE[t], SLOT_DEFAULT[t], '1, "SLOT_TABLE reset value");

    // Errors, and failed writes that change nothing
    foreach (unmapped[i]) begin
      apb.expect_read_error(unmapped[i], "unmapped read");
      apb.expect_write(unmapped[i], 32'hFFFFFFFF, 1, "unmapped write");
    end
    foreach (read_only[i]) apb.expect_write(read_only[i], 32'h12345678, 1, "read-only write");
    apb.expect_read(REG_ID, ID_VALUE, '1, "ID after a failed write");
    apb.expect_read(REG_FREQ_WORD, 32'h25555555, '1, "FREQ_WORD after a failed write");

    // Read-write registers
    apb.expect_write(REG_CONTROL, 32'hFFFFFFFF, 0, "CONTROL");
    apb.expect_read(REG_CONTROL, 32'h7, '1, "CONTROL unlisted bits");
    apb.expect_write(REG_CONTROL, 32'h0, 0, "CONTROL");
    apb.expect_read(REG_CONTROL, 32'h0, '1, "CONTROL");
    foreach (patterns[i])
      for (int t = 0; t < 4; t++) begin
        apb.expect_write(REG_SLOT_TABLE[t], patterns[i] ^ (32'(t) << 8), 0, "SLOT_TABLE");
        apb.expect_read(REG_SLOT_TABLE[t], patterns[i] ^ (32'(t) << 8), '1, "SLOT_TABLE");
      end
    for (int t = 0; t < 4; t++) apb.expect_write(REG_SLOT_TABLE[t], SLOT_DEFAULT[t], 0, "SLOT_TABLE");
    apb.expect_write(REG_CONTROL, CONTROL_DEFAULT, 0, "CONTROL");

    // Commit and BUSY, then a second commit and a CONTROL write while BUSY,
    // each back to back
    apb.run_transfers('{1, 0}, '{REG_COMMIT, REG_COMMIT}, '{32'h1, 32'h0}, values, errors, ends);
    if (errors[0]) fail("COMMIT gave PSLVERR");
    if (errors[1] || values[1][0] !== 1'b1) fail($sformatf("BUSY not set after COMMIT (%08h)", values[1]));
    apb.wait_not_busy("apb_regs first commit");
    apb.run_transfers('{1, 1, 1}, '{REG_COMMIT, REG_COMMIT, REG_CONTROL}, '{32'h1, 32'h1, 32'h6},
                      values, errors, ends);
    if (errors[0]) fail("COMMIT gave PSLVERR");
    if (!errors[1]) fail("COMMIT right after a COMMIT, while BUSY, did not give PSLVERR");
    if (errors[2]) fail("CONTROL write during a commit gave PSLVERR");
    apb.wait_not_busy("apb_regs commit");
    apb.expect_read(REG_CONTROL, 32'h6, '1, "CONTROL written during a commit");

    // Traffic and a counted error, then clear and move both streams. The
    // sources send their ACT headers a line after the commit, and the
    // committed table must wait for them.
    plan_pixel_error(0, 0, 1, 1);
    start_sources();
    begin_freq_check();
    wait_shown(2);
    apb.expect_status('1, STATUS_ALL_UP, "apb_regs");
    apb.expect_counter(REG_CRC_FAIL_A, 1, 1, 0, 0, "CRC_FAIL_A before CLEAR_COUNTERS");
    for (int t = 0; t < 4; t++) apb.expect_write(REG_SLOT_TABLE[t], moved[t], 0, "SLOT_TABLE move");
    apb.commit(CONTROL_DEFAULT, 1, "apb_regs commit with CLEAR_COUNTERS");
    apb.settle();
    apb.expect_counter(REG_CRC_FAIL_A, 0, 0, 0, 0, "CRC_FAIL_A after CLEAR_COUNTERS");
    wait_tick(core_tick + H_TOTAL);
    source[0].switch_table(owners);
    source[1].switch_table(owners);
    wait_end_of_display();
    if (source[0].act_sequences != 1 || source[1].act_sequences != 1)
      fail("apb_regs: the sources did not switch their tables");
    apb.settle();
    apb.expect_read(REG_STATUS, STATUS_ALL_UP, '1, "STATUS after the switch");
    apb.expect_read(REG_FLAGS, 32'h0, '1, "FLAGS after the switch");
    apb.read(REG_FREQ_WORD, value, error);
    if (error || longint'(value) < freq_bases[0] - freq_tolerance ||
        longint'(value) > freq_bases[0] + freq_tolerance)
      fail($sformatf("FREQ_WORD register %0d, expected near %0d", value, freq_bases[0]));
    expect_line_counters();

    // Every copy on both paths passed after the clear
    apb.expect_counter(REG_CRC_FAIL_A, 0, 0, 0, 0, "CRC_FAIL_A after the switch");
    apb.expect_counter(REG_CRC_FAIL_B, 0, 0, 0, 0, "CRC_FAIL_B after the switch");
    apb.expect_counter(REG_PACKET_DROPPED, 0, 0, 0, 0, "PACKET_DROPPED after the switch");
    run_on_scan_clock();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================
  // With scan_mode set and scan_en clear, every domain runs from scan_clk at
  // its 50 ns period, and the bench clocks follow it. The lanes must keep
  // their lock and both paths their alignment and framing, a lane reset must
  // not reach the logic, and the lines shown meanwhile are checked as usual.
  task automatic run_on_scan_clock();
    // The bench clocks fall with the switch, as the design's own do
    @(posedge core_clk);
    #(core_period * 0.25);
    scan_mode   = 1;
    scan_clocks = 1;
    core_clk    = 0;
    pclk        = 0;
    lane_clk    = '{0, 0, 0, 0};
    @(posedge scan_clk);
    repeat (300) @(posedge scan_clk);
    apb.expect_status(STATUS_LINK_UP, STATUS_LINK_UP, "test mode, lanes locked, paths aligned and framed");

    #(3.7);
    lane_rst_n[1] = 0;
    repeat (20) @(posedge scan_clk);
    lane_rst_n[1] = 1;
    repeat (300) @(posedge scan_clk);
    apb.expect_status(STATUS_LINK_UP, STATUS_LINK_UP, "test mode, lane A1 reset held off");
    apb.expect_read(REG_FLAGS, 32'h0, 32'h3F, "test mode FLAGS, no overflow");

    // At least one whole line is shown on the scan clock
    wait_tick(core_tick + 2 * H_TOTAL);
  endtask

  // ==========================================================================
  // bank_meet
  // ==========================================================================
  // Both paths run from the same lane clock phases, and path B sends each
  // line five cycles after path A and one symbol later in the MTP. Their
  // words then reach the same bank in the same cycle many times per line,
  // and path B's word waits a cycle each time. Each line fails on one path,
  // which alternates, so every word of both write queues must reach its
  // bank.
  task automatic run_bank_meet();
    for (int line = 0; line < shown_lines; line++) begin
      plan_fail(line % 2, 0, line);
      plan_fail(1 - line % 2, 1, line);
    end
    start_sources();
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP, "bank_meet, both paths admitted, path A the reference");
    wait_end_of_display();
    for (int s = 0; s < 2; s++)
      if (check[s].lines_from[0] != 0 || check[s].lines_from[1] != 0)
        fail($sformatf("bank_meet: stream %0d showed a failing copy", s));
  endtask

  // ==========================================================================
  // drop_reuse
  // ==========================================================================
  // Path A, primary and reference, stops in the middle of line 3's pixel
  // data. Its part of line 3 is dropped with the path and line 3 comes from
  // path B, which then carries every line alone. Eighteen more lines must
  // pass with no segment overflow, so every segment of the dropped copies
  // has been freed and reused.
  task automatic run_drop_reuse();
    plan_fail(1, 0, 1);
    plan_fail(1, 1, 2);
    start_sources();
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP, "drop_reuse, both paths");
    wait_line(FIRST_SHOWN + 3, 600);
    source[0].stop_path(1);
    set_admitted(0, 2);
    wait_line(FIRST_SHOWN + 5);
    set_admitted(0, 0);
    apb.expect_status(STATUS_ADMITTED | STATUS_REFERENCE | 32'h300,
                      admitted_bits(0, 1) | reference_bits(1) | 32'h200,
                      "drop_reuse, path A dropped and path B the reference");
    wait_end_of_display();
  endtask

  // ==========================================================================
  // overflow
  // ==========================================================================
  // Path A stays the reference while path B's lines move ahead of it, 600
  // cycles and then 800. Each line's segments are then held from B's word
  // 0 until A's result selects the line, and the reader of the line before
  // frees one segment every 256 cycles from its deadline. At 600 cycles the
  // count reaches 14 with no overflow. At 800 B's third request of a line
  // comes while 14 are held, so B loses that copy and A's is shown. Once B
  // is back at 400 cycles ahead, A fails and B's copies must carry the
  // lines again. Lines 3 to 6 fail on B in stream 0 and have no result from
  // B in stream 1, and A's stream 0 results come after its next line start.
  task automatic run_overflow();
    for (int line = 3; line <= 6; line++) begin
      plan_fail(1, 0, line);
      plan_missing(1, 1, line);
    end
    for (int line = 13; line < shown_lines; line++) begin
      plan_fail(0, 0, line);
      plan_fail(0, 1, line);
    end
    start_sources();
    wait_line(FIRST_SHOWN + 1);
    source[1].line_offset -= 800;
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP, "overflow, path B ahead of the reference");
    wait_shown(7, -H_TOTAL / 2);
    apb.expect_read(REG_FLAGS, 32'h0, '1, "overflow FLAGS, 14 segments with B 600 cycles ahead");
    source[1].line_offset -= 200;
    wait_line(FIRST_SHOWN + 11);
    source[1].line_offset += 400;
    flags_expected = FLAGS_OVERFLOW;
    wait_end_of_display();
    apb.expect_status('1, STATUS_ALL_UP, "overflow, both paths still admitted");
  endtask

  // ==========================================================================
  // reference_behind
  // ==========================================================================
  // Path B starts first and is the reference, then path A's lines move 600
  // cycles ahead of it. B's results come late, after its next line start in
  // stream 0 and not at all in stream 1, so A's complete copies wait while B
  // opens the next line. Lines that fail on B must come from A, and the
  // segments must still suffice.
  task automatic run_reference_behind();
    set_checkers(0, 1);
    for (int line = 4; line <= 9; line++) begin
      plan_fail(1, 0, line);
      plan_missing(1, 1, line);
    end
    start_sources();
    wait_line(FIRST_SHOWN + 1);
    source[0].line_offset -= 800;
    wait_shown(1);
    apb.expect_status('1, STATUS_ALL_UP | STATUS_REFERENCE, "reference_behind, path B the reference");
    wait_end_of_display();
    apb.expect_status('1, STATUS_ALL_UP | STATUS_REFERENCE, "reference_behind, after the move");
  endtask

  // ==========================================================================
  // selection
  // ==========================================================================
  // Path B is primary. The results of each line are combined as listed, and
  // one line of stream 0 has two incomplete copies.
  task automatic run_selection();
    apb.settle();
    apb.commit(32'h7, 0, "selection, PRIMARY = B");
    set_checkers(1, 0);

    // Stream 0
    plan_fail(1, 0, 1);                               // primary fails, A passes
    plan_missing(1, 0, 2);                            // primary missing, A passes
    plan_fail(0, 0, 3);  plan_missing(1, 0, 3);       // rule 4, B complete
    plan_missing(0, 0, 4); plan_missing(1, 0, 4);     // rule 4, both missing
    plan_cut(1, 0, 5, 300); plan_fail(0, 0, 5);       // rule 5, A's failing copy
    plan_cut(0, 0, 7, 200); plan_cut(1, 0, 7, 900);   // no complete copy

    // Stream 1
    plan_fail(0, 1, 1);                               // other fails, B passes
    plan_fail(0, 1, 2); plan_fail(1, 1, 2, 2);        // both fail, B shown
    plan_missing(0, 1, 3); plan_fail(1, 1, 3);        // B fails, A missing
    plan_missing(1, 1, 4); plan_cut(0, 1, 4, 500);    // B missing and alone complete
    plan_missing(1, 1, 5); plan_fail(0, 1, 5);        // rule 4, B missing
    plan_cut(1, 1, 6, 1000); plan_missing(0, 1, 6);   // rule 5, A missing

    flags_expected = stream_bits(6, 1, 0);
    start_sources();
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP, "selection, both paths");
    wait_end_of_display();
    apb.expect_status('1, STATUS_ALL_UP, "selection, both paths still admitted");
    if (check[0].lines_black != 1 || check[1].lines_black != 0)
      fail($sformatf("selection: %0d and %0d black lines, expected 1 and 0",
                     check[0].lines_black, check[1].lines_black));
  endtask

  // ==========================================================================
  // lost_vbid
  // ==========================================================================
  // A line whose VB-ID pair is lost counts in the line number but is not
  // written. Both paths lose it on stream 0 line 3, so that line has no copy
  // and is black, and path A alone loses stream 1 line 6. Each path still
  // sends a BS on every line, so none may drop.
  task automatic run_lost_vbid();
    plan_unwritten(0, 0, 3);
    plan_unwritten(1, 0, 3);
    plan_unwritten(0, 1, 6);
    flags_expected = stream_bits(6, 1, 0);
    start_sources();
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP, "lost_vbid, both paths");
    wait_end_of_display();
    apb.expect_status('1, STATUS_ALL_UP, "lost_vbid, both paths still admitted");
    if (check[0].lines_black != 1 || check[1].lines_black != 0)
      fail($sformatf("lost_vbid: %0d and %0d black lines, expected 1 and 0",
                     check[0].lines_black, check[1].lines_black));
  endtask

  // ==========================================================================
  // line0_order_a and line0_order_b
  // ==========================================================================
  // Path B's MTPs start three symbols early, which cancels the three extra
  // slots that its BS waits, so both paths' lines reach the line buffer in
  // the same cycle and both are admitted together at line 799.
  // One path then starts line 0 40 cycles late. Path A, chosen when both
  // were admitted in the same cycle, must stay the reference of both
  // streams whichever line 0 comes first, and every line is checked.
  task automatic run_line0_order(input int late_path);
    start_sources();
    wait_line(V_TOTAL - 2, H_TOTAL / 2);
    source[late_path].line_offset += 40;
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP | reference_bits(0),
                      $sformatf("%s, path A the reference with path %s late at line 0",
                                test_name, late_path ? "B" : "A"));
    wait_end_of_display();
  endtask

  // ==========================================================================
  // restart
  // ==========================================================================
  // Both sources stop after line 3 and both paths drop, so the output goes on
  // with black lines. The sources start again twelve lines before line 0 of
  // a new frame, which lies half a line off the old line grid. At the new
  // vertical blank both paths are admitted and the output frame phase is
  // taken from path A's new line 0, so the reader gives up a black line in
  // the middle of its words and DE runs on into line 0. The port checkers
  // cannot split that DE, so line 0 is checked here from a capture of the
  // port, and the checkers take over at line 1. Four cycles past half a
  // line, the reader's bank pointer of either stream is off bank 0 when the
  // line is given up.
  task automatic check_new_line0(input int stream, input int frame, input longint from_tick);
    logic [17:0] rgb [$];
    logic        de  [$];
    logic        hs_before = 1;
    logic        hs_now;
    int          rise;
    int          errors = 0;
    int          first  = -1;

    wait_tick(from_tick);
    forever begin
      @(posedge core_clk);
      rgb.push_back(stream == 0 ? pix0_rgb : pix1_rgb);
      de.push_back(stream == 0 ? pix0_de : pix1_de);
      hs_now = stream == 0 ? pix0_hs : pix1_hs;
      if (hs_now === 1'b1 && hs_before !== 1'b1) break;
      hs_before = hs_now;
      if (rgb.size() > 3 * H_TOTAL) begin
        fail($sformatf("%s: stream %0d has no HS after the new frame start", test_name, stream));
        return;
      end
    end

    // HS of line 1, so pixel p of line 0 lies H_TOTAL - H_START - p earlier
    rise = rgb.size() - 1;
    if (rise < H_TOTAL) begin
      fail($sformatf("%s: stream %0d HS came %0d cycles into the capture", test_name, stream,
                     rise));
      return;
    end
    for (int p = 0; p < H_WIDTH; p++) begin
      int index = rise - H_TOTAL + H_START + p;
      if (de[index] !== 1'b1 || rgb[index] !== link_code::pixel_value(stream, frame, 0, p)) begin
        if (first < 0) first = p;
        errors++;
      end
    end
    if (de[rise - H_TOTAL + H_START + H_WIDTH] !== 1'b0)
      fail($sformatf("%s: stream %0d DE still high after line 0", test_name, stream));
    if (errors != 0)
      fail($sformatf("%s: stream %0d line 0 of the new frame has %0d wrong pixels, first at %0d",
                     test_name, stream, errors, first));

    check[stream].lines_checked++;
    check[stream].pixels_expected += H_WIDTH;
    check[stream].pixels_correct  += H_WIDTH - errors;

    // The checker goes on from line 1, after its HS
    wait_tick(core_tick + 150);
    check[stream].vs_seen        = 1;
    check[stream].vs_hs_index    = check[stream].hs_index - V_START - 1;
    check[stream].hs_rise_cycle  = -1;
    check[stream].start_de_cycle = -1;
    check[stream].current_line   = -1;
    check[stream].last_line      = 0;
    check[stream].de_last        = 0;
    check[stream].hs_last        = 0;
    check[stream].vs_last        = 0;
    check[stream].enabled        = 1;
  endtask

  task automatic run_restart();
    longint new_zero;

    start_sources();
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP, "restart, both paths");
    wait_line(FIRST_SHOWN + 3, 600);
    for (int p = 0; p < 2; p++) begin
      source[p].stop_path(1);
      source[p].running = 0;
      set_admitted(p, 2);
    end
    wait_line(FIRST_SHOWN + 6);
    apb.expect_status(32'h3F00, 32'h0, "restart, both paths down");

    // Line L of the new frame starts where line L - 800 + RESTART_LINE of
    // the old grid would have, RESTART_SHIFT cycles later
    new_zero = line_tick(FIRST_SHOWN + RESTART_LINE) + RESTART_SHIFT;
    for (int p = 0; p < 2; p++) begin
      source[p].grid_tick = new_zero;
      source[p].grid_line = 2 * V_TOTAL;
    end
    wait_tick(new_zero - 12 * H_TOTAL - 200);
    for (int p = 0; p < 2; p++) begin
      source[p].stop_path(0);
      source[p].start(core_tick);
    end

    // Old black lines until the new frame start
    wait_tick(new_zero + READ_DEADLINE - 400);
    for (int s = 0; s < 2; s++) check[s].enabled = 0;
    set_admitted(0, 1);
    set_admitted(1, 1);
    flags_expected = stream_bits(6, 1, 1);
    fork
      check_new_line0(0, 2, core_tick);
      check_new_line0(1, 2, core_tick);
    join
    apb.expect_status('1, STATUS_ALL_UP, "restart, both paths admitted again");
    wait_end_of_display();
    for (int s = 0; s < 2; s++)
      if (check[s].last_line != 4)
        fail($sformatf("restart: stream %0d ended at line %0d of the new frame, expected 4",
                       s, check[s].last_line));
  endtask

  // ==========================================================================
  // late_join
  // ==========================================================================
  // Path B is primary, and its MSAs differ from path A's in MISC1 only, which
  // the output timing does not use. Path A is admitted alone and shows lines
  // 0 to 2. Path B runs four lines behind A and is admitted at its own
  // vertical blank, a quarter of a line into A's line 3, while line 2 waits
  // for its deadline with A's copy selected. That copy must be shown. Line
  // 3 started before the admission but is selected after it, when only B's
  // copy counts, and B has none, so it is black. Path A then stops and
  // drops, B becomes the reference, and the output takes its frame phase
  // from B's line 0, which cuts the black line 4 short. Line 0 is checked
  // from a capture of the port, and the checkers take over from line 1.
  task automatic rejoin_at_line0(input int stream);
    logic hs_before = 1;
    logic hs_now;

    // Old line 4 begins with the last HS ahead of the new frame start
    while (check[stream].last_line != 3) @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      hs_now = stream == 0 ? pix0_hs : pix1_hs;
      if (hs_now === 1'b1 && hs_before !== 1'b1) break;
      hs_before = hs_now;
    end
    check[stream].enabled = 0;

    // The cut line had no copy and counts as an underflow
    check[stream].underflow_min++;
    check[stream].underflow_max++;
    check_new_line0(stream, 1, core_tick);
  endtask

  // Each stream admits path B on its own line start, so each is checked
  // against its own bits
  bit late_join_admitted [2] = '{0, 0};
  int late_join_reads         = 0;
  int late_join_reads_after   = 0;

  task automatic watch_reference(input longint until_tick);
    logic [31:0] status;
    bit          error;
    while (core_tick < until_tick) begin
      apb.read(REG_STATUS, status, error);
      late_join_reads++;
      if ((status & admitted(0, 1)) != 0 && (status & admitted(1, 1)) != 0) late_join_reads_after++;
      if (error) fail("late_join: STATUS read gave PSLVERR");
      else
        for (int s = 0; s < 2; s++) begin
          if ((status & admitted(s, 1)) != 0) begin
            late_join_admitted[s] = 1;
            if ((status & (32'(1) << (14 + s))) == 0)
              fail($sformatf("late_join: STATUS %08h, stream %0d has path B admitted but not the reference",
                             status, s));
          end else begin
            if (late_join_admitted[s])
              fail($sformatf("late_join: STATUS %08h, stream %0d no longer has path B admitted", status, s));
            if ((status & (32'(1) << (14 + s))) != 0)
              fail($sformatf("late_join: STATUS %08h, stream %0d has path B the reference before its admission",
                             status, s));
          end
        end
    end
  endtask

  task automatic run_late_join();
    late_join_admitted = '{0, 0};
    apb.settle();
    apb.commit(32'h7, 0, "late_join, PRIMARY = B");
    set_checkers(1, 0);
    set_admitted(1, 0);
    flags_expected = stream_bits(6, 1, 1);
    start_sources();
    wait_shown(0);
    apb.expect_status(32'h33C00, admitted_bits(1, 0), "late_join, path A admitted alone");

    // Path B admitted with differing timing fields. Path A is outside its
    // vertical blank then, so B must become the reference of both streams
    // in the same snapshot that first shows it admitted, and stay the
    // reference until A stops.
    wait_line(FIRST_SHOWN + LATE_JOIN_LINES - 1, LATE_JOIN_SHIFT - 200);
    watch_reference(line_tick(FIRST_SHOWN + LATE_JOIN_LINES - 1) + LATE_JOIN_SHIFT + 250);
    apb.expect_status(32'h33F00, 32'h33F00, "late_join, path B admitted with its MSAs differing");
    watch_reference(line_tick(FIRST_SHOWN + LATE_JOIN_LINES - 1) + LATE_JOIN_STOP - 100);
    if (!late_join_admitted[0] || !late_join_admitted[1])
      fail("late_join: no STATUS read showed path B admitted in both streams before path A stopped");
    $display("late_join: %0d STATUS reads around path B's admission, %0d of them with B admitted in both streams",
             late_join_reads, late_join_reads_after);

    // Line 2 is under way on both ports when path A stops
    wait_line(FIRST_SHOWN + LATE_JOIN_LINES - 1, LATE_JOIN_STOP);
    source[0].stop_path(1);
    for (int s = 0; s < 2; s++) check[s].msa_differ = 1;
    set_admitted(0, 2);
    set_admitted(1, 1);

    fork
      rejoin_at_line0(0);
      rejoin_at_line0(1);
    join
    set_checkers(1, 1);
    set_admitted(0, 0);
    for (int s = 0; s < 2; s++) check[s].msa_differ = 0;
    apb.expect_status(STATUS_ADMITTED | STATUS_REFERENCE | 32'h30300,
                      admitted_bits(0, 1) | reference_bits(1) | 32'h200,
                      "late_join, path A dropped and path B the reference");
    wait_end_of_display();
    for (int s = 0; s < 2; s++)
      if (check[s].last_line != 5)
        fail($sformatf("late_join: stream %0d ended at line %0d of path B's frame, expected 5",
                       s, check[s].last_line));
  endtask

  // ==========================================================================
  // path_skew
  // ==========================================================================
  // Path B falls behind reference path A from 200 cycles to 900, past the
  // 656 cycles that the segments are sized for. B's copies are complete
  // before their deadline, but its CRC results come after it and count as
  // missing. A line that fails on A is then shown from A as an error, and
  // B's copy is shown, as an error, only where A has no complete copy. B's
  // late results still count in CRC_FAIL_B. No segment may overflow, no
  // line may be torn, and both paths stay admitted with A the reference.
  localparam int PATH_SKEW = 900;

  task automatic mark_late_results();
    for (int line = 3; line < shown_lines; line++) begin
      wait_line(FIRST_SHOWN + line, PATH_SKEW + 100);
      for (int s = 0; s < 2; s++)
        if (sent_lines[1][s][line].valid && sent_lines[1][s][line].state inside {COPY_PASS, COPY_FAIL})
          sent_lines[1][s][line].state = COPY_MISSING;
    end
  endtask

  task automatic run_path_skew();
    plan_fail(0, 0, 5);
    plan_fail(1, 0, 6);
    plan_fail(0, 0, 7);
    plan_cut(0, 1, 6, 400);
    plan_fail(0, 1, 8);
    plan_fail(1, 1, 8, 2);
    start_sources();

    // B's line 2 starts 400 cycles later and line 3 another 300
    wait_line(FIRST_SHOWN + 1, 100);
    source[1].line_offset += 400;
    wait_line(FIRST_SHOWN + 2, 100);
    source[1].line_offset += PATH_SKEW - 600;
    fork
      mark_late_results();
    join_none
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP, "path_skew, both paths admitted, path A the reference");
    wait_shown(6);
    apb.expect_status('1, STATUS_ALL_UP, "path_skew, both paths admitted 900 cycles apart");
    wait_end_of_display();
    apb.expect_status('1, STATUS_ALL_UP, "path_skew, both paths still admitted");
    if (check[0].lines_from[0] != 2 || check[1].lines_from[0] != 1)
      fail($sformatf("path_skew: %0d and %0d failing copies of path A shown, expected 2 and 1",
                     check[0].lines_from[0], check[1].lines_from[0]));
  endtask

  // ==========================================================================
  // skew_past_deadline
  // ==========================================================================
  // Path B falls 2,200 cycles behind reference path A, so each of its line
  // starts comes after that line's deadline and must be discarded. Every
  // line must still be shown from A, with no flag raised.
  task automatic run_skew_past_deadline();
    start_sources();
    wait_line(FIRST_SHOWN + 1, 100);
    source[1].line_offset += 1000;
    wait_line(FIRST_SHOWN + 2, 100);
    source[1].line_offset += 1000;
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP, "skew_past_deadline, both paths admitted, path A the reference");
    wait_end_of_display();
    apb.expect_status('1, STATUS_ALL_UP, "skew_past_deadline, both paths still admitted");
  endtask

  // ==========================================================================
  // skew_far_behind
  // ==========================================================================
  // Path A falls 3,600 cycles behind reference path B, so each of its line
  // starts comes after the reader has started the next line as well. Those
  // starts must be discarded too, and every line shown from B.
  task automatic run_skew_far_behind();
    set_checkers(0, 1);
    start_sources();

    // Steps two lines apart, so that no gap between A's line starts reaches
    // the drop timeout
    for (int step = 0; step < 4; step++) begin
      wait_line(FIRST_SHOWN + 1 + 2 * step, 100);
      source[0].line_offset += (step < 3) ? 1000 : 400;
    end
    wait_shown(0);
    apb.expect_status('1, STATUS_ALL_UP | STATUS_REFERENCE, "skew_far_behind, both paths admitted, path B the reference");
    wait_end_of_display();
    apb.expect_status('1, STATUS_ALL_UP | STATUS_REFERENCE, "skew_far_behind, both paths still admitted");
  endtask

  // ==========================================================================
  // Counters and the end of a run
  // ==========================================================================
  task automatic expect_line_counters();
    apb.expect_counter(REG_LINE_ERROR, check[0].line_errors_min, check[0].line_errors_max,
                       check[1].line_errors_min, check[1].line_errors_max, "LINE_ERROR");
    apb.expect_counter(REG_UNDERFLOW, check[0].underflow_min, check[0].underflow_max,
                       check[1].underflow_min, check[1].underflow_max, "UNDERFLOW");
  endtask

  task automatic expect_packet_counters();
    apb.expect_counter(REG_RS_CORRECTED, source[0].corrected_sent, source[0].corrected_sent,
                       source[1].corrected_sent, source[1].corrected_sent, "RS_CORRECTED");
    apb.expect_counter(REG_PACKET_DROPPED, source[0].dropped_sent, source[0].dropped_sent,
                       source[1].dropped_sent, source[1].dropped_sent, "PACKET_DROPPED");
  endtask

  function automatic real stream_summary(input int stream);
    port_checker c = check[stream];
    real         ratio;
    ratio = c.pixels_expected > 0 ? real'(c.pixels_correct) / real'(c.pixels_expected) : 0.0;
    $display("stream %0d: %0d lines checked, %0d failed, %0d black, %0d of %0d pixels correct, shown %0d to %0d cycles after the reference path",
             stream, c.lines_checked, c.lines_failed, c.lines_black, c.pixels_correct,
             c.pixels_expected, c.latency_min, c.latency_max);
    if (c.lines_checked < shown_lines - 2)
      fail($sformatf("stream %0d: only %0d lines shown, expected %0d", stream, c.lines_checked,
                     shown_lines));
    return ratio;
  endfunction

  task automatic expect_registers();
    apb.settle();
    apb.expect_read(REG_FLAGS, flags_expected, '1, {test_name, " FLAGS"});
    apb.expect_counter(REG_LINE_ERROR, check[0].line_errors_min, check[0].line_errors_max,
                       check[1].line_errors_min, check[1].line_errors_max, "LINE_ERROR");
    apb.expect_counter(REG_UNDERFLOW, check[0].underflow_min, check[0].underflow_max,
                       check[1].underflow_min, check[1].underflow_max, "UNDERFLOW");
    apb.expect_counter(REG_CRC_FAIL_A, crc_fail_min[0][0], crc_fail_max[0][0],
                       crc_fail_min[0][1], crc_fail_max[0][1], "CRC_FAIL_A");
    apb.expect_counter(REG_CRC_FAIL_B, crc_fail_min[1][0], crc_fail_max[1][0],
                       crc_fail_min[1][1], crc_fail_max[1][1], "CRC_FAIL_B");
  endtask

  // Line buffer scenarios check the registers against their plans, and the
  // others check the frequency word and the BS phases.
  int scenario_failures = 0;

  task automatic finish_scenario();
    real ratio [2];
    real figure;

    if (registers_planned) begin
      expect_registers();
      for (int s = 0; s < 2; s++) begin
        port_checker c = check[s];
        $display("stream %0d: %0d lines checked, %0d failed, %0d black, %0d and %0d failing copies of A and B shown, %0d of %0d pixels correct",
                 s, c.lines_checked, c.lines_failed, c.lines_black, c.lines_from[0], c.lines_from[1],
                 c.pixels_correct, c.pixels_expected);
        if (c.lines_checked < shown_lines)
          fail($sformatf("stream %0d: %0d lines shown, expected %0d", s, c.lines_checked, shown_lines));
      end
    end else if (display_planned) begin

      // Every lane that ran carried a BS at each of the eight symbol phases
      for (int p = 0; p < 2; p++)
        if (source[p].running)
          foreach (source[p].bs_phase_seen[l, k])
            if (source[p].bs_phase_seen[l][k] == 0)
              fail($sformatf("path %0d sent no BS at phase %0d of lane %0d", p, k, l));

      ratio[0] = stream_summary(0);
      ratio[1] = stream_summary(1);
      figure   = ratio[0] < ratio[1] ? ratio[0] : ratio[1];
      if (freq_checks > 0)
        $display("freq_word %0d to %0d over %0d checks (%0d off), expected %s within %0d",
                 freq_lowest, freq_highest, freq_checks, freq_misses, list_words(freq_bases),
                 freq_tolerance);
      else
        fail("freq_word never checked against the MSA");
      if (test_name == "workload") begin
        $display("FIGURE pixels_per_cycle %0.4f", figure);
        $display("FIGURE cycles %0d", core_tick);
        if (figure < 1.0) fail($sformatf("pixels_per_cycle %0.4f is below 1.0", figure));
      end
    end
    $display("scenario %s: %0d failures", test_name, failures - scenario_failures);
    scenario_failures = failures;
  endtask

  task automatic report_and_finish();
    finish_scenario();
    if (failures == 0) $display("BENCH PASS");
    else               $error("BENCH FAIL %0d failures in run %s", failures, run_name);
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Every scenario of a run starts from a full reset of the design, with new
  // sources and checkers and the clocks restarted. The first scenario sets
  // the clocks of the run.
  function automatic void list_scenarios(input string run, ref string scenarios [$]);
    case (run)
      "workload":       scenarios = '{"workload"};
      "wander":         scenarios = '{"wander"};
      "lane_skew":      scenarios = '{"lane_skew"};
      "paths_in_step":  scenarios = '{"bank_meet", "line0_order_a", "line0_order_b"};
      "path_join":      scenarios = '{"path_join", "late_join"};
      "path_drop":      scenarios = '{"path_drop", "drop_reuse", "restart"};
      "copy_selection": scenarios = '{"crc_errors", "selection", "lost_vbid"};
      "packets":        scenarios = '{"rs_packets", "msa_mismatch"};
      "segment_limits": scenarios = '{"overflow", "reference_behind", "path_skew"};
      "resets":         scenarios = '{"reset_core", "reset_lane", "reset_apb", "core_clock_late"};
      "apb_regs":       scenarios = '{"apb_regs"};
      "past_deadline":  scenarios = '{"skew_past_deadline", "skew_far_behind"};
      default:          scenarios.delete();
    endcase
  endfunction

  task automatic run_scenario();
    case (test_name)
      "workload":         run_workload();
      "wander":           run_wander();
      "lane_skew":        run_lane_skew();
      "path_join":        run_path_join();
      "path_drop":        run_path_drop();
      "crc_errors":       run_crc_errors();
      "rs_packets":       run_rs_packets();
      "msa_mismatch":     run_msa_mismatch();
      "reset_core":       run_reset_core();
      "reset_lane":       run_reset_lane();
      "reset_apb":        run_reset_apb();
      "core_clock_late":  run_core_clock_late();
      "apb_regs":         run_apb_regs();
      "bank_meet":        run_bank_meet();
      "drop_reuse":       run_drop_reuse();
      "overflow":         run_overflow();
      "reference_behind": run_reference_behind();
      "selection":        run_selection();
      "lost_vbid":        run_lost_vbid();
      "line0_order_a":    run_line0_order(1);
      "line0_order_b":    run_line0_order(0);
      "restart":          run_restart();
      "late_join":        run_late_join();
      "path_skew":        run_path_skew();
      "skew_past_deadline": run_skew_past_deadline();
      "skew_far_behind":    run_skew_far_behind();
      default:            fail($sformatf("unknown scenario %s", test_name));
    endcase
  endtask

  function automatic void new_models();
    source[0] = new(0);
    source[1] = new(1);
    check[0]  = new(0);
    check[1]  = new(1);
    u_source_a.model = source[0];
    u_source_b.model = source[1];
    u_check_0.model  = check[0];
    u_check_1.model  = check[1];
  endfunction

  // All resets asserted with the sources stopped, then the clocks stopped,
  // a clean scoreboard and a new timeline
  task automatic reset_between_scenarios();
    source[0].running = 0;
    source[1].running = 0;
    check[0].enabled  = 0;
    check[1].enabled  = 0;
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 0;
    presetn    = 0;
    lane_rst_n = '{0, 0, 0, 0};
    #(2000.0);
    clocks_on = 0;
    #(100.0);

    new_models();
    foreach (sent_lines[p, s, l]) sent_lines[p][s][l].valid = 0;
    core_tick      = 0;
    freq_check_on  = 0;
    freq_tolerance = 1024 * 64;
    freq_checks    = 0;
    freq_lowest    = 64'h7FFFFFFF;
    freq_highest   = 0;
    freq_misses    = 0;
    range_misses   = 0;
    strobe_misses  = 0;
    flags_expected = 32'h0;
    crc_fail_min   = '{'{0, 0}, '{0, 0}};
    crc_fail_max   = '{'{0, 0}, '{0, 0}};
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    string scenarios [$];
    real   period_ns;
    real   core_set;
    real   lanes_set [4];
    real   phases_set [4];

    new_models();
    crc_fail_min = '{'{0, 0}, '{0, 0}};
    crc_fail_max = '{'{0, 0}, '{0, 0}};
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    list_scenarios(run_name, scenarios);
    if (scenarios.size() == 0) begin
      fail($sformatf("unknown run %s", run_name));
      $finish;
    end
    apb = new(apb_bus, pclk_period);
    fork
      begin
        wait (watchdog_at > 0.0);
        while ($realtime < watchdog_at) #(watchdog_at - $realtime);
        fail($sformatf("watchdog in scenario %s at %0.0f ns", test_name, watchdog_at));
        report_and_finish();
      end
    join_none

    foreach (scenarios[i]) begin
      test_name = scenarios[i];
      if (i > 0) reset_between_scenarios();
      core_set   = core_period;
      lanes_set  = lane_period;
      phases_set = lane_phase;
      configure_run();
      if (i > 0 && (core_period != core_set || lane_period != lanes_set || lane_phase != phases_set))
        fail($sformatf("scenario %s sets other clocks than run %s", test_name, run_name));
      $display("run %s, scenario %s: core %0.3f ns, lanes %0.5f and %0.5f ns, lines 0 to %0d of frame 1 checked",
               run_name, test_name, core_period, lane_period[0], lane_period[2], shown_lines - 1);
      clocks_on = 1;
      power_on_reset();
      check[0].enabled = 1;
      check[1].enabled = 1;
      watchdog_at = $realtime + watchdog_ns;
      run_scenario();
      if (i < scenarios.size() - 1) finish_scenario();
    end
    report_and_finish();
  end

endmodule
