diff -ruN a/tb/tb_apb_pkg.sv b/tb/tb_apb_pkg.sv
--- a/tb/tb_apb_pkg.sv
+++ b/tb/tb_apb_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] REG_FREQ_WORD      = 12'h040;
   localparam logic [11:0] REG_SLOT_TABLE [4] = '{12'h100, 12'h104, 12'h108, 12'h10C};
 
-  localparam logic [31:0] ID_VALUE           = 32'h50440103;
+  localparam logic [31:0] ID_VALUE           = 32'h50440104;
   localparam logic [31:0] CONTROL_DEFAULT    = 32'h00000006;
   localparam logic [31:0] SLOT_DEFAULT [4]   = '{32'hAA555554, 32'h00002AAA, 32'h0, 32'h0};
 
diff -ruN a/tb/tb_perak_dprx.sv b/tb/tb_perak_dprx.sv
--- a/tb/tb_perak_dprx.sv
+++ b/tb/tb_perak_dprx.sv
@@ -1023,6 +1023,28 @@
   // drop ends the MSA difference. It stops ahead of its line 3 CRC packets.
   localparam int LATE_JOIN_STOP  = 1140;
 
+  // Frame 2 of rejoin_in_line0 and rejoin_after_line0 starts this many
+  // cycles after line 0 of the old line grid, and its first NEW_FRAME_LINES
+  // lines are checked
+  localparam int NEW_FRAME_LAG_IN_LINE0    = 900;
+  localparam int NEW_FRAME_LAG_AFTER_LINE0 = 1120;
+  localparam int NEW_FRAME_LINES           = 6;
+
+  // Frame 2 of rejoin_early_blank and rejoin_drop_wait starts BLANK_LAG
+  // cycles after line 0 of the old line grid. Its first MSA goes out on
+  // line BLANK_MSA_LINE of the new grid, and rejoin_drop_wait stops the
+  // sources on line BLANK_STOP_LINE. The blanking line ahead of line 0 may
+  // grow by up to BLANK_HOLD_MAX cycles.
+  localparam int BLANK_LAG       = 26000;
+  localparam int BLANK_MSA_LINE  = V_HEIGHT + 6;
+  localparam int BLANK_STOP_LINE = V_TOTAL - 14;
+  localparam int BLANK_HOLD_MAX  = H_TOTAL + 128;
+  localparam int DROP_WAIT_LINES = 30;
+
+  // After a drop the counters finish the blanking line under way and run
+  // H_START cycles into line 0. The port lags them by a few cycles.
+  localparam int DROP_RESUME_MAX = H_TOTAL + H_START + 16;
+
   // ==========================================================================
   // Scenario settings
   // ==========================================================================
@@ -1188,6 +1210,24 @@
         source[1].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
         shown_lines = 12;
       end
+      "rejoin_in_line0", "rejoin_after_line0": begin
+        registers_planned = 1;
+        source[1].line_offset = 0;
+        for (int p = 0; p < 2; p++) begin
+          source[p].msa_lines    = '{V_TOTAL - 6, V_TOTAL - 2};
+          source[p].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
+        end
+        shown_lines = V_HEIGHT + NEW_FRAME_LINES;
+      end
+      "rejoin_early_blank", "rejoin_drop_wait": begin
+        registers_planned = 1;
+        source[1].line_offset = 0;
+        for (int p = 0; p < 2; p++) begin
+          source[p].msa_lines    = '{BLANK_MSA_LINE, V_TOTAL - 2};
+          source[p].crc_position = '{H_TOTAL - 8, H_TOTAL - 8};
+        end
+        shown_lines = V_HEIGHT + (test_name == "rejoin_drop_wait" ? DROP_WAIT_LINES + 4 : NEW_FRAME_LINES);
+      end
       default: ;
     endcase
     configure_table_scenarios();
@@ -3190,6 +3230,577 @@
   endtask
 
   // ==========================================================================
