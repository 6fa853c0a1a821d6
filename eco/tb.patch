diff -ruN a/tb/tb_apb_pkg.sv b/tb/tb_apb_pkg.sv
--- a/tb/tb_apb_pkg.sv	2026-12-23 08:13:12.879039639 +0000
+++ b/tb/tb_apb_pkg.sv	2026-12-23 07:50:43.311984338 +0000
@@ -23,10 +23,12 @@
   localparam logic [11:0] REG_UNDERFLOW      = 12'h02C;
   localparam logic [11:0] REG_RS_CORRECTED   = 12'h030;
   localparam logic [11:0] REG_PACKET_DROPPED = 12'h034;
+  localparam logic [11:0] REG_SYMBOL_ERROR_A = 12'h038;
+  localparam logic [11:0] REG_SYMBOL_ERROR_B = 12'h03C;
   localparam logic [11:0] REG_FREQ_WORD      = 12'h040;
   localparam logic [11:0] REG_SLOT_TABLE [4] = '{12'h100, 12'h104, 12'h108, 12'h10C};
 
-  localparam logic [31:0] ID_VALUE           = 32'h50440100;
+  localparam logic [31:0] ID_VALUE           = 32'h50440101;
   localparam logic [31:0] CONTROL_DEFAULT    = 32'h00000006;
   localparam logic [31:0] SLOT_DEFAULT [4]   = '{32'hAA555554, 32'h00002AAA, 32'h0, 32'h0};
 
diff -ruN a/tb/tb_perak_dprx.sv b/tb/tb_perak_dprx.sv
--- a/tb/tb_perak_dprx.sv	2026-12-23 08:13:12.879628443 +0000
+++ b/tb/tb_perak_dprx.sv	2026-12-23 08:11:12.946418392 +0000
@@ -473,6 +473,67 @@
   endtask
 
   // ==========================================================================
+  // Symbol error counts
+  // ==========================================================================
+  // Lanes 0 to 3 are A0, A1, B0 and B1. Each count that a lane must read is
+  // kept here as planned, before the stop at 0xFFFF.
+  int symbol_expected [4] = '{0, 0, 0, 0};
+
+  function automatic string lane_name(input int lane);
+    return $sformatf("%s%0d", lane < 2 ? "A" : "B", lane % 2);
+  endfunction
+
+  function automatic int marks_of(input logic [7:0] masks [$]);
+    int marks = 0;
+    foreach (masks[i]) marks += $countones(masks[i]);
+    return marks;
+  endfunction
+
+  function automatic void plan_lane_errors(input int lane, input logic [7:0] masks [$]);
+    source[lane / 2].plan_errors(lane % 2, masks);
+    symbol_expected[lane] += marks_of(masks);
+  endfunction
+
+  // Marks in unallocated slots leave the streams and the lock untouched
+  function automatic void plan_spare_errors(input int marks [4]);
+    for (int lane = 0; lane < 4; lane++) begin
+      source[lane / 2].spare_errors[lane % 2] += marks[lane];
+      symbol_expected[lane] += marks[lane];
+    end
+  endfunction
+
+  // The last marked word has left the front end and been counted
+  task automatic wait_errors_sent(input bit with_lock = 1);
+    while (source[0].errors_pending(with_lock) || source[1].errors_pending(with_lock))
+      @(posedge core_clk);
+    repeat (20) @(posedge core_clk);
+  endtask
+
+  function automatic logic [31:0] symbol_register(input int path);
+    logic [15:0] count [2];
+    for (int i = 0; i < 2; i++)
+      count[i] = symbol_expected[2 * path + i] > 32'hFFFF ? 16'hFFFF : 16'(symbol_expected[2 * path + i]);
+    return {count[1], count[0]};
+  endfunction
+
+  // Every field of both registers is exact
+  task automatic check_symbol_errors(input string what);
+    logic [31:0] expected;
+    for (int p = 0; p < 2; p++) begin
+      expected = symbol_register(p);
+      apb.expect_counter(p == 0 ? REG_SYMBOL_ERROR_A : REG_SYMBOL_ERROR_B,
+                         int'(expected[15:0]), int'(expected[15:0]),
+                         int'(expected[31:16]), int'(expected[31:16]),
+                         {what, p == 0 ? ", SYMBOL_ERROR_A" : ", SYMBOL_ERROR_B"});
+    end
+  endtask
+
+  task automatic expect_symbol_errors(input string what);
+    apb.settle();
+    check_symbol_errors(what);
+  endtask
+
+  // ==========================================================================
   // Resets
   // ==========================================================================
   task automatic power_on_reset();
