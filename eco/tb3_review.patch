diff -ruN a/tb/tb_perak_dprx.sv b/tb/tb_perak_dprx.sv
--- a/tb/tb_perak_dprx.sv
+++ b/tb/tb_perak_dprx.sv
@@ -3924,6 +3924,10 @@
       "frame_wrap":     scenarios = '{"frame_wrap"};
       "wander_late_leader": scenarios = '{"wander_late_leader"};
       "trim_offset":    scenarios = '{"trim_offset"};
+      "vbid_lost_crc":  scenarios = '{"vbid_lost_crc"};
+      "late_leader_first_frame": scenarios = '{"late_leader_first_frame"};
+      "rejoin_far_behind":       scenarios = '{"rejoin_far_behind"};
+      "rejoin_line_skew":        scenarios = '{"rejoin_line_skew"};
       default:          scenarios.delete();
     endcase
   endfunction
@@ -3973,6 +3977,10 @@
       "shown_word":         run_shown_word();
       "wander_late_leader": run_wander_late_leader();
       "trim_offset":        run_trim_offset();
+      "vbid_lost_crc":      run_vbid_lost_crc();
+      "late_leader_first_frame": run_late_leader_first_frame();
+      "rejoin_far_behind":  run_rejoin_far_behind();
+      "rejoin_line_skew":   run_rejoin_line_skew();
       default:            fail($sformatf("unknown scenario %s", test_name));
     endcase
   endtask
@@ -3990,6 +3998,18 @@
   localparam int SKEW_SEGMENTS_B_AHEAD = 2533;
   localparam int SKEW_SEGMENTS_A_AHEAD = 1806;
 
+  // Largest path skew that the segments are sized for
+  localparam int SKEW_LIMIT = 656;
+
+  // The frame that rejoin_far_behind and rejoin_line_skew rejoin on starts
+  // REJOIN_LAG cycles after line 0 of the old line grid. The runs check the
+  // given number of its lines, and rejoin_line_skew clears the counters
+  // once line REJOIN_SKEW_CLEAR has been shown.
+  localparam int REJOIN_LAG        = 900;
+  localparam int REJOIN_FAR_LINES  = 6;
+  localparam int REJOIN_SKEW_LINES = 16;
+  localparam int REJOIN_SKEW_CLEAR = 8;
+
   // The new slot table of late_reference gives eleven slots to each stream.
   // Path A's source sends ACT again 600 MTPs after the switch, and its
   // lines come TABLE_LINE_STEP cycles earlier on each of TABLE_STEPS lines
@@ -4056,6 +4076,31 @@
         source[1].msa_lines = '{V_TOTAL - 3};
         shown_lines = 16;
       end
+      "vbid_lost_crc": begin
+        registers_planned = 1;
+        shown_lines = 10;
+      end
+      "late_leader_first_frame": begin
+        registers_planned = 1;
+        source[1].line_offset  = SKEW_LIMIT;
+        source[0].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
+        source[1].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
+        shown_lines = 12;
+      end
+      "rejoin_far_behind": begin
+        registers_planned = 1;
+        for (int p = 0; p < 2; p++) begin
+          source[p].msa_lines    = '{V_TOTAL - 6, V_TOTAL - 2};
+          source[p].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
+        end
+        shown_lines = V_HEIGHT + REJOIN_FAR_LINES;
+      end
+      "rejoin_line_skew": begin
+        registers_planned = 1;
+        for (int p = 0; p < 2; p++) source[p].msa_lines = '{V_TOTAL - 6, V_TOTAL - 2};
+        source[0].crc_position = '{1050, 1050};
+        shown_lines = V_HEIGHT + REJOIN_SKEW_LINES;
+      end
       default: ;
     endcase
   endfunction
@@ -4364,6 +4409,302 @@
     expect_clean_lines();
   endtask
 