+  // rejoin_in_line0 and rejoin_after_line0
+  // ==========================================================================
+  // Both paths run in step with each CRC packet at the end of its blanking.
+  // Both sources stop after line 3 of frame 1 and both paths drop. The
+  // output runs on with black lines on its own timing and the frequency
+  // word holds. The sources start again twelve lines ahead of line 0 of
+  // frame 2, which starts a given lag after line 0 of the old line grid, and
+  // both paths are admitted in its vertical blank. The frame start set by
+  // the new line 0 then comes that lag after the output started line 0 by
+  // itself: 900 cycles in rejoin_in_line0, while those pixels are still
+  // being read, and 1,120 cycles in rejoin_after_line0, inside the HS pulse
+  // of line 1. Line 0 must be read once, at its deadline on the new frame
+  // phase, and shown whole from a passing copy, and frame 2 may add nothing
+  // to LINE_ERROR or UNDERFLOW. Line 0 is checked from a capture of the
+  // port, from the old vertical blank up to the HS of line 1: a single DE
+  // run, on time and H_TOTAL - H_START cycles ahead of that HS, and HS
+  // pulses of H_SYNC cycles. The checkers take over at line 1.
+  longint new_frame_zero = 0;
+
+  task automatic read_frame_counts(output logic [31:0] counts [2]);
+    bit error;
+    apb.settle();
+    apb.read(REG_LINE_ERROR, counts[0], error);
+    if (error) fail({test_name, ": LINE_ERROR read gave PSLVERR"});
+    apb.read(REG_UNDERFLOW, counts[1], error);
+    if (error) fail({test_name, ": UNDERFLOW read gave PSLVERR"});
+  endtask
+
+  task automatic capture_new_line0(input int stream);
+    port_checker  c         = check[stream];
+    line_record_t record;
+    longint       from      = line_tick(2 * V_TOTAL) + source[0].stream_offset[stream] + READ_DEADLINE - 600;
+    longint       line1_due = new_frame_zero + source[0].stream_offset[stream] + READ_DEADLINE + 700;
+    longint       ticks [$];
+    logic [17:0]  rgb [$];
+    logic         de  [$];
+    int           hs_rise [$];
+    int           hs_width [$];
+    logic         hs_now;
+    logic         hs_before;
+    int           line1_hs = -1;
+    int           runs     = 0;
+    int           start    = -1;
+    int           length   = 0;
+    int           errors   = 0;
+    int           narrow   = 0;
+    longint       latency  = 0;
+    int           lead     = 0;
+
+    // The HS of line 1 is the first one well after the new line 0's deadline
+    wait_tick(from);
+    c.enabled = 0;
+    hs_before = stream == 0 ? pix0_hs : pix1_hs;
+    while ((line1_hs < 0 || rgb.size() < line1_hs + 150) &&
+           rgb.size() < line1_due - from + 2 * H_TOTAL) begin
+      @(posedge core_clk);
+      ticks.push_back(core_tick);
+      rgb.push_back(stream == 0 ? pix0_rgb : pix1_rgb);
+      de.push_back(stream == 0 ? pix0_de : pix1_de);
+      hs_now = stream == 0 ? pix0_hs : pix1_hs;
+      if (hs_now === 1'b1 && hs_before !== 1'b1) begin
+        hs_rise.push_back(rgb.size() - 1);
+        if (line1_hs < 0 && core_tick >= line1_due) line1_hs = rgb.size() - 1;
+      end
+      if (hs_now !== 1'b1 && hs_before === 1'b1 && hs_rise.size() > 0)
+        hs_width.push_back(rgb.size() - 1 - hs_rise[$]);
+      hs_before = hs_now;
+    end
+    if (line1_hs < 0) begin
+      scenario_fail($sformatf("%s: stream %0d has no HS of line 1 within %0d cycles of the new frame's deadline",
+                              test_name, stream, 2 * H_TOTAL));
+      return;
+    end
+
+    // DE runs over the whole capture
+    foreach (de[i]) begin
+      if (de[i] === 1'b1 && (i == 0 || de[i - 1] !== 1'b1)) begin
+        runs++;
+        if (start < 0) start = i;
+      end
+      if (de[i] === 1'b1 && runs == 1) length++;
+    end
+    foreach (hs_width[i]) if (hs_width[i] != H_SYNC) narrow++;
+    if (start >= 0) begin
+      for (int p = 0; p < H_WIDTH; p++)
+        if (start + p >= rgb.size() || de[start + p] !== 1'b1 ||
+            rgb[start + p] !== link_code::pixel_value(stream, 2, 0, p))
+          errors++;
+      record  = sent_lines[c.reference][stream][0];
+      latency = ticks[start] - record.start_tick;
+      lead    = line1_hs - start;
+    end
+
+    if (runs != 1 || length != H_WIDTH || errors != 0)
+      scenario_fail($sformatf("%s: stream %0d line 0 of frame 2: %0d DE runs, the first of %0d cycles with %0d of %0d pixels wrong",
+                              test_name, stream, runs, length, errors, H_WIDTH));
+    if (start >= 0 && (!record.valid || record.frame != 2 || latency < READ_DEADLINE ||
+                       latency > READ_DEADLINE + c.latency_slack || lead != H_TOTAL - H_START))
+      scenario_fail($sformatf("%s: stream %0d line 0 of frame 2 shown %0d cycles after the reference path sent it and %0d cycles ahead of line 1's HS, expected %0d to %0d and %0d",
+                              test_name, stream, latency, lead, READ_DEADLINE, READ_DEADLINE + c.latency_slack,
+                              H_TOTAL - H_START));
+    if (narrow != 0)
+      scenario_fail($sformatf("%s: stream %0d has %0d of %0d HS pulses around line 0 of frame 2 other than %0d cycles wide, widths %s",
+                              test_name, stream, narrow, hs_width.size(), H_SYNC, line_list(hs_width)));
+    $display("%s: stream %0d line 0 of frame 2: %0d DE runs, the first of %0d cycles, shown %0d cycles after the reference path sent it and %0d ahead of line 1's HS, %0d wrong pixels, HS widths %s",
+             test_name, stream, runs, length, latency, lead, errors, line_list(hs_width));
+    c.lines_checked++;
+    c.pixels_expected += H_WIDTH;
+    c.pixels_correct  += H_WIDTH - errors;
+
+    // The checker goes on from line 1, after its HS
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
+  task automatic run_rejoin_line0(input int lag);
+    logic [31:0] counts_start [2];
+    logic [31:0] counts_end [2];
+    int          added [2];
+
+    new_frame_zero = line_tick(2 * V_TOTAL) + lag;
+    watchdog_at    = $realtime + 1.3 * core_period *
+                     real'(new_frame_zero + (NEW_FRAME_LINES + 2) * H_TOTAL + READ_DEADLINE);
+    flags_expected = stream_bits(6, 1, 1);
+    start_sources();
+    wait_shown(0);
+    apb.expect_status(~STATUS_REFERENCE, STATUS_ALL_UP, {test_name, ", both paths admitted"});
+    wait_line(FIRST_SHOWN + 3, 600);
+    for (int p = 0; p < 2; p++) begin
+      source[p].stop_path(1);
+      source[p].running = 0;
+      set_admitted(p, 2);
+    end
+    wait_line(FIRST_SHOWN + 6);
+    apb.expect_status(32'h3F00, 32'h0, {test_name, ", both paths down"});
+
+    // Line L of frame 2 starts lag cycles after line L of the old line grid
+    for (int p = 0; p < 2; p++) begin
+      source[p].grid_tick = new_frame_zero;
+      source[p].grid_line = 2 * V_TOTAL;
+    end
+    wait_tick(new_frame_zero - 12 * H_TOTAL - 200);
+    for (int p = 0; p < 2; p++) begin
+      source[p].stop_path(0);
+      source[p].start(core_tick);
+    end
+    set_admitted(0, 1);
+    set_admitted(1, 1);
+    read_frame_counts(counts_start);
+
+    fork
+      capture_new_line0(0);
+      capture_new_line0(1);
+    join
+    apb.expect_status(~STATUS_REFERENCE, STATUS_ALL_UP, {test_name, ", both paths admitted again"});
+
+    // Frame 2 up to its last line checked
+    wait_tick(new_frame_zero + NEW_FRAME_LINES * H_TOTAL + READ_DEADLINE + 600);
+    read_frame_counts(counts_end);
+    for (int s = 0; s < 2; s++) begin
+      for (int k = 0; k < 2; k++) added[k] = int'(counts_end[k][16 * s +: 16]) - int'(counts_start[k][16 * s +: 16]);
+      if (added[0] != 0 || added[1] != 0)
+        scenario_fail($sformatf("%s: stream %0d counted %0d line errors and %0d underflows over lines 0 to %0d of frame 2, expected none",
+                                test_name, s, added[0], added[1], NEW_FRAME_LINES - 1));
+      if (check[s].last_line != NEW_FRAME_LINES - 1)
+        scenario_fail($sformatf("%s: stream %0d ended at line %0d of frame 2, expected %0d", test_name, s,
+                                check[s].last_line, NEW_FRAME_LINES - 1));
+    end
+  endtask
+
+  // ==========================================================================
+  // rejoin_early_blank and rejoin_drop_wait
+  // ==========================================================================
+  // Frame 1 runs as in rejoin_in_line0, and both paths drop after line 3.
+  // The sources start again just ahead of the vertical blank of a frame 2
+  // that lies BLANK_LAG cycles off the old line grid, and both paths are
+  // admitted on the line after BLANK_MSA_LINE. The output reaches line 0 on
+  // the old grid some seven lines later, about twenty lines ahead of the
+  // frame start set by the new line 0, and must wait in the blanking line
+  // before it. Each port is captured from three line periods ahead of that
+  // point.
+  //
+  // rejoin_early_blank: HS pulses of H_SYNC cycles and HS periods of
+  // H_TOTAL, except one, the last blanking line ahead of line 0, which is 1
+  // to BLANK_HOLD_MAX cycles longer. A single DE run up to line 1's HS:
+  // line 0, whole from a passing copy, H_START after its HS and at its
+  // deadline after the reference path's line 0, as frame 1's lines were.
+  // Frame 2 may add nothing to LINE_ERROR or UNDERFLOW, and the checkers
+  // take over at line 1.
+  //
+  // rejoin_drop_wait: both sources stop on line BLANK_STOP_LINE while the
+  // output waits, and both paths drop ahead of line 0. No DE may come while
+  // a path is still admitted. Then the output must go on at once: HS pulses
+  // of H_SYNC cycles, HS periods of H_TOTAL with at most one up to
+  // BLANK_HOLD_MAX longer, line 0 starting within H_TOTAL + H_START of the
+  // drop, and DROP_WAIT_LINES black lines, one a line period, H_START after
+  // their HS. The checkers take over after them.
+  logic [31:0] blank_counts [2];
+  longint      drop_last_admitted = -1;
+  longint      drop_seen          = -1;
+  longint      resume_de [2]      = '{-1, -1};
+
+  // Start of a line of frame 1 on the new line grid
+  function automatic longint blank_line_tick(input int line);
+    return new_frame_zero - longint'(V_TOTAL - line) * H_TOTAL;
+  endfunction
+
+  // The checker goes on from the given line, after its HS
+  function automatic void resume_checker(input int stream, input int line);
+    port_checker c = check[stream];
+    c.vs_seen        = 1;
+    c.vs_hs_index    = c.hs_index - V_START - line;
+    c.hs_rise_cycle  = -1;
+    c.start_de_cycle = -1;
+    c.current_line   = -1;
+    c.last_line      = line - 1;
+    c.de_last        = 0;
+    c.hs_last        = 0;
+    c.vs_last        = 0;
+    c.enabled        = 1;
+  endfunction
+
+  task automatic rejoin_in_blank(input longint last_tick);
+    new_frame_zero = line_tick(2 * V_TOTAL) + BLANK_LAG;
+    watchdog_at    = $realtime + 1.3 * core_period * real'(last_tick);
+    flags_expected = stream_bits(6, 1, 1);
+    start_sources();
+    wait_shown(0);
+    apb.expect_status(~STATUS_REFERENCE, STATUS_ALL_UP, {test_name, ", both paths admitted"});
+    wait_line(FIRST_SHOWN + 3, 600);
+    for (int p = 0; p < 2; p++) begin
+      source[p].stop_path(1);
+      source[p].running = 0;
+      set_admitted(p, 2);
+    end
+    wait_line(FIRST_SHOWN + 6);
+    apb.expect_status(32'h3F00, 32'h0, {test_name, ", both paths down"});
+
+    // New line grid, sources started ahead of its line 768
+    for (int p = 0; p < 2; p++) begin
+      source[p].grid_tick = new_frame_zero;
+      source[p].grid_line = 2 * V_TOTAL;
+    end
+    wait_tick(blank_line_tick(V_HEIGHT) - 300);
+    for (int p = 0; p < 2; p++) begin
+      source[p].stop_path(0);
+      source[p].start(core_tick);
+    end
+    set_admitted(0, 1);
+    set_admitted(1, 1);
+    read_frame_counts(blank_counts);
+    wait_tick(blank_line_tick(BLANK_MSA_LINE + 2));
+    apb.expect_status(~STATUS_REFERENCE, STATUS_ALL_UP,
+                      {test_name, ", both paths admitted early in the new vertical blank"});
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Held blanking line and line 0
+  // --------------------------------------------------------------------------
+  task automatic capture_held_line0(input int stream);
+    port_checker  c         = check[stream];
+    line_record_t record;
+    longint       from      = line_tick(2 * V_TOTAL) + source[0].stream_offset[stream] + READ_DEADLINE - 3 * H_TOTAL;
+    longint       line1_due = new_frame_zero + source[0].stream_offset[stream] + READ_DEADLINE + 700;
+    longint       ticks [$];
+    logic [17:0]  rgb [$];
+    logic         de  [$];
+    int           hs_rise [$];
+    int           hs_width [$];
+    int           other_periods [$];
+    logic         hs_now;
+    logic         hs_before;
+    int           line1_hs = -1;
+    int           line0_hs = -1;
+    int           held     = -1;
+    int           runs     = 0;
+    int           start    = -1;
+    int           length   = 0;
+    int           errors   = 0;
+    int           narrow   = 0;
+    int           offset   = 0;
+    int           lead     = 0;
+    longint       latency  = 0;
+
+    wait_tick(from);
+    c.enabled = 0;
+    hs_before = stream == 0 ? pix0_hs : pix1_hs;
+    while ((line1_hs < 0 || rgb.size() < line1_hs + 150) &&
+           rgb.size() < line1_due - from + 2 * H_TOTAL) begin
+      @(posedge core_clk);
+      ticks.push_back(core_tick);
+      rgb.push_back(stream == 0 ? pix0_rgb : pix1_rgb);
+      de.push_back(stream == 0 ? pix0_de : pix1_de);
+      hs_now = stream == 0 ? pix0_hs : pix1_hs;
+      if (hs_now === 1'b1 && hs_before !== 1'b1) begin
+        hs_rise.push_back(rgb.size() - 1);
+        if (line1_hs < 0 && core_tick >= line1_due) line1_hs = rgb.size() - 1;
+      end
+      if (hs_now !== 1'b1 && hs_before === 1'b1 && hs_rise.size() > 0)
+        hs_width.push_back(rgb.size() - 1 - hs_rise[$]);
+      hs_before = hs_now;
+    end
+    if (line1_hs < 0) begin
+      scenario_fail($sformatf("%s: stream %0d has no HS of line 1 within %0d cycles of the new frame's deadline",
+                              test_name, stream, 2 * H_TOTAL));
+      return;
+    end
+
+    // DE runs, HS widths and HS periods over the whole capture
+    foreach (de[i]) begin
+      if (de[i] === 1'b1 && (i == 0 || de[i - 1] !== 1'b1)) begin
+        runs++;
+        if (start < 0) start = i;
+      end
+      if (de[i] === 1'b1 && runs == 1) length++;
+    end
+    foreach (hs_width[i]) if (hs_width[i] != H_SYNC) narrow++;
+    for (int i = 1; i < hs_rise.size(); i++)
+      if (hs_rise[i] - hs_rise[i - 1] != H_TOTAL) begin
+        other_periods.push_back(hs_rise[i] - hs_rise[i - 1]);
+        held = i;
+      end
+    foreach (hs_rise[i]) if (start >= 0 && hs_rise[i] <= start) line0_hs = i;
+
+    if (start >= 0) begin
+      for (int p = 0; p < H_WIDTH; p++)
+        if (start + p >= rgb.size() || de[start + p] !== 1'b1 ||
+            rgb[start + p] !== link_code::pixel_value(stream, 2, 0, p))
+          errors++;
+      record  = sent_lines[c.reference][stream][0];
+      latency = ticks[start] - record.start_tick;
+      offset  = line0_hs < 0 ? -1 : start - hs_rise[line0_hs];
+      lead    = line1_hs - start;
+    end
+
+    if (runs != 1 || length != H_WIDTH || errors != 0)
+      scenario_fail($sformatf("%s: stream %0d, %0d DE runs from the blanking lines ahead of the output's own line 0 up to line 1's HS, the first of %0d cycles with %0d of %0d pixels of line 0 of frame 2 wrong",
+                              test_name, stream, runs, length, errors, H_WIDTH));
+    if (start >= 0 && (!record.valid || record.frame != 2 || latency < READ_DEADLINE ||
+                       latency > READ_DEADLINE + c.latency_slack || offset != H_START ||
+                       lead != H_TOTAL - H_START))
+      scenario_fail($sformatf("%s: stream %0d line 0 of frame 2 shown %0d cycles after the reference path sent it, %0d after its HS and %0d ahead of line 1's HS, expected %0d to %0d, %0d and %0d",
+                              test_name, stream, latency, offset, lead, READ_DEADLINE,
+                              READ_DEADLINE + c.latency_slack, H_START, H_TOTAL - H_START));
+
+    // Same read pipeline as frame 1
+    if (start >= 0 && (latency < c.latency_min - PHASE_JITTER || latency > c.latency_max + PHASE_JITTER))
+      scenario_fail($sformatf("%s: stream %0d line 0 of frame 2 shown %0d cycles after the reference path sent it, frame 1's lines %0d to %0d",
+                              test_name, stream, latency, c.latency_min, c.latency_max));
+    if (other_periods.size() != 1 || other_periods[0] <= H_TOTAL ||
+        other_periods[0] > H_TOTAL + BLANK_HOLD_MAX || held != line0_hs)
+      scenario_fail($sformatf("%s: stream %0d HS periods other than %0d ahead of line 1: %s, expected one of %0d to %0d ending at line 0's HS",
+                              test_name, stream, H_TOTAL, line_list(other_periods), H_TOTAL + 1,
+                              H_TOTAL + BLANK_HOLD_MAX));
+    if (narrow != 0)
+      scenario_fail($sformatf("%s: stream %0d has %0d of %0d HS pulses ahead of line 1 other than %0d cycles wide, widths %s",
+                              test_name, stream, narrow, hs_width.size(), H_SYNC, line_list(hs_width)));
+    $display("%s: stream %0d: %0d HS periods up to line 1, those other than %0d: %s; %0d blanking line periods ahead of line 0; %0d HS widths other than %0d",
+             test_name, stream, hs_rise.size() - 1, H_TOTAL, line_list(other_periods), line0_hs,
+             narrow, H_SYNC);
+    $display("%s: stream %0d line 0 of frame 2: %0d DE runs, the first of %0d cycles, %0d cycles after its HS, shown %0d cycles after the reference path sent it (frame 1's lines %0d to %0d) and %0d ahead of line 1's HS, %0d wrong pixels",
+             test_name, stream, runs, length, offset, latency, c.latency_min, c.latency_max, lead, errors);
+    c.lines_checked++;
+    c.pixels_expected += H_WIDTH;
+    c.pixels_correct  += H_WIDTH - errors;
+    resume_checker(stream, 1);
+  endtask
+
+  task automatic run_rejoin_early_blank();
+    logic [31:0] counts_end [2];
+    int          added [2];
+
+    rejoin_in_blank(line_tick(2 * V_TOTAL) + BLANK_LAG + (NEW_FRAME_LINES + 2) * H_TOTAL + READ_DEADLINE);
+    fork
+      capture_held_line0(0);
+      capture_held_line0(1);
+    join
+    apb.expect_status(~STATUS_REFERENCE, STATUS_ALL_UP, {test_name, ", both paths admitted at line 1"});
+
+    // Frame 2 up to its last line checked
+    wait_tick(new_frame_zero + NEW_FRAME_LINES * H_TOTAL + READ_DEADLINE + 600);
+    read_frame_counts(counts_end);
+    for (int s = 0; s < 2; s++) begin
+      for (int k = 0; k < 2; k++) added[k] = int'(counts_end[k][16 * s +: 16]) - int'(blank_counts[k][16 * s +: 16]);
+      if (added[0] != 0 || added[1] != 0)
+        scenario_fail($sformatf("%s: stream %0d counted %0d line errors and %0d underflows from the admission to line %0d of frame 2, expected none",
+                                test_name, s, added[0], added[1], NEW_FRAME_LINES - 1));
+      if (check[s].last_line != NEW_FRAME_LINES - 1)
+        scenario_fail($sformatf("%s: stream %0d ended at line %0d of frame 2, expected %0d", test_name, s,
+                                check[s].last_line, NEW_FRAME_LINES - 1));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Drop while the output waits
+  // --------------------------------------------------------------------------
+  // STATUS is polled from the stop on. The drop lies after the snapshot of
+  // the last read that shows a path admitted, and before the end of the
+  // first read that shows none.
+  task automatic stop_and_watch_drop(input longint stop_tick);
+    logic [31:0] status;
+    bit          error;
+
+    wait_tick(stop_tick);
+    for (int p = 0; p < 2; p++) begin
+      source[p].stop_path(1);
+      source[p].running = 0;
+      set_admitted(p, 2);
+    end
+    drop_last_admitted = core_tick;
+    drop_seen          = -1;
+    while (drop_seen < 0 && core_tick < stop_tick + 3 * H_TOTAL) begin
+      apb.read(REG_STATUS, status, error);
+      if (error)                                scenario_fail({test_name, ": STATUS read gave PSLVERR"});
+      else if ((status & STATUS_ADMITTED) != 0) drop_last_admitted = core_tick;
+      else                                      drop_seen          = core_tick;
+    end
+    if (drop_seen < 0)
+      scenario_fail($sformatf("%s: a path still admitted %0d cycles after both sources stopped", test_name,
+                              3 * H_TOTAL));
+    set_admitted(0, 0);
+    set_admitted(1, 0);
+  endtask
+
+  task automatic capture_drop_wait(input int stream, input longint stop_tick);
+    port_checker c     = check[stream];
+    longint      from  = line_tick(2 * V_TOTAL) + source[0].stream_offset[stream] + READ_DEADLINE - 3 * H_TOTAL;
+    longint      limit = stop_tick + 2 * H_TOTAL + (DROP_WAIT_LINES + 4) * H_TOTAL;
+    longint      ticks [$];
+    logic        de [$];
+    int          hs_rise [$];
+    int          hs_width [$];
+    int          de_start [$];
+    int          de_length [$];
+    int          lit [$];
+    int          other_periods [$];
+    int          long_periods = 0;
+    int          narrow       = 0;
+    int          misplaced    = 0;
+    int          short_lines  = 0;
+    int          lit_lines    = 0;
+    int          first_hs     = -1;
+    logic        lit_now;
+    logic        de_now;
+    logic        de_before    = 0;
+    logic        hs_now;
+    logic        hs_before;
+
+    wait_tick(from);
+    c.enabled = 0;
+    hs_before = stream == 0 ? pix0_hs : pix1_hs;
+    while (!(de_start.size() == DROP_WAIT_LINES && de_length.size() == DROP_WAIT_LINES &&
+             hs_rise.size() > 0 && hs_rise[$] > de_start[$] && de.size() >= hs_rise[$] + 150) &&
+           core_tick < limit) begin
+      @(posedge core_clk);
+      ticks.push_back(core_tick);
+      de_now  = stream == 0 ? pix0_de : pix1_de;
+      lit_now = (stream == 0 ? pix0_rgb : pix1_rgb) !== 18'h0;
+      hs_now  = stream == 0 ? pix0_hs : pix1_hs;
+      de.push_back(de_now);
+      if (de_now === 1'b1 && de_before !== 1'b1) begin
+        de_start.push_back(de.size() - 1);
+        lit.push_back(0);
+      end
+      if (de_now === 1'b1 && lit_now) lit[$]++;
+      if (de_now !== 1'b1 && de_before === 1'b1) de_length.push_back(de.size() - 1 - de_start[$]);
+      if (hs_now === 1'b1 && hs_before !== 1'b1) hs_rise.push_back(de.size() - 1);
+      if (hs_now !== 1'b1 && hs_before === 1'b1 && hs_rise.size() > 0)
+        hs_width.push_back(de.size() - 1 - hs_rise[$]);
+      de_before = de_now;
+      hs_before = hs_now;
+    end
+    if (de_start.size() < DROP_WAIT_LINES || de_length.size() < DROP_WAIT_LINES ||
+        hs_rise.size() == 0 || hs_rise[$] < de_start[$]) begin
+      scenario_fail($sformatf("%s: stream %0d showed %0d DE runs by %0d cycles after the sources stopped, expected %0d",
+                              test_name, stream, de_start.size(), limit - stop_tick, DROP_WAIT_LINES));
+      return;
+    end
+
+    // HS pulses and periods over the whole capture
+    foreach (hs_width[i]) if (hs_width[i] != H_SYNC) narrow++;
+    for (int i = 1; i < hs_rise.size(); i++)
+      if (hs_rise[i] - hs_rise[i - 1] != H_TOTAL) begin
+        other_periods.push_back(hs_rise[i] - hs_rise[i - 1]);
+        if (hs_rise[i] - hs_rise[i - 1] > H_TOTAL && hs_rise[i] - hs_rise[i - 1] <= H_TOTAL + BLANK_HOLD_MAX)
+          long_periods++;
+      end
+
+    // One black line in each line period from line 0 on, H_START after its HS
+    foreach (hs_rise[i]) if (hs_rise[i] < de_start[0]) first_hs = i;
+    if (first_hs < 0 || hs_rise.size() != first_hs + DROP_WAIT_LINES + 1) misplaced = DROP_WAIT_LINES;
+    else
+      for (int n = 0; n < DROP_WAIT_LINES; n++)
+        if (de_start[n] - hs_rise[first_hs + n] != H_START) misplaced++;
+    foreach (de_length[n]) if (de_length[n] != H_WIDTH) short_lines++;
+    foreach (lit[n]) if (lit[n] != 0) lit_lines++;
+    resume_de[stream] = ticks[de_start[0]];
+
+    if (narrow != 0)
+      scenario_fail($sformatf("%s: stream %0d has %0d of %0d HS pulses other than %0d cycles wide, widths %s",
+                              test_name, stream, narrow, hs_width.size(), H_SYNC, line_list(hs_width)));
+    if (long_periods > 1 || other_periods.size() != long_periods)
+      scenario_fail($sformatf("%s: stream %0d HS periods other than %0d: %s, expected at most one of %0d to %0d",
+                              test_name, stream, H_TOTAL, line_list(other_periods), H_TOTAL + 1,
+                              H_TOTAL + BLANK_HOLD_MAX));
+    if (misplaced != 0 || short_lines != 0 || lit_lines != 0)
+      scenario_fail($sformatf("%s: stream %0d, of %0d lines after the wait, %0d not %0d cycles after the HS of their own line period, %0d not %0d cycles long and %0d not black",
+                              test_name, stream, DROP_WAIT_LINES, misplaced, H_START, short_lines, H_WIDTH,
+                              lit_lines));
+    $display("%s: stream %0d: %0d HS periods, those other than %0d: %s; %0d blanking line periods ahead of line 0; %0d HS widths other than %0d; %0d black lines of %0d cycles, %0d of them placed other than %0d after their HS",
+             test_name, stream, hs_rise.size() - 1, H_TOTAL, line_list(other_periods), first_hs, narrow,
+             H_SYNC, DROP_WAIT_LINES - lit_lines, H_WIDTH, misplaced, H_START);
+
+    // The lines have no copy and count as underflows
+    for (int n = 0; n < DROP_WAIT_LINES; n++) begin
+      c.lines_checked++;
+      c.pixels_expected += H_WIDTH;
+      if (lit[n] == 0 && de_length[n] == H_WIDTH) begin
+        c.pixels_correct += H_WIDTH;
+        c.lines_black++;
+      end
+      c.underflow_min++;
+      c.underflow_max++;
+    end
+    resume_checker(stream, DROP_WAIT_LINES);
+  endtask
+
+  task automatic run_rejoin_drop_wait();
+    longint stop_tick;
+    longint last_de;
+
+    new_frame_zero = line_tick(2 * V_TOTAL) + BLANK_LAG;
+    stop_tick      = blank_line_tick(BLANK_STOP_LINE) + 600;
+    resume_de      = '{-1, -1};
+    rejoin_in_blank(stop_tick + (DROP_WAIT_LINES + 10) * H_TOTAL);
+    fork
+      capture_drop_wait(0, stop_tick);
+      capture_drop_wait(1, stop_tick);
+      stop_and_watch_drop(stop_tick);
+    join
+
+    // Line 0 soon after the drop
+    for (int s = 0; s < 2; s++) begin
+      if (resume_de[s] < 0) continue;
+      if (resume_de[s] <= drop_last_admitted || resume_de[s] > drop_seen + DROP_RESUME_MAX)
+        scenario_fail($sformatf("%s: stream %0d line 0 started %0d cycles after the last STATUS read with a path admitted and %0d after the first with none, expected after the first and within %0d of the second",
+                                test_name, s, resume_de[s] - drop_last_admitted, resume_de[s] - drop_seen,
+                                DROP_RESUME_MAX));
+      $display("%s: stream %0d line 0 started %0d cycles after the sources stopped, %0d after the last STATUS read with a path admitted and %0d after the first with none",
+               test_name, s, resume_de[s] - stop_tick, resume_de[s] - drop_last_admitted, resume_de[s] - drop_seen);
+    end
+    apb.expect_status(32'h3F00, 32'h0, {test_name, ", both paths down again"});
+
+    // Four more lines through the checkers
+    last_de = resume_de[0] > resume_de[1] ? resume_de[0] : resume_de[1];
+    wait_tick(last_de + (DROP_WAIT_LINES + 4) * H_TOTAL);
+    for (int s = 0; s < 2; s++)
+      if (check[s].last_line != DROP_WAIT_LINES + 3)
+        scenario_fail($sformatf("%s: stream %0d ended at line %0d after the drop, expected %0d", test_name, s,
+                                check[s].last_line, DROP_WAIT_LINES + 3));
+  endtask
+
+  // ==========================================================================
   // Counters and the end of a run
   // ==========================================================================
   task automatic expect_line_counters();
@@ -3300,12 +3911,16 @@
       "paths_in_step":  scenarios = '{"bank_meet", "line0_order_a", "line0_order_b"};
       "path_join":      scenarios = '{"path_join", "late_join"};
       "path_drop":      scenarios = '{"path_drop", "drop_reuse", "restart"};
-      "copy_selection": scenarios = '{"crc_errors", "selection", "lost_vbid", "novideo_copy", "vbid_code_error"};
+      "copy_selection": scenarios = '{"crc_errors", "selection", "lost_vbid", "novideo_copy", "vbid_code_error",
+                                      "unreported_crc"};
       "packets":        scenarios = '{"rs_packets", "msa_mismatch", "shown_word"};
-      "segment_limits": scenarios = '{"overflow", "reference_behind", "path_skew", "skew_segments_b", "skew_segments_a"};
+      "segment_limits": scenarios = '{"overflow", "reference_behind", "path_skew", "skew_segments_b", "skew_segments_a",
+                                      "ahead_between_lines"};
       "resets":         scenarios = '{"reset_core", "reset_lane", "reset_apb", "core_clock_late"};
       "apb_regs":       scenarios = '{"symbol_errors", "apb_regs"};
       "past_deadline":  scenarios = '{"skew_past_deadline", "skew_far_behind", "late_reference"};