@@ -493,10 +554,12 @@
     core_rst_n = 1;
   endtask
 
-  // Back-to-back STATUS reads across the release of core_rst_n. A read may
-  // fail until the release has passed the pclk synchronizer. Every read
-  // that ends after that must be served.
-  task automatic reads_across_core_release(input real length_ns, input string what);
+  // Back-to-back reads across the release of core_rst_n, STATUS unless
+  // other registers are given, in turn. A read may fail until the release
+  // has passed the pclk synchronizer. Every read that ends after that must
+  // be served, and the first of each register must read as cleared.
+  task automatic reads_across_core_release(input real length_ns, input string what,
+                                           input logic [11:0] registers [$] = '{REG_STATUS});
     bit          writes [$];
     logic [11:0] addresses [$];
     logic [31:0] data [$];
@@ -505,6 +568,8 @@
     real         ends [$];
     real         release_time;
     bit          served = 0;
+    bit          first [logic [11:0]];
+    logic [31:0] cleared;
     release_time = $realtime + length_ns;
     fork
       begin
@@ -512,20 +577,24 @@
         core_rst_n = 1;
       end
     join_none
-    repeat (int'(length_ns / (2.0 * pclk_period)) + 8) begin
+    for (int i = 0; i < int'(length_ns / (2.0 * pclk_period)) + 8; i++) begin
       writes.push_back(0);
-      addresses.push_back(REG_STATUS);
+      addresses.push_back(registers[i % registers.size()]);
       data.push_back(32'h0);
     end
     apb.run_transfers(writes, addresses, data, values, errors, ends);
     foreach (ends[i]) begin
       if (errors[i] && values[i] !== 32'h0)
-        fail($sformatf("%s: failed STATUS read returned %08h", what, values[i]));
+        fail($sformatf("%s: failed read of 0x%03h returned %08h", what, addresses[i], values[i]));
       if (!errors[i]) begin
         if (ends[i] < release_time)
-          fail($sformatf("%s: STATUS read served while core_rst_n was asserted", what));
-        if (!served && (values[i] & 32'h0003FF00) != 0)
-          fail($sformatf("%s: STATUS %08h right after core reset", what, values[i]));
+          fail($sformatf("%s: read of 0x%03h served while core_rst_n was asserted", what,
+                         addresses[i]));
+        cleared = addresses[i] == REG_STATUS ? 32'h0003FF00 : '1;
+        if (!first.exists(addresses[i]) && (values[i] & cleared) != 0)
+          fail($sformatf("%s: 0x%03h reads %08h right after core reset", what, addresses[i],
+                         values[i]));
+        first[addresses[i]] = 1;
         served = 1;
       end else begin
         if (served)
@@ -534,7 +603,7 @@
           fail($sformatf("%s: PSLVERR %0.1f ns after core_rst_n rose", what, ends[i] - release_time));
       end
     end
-    if (!served) fail($sformatf("%s: no STATUS read served after core reset", what));
+    if (!served) fail($sformatf("%s: no read served after core reset", what));
   endtask
 
   // Core reset alone, with a commit tried while it is asserted
@@ -551,6 +620,9 @@
     apb.expect_write(REG_COMMIT, 32'h1, 1, {what, ", commit in core reset"});
     apb.expect_read_error(REG_STATUS, {what, ", STATUS in core reset"});
     apb.expect_read_error(REG_CRC_FAIL_A, {what, ", CRC_FAIL_A in core reset"});
+    apb.expect_read_error(REG_SYMBOL_ERROR_A, {what, ", SYMBOL_ERROR_A in core reset"});
+    apb.expect_read_error(REG_SYMBOL_ERROR_B, {what, ", SYMBOL_ERROR_B in core reset"});
+    symbol_expected = '{0, 0, 0, 0};
     if (pix0_de !== 0 || pix0_hs !== 0 || pix0_vs !== 0 || pix0_rgb !== 0 ||
         pix1_de !== 0 || pix1_hs !== 0 || pix1_vs !== 0 || pix1_rgb !== 0)
       fail($sformatf("%s: pixel ports active in core reset", what));
@@ -559,11 +631,12 @@
     apb.expect_read(REG_FREQ_WORD, 32'(FREQ_NOMINAL), '1, {what, ", FREQ_WORD after core reset"});
     apb.expect_read(REG_COMMIT, 32'h0, 32'h1, {what, ", BUSY after core reset"});
     apb.expect_read(REG_FLAGS, 32'h0, '1, {what, ", FLAGS after core reset"});
-    for (int r = 0; r < 6; r++)
+    for (int r = 0; r < 8; r++)
       apb.expect_read(12'h020 + 12'(4 * r), 32'h0, '1, {what, ", counters after core reset"});
   endtask
 
-  task automatic apb_reset_pulse(input string what);
+  task automatic apb_reset_pulse(input string what, input logic [11:0] first = REG_CONTROL,
+                                 input logic [31:0] first_value = CONTROL_DEFAULT);
     logic [31:0] value;
     bit          error;
     real         started;
@@ -580,33 +653,70 @@
 
     // An access set up in the first cycle after the release
     started = $realtime;
-    apb.transfer(0, REG_CONTROL, 32'h0, value, error);
-    if (error || value !== CONTROL_DEFAULT)
-      fail($sformatf("%s: first CONTROL read after presetn gave PSLVERR %b and %08h", what, error,
-                     value));
+    apb.transfer(0, first, 32'h0, value, error);
+    if (error || value !== first_value)
+      fail($sformatf("%s: first read of 0x%03h after presetn gave PSLVERR %b and %08h, expected %08h",
+                     what, first, error, value, first_value));
     if (apb.done_time - started > 8.0 * pclk_period)
       fail($sformatf("%s: first access after presetn took %0.1f ns", what, apb.done_time - started));
     for (int t = 0; t < 4; t++)
       apb.expect_read(REG_SLOT_TABLE[t], SLOT_DEFAULT[t], '1, {what, ", SLOT_TABLE after presetn"});
     apb.expect_read(REG_COMMIT, 32'h0, 32'h1, {what, ", BUSY after presetn"});
+    check_symbol_errors({what, ", after presetn"});
   endtask
 
   task automatic lane_reset_pulse(input int lane, input real length_ns, input string what);
     logic [31:0] value;
     bit          error;
+    logic [31:0] values [$];
+    bit          errors [$];
+    real         ends [$];
+    int          path = lane / 2;
+    int          partner = lane ^ 1;
+    int          marks [4] = '{0, 0, 0, 0};
+    int          low [2] = '{0, 0};
+    int          high [2] = '{32'hFFFF, 32'hFFFF};
+    real         asserted;
     source[lane / 2].mark_broken(core_tick - 2 * H_TOTAL);
     source[lane / 2].receiver_reset = 1;
     #(3.7);
     lane_rst_n[lane] = 0;
-    #(length_ns - 100.0 * pclk_period);
+    asserted = $realtime;
+
+    // Marks on the other lane of the path, whose buffer is read freely
+    // while this one is out of lock
+    #(200.0);
+    marks[partner] = 11 + 2 * lane;
+    plan_spare_errors(marks);
+    wait_errors_sent();
+    #(length_ns - 100.0 * pclk_period - ($realtime - asserted));
     apb.settle();
+    low[partner % 2]  = symbol_expected[partner];
+    high[partner % 2] = symbol_expected[partner];
+    apb.expect_counter(path == 0 ? REG_SYMBOL_ERROR_A : REG_SYMBOL_ERROR_B, low[0], high[0],
+                       low[1], high[1],
+                       $sformatf("%s, %s read while %s is in reset, SYMBOL_ERROR_%s", what,
+                                 lane_name(partner), lane_name(lane), path == 0 ? "A" : "B"));
+    apb.expect_read(REG_FLAGS, 32'h0, 32'(1) << partner,
+                    $sformatf("%s, FLAGS, no overflow of %s", what, lane_name(partner)));
     apb.read(REG_STATUS, value, error);
     if (error || (value & locked(lane)) != 0)
       fail($sformatf("%s: STATUS %08h (PSLVERR %b) while lane %0d is in reset", what, value,
                      error, lane));
+    check_symbol_errors({what, ", lane in reset"});
+
+    // The lane's own count first, from the first pclk cycle after the release
     lane_rst_n[lane] = 1;
-    apb.transfer(0, REG_STATUS, 32'h0, value, error);
-    if (error) fail($sformatf("%s: STATUS read right after the lane reset gave PSLVERR", what));
+    apb.run_transfers('{0, 0, 0}, '{path == 0 ? REG_SYMBOL_ERROR_A : REG_SYMBOL_ERROR_B, REG_STATUS,
+                                    path == 0 ? REG_SYMBOL_ERROR_B : REG_SYMBOL_ERROR_A},
+                      '{32'h0, 32'h0, 32'h0}, values, errors, ends);
+    if (errors[1]) fail($sformatf("%s: STATUS read right after the lane reset gave PSLVERR", what));
+    for (int i = 0; i < 3; i += 2) begin
+      int p = i == 0 ? path : 1 - path;
+      if (errors[i] || values[i] !== symbol_register(p))
+        fail($sformatf("%s: SYMBOL_ERROR_%s right after the lane reset gave PSLVERR %b and %08h, expected %08h",
+                       what, p == 0 ? "A" : "B", errors[i], values[i], symbol_register(p)));
+    end
   endtask
 
   // ==========================================================================
@@ -844,6 +954,7 @@
         start_index = V_TOTAL - 11;
       end
       "core_clock_late": display_planned = 0;
+      "symbol_errors":   display_planned = 0;
       "apb_regs": begin
         start_index = V_TOTAL - 9;
         shown_lines = 10;
@@ -1255,6 +1366,12 @@
     plan_both_fail(1, 3);
     start_sources();
 
+    // Symbol errors counted on every lane, which the core resets clear
+    wait_line(start_index, 1100);
+    plan_spare_errors('{3, 4, 5, 6});
+    wait_errors_sent();
+    expect_symbol_errors("reset_core, before the core resets");
+
     // Even count: two commits, then PRIMARY = B written but not committed
     wait_line(start_index + 1);
     apb.commit(32'h7, 0, "reset_core commit 1");
@@ -1276,6 +1393,7 @@
     wait_end_of_display();
     apb.settle();
     apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_core FLAGS");
+    check_symbol_errors("reset_core at the end");
     expect_line_counters();
     if (check[0].lines_from[0] != 2 || check[1].lines_from[0] != 1)
       fail("reset_core: the failing copies shown were not path A's");
@@ -1287,6 +1405,12 @@
   task automatic run_reset_lane();
     start_sources();
 
+    // Symbol errors on every lane, which the lane resets keep
+    wait_line(start_index, 1100);
+    plan_spare_errors('{2, 7, 4, 9});
+    wait_errors_sent();
+    expect_symbol_errors("reset_lane, before the lane resets");
+
     // Path B's lanes ahead of the vertical blank
     wait_line(start_index + 1);
     lane_reset_pulse(2, 3000.0, "reset_lane B0");
@@ -1315,6 +1439,7 @@
     wait_end_of_display();
     apb.settle();
     apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_lane FLAGS, no overflow or underflow");
+    check_symbol_errors("reset_lane at the end");
     expect_line_counters();
   endtask
 
@@ -1327,6 +1452,12 @@
     plan_both_fail(1, 3);
     start_sources();
 
+    // Symbol errors on every lane, which presetn keeps
+    wait_line(start_index, 1100);
+    plan_spare_errors('{6, 1, 8, 3});
+    wait_errors_sent();
+    expect_symbol_errors("reset_apb, before presetn");
+
     // Even count, ending with PRIMARY = B
     wait_line(start_index + 1);
     apb.commit(32'h6, 0, "reset_apb commit 1");
@@ -1334,6 +1465,11 @@
     wait_line(start_index + 2, 123);
     apb_reset_pulse("reset_apb after two commits");
 
+    // Each symbol error register in the first cycle after presetn
+    wait_line(start_index + 2, 700);
+    apb_reset_pulse("reset_apb, SYMBOL_ERROR_A first", REG_SYMBOL_ERROR_A, symbol_register(0));
+    apb_reset_pulse("reset_apb, SYMBOL_ERROR_B first", REG_SYMBOL_ERROR_B, symbol_register(1));
+
     // Odd count, PRIMARY = B again
     wait_line(start_index + 3);
     apb.commit(32'h7, 0, "reset_apb commit 3");
@@ -1348,6 +1484,7 @@
     wait_end_of_display();
     apb.settle();
     apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_apb FLAGS");
+    check_symbol_errors("reset_apb at the end");
     expect_line_counters();
     if (check[0].lines_from[1] != 2 || check[1].lines_from[1] != 1)
       fail("reset_apb: the failing copies shown were not path B's");
@@ -1478,6 +1615,22 @@
     apb.expect_read(REG_FLAGS, 32'h0, 32'h0000000F, "core_clock_late, running release");
     apb.expect_status(locked(0) | locked(1), locked(0) | locked(1),
                       "core_clock_late, path A's lanes still locked");
+
+    // Counts of path A's lanes, then a core reset with the counts read from
+    // the first pclk cycle after its release
+    plan_spare_errors('{5, 7, 0, 0});
+    wait_errors_sent();
+    expect_symbol_errors("core_clock_late, before the last core reset");
+    @(posedge core_clk);
+    #(core_period * 0.37);
+    core_rst_n = 0;
+    symbol_expected = '{0, 0, 0, 0};
+    apb.expect_read_error(REG_SYMBOL_ERROR_A, "core_clock_late, SYMBOL_ERROR_A in core reset");
+    apb.expect_read_error(REG_SYMBOL_ERROR_B, "core_clock_late, SYMBOL_ERROR_B in core reset");
+    reads_across_core_release(300.0, "core_clock_late, symbol error counts",
+                              '{REG_SYMBOL_ERROR_A, REG_SYMBOL_ERROR_B});
+    repeat (120) @(posedge core_clk);
+    expect_symbol_errors("core_clock_late after the last core reset");
   endtask
 
   // ==========================================================================
@@ -1495,10 +1648,11 @@
     bit          errors [$];
     real         ends [$];
 
-    unmapped  = '{12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h044, 12'h0FC, 12'h110,
-                  12'h200, 12'h800, 12'hFFC};
+    unmapped  = '{12'h00C, 12'h018, 12'h01C, 12'h044, 12'h0FC, 12'h110, 12'h200, 12'h800,
+                  12'hFFC};
     read_only = '{REG_ID, REG_STATUS, REG_FLAGS, REG_CRC_FAIL_A, REG_CRC_FAIL_B, REG_LINE_ERROR,
-                  REG_UNDERFLOW, REG_RS_CORRECTED, REG_PACKET_DROPPED, REG_FREQ_WORD};
+                  REG_UNDERFLOW, REG_RS_CORRECTED, REG_PACKET_DROPPED, REG_SYMBOL_ERROR_A,
+                  REG_SYMBOL_ERROR_B, REG_FREQ_WORD};
     patterns  = '{32'hA5A5A5A4, 32'h5A5A5A58, 32'hFFFFFFFC, 32'h00000000};
 
     // Each stream owns thirteen slots, one above the limit: stream 0 slots
@@ -1519,7 +1673,7 @@
     apb.expect_read(REG_COMMIT, 32'h0, '1, "COMMIT reset value");
     apb.expect_read(REG_STATUS, 32'h0, '1, "STATUS reset value");
     apb.expect_read(REG_FLAGS, 32'h0, '1, "FLAGS reset value");
-    for (int r = 0; r < 6; r++)
+    for (int r = 0; r < 8; r++)
       apb.expect_read(12'h020 + 12'(4 * r), 32'h0, '1, "counter reset value");
     apb.expect_read(REG_FREQ_WORD, 32'h25555555, '1, "FREQ_WORD reset value");
     for (int t = 0; t < 4; t++)
@@ -1597,6 +1751,144 @@
   endtask
 
   // ==========================================================================
+  // symbol_errors
+  // ==========================================================================
+  // Both paths run and the pixel ports are not checked. At each lock the
+  // word after the candidate K28.5 and raw word n + 1 carry eight marks that
+  // must not count, and raw word n + 2 carries marks that must. A saturating
+  // run leaves a clean word after every three marked ones, because four
+  // marked words in a row lose lock.
+  localparam logic [7:0] LOCK_MARKS   [4]   = '{8'h01, 8'h81, 8'h0F, 8'hFF};
+  localparam logic [7:0] RELOCK_MARKS [4]   = '{8'h80, 8'h03, 8'h70, 8'h01};
+  localparam int         NEAR_FULL          = 32'hFFFA;
+  localparam int         CLEAR_WINDOW_WORDS = 40;
+
+  function automatic int marks_sent_on(input int lane);
+    return source[lane / 2].marks_sent[lane % 2];
+  endfunction
+
+  task automatic run_symbol_errors();
+    logic [7:0] masks [$];
+    logic [7:0] window [2];
+    int         marks;
+    longint     line;
+    int         sent_at_setup [4];
+    int         sent_at_idle [4];
+    int         counted_min [4];
+    int         counted_max [4];
+
+    check[0].enabled = 0;
+    check[1].enabled = 0;
+
+    // Lock window
+    for (int lane = 0; lane < 4; lane++) begin
+      window = '{8'hFF, LOCK_MARKS[lane]};
+      source[lane / 2].watch_lock(lane % 2, 8'hFF, window);
+      symbol_expected[lane] += $countones(LOCK_MARKS[lane]);
+    end
+    start_sources();
+    wait_errors_sent();
+    apb.expect_status(32'hF, 32'hF, "symbol_errors, every lane locked");
+    expect_symbol_errors("symbol_errors, lock window");
+
+    // Each lane alone
+    for (int lane = 0; lane < 4; lane++) begin
+      plan_lane_errors(lane, '{8'(1 << (2 * lane + 1)), 8'h00, 8'hFF, 8'h00, 8'h18});
+      wait_errors_sent();
+      expect_symbol_errors($sformatf("symbol_errors, lane %s alone", lane_name(lane)));
+    end
+
+    // Saturation on every lane at once
+    for (int lane = 0; lane < 4; lane++) begin
+      masks.delete();
+      marks = NEAR_FULL - symbol_expected[lane];
+      while (marks > 0) begin
+        if (masks.size() % 4 == 3) begin
+          masks.push_back(8'h00);
+        end else begin
+          masks.push_back(marks >= 8 ? 8'hFF : 8'((1 << marks) - 1));
+          marks -= marks >= 8 ? 8 : marks;
+        end
+      end
+      plan_lane_errors(lane, masks);
+    end
+    wait_errors_sent();
+    expect_symbol_errors("symbol_errors, every lane at 0xFFFA");
+    for (int lane = 0; lane < 4; lane++) plan_lane_errors(lane, '{8'hFF, 8'hFF});
+    wait_errors_sent();
+    expect_symbol_errors("symbol_errors, 16 marks past 0xFFFA");
+    for (int lane = 0; lane < 4; lane++) plan_lane_errors(lane, '{8'hFF, 8'h00, 8'hFF, 8'hFF});
+    wait_errors_sent();
+    expect_symbol_errors("symbol_errors, 24 marks at 0xFFFF");
+    apb.expect_status(32'hF, 32'hF, "symbol_errors, every lane locked through saturation");
+    apb.expect_read(REG_FLAGS, 32'h0, 32'hF, "symbol_errors FLAGS, no write dropped");
+
+    apb.commit(CONTROL_DEFAULT, 1, "symbol_errors commit with CLEAR_COUNTERS");
+    symbol_expected = '{0, 0, 0, 0};
+    expect_symbol_errors("symbol_errors after CLEAR_COUNTERS");
+
+    // Lock loss in the middle of a line, far from every BS. The four words
+    // that end the lock count, the next one and those while unlocked do not.
+    line = start_index + (core_tick - GRID_TICK) / H_TOTAL + 1;
+    wait_line(line, 500);
+    for (int lane = 0; lane < 4; lane++) begin
+      masks = '{8'(1 << lane), 8'hFF, 8'(8'h03 << lane), 8'(8'hFF >> lane),
+                8'hFF, 8'h00, 8'hFF, 8'hFF, 8'hFF};
+      source[lane / 2].plan_errors(lane % 2, masks);
+      masks = masks[0:3];
+      symbol_expected[lane] += marks_of(masks);
+      window = '{8'hFF, RELOCK_MARKS[lane]};
+      source[lane / 2].watch_lock(lane % 2, 8'hFF, window);
+    end
+    wait_errors_sent(0);
+    apb.expect_status(32'hF, 32'h0, "symbol_errors, every lane out of lock");
+    expect_symbol_errors("symbol_errors, four words that end the lock");
+    for (int lane = 0; lane < 4; lane++) symbol_expected[lane] += $countones(RELOCK_MARKS[lane]);
+    wait_errors_sent();
+    apb.expect_status(32'hF, 32'hF, "symbol_errors, every lane locked again");
+    expect_symbol_errors("symbol_errors, lock window after the loss");
+    apb.expect_read(REG_FLAGS, 32'h0, 32'hF, "symbol_errors FLAGS at the end");
+
+    // Marks on every lane from the setup phase of a commit with
+    // CLEAR_COUNTERS until well after BUSY reads 0. The earlier marks were
+    // read before the setup phase and must be cleared, those sent after BUSY
+    // read 0 must count, and those in between may count. No mark is sent
+    // just ahead of the setup phase, because its word could still be read
+    // after BUSY reads 0.
+    apb.expect_write(REG_CONTROL, CONTROL_DEFAULT, 0, "symbol_errors, clear window");
+    fork
+      apb.expect_write(REG_COMMIT, 32'h3, 0, "symbol_errors, clear window");
+      begin
+        wait (apb_bus.psel && apb_bus.pwrite && apb_bus.paddr == REG_COMMIT);
+        for (int lane = 0; lane < 4; lane++) begin
+          sent_at_setup[lane] = marks_sent_on(lane);
+          masks.delete();
+          for (int i = 0; i < CLEAR_WINDOW_WORDS; i++)
+            masks.push_back(i % 4 == 3 ? 8'h00 : 8'hFF >> ((i + lane) % 4));
+          source[lane / 2].plan_errors(lane % 2, masks);
+        end
+      end
+    join
+    apb.wait_not_busy("symbol_errors, clear window");
+    for (int lane = 0; lane < 4; lane++) sent_at_idle[lane] = marks_sent_on(lane);
+    wait_errors_sent();
+    apb.settle();
+    for (int lane = 0; lane < 4; lane++) begin
+      counted_min[lane] = marks_sent_on(lane) - sent_at_idle[lane];
+      counted_max[lane] = marks_sent_on(lane) - sent_at_setup[lane];
+    end
+    apb.expect_counter(REG_SYMBOL_ERROR_A, counted_min[0], counted_max[0], counted_min[1],
+                       counted_max[1], "symbol_errors, clear window, SYMBOL_ERROR_A");
+    apb.expect_counter(REG_SYMBOL_ERROR_B, counted_min[2], counted_max[2], counted_min[3],
+                       counted_max[3], "symbol_errors, clear window, SYMBOL_ERROR_B");
+    $display("symbol_errors: clear window counts A0 %0d to %0d, A1 %0d to %0d, B0 %0d to %0d, B1 %0d to %0d",
+             counted_min[0], counted_max[0], counted_min[1], counted_max[1], counted_min[2],
+             counted_max[2], counted_min[3], counted_max[3]);
+    $display("symbol_errors: marks sent A0 %0d, A1 %0d, B0 %0d, B1 %0d", source[0].marks_sent[0],
+             source[0].marks_sent[1], source[1].marks_sent[0], source[1].marks_sent[1]);
+  endtask
+
+  // ==========================================================================
   // Test mode
   // ==========================================================================
   // With scan_mode set and scan_en clear, every domain runs from scan_clk at
@@ -2250,7 +2542,7 @@
       "packets":        scenarios = '{"rs_packets", "msa_mismatch"};
       "segment_limits": scenarios = '{"overflow", "reference_behind", "path_skew"};
       "resets":         scenarios = '{"reset_core", "reset_lane", "reset_apb", "core_clock_late"};
-      "apb_regs":       scenarios = '{"apb_regs"};
+      "apb_regs":       scenarios = '{"symbol_errors", "apb_regs"};
       "past_deadline":  scenarios = '{"skew_past_deadline", "skew_far_behind"};
       default:          scenarios.delete();
     endcase
@@ -2271,6 +2563,7 @@
       "reset_apb":        run_reset_apb();
       "core_clock_late":  run_core_clock_late();
       "apb_regs":         run_apb_regs();
+      "symbol_errors":    run_symbol_errors();
       "bank_meet":        run_bank_meet();
       "drop_reuse":       run_drop_reuse();
       "overflow":         run_overflow();
@@ -2329,6 +2622,7 @@
     flags_expected = 32'h0;
     crc_fail_min   = '{'{0, 0}, '{0, 0}};
     crc_fail_max   = '{'{0, 0}, '{0, 0}};
+    symbol_expected = '{0, 0, 0, 0};
   endtask
 
   // ==========================================================================
diff -ruN a/tb/tb_source_pkg.sv b/tb/tb_source_pkg.sv
--- a/tb/tb_source_pkg.sv	2026-12-23 08:13:12.879865929 +0000
+++ b/tb/tb_source_pkg.sv	2026-12-23 07:50:43.312351948 +0000
@@ -109,6 +109,34 @@
     bit           framer_on     = 0;
     bit           lane1_on      = 0;
 
+    // ========================================================================
+    // Code errors on the lanes
+    // ========================================================================
+    // A marked group is sent as ten ones, which is valid at neither disparity
+    // and forms no K28.5 with its neighbours. The groups after it are the
+    // encoder's own, so the receiver marks exactly the groups replaced. Plans
+    // are kept by raw word of the lane, counted from the framer start, and
+    // bit j of a mask is the word's group j.
+    localparam logic [9:0] BAD_GROUP = 10'h3FF;
+
+    longint     words_taken  [2] = '{0, 0};
+    logic [7:0] error_plan   [2][longint];
+    int         marks_sent   [2] = '{0, 0};
+
+    // Marks in unallocated slots, never in two adjacent words, so that the
+    // streams and the lock are untouched
+    int         spare_errors [2] = '{0, 0};
+    longint     spare_word   [2] = '{-2, -2};
+
+    // The receiver's lock search: the first K28.5 after arming is the
+    // candidate, and the next one in a later word completes the lock in raw
+    // word n. Masks go to the word after the candidate and to words n + 1
+    // and n + 2.
+    bit         lock_watch      [2] = '{0, 0};
+    longint     candidate_word  [2] = '{-1, -1};
+    logic [7:0] candidate_marks [2];
+    logic [7:0] lock_marks      [2][2];
+
     function new(input int path);
       this.path = path;
       for (int s = 0; s < 64; s++) slot_owner[s] = 2'd0;
@@ -354,15 +382,36 @@
     // ========================================================================
     // MST framer, scrambler and encoder (path clock = lane 0 clock)
     // ========================================================================
-    function void emit(input int lane, input logic [8:0] symbol);
-      logic [9:0] code = link_code::send_symbol(symbol, lfsr[lane], disparity[lane]);
+    function void emit(input int lane, input logic [8:0] symbol, input bit spare = 0);
+      logic [9:0] code  = link_code::send_symbol(symbol, lfsr[lane], disparity[lane]);
+      longint     word  = words_taken[lane] + bit_count[lane] / 80;
+      int         group = (bit_count[lane] % 80) / 10;
+
+      if (spare && spare_errors[lane] > 0 && word != spare_word[lane] + 1) begin
+        mark_group(lane, word, group);
+        spare_errors[lane]--;
+        spare_word[lane] = word;
+      end
+
+      // Lock search
+      if (lock_watch[lane] && symbol == SYM_BS) begin
+        if (candidate_word[lane] < 0) begin
+          candidate_word[lane] = word;
+          if (candidate_marks[lane] != 0) error_plan[lane][word + 1] = candidate_marks[lane];
+        end else if (word > candidate_word[lane]) begin
+          lock_watch[lane] = 0;
+          for (int i = 0; i < 2; i++)
+            if (lock_marks[lane][i] != 0) error_plan[lane][word + 1 + i] = lock_marks[lane][i];
+        end
+      end
+
       bits[lane][bit_count[lane] +: 10] = code;
       bit_count[lane] += 10;
     endfunction
 
-    function void emit_both(input logic [8:0] symbol);
-      emit(0, symbol);
-      emit(1, symbol);
+    function void emit_both(input logic [8:0] symbol, input bit spare = 0);
+      emit(0, symbol, spare);
+      emit(1, symbol, spare);
     endfunction
 
     // Skew is added as extra data symbols ahead of the lane's stream
@@ -381,6 +430,7 @@
       end
       symbol_count = 0;
       sr_mtp       = -1;
+      words_taken  = '{0, 0};
     endfunction
 
     function void emit_slot(input int position);
@@ -464,7 +514,7 @@
         return;
       end
 
-      emit_both(9'h000);
+      emit_both(9'h000, 1);
     endfunction
 
     function void frame_word();
@@ -477,11 +527,24 @@
     // ========================================================================
     // Serializers
     // ========================================================================
+    // The last group of a word may run into the next one, which the framer
+    // has already written, so planned groups are replaced here.
     function logic [79:0] take_word(input int lane);
-      logic [79:0] word = bits[lane][79:0];
+      logic [79:0] word;
+      longint      index = words_taken[lane];
       if (bit_count[lane] < 80) return 80'h0;
+      if (error_plan[lane].exists(index)) begin
+        for (int j = 0; j < 8; j++)
+          if (error_plan[lane][index][j]) begin
+            bits[lane][bit_offset[lane] + 10 * j +: 10] = BAD_GROUP;
+            marks_sent[lane]++;
+          end
+        error_plan[lane].delete(index);
+      end
+      word            = bits[lane][79:0];
       bits[lane]      = bits[lane] >> 80;
       bit_count[lane] -= 80;
+      words_taken[lane]++;
       return word;
     endfunction
 
@@ -560,6 +623,36 @@
       act_request  = 1;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Code error plans
+    // ------------------------------------------------------------------------
+    function void mark_group(input int lane, input longint word, input int group);
+      logic [7:0] mask = error_plan[lane].exists(word) ? error_plan[lane][word] : 8'h00;
+      error_plan[lane][word] = mask | (8'h01 << group);
+    endfunction
+
+    // One mask a word, from the lane's next word on
+    function void plan_errors(input int lane, input logic [7:0] masks [$]);
+      longint first = words_taken[lane] + 1;
+      foreach (masks[i])
+        if (masks[i] != 8'h00) error_plan[lane][first + i] = masks[i];
+    endfunction
+
+    function void watch_lock(input int lane, input logic [7:0] after_candidate,
+                             input logic [7:0] after_lock [2]);
+      lock_watch[lane]      = 1;
+      candidate_word[lane]  = -1;
+      candidate_marks[lane] = after_candidate;
+      lock_marks[lane]      = after_lock;
+    endfunction
+
+    function bit errors_pending(input bit with_lock = 1);
+      for (int l = 0; l < 2; l++)
+        if (error_plan[l].num() > 0 || spare_errors[l] > 0 || (with_lock && lock_watch[l]))
+          return 1;
+      return 0;
+    endfunction
+
   endclass
 
 endpackage