+  // --------------------------------------------------------------------------
+  // vbid_lost_crc
+  // --------------------------------------------------------------------------
+  // Path B runs 200 cycles behind reference path A. Path A loses the VB-ID
+  // pair of stream 0 line 3 to a code error on lane A0, and path B loses
+  // that of stream 1 line 5 to VB-ID bytes that differ between its lanes.
+  // Neither path writes a copy of the line that it lost, so the CRC packet
+  // that it still sends for that line judges no copy and must count in
+  // neither CRC_FAIL_A nor CRC_FAIL_B. Stream 0 line 3 is shown from B's
+  // passing copy. Path A's copy of stream 1 line 5 fails, so that line must
+  // be shown from it and counted in LINE_ERROR, which also shows that B
+  // wrote no copy of it.
+  task automatic run_vbid_lost_crc();
+    source[0].vbid_code_plan[plan_key(0, 3)]    = 2'b01;
+    source[1].header_error_plan[plan_key(1, 5)] = 1;
+    plan_fail(0, 1, 5);
+    start_sources();
+    wait_shown(0);
+    apb.expect_status('1, STATUS_ALL_UP, "vbid_lost_crc, both paths admitted, path A the reference");
+    wait_end_of_display();
+    apb.expect_status('1, STATUS_ALL_UP, "vbid_lost_crc, both paths still admitted");
+    if (check[0].lines_from[0] != 0 || check[0].lines_from[1] != 0 || check[0].lines_black != 0 ||
+        check[1].lines_from[0] != 1 || check[1].lines_from[1] != 0 || check[1].lines_black != 0)
+      fail($sformatf("vbid_lost_crc: failing copies of A and B and black lines shown: stream 0 %0d, %0d and %0d, expected none; stream 1 %0d, %0d and %0d, expected 1, 0 and 0",
+                     check[0].lines_from[0], check[0].lines_from[1], check[0].lines_black,
+                     check[1].lines_from[0], check[1].lines_from[1], check[1].lines_black));
+    if (source[0].marks_sent[0] != 1 || source[0].marks_sent[1] != 0)
+      fail($sformatf("vbid_lost_crc: path A sent %0d and %0d bad groups on its lanes, expected 1 and 0",
+                     source[0].marks_sent[0], source[0].marks_sent[1]));
+    apb.expect_counter(REG_SYMBOL_ERROR_A, 1, 1, 0, 0, "SYMBOL_ERROR_A");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // late_leader_first_frame
+  // --------------------------------------------------------------------------
+  // Path A runs SKEW_LIMIT cycles ahead of path B, both send the CRC packet
+  // at the end of blanking, and both are admitted at the vertical blank
+  // ahead of frame 1 with A the reference. In stream 0, A's VB-ID bytes of
+  // line 0 differ between its lanes, so A reports no line 0 and B's line 0
+  // starts the frame count. A's line 1 then hands the lead to B for the
+  // rest of the frame, and A holds each copy for its skew on top of the
+  // deadline. Every line must still be shown whole on B's phase, with no
+  // underflow. Copies of A may be dropped for want of segments, which sets
+  // the overflow flag of stream 0 alone. Stream 1 keeps the usual order.
+  task automatic run_late_leader_first_frame();
+    logic [31:0] value;
+    bit          error;
+
+    source[0].header_error_plan[plan_key(0, 0)] = 1;
+    check[0].reference = 1;
+    start_sources();
+    wait_shown(0);
+    apb.expect_status('1, STATUS_ALL_UP | 32'h4000,
+                      "late_leader_first_frame, path B the reference of stream 0 and path A of stream 1");
+    wait_end_of_display();
+    apb.expect_status('1, STATUS_ALL_UP | 32'h4000, "late_leader_first_frame, both paths still admitted");
+    expect_clean_lines();
+
+    apb.settle();
+    apb.read(REG_FLAGS, value, error);
+    flags_expected |= value & 32'h10;
+    $display("late_leader_first_frame: segment overflow flag of stream 0 %s", value[4] ? "set" : "clear");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // rejoin_far_behind and rejoin_line_skew
+  // --------------------------------------------------------------------------
+  // Both sources stop after line 3 of frame 1 and both paths drop, so the
+  // output runs on with black lines on its own timing. The sources start
+  // again twelve lines ahead of line 0 of a new frame, which starts
+  // REJOIN_LAG cycles after line 0 of the old line grid, frame 2's on the
+  // output. The output counters therefore start line 0 on their own,
+  // REJOIN_LAG cycles ahead of the frame start that path A's new line 0
+  // sets. They must wait that long at the end of the blanking line ahead
+  // of line 0, and line 0 must be shown once and whole from a passing
+  // copy. Line 0 is checked from a capture of the port, and the checkers
+  // take over at line 1.
+  longint      rejoin_zero = 0;
+  logic [31:0] rejoin_counts [2];
+
+  function automatic longint rejoin_line_tick(input int line);
+    return rejoin_zero + longint'(line) * H_TOTAL;
+  endfunction
+
+  task automatic drop_and_rejoin(input int offset_b);
+    start_sources();
+    wait_shown(0);
+    apb.expect_status('1, STATUS_ALL_UP, {test_name, ", both paths"});
+    wait_line(FIRST_SHOWN + 3, 600);
+    for (int p = 0; p < 2; p++) begin
+      source[p].stop_path(1);
+      source[p].running = 0;
+      set_admitted(p, 2);
+    end
+    wait_line(FIRST_SHOWN + 6);
+    apb.expect_status(32'h3F00, 32'h0, {test_name, ", both paths down"});
+
+    rejoin_zero = line_tick(2 * V_TOTAL) + REJOIN_LAG;
+    source[1].line_offset = offset_b;
+    for (int p = 0; p < 2; p++) begin
+      source[p].grid_tick = rejoin_zero;
+      source[p].grid_line = 2 * V_TOTAL;
+    end
+    wait_tick(rejoin_zero - 12 * H_TOTAL - 200);
+    for (int p = 0; p < 2; p++) begin
+      source[p].stop_path(0);
+      source[p].start(core_tick);
+    end
+    set_admitted(0, 1);
+    set_admitted(1, 1);
+
+    wait_line(2 * V_TOTAL, -600);
+    read_line_counters(rejoin_counts);
+  endtask
+
+  task automatic check_rejoin_line0(input int stream);
+    port_checker c = check[stream];
+    logic [17:0] rgb [$];
+    logic        de  [$];
+    int          hs_rise [$];
+    logic        hs_now;
+    logic        hs_before;
+    int          runs   = 0;
+    int          start  = -1;
+    int          length = 0;
+    int          errors = 0;
+    int          prior;
+    int          hold;
+    int          offset;
+
+    // From ahead of the HS of the blanking line before line 0 to line 1's HS
+    wait_line(2 * V_TOTAL, READ_DEADLINE - 2 * H_TOTAL + 300);
+    c.enabled = 0;
+    hs_before = stream == 0 ? pix0_hs : pix1_hs;
+    while (hs_rise.size() < 3 && rgb.size() < 4 * H_TOTAL + REJOIN_LAG) begin
+      @(posedge core_clk);
+      rgb.push_back(stream == 0 ? pix0_rgb : pix1_rgb);
+      de.push_back(stream == 0 ? pix0_de : pix1_de);
+      hs_now = stream == 0 ? pix0_hs : pix1_hs;
+      if (hs_now === 1'b1 && hs_before !== 1'b1) hs_rise.push_back(rgb.size() - 1);
+      hs_before = hs_now;
+    end
+    if (hs_rise.size() < 3) begin
+      scenario_fail($sformatf("%s: stream %0d has %0d HS around line 0 of the new frame", test_name, stream,
+                              hs_rise.size()));
+      return;
+    end
+
+    // DE runs between the blanking line's HS and line 1's
+    for (int i = hs_rise[0]; i < hs_rise[2]; i++) begin
+      if (de[i] === 1'b1 && de[i - 1] !== 1'b1) begin
+        runs++;
+        if (start < 0) start = i;
+      end
+      if (de[i] === 1'b1 && runs == 1) length++;
+    end
+    if (start >= 0)
+      for (int p = 0; p < H_WIDTH; p++)
+        if (start + p >= rgb.size() || de[start + p] !== 1'b1 ||
+            rgb[start + p] !== link_code::pixel_value(stream, 2, 0, p))
+          errors++;
+
+    // The HS period ahead of line 0 grows by the time that the counters ran
+    // ahead, and line 0 keeps its period and DE start
+    prior  = hs_rise[1] - hs_rise[0] - H_TOTAL;
+    hold   = hs_rise[2] - hs_rise[1] - H_TOTAL;
+    offset = start - hs_rise[1] - H_START;
+    if (runs != 1 || length != H_WIDTH || errors != 0)
+      scenario_fail($sformatf("%s: stream %0d line 0 of the new frame: %0d DE runs, the first of %0d cycles with %0d of %0d pixels wrong",
+                              test_name, stream, runs, length, errors, H_WIDTH));
+    if (hold != 0 || offset != 0 || prior < REJOIN_LAG - 2 * PHASE_JITTER || prior > REJOIN_LAG + 2 * PHASE_JITTER)
+      scenario_fail($sformatf("%s: stream %0d line 0 of the new frame: HS periods %0d and %0d around it and DE %0d cycles after its HS, expected %0d, %0d and %0d",
+                              test_name, stream, H_TOTAL + prior, H_TOTAL + hold, H_START + offset,
+                              H_TOTAL + REJOIN_LAG, H_TOTAL, H_START));
+    $display("%s: stream %0d line 0 of the new frame: %0d DE runs, the first of %0d cycles and %0d cycles after HS, %0d wrong pixels, HS periods %0d and %0d",
+             test_name, stream, runs, length, H_START + offset, errors, H_TOTAL + prior, H_TOTAL + hold);
+    c.lines_checked++;
+    c.pixels_expected += H_WIDTH;
+    c.pixels_correct  += H_WIDTH - errors;
+
+    // The checker goes on from line 1, after its HS
+    repeat (150) @(posedge core_clk);
+    c.vs_seen        = 1;
+    c.vs_hs_index    = c.hs_index - V_START - 1;
+    c.hs_rise_cycle  = -1;
+    c.start_de_cycle = -1;
+    c.current_line   = -1;
+    c.last_line      = 0;
+    c.de_last        = 0;
+    c.hs_last        = 0;
+    c.vs_last        = 0;
+    c.enabled        = 1;
+  endtask
+
+  task automatic read_line_counters(output logic [31:0] counts [2]);
+    bit error;
+    apb.settle();
+    apb.read(REG_LINE_ERROR, counts[0], error);
+    if (error) fail({test_name, ": LINE_ERROR read gave PSLVERR"});
+    apb.read(REG_UNDERFLOW, counts[1], error);
+    if (error) fail({test_name, ": UNDERFLOW read gave PSLVERR"});
+  endtask
+
+  // LINE_ERROR and UNDERFLOW are read once the old frame's lines are all
+  // read, and again once line 1 of the new frame is
+  task automatic expect_rejoin_counts();
+    logic [31:0] counts [2];
+    int          added [2];
+
+    wait_tick(rejoin_line_tick(2) + READ_DEADLINE);
+    read_line_counters(counts);
+    for (int s = 0; s < 2; s++) begin
+      for (int k = 0; k < 2; k++) added[k] = int'(counts[k][16 * s +: 16]) - int'(rejoin_counts[k][16 * s +: 16]);
+      if (added[0] != 0 || added[1] != 0)
+        scenario_fail($sformatf("%s: stream %0d counted %0d line errors and %0d underflows over lines 0 and 1 of the new frame, expected none",
+                                test_name, s, added[0], added[1]));
+    end
+  endtask
+
+  task automatic expect_last_line(input int line);
+    for (int s = 0; s < 2; s++)
+      if (check[s].last_line != line)
+        fail($sformatf("%s: stream %0d ended at line %0d of the new frame, expected %0d", test_name, s,
+                       check[s].last_line, line));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // rejoin_far_behind
+  // --------------------------------------------------------------------------
+  // Path B rejoins 200 cycles behind A, and both send the CRC packet at the
+  // end of blanking, so neither result of line 0 is known when the output
+  // reaches line 0 on its own. Both copies pass, so neither line 0 nor line
+  // 1 may add to LINE_ERROR or UNDERFLOW.
+  task automatic run_rejoin_far_behind();
+    watchdog_at = $realtime + 1.3 * core_period *
+                  real'(line_tick(2 * V_TOTAL + REJOIN_FAR_LINES + 2) + REJOIN_LAG + READ_DEADLINE);
+    flags_expected = stream_bits(6, 1, 1);
+    drop_and_rejoin(200);
+    fork
+      check_rejoin_line0(0);
+      check_rejoin_line0(1);
+    join
+    apb.expect_status('1, STATUS_ALL_UP, "rejoin_far_behind, both paths admitted again, path A the reference");
+    expect_rejoin_counts();
+    wait_tick(rejoin_line_tick(REJOIN_FAR_LINES) + READ_DEADLINE + 600);
+    expect_last_line(REJOIN_FAR_LINES - 1);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // rejoin_line_skew
+  // --------------------------------------------------------------------------
+  // Path B rejoins a whole line further behind A, so its line 0 starts just
+  // after the output has read line 0 on its own, and before the frame
+  // start. The reader has started line 0, so B must open no entry for it.
+  // Path A sends its CRC packets 1,050 cycles into the line, about 150
+  // cycles ahead of that read, so line 0 is shown from A's passing copy
+  // with no line error. B then moves up to SKEW_LIMIT cycles behind A,
+  // where up to 12 segments are needed, and the counters and flags are
+  // cleared. An entry still held for line 0 would keep its four segments
+  // and run the others out, so the overflow flag must stay clear to the
+  // end.
+  task automatic run_rejoin_line_skew();
+    watchdog_at = $realtime + 1.3 * core_period *
+                  real'(line_tick(2 * V_TOTAL + REJOIN_SKEW_LINES + 2) + REJOIN_LAG + READ_DEADLINE);
+    flags_expected = stream_bits(6, 1, 1);
+    drop_and_rejoin(H_TOTAL);
+    fork
+      check_rejoin_line0(0);
+      check_rejoin_line0(1);
+    join
+    apb.expect_status('1, STATUS_ALL_UP, "rejoin_line_skew, both paths admitted again, path A the reference");
+
+    wait_tick(rejoin_line_tick(2) + H_TOTAL / 2);
+    source[1].line_offset = SKEW_LIMIT;
+    expect_rejoin_counts();
+
+    // B has caught up by then
+    wait_tick(rejoin_line_tick(REJOIN_SKEW_CLEAR) + READ_DEADLINE + 600);
+    apb.settle();
+    expect_line_counters();
+    apb.commit(CONTROL_DEFAULT, 1, "rejoin_line_skew, CLEAR_COUNTERS");
+    for (int s = 0; s < 2; s++) begin
+      check[s].line_errors_min = 0;
+      check[s].line_errors_max = 0;
+      check[s].underflow_min   = 0;
+      check[s].underflow_max   = 0;
+    end
+    crc_fail_min   = '{'{0, 0}, '{0, 0}};
+    crc_fail_max   = '{'{0, 0}, '{0, 0}};
+    flags_expected = 32'h0;
+
+    wait_tick(rejoin_line_tick(REJOIN_SKEW_LINES) + READ_DEADLINE + 600);
+    apb.expect_status('1, STATUS_ALL_UP, "rejoin_line_skew, both paths still admitted, path A the reference");
+    expect_last_line(REJOIN_SKEW_LINES - 1);
+  endtask
+
   function automatic void new_models();
     source[0] = new(0);
     source[1] = new(1);