+      "rejoin_line0":   scenarios = '{"rejoin_in_line0", "rejoin_after_line0"};
+      "rejoin_blank":   scenarios = '{"rejoin_early_blank", "rejoin_drop_wait"};
       "frame_wrap":     scenarios = '{"frame_wrap"};
       "wander_late_leader": scenarios = '{"wander_late_leader"};
       "trim_offset":    scenarios = '{"trim_offset"};
@@ -3348,6 +3963,12 @@
       "skew_segments_b":    run_skew_segments(0);
       "skew_segments_a":    run_skew_segments(1);
       "start_meets_free":   run_start_meets_free();
+      "ahead_between_lines": run_ahead_between_lines();
+      "unreported_crc":     run_unreported_crc();
+      "rejoin_in_line0":    run_rejoin_line0(NEW_FRAME_LAG_IN_LINE0);
+      "rejoin_after_line0": run_rejoin_line0(NEW_FRAME_LAG_AFTER_LINE0);
+      "rejoin_early_blank": run_rejoin_early_blank();
+      "rejoin_drop_wait":   run_rejoin_drop_wait();
       "frame_wrap":         run_frame_wrap();
       "shown_word":         run_shown_word();
       "wander_late_leader": run_wander_late_leader();
@@ -3379,6 +4000,9 @@
   localparam int     TABLE_LINE_STEP    = 60;
   localparam int     TABLE_STEPS        = 6;
 
+  // Lead of path B's line grid over path A's in ahead_between_lines
+  localparam int AHEAD_BETWEEN_LINES_SKEW = 1950;
+
   function automatic void configure_table_scenarios();
     case (test_name)
       "late_reference": begin
@@ -3413,6 +4037,17 @@
         source[1].line_offset = 2;
         shown_lines = 10;
       end
+      "ahead_between_lines": begin
+        registers_planned = 1;
+        start_index = V_TOTAL - 26;
+        source[1].line_offset = -AHEAD_BETWEEN_LINES_SKEW;
+        for (int p = 0; p < 2; p++) source[p].msa_lines = '{V_TOTAL - 20, V_TOTAL - 14, V_TOTAL - 8, V_TOTAL - 4, V_TOTAL - 2};
+        shown_lines = 25;
+      end
+      "unreported_crc": begin
+        registers_planned = 1;
+        shown_lines = 16;
+      end
       "start_meets_free": begin
         registers_planned = 1;
         lane_period = '{14.8148 / 1.0003, 14.8148 / 1.0003, 14.8148 / 1.0003, 14.8148 / 1.0003};
@@ -3482,10 +4117,10 @@
     end
     foreach (moved[t])
       for (int s = 0; s < 16; s++) moved[t][2 * s +: 2] = owners[16 * t + s];
-    // A's stream 0 count ends two lines short, so every later copy of it
-    // fails. The garbled copies may fail or not.
-    crc_fail_min[0][0] = 6;
-    for (int s = 0; s < 2; s++) crc_fail_max[0][s] = shown_lines + 4;
+    // A's stream 0 count ends two lines short, so its later starts are
+    // discarded and their CRC packets judge no copy of A's. The garbled
+    // copies may fail or not.
+    crc_fail_max[0][1] = shown_lines + 4;
 
     apb.settle();
     for (int t = 0; t < 4; t++) apb.expect_write(REG_SLOT_TABLE[t], moved[t], 0, "late_reference, SLOT_TABLE");
@@ -3564,6 +4199,58 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // ahead_between_lines
+  // --------------------------------------------------------------------------
+  // Path B's line grid runs 1,950 cycles ahead of path A's. B's lane 0 stays
+  // in reset for ten lines after the sources start, and A, admitted first,
+  // is the reference chosen at the vertical blank. The line 0 starts lie
+  // more than 1,440 cycles apart, and A leads frame 1. B holds each copy
+  // past its next line start and the segments run out, often while B is
+  // between two lines and writes nothing. The copy dropped must then be one
+  // of B's. B fails lines 1 to 20 of both streams and A is clean, and the
+  // lines must all be shown from passing copies of A with no line error or
+  // underflow. The overflow flags are left open.
+  task automatic run_ahead_between_lines();
+    logic [31:0] status  = 32'h0;
+    logic [31:0] value;
+    bit          error;
+    bit          a_alone = 0;
+
+    for (int s = 0; s < 2; s++)
+      for (int line = 1; line <= 20; line++) plan_fail(1, s, line);
+    lane_rst_n[2] = 0;
+    start_sources();
+    wait_line(start_index + 10, -300);
+    #(3.7);
+    lane_rst_n[2] = 1;
+
+    // Path A admitted alone, then both, ahead of line 0
+    while ((status & STATUS_ADMITTED) != STATUS_ADMITTED && core_tick < line_tick(FIRST_SHOWN)) begin
+      apb.read(REG_STATUS, status, error);
+      if (error) status = 32'h0;
+      if ((status & STATUS_ADMITTED) == admitted_bits(1, 0)) a_alone = 1;
+    end
+    if (!a_alone)
+      scenario_fail("ahead_between_lines: no STATUS read showed path A admitted without path B");
+    wait_shown(0);
+    apb.expect_status('1, STATUS_ALL_UP, "ahead_between_lines, both paths admitted, path A the reference");
+    wait_end_of_display();
+    apb.expect_status('1, STATUS_ALL_UP, "ahead_between_lines, both paths still admitted");
+
+    for (int s = 0; s < 2; s++)
+      if (check[s].lines_failed != 0 || check[s].lines_from[0] != 0 || check[s].lines_from[1] != 0 ||
+          check[s].lines_black != 0)
+        scenario_fail($sformatf("ahead_between_lines: stream %0d showed %0d lines matching no allowed outcome, %0d failing copies of A, %0d of B and %0d black lines, expected none",
+                                s, check[s].lines_failed, check[s].lines_from[0], check[s].lines_from[1],
+                                check[s].lines_black));
+
+    apb.settle();
+    apb.read(REG_FLAGS, value, error);
+    flags_expected |= value & FLAGS_OVERFLOW;
+    $display("ahead_between_lines: segment overflow flags %b", value[5:4]);
+  endtask
+
+  // --------------------------------------------------------------------------
   // novideo_copy
   // --------------------------------------------------------------------------
   // Path B leads by 200 cycles and is the reference. Path A writes no copy of
@@ -3619,6 +4306,33 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // unreported_crc
+  // --------------------------------------------------------------------------
+  // Path B runs 200 cycles behind reference path A. It sets the no-video
+  // flag on lines 4 and 10 of both streams and sends VB-ID bytes that differ
+  // between its lanes on lines 7 and 13. Those lines still carry pixel data
+  // and a line CRC packet, but B reports none of them, and their CRC packets
+  // judge no copy. Neither CRC_FAIL register may count them. Nothing else
+  // fails, and the lines are all shown from passing copies. The plans are
+  // set here rather than through plan_no_video and plan_unwritten, which
+  // leave the count open.
+  task automatic run_unreported_crc();
+    for (int s = 0; s < 2; s++) begin
+      source[1].vbid_flag_plan[plan_key(s, 4)]     = 8'h08;
+      source[1].vbid_flag_plan[plan_key(s, 10)]    = 8'h08;
+      source[1].header_error_plan[plan_key(s, 7)]  = 1;
+      source[1].header_error_plan[plan_key(s, 13)] = 1;
+    end
+    start_sources();
+    wait_shown(0);
+    apb.expect_status('1, STATUS_ALL_UP, "unreported_crc, both paths admitted, path A the reference");
+    wait_end_of_display();
+    apb.expect_status('1, STATUS_ALL_UP, "unreported_crc, both paths still admitted");
+    expect_clean_lines();
+    apb.expect_counter(REG_CRC_FAIL_B, 0, 0, 0, 0, "unreported_crc, CRC_FAIL_B");
+  endtask
+
+  // --------------------------------------------------------------------------
   // start_meets_free
   // --------------------------------------------------------------------------
   // Path B sends its MSA a line ahead of path A, so it comes up first and
