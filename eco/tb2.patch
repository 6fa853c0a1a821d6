diff -ruN a/tb/tb_apb_pkg.sv b/tb/tb_apb_pkg.sv
--- a/tb/tb_apb_pkg.sv	2026-12-24 05:39:17.473856439 +0000
+++ b/tb/tb_apb_pkg.sv	2026-12-24 05:39:36.744766273 +0000
@@ -28,7 +28,8 @@
   localparam logic [11:0] REG_FREQ_WORD      = 12'h040;
   localparam logic [11:0] REG_SLOT_TABLE [4] = '{12'h100, 12'h104, 12'h108, 12'h10C};
 
-  localparam logic [31:0] ID_VALUE           = 32'h50440101;
+  // 0x50440102: the block's 0x5044 and its function version, 1.2
+  localparam logic [31:0] ID_VALUE           = {16'h5044, FUNCTION_VERSION};
   localparam logic [31:0] CONTROL_DEFAULT    = 32'h00000006;
   localparam logic [31:0] SLOT_DEFAULT [4]   = '{32'hAA555554, 32'h00002AAA, 32'h0, 32'h0};
 
diff -ruN a/tb/tb_check_pkg.sv b/tb/tb_check_pkg.sv
--- a/tb/tb_check_pkg.sv	2026-12-24 05:39:17.473708582 +0000
+++ b/tb/tb_check_pkg.sv	2026-12-24 06:24:59.363389907 +0000
@@ -9,6 +9,12 @@
 
   import tb_link_pkg::*;
 
+  // What a checked line showed. A black line is told as failed when every
+  // allowed black outcome counts it as an error, and as missing when none
+  // does.
+  typedef enum int {SHOWN_WRONG, SHOWN_CLEAN, SHOWN_FAILING_A, SHOWN_FAILING_B,
+                    SHOWN_BLACK_FAILED, SHOWN_BLACK_MISSING, SHOWN_BLACK_EITHER} shown_t;
+
   class port_checker;
 
     int stream;
@@ -32,6 +38,7 @@
     int     lines_checked   = 0;
     int     lines_failed    = 0;
     int     lines_black     = 0;
+    int     lines_black_failed = 0;
     int     lines_from [2]  = '{0, 0};
     int     line_errors_min = 0;
     int     line_errors_max = 0;
@@ -40,6 +47,7 @@
     int     latency_min     = 1 << 30;
     int     latency_max     = 0;
     int     last_line       = -1;
+    shown_t shown_as [int];
 
     // ========================================================================
     // Line being shown
@@ -53,6 +61,8 @@
     logic [17:0] first_bad_expected [$];
     int          error_pixel [2][$];
     logic [17:0] error_value [2][$];
+    bit          black_failed_allowed;
+    bit          black_missing_allowed;
 
     // ========================================================================
     // Port timing
@@ -108,11 +118,13 @@
       bit           found;
       bit           counted_any   = 0;
       bit           uncounted_any = 0;
-      bit           black_any     = 0;
-      bit           shown_any     = 0;
+      bit           underflow_any = 0;
+      bit           no_underflow_any = 0;
 
       outcomes.delete();
       current_frame = 0;
+      black_failed_allowed  = 0;
+      black_missing_allowed = 0;
       for (int p = 0; p < 2; p++) begin
         record[p] = sent_lines[p][stream][line];
         clean[p]  = record[p].error_count == 0;
@@ -156,10 +168,12 @@
               result   = '{results[0][ra], results[1][rb]};
               complete = '{completes[0][ra], completes[1][rb]};
               o = link_code::select_copy(primary, eligible, result, complete, clean);
-              if (o.black) black_any = 1;
-              else         shown_any = 1;
+              if (link_code::counted_underflow(o)) underflow_any = 1;
+              else                                  no_underflow_any = 1;
               if (o.counted_error) counted_any = 1;
               else                 uncounted_any = 1;
+              if (o.black && o.counted_error)  black_failed_allowed  = 1;
+              if (o.black && !o.counted_error) black_missing_allowed = 1;
               found = 0;
               foreach (outcomes[i]) if (same_content(outcomes[i], o)) found = 1;
               if (!found) outcomes.push_back(o);
@@ -167,8 +181,8 @@
 
       line_errors_min += (counted_any && !uncounted_any) ? 1 : 0;
       line_errors_max += counted_any ? 1 : 0;
-      underflow_min   += (black_any && !shown_any) ? 1 : 0;
-      underflow_max   += black_any ? 1 : 0;
+      underflow_min   += (underflow_any && !no_underflow_any) ? 1 : 0;
+      underflow_max   += underflow_any ? 1 : 0;
 
       // Pixel bits touched by each path's byte errors
       for (int p = 0; p < 2; p++) begin
@@ -208,6 +222,7 @@
     endfunction
 
     function string describe(input outcome_t o);
+      if (o.black && black_failed_allowed && !black_missing_allowed) return "black line of failed copies";
       if (o.black) return "black line";
       if (o.clean) return "clean copy";
       return $sformatf("path %s copy with CRC errors", o.path == 0 ? "A" : "B");
@@ -235,9 +250,19 @@
       if (!matched)
         foreach (outcomes[i]) if (mismatches[i] < mismatches[best]) best = i;
       pixels_correct += de_pixel - mismatches[best];
+      shown_as[current_line] = SHOWN_WRONG;
       if (matched) begin
-        if (outcomes[best].black)       lines_black++;
-        else if (!outcomes[best].clean) lines_from[outcomes[best].path]++;
+        if (outcomes[best].black) begin
+          lines_black++;
+          if (!black_missing_allowed) lines_black_failed++;
+          shown_as[current_line] = !black_missing_allowed ? SHOWN_BLACK_FAILED :
+                                   !black_failed_allowed  ? SHOWN_BLACK_MISSING : SHOWN_BLACK_EITHER;
+        end else if (!outcomes[best].clean) begin
+          lines_from[outcomes[best].path]++;
+          shown_as[current_line] = outcomes[best].path == 0 ? SHOWN_FAILING_A : SHOWN_FAILING_B;
+        end else begin
+          shown_as[current_line] = SHOWN_CLEAN;
+        end
       end else begin
         lines_failed++;
         fail($sformatf("stream %0d line %0d: %0d of %0d pixels differ from the %s, first at pixel %0d (expected %05h, seen %05h)%s",
diff -ruN a/tb/tb_link_pkg.sv b/tb/tb_link_pkg.sv
--- a/tb/tb_link_pkg.sv	2026-12-24 05:39:17.473757784 +0000
+++ b/tb/tb_link_pkg.sv	2026-12-24 05:40:19.846153504 +0000
@@ -37,6 +37,12 @@
   localparam longint FREQ_MIN     = 64'd620085903;
   localparam longint FREQ_MAX     = 64'd636291451;
 
+  // Function version of the design under test, as the ID register gives
+  // it. Version 1.2 shows a line that has a complete copy but none that
+  // passed its CRC black, and counts it in LINE_ERROR alone (rules 4 and 5
+  // of the copy selection); version 1.1 showed that copy.
+  localparam logic [15:0] FUNCTION_VERSION = 16'h0102;
+
   // ==========================================================================
   // Error plans of the sources
   // ==========================================================================
@@ -115,7 +121,8 @@
   } line_record_t;
 
   // An outcome is black, or the copy of one path. Clean copies of either
-  // path have the same content.
+  // path have the same content. A black outcome that is counted as an error
+  // is a line whose complete copies all failed.
   typedef struct {
     bit black;
     int path;
@@ -442,20 +449,21 @@
           return o;
         end
       end
-      for (int i = 0; i < 2; i++) begin
-        if (eligible[order[i]] && complete[order[i]]) begin
-          o.path          = order[i];
-          o.clean         = clean[order[i]];
-          o.counted_error = 1;
-          return o;
-        end
-      end
+      // Otherwise the line is black. A complete copy that did not pass
+      // (rules 4 and 5) makes it a failed line, counted as an error.
       o.black = 1;
       o.path  = -1;
       o.clean = 0;
+      for (int i = 0; i < 2; i++)
+        if (eligible[order[i]] && complete[order[i]]) o.counted_error = 1;
       return o;
     endfunction
 
+    // A black line is counted in UNDERFLOW only when it had no complete copy
+    static function bit counted_underflow(input outcome_t o);
+      return o.black && !o.counted_error;
+    endfunction
+
   endclass
 
   // ==========================================================================
diff -ruN a/tb/tb_perak_dprx.sv b/tb/tb_perak_dprx.sv
--- a/tb/tb_perak_dprx.sv	2026-12-24 05:39:17.473505431 +0000
+++ b/tb/tb_perak_dprx.sv	2026-12-24 06:24:55.720982864 +0000
@@ -336,7 +336,8 @@
     source[path].crc_plan[stream * 100000 + FIRST_SHOWN + line] = plan;
   endfunction
 
-  // Both copies fail with different errors, so the line shows the primary
+  // Both copies fail with different errors, so the line is black and
+  // counted as an error
   function automatic void plan_both_fail(input int stream, input int line);
     plan_pixel_error(0, stream, line, 1);
     plan_pixel_error(1, stream, line, 2);
@@ -749,6 +750,8 @@
     bit          clean [2];
     outcome_t    o;
     int          choice;
+    int          expected_choice;
+    int          failed_black = 0;
 
     foreach (rs_cases[i]) rs_cases[i] = 'x;
     foreach (crc_cases[i]) crc_cases[i] = 'x;
@@ -827,7 +830,11 @@
       end
     end
 
-    // Copy selection of the checkers, digits from the most significant end
+    // Copy selection of the checkers, digits from the most significant end.
+    // The table gives the choices of function version 1.1. Version 1.2 shows
+    // a line of a row counted as a CRC error (rules 4 and 5) black, still
+    // counted in LINE_ERROR and not in UNDERFLOW, so that row's choice is
+    // black.
     foreach (selection_cases[i]) begin
       if ($isunknown(selection_cases[i])) begin
         fail($sformatf("selection case %0d missing", i));
@@ -843,15 +850,23 @@
       clean    = '{1, 1};
       o        = link_code::select_copy(digit[0], eligible, result, complete, clean);
       choice   = o.black ? 2 : o.path;
-      if (choice != digit[8] || int'(o.counted_error) != digit[9] || int'(o.black) != digit[10]) begin
+      expected_choice = digit[8];
+      if (digit[9] == 1) begin
+        expected_choice = 2;
+        failed_black++;
+      end
+      if (choice != expected_choice || int'(o.counted_error) != digit[9] ||
+          int'(link_code::counted_underflow(o)) != digit[10]) begin
         bad++;
-        fail($sformatf("selection case %011h: choice %0d, error %0d, black %0d",
-                       selection_cases[i], choice, o.counted_error, o.black));
+        fail($sformatf("selection case %011h: choice %0d, error %0d, underflow %0d, expected choice %0d",
+                       selection_cases[i], choice, o.counted_error, link_code::counted_underflow(o),
+                       expected_choice));
       end
     end
 
-    $display("reference cases: %0d RS, %0d CRC, %0d lane words, %0d selections, %0d differ",
-             $size(rs_cases), $size(crc_cases), $size(lane_cases), $size(selection_cases), bad);
+    $display("reference cases: %0d RS, %0d CRC, %0d lane words, %0d selections (%0d of them black lines counted as errors under function version %0h.%0h), %0d differ",
+             $size(rs_cases), $size(crc_cases), $size(lane_cases), $size(selection_cases), failed_black,
+             FUNCTION_VERSION[15:8], FUNCTION_VERSION[7:0], bad);
   endtask
 
   // ==========================================================================
@@ -999,6 +1014,10 @@
         source[1].line_offset = 250;
         shown_lines = 9;
       end
+      "failed_lines": begin
+        registers_planned = 1;
+        shown_lines = 8;
+      end
       "line0_order_a", "line0_order_b": begin
         registers_planned = 1;
         lane_phase = '{0.0, 4.37, 0.0, 4.37};
@@ -1232,7 +1251,9 @@
   // ==========================================================================
   // A leads B by 100 cycles, the sources report different Mvid, and B's line
   // CRC packets stop for a few lines. Lines 8 to 10 of stream 0 fail on A
-  // alone, so they must come from B.
+  // alone, so they must come from B. A line that fails on both paths, or on
+  // one while the other's result is missing, is black and counted as an
+  // error.
   task automatic run_crc_errors();
     int a_lines [2][$];
     int b_lines [2][$];
@@ -1282,9 +1303,11 @@
                        "CRC_FAIL_A");
     apb.expect_counter(REG_CRC_FAIL_B, fails[1][0], fails[1][0], fails[1][1], fails[1][1] + 1,
                        "CRC_FAIL_B");
-    if (check[1].lines_black != 1) fail("crc_errors: stream 1 line 10 was not shown black");
-    if (check[0].lines_from[1] != 0 || check[1].lines_from[1] != 0)
-      fail("crc_errors: a failing copy of path B was shown");
+    // Lines whose complete copies all fail are black: stream 0 lines 3 and
+    // 5, stream 1 lines 2 and 6. Stream 1 line 10 has no complete copy.
+    if (shown_line(1, 10) != SHOWN_BLACK_MISSING)
+      fail("crc_errors: stream 1 line 10 was not shown black as a line with no complete copy");
+    expect_failed_black("crc_errors", '{3, 5}, '{2, 6});
   endtask
 
   // ==========================================================================
@@ -1325,10 +1348,11 @@
   // ==========================================================================
   // msa_mismatch
   // ==========================================================================
-  // Path B's stream 0 MSA has Vstart 30, so stream 0 takes path A alone.
-  // Path A's stream 0 MSA asks for a word above the range, which the loop
-  // must refuse.
+  // Path B's stream 0 MSA has Vstart 30, so stream 0 takes path A alone,
+  // and its lines that fail on A are black. Path A's stream 0 MSA asks for
+  // a word above the range, which the loop must refuse.
   task automatic run_msa_mismatch();
+    int none [$];
     source[1].msa[0].vstart = 30;
     source[0].msa[0].mvid   = 5000;
     check[0].msa_differ     = 1;
@@ -1349,12 +1373,13 @@
     wait_end_of_display();
     apb.settle();
     apb.expect_read(REG_FLAGS, 32'h40, '1, "msa_mismatch FLAGS, stream 0 underflow");
-    if (check[0].lines_black != 1) fail("msa_mismatch: stream 0 line 6 was not shown black");
+    if (shown_line(0, 6) != SHOWN_BLACK_MISSING)
+      fail("msa_mismatch: stream 0 line 6 was not shown black as a line with no complete copy");
     expect_line_counters();
     apb.expect_counter(REG_CRC_FAIL_A, 2, 3, 2, 2, "CRC_FAIL_A");
-    if (check[0].lines_from[0] != 2)
-      fail($sformatf("msa_mismatch: stream 0 showed %0d failing copies of path A, expected 2",
-                     check[0].lines_from[0]));
+
+    // Stream 0 takes path A alone, so its failing lines are black
+    expect_failed_black("msa_mismatch", '{2, 5}, none);
   endtask
 
   // ==========================================================================
@@ -1395,8 +1420,7 @@
     apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_core FLAGS");
     check_symbol_errors("reset_core at the end");
     expect_line_counters();
-    if (check[0].lines_from[0] != 2 || check[1].lines_from[0] != 1)
-      fail("reset_core: the failing copies shown were not path A's");
+    expect_failed_black("reset_core", '{2, 5}, '{3});
   endtask
 
   // ==========================================================================
@@ -1486,8 +1510,7 @@
     apb.expect_read(REG_FLAGS, 32'h0, '1, "reset_apb FLAGS");
     check_symbol_errors("reset_apb at the end");
     expect_line_counters();
-    if (check[0].lines_from[1] != 2 || check[1].lines_from[1] != 1)
-      fail("reset_apb: the failing copies shown were not path B's");
+    expect_failed_black("reset_apb", '{2, 5}, '{3});
   endtask
 
   // ==========================================================================
@@ -2037,7 +2060,7 @@
     apb.commit(32'h7, 0, "selection, PRIMARY = B");
     set_checkers(1, 0);
 
-    // Stream 0
+    // Stream 0. Rules 4 and 5 show the line black and count it as an error.
     plan_fail(1, 0, 1);                               // primary fails, A passes
     plan_missing(1, 0, 2);                            // primary missing, A passes
     plan_fail(0, 0, 3);  plan_missing(1, 0, 3);       // rule 4, B complete
@@ -2047,8 +2070,8 @@
 
     // Stream 1
     plan_fail(0, 1, 1);                               // other fails, B passes
-    plan_fail(0, 1, 2); plan_fail(1, 1, 2, 2);        // both fail, B shown
-    plan_missing(0, 1, 3); plan_fail(1, 1, 3);        // B fails, A missing
+    plan_fail(0, 1, 2); plan_fail(1, 1, 2, 2);        // both fail, rule 4
+    plan_missing(0, 1, 3); plan_fail(1, 1, 3);        // B fails, A missing, rule 4
     plan_missing(1, 1, 4); plan_cut(0, 1, 4, 500);    // B missing and alone complete
     plan_missing(1, 1, 5); plan_fail(0, 1, 5);        // rule 4, B missing
     plan_cut(1, 1, 6, 1000); plan_missing(0, 1, 6);   // rule 5, A missing
@@ -2059,9 +2082,9 @@
     apb.expect_status('1, STATUS_ALL_UP, "selection, both paths");
     wait_end_of_display();
     apb.expect_status('1, STATUS_ALL_UP, "selection, both paths still admitted");
-    if (check[0].lines_black != 1 || check[1].lines_black != 0)
-      fail($sformatf("selection: %0d and %0d black lines, expected 1 and 0",
-                     check[0].lines_black, check[1].lines_black));
+    if (shown_line(0, 7) != SHOWN_BLACK_MISSING)
+      fail("selection: stream 0 line 7 was not shown black as a line with no complete copy");
+    expect_failed_black("selection", '{3, 4, 5}, '{2, 3, 4, 5, 6});
   endtask
 
   // ==========================================================================
@@ -2087,6 +2110,98 @@
   endtask
 
   // ==========================================================================
+  // failed_lines
+  // ==========================================================================
+  // A line that has a complete copy but none that passed its CRC is shown
+  // black, with normal DE and sync, and is counted in LINE_ERROR, not in
+  // UNDERFLOW or the underflow flag (function version 1.2). Path A is primary
+  // and the reference, and B follows 200 cycles behind.
+  //   stream 0 line 2  B's MSA has other timing fields, so only A is
+  //                    considered (rule 1), and A fails while B passes
+  //   stream 1 line 1  both copies complete, both fail
+  //   stream 1 line 3  A fails, B's CRC packet never comes
+  //   stream 1 line 4  A's CRC packet never comes, B fails
+  //   stream 1 line 5  A fails, B passes: shown from B, whose copy is the
+  //                    clean one, and not counted
+  //   stream 1 line 6  A's copy is cut short, and B's is complete but its
+  //   and line 7       CRC packet never comes (rule 5 with a missing result)
+  // The counters and FLAGS are read exactly after each line's selection and
+  // read start, and ahead of the next line's selection, so that each line's
+  // own step is seen. Every other line must show its clean copy, so the
+  // copies of the black lines were freed.
+  localparam int FAILED_LINES_READ = READ_DEADLINE + 300;
+
+  // LINE_ERROR and UNDERFLOW exact, and FLAGS clear: no underflow flag and
+  // no overflow
+  task automatic expect_line_counts(input string what, input int line_error [2],
+                                    input int underflow [2]);
+    logic [31:0] values [$];
+    bit          errors [$];
+    real         ends [$];
+    logic [31:0] expected [3];
+    string       names [3] = '{"LINE_ERROR", "UNDERFLOW", "FLAGS"};
+    expected = '{{16'(line_error[1]), 16'(line_error[0])}, {16'(underflow[1]), 16'(underflow[0])},
+                 32'h0};
+    apb.run_transfers('{0, 0, 0}, '{REG_LINE_ERROR, REG_UNDERFLOW, REG_FLAGS},
+                      '{32'h0, 32'h0, 32'h0}, values, errors, ends);
+    $display("%s: LINE_ERROR %08h, UNDERFLOW %08h, FLAGS %08h", what, values[0], values[1],
+             values[2]);
+    for (int i = 0; i < 3; i++)
+      if (errors[i])
+        fail($sformatf("%s: %s read gave PSLVERR", what, names[i]));
+      else if (values[i] !== expected[i])
+        fail($sformatf("%s: %s reads %08h, expected %08h", what, names[i], values[i], expected[i]));
+  endtask
+
+  task automatic run_failed_lines();
+    int failed [2][$];
+    int counted [2];
+    source[1].msa[0].vstart = 30;                     // stream 0 takes path A alone
+    check[0].msa_differ     = 1;
+    plan_fail(0, 0, 2);                               // rule 1, primary fails
+    plan_fail(0, 1, 1); plan_fail(1, 1, 1, 2);        // both complete, both fail
+    plan_fail(0, 1, 3); plan_missing(1, 1, 3);        // primary fails, B's result missing
+    plan_missing(0, 1, 4); plan_fail(1, 1, 4);        // primary's result missing, B fails
+    plan_fail(0, 1, 5);                               // primary fails, B passes
+    plan_cut(0, 1, 6, 400); plan_missing(1, 1, 6);    // B alone complete, result missing
+    plan_cut(0, 1, 7, 700); plan_missing(1, 1, 7);
+    failed[0] = '{2};
+    failed[1] = '{1, 3, 4, 6, 7};
+    flags_expected = 32'h0;
+    start_sources();
+
+    for (int line = 0; line < shown_lines; line++) begin
+      wait_line(FIRST_SHOWN + line, FAILED_LINES_READ);
+      for (int s = 0; s < 2; s++) begin
+        counted[s] = 0;
+        foreach (failed[s][i]) if (failed[s][i] <= line) counted[s]++;
+      end
+      expect_line_counts($sformatf("failed_lines after line %0d", line), counted, '{0, 0});
+      if (line == 0)
+        apb.expect_status('1, STATUS_ALL_UP | timing_differs(0),
+                          "failed_lines, both paths admitted, stream 0 timing fields differ");
+    end
+    wait_end_of_display();
+    apb.settle();
+    expect_line_counts("failed_lines at the end", '{1, 5}, '{0, 0});
+
+    expect_failed_black("failed_lines", failed[0], failed[1]);
+    for (int s = 0; s < 2; s++) begin
+      for (int line = 0; line < shown_lines; line++)
+        if (!(line inside {failed[s]}) && shown_line(s, line) != SHOWN_CLEAN)
+          fail($sformatf("failed_lines: stream %0d line %0d was not shown as its clean copy (%s)", s,
+                         line, shown_line(s, line).name()));
+
+      // The checker's own expectation is exact as well
+      if (check[s].line_errors_min != failed[s].size() || check[s].line_errors_max != failed[s].size() ||
+          check[s].underflow_max != 0)
+        fail($sformatf("failed_lines: the checker of stream %0d allows %0d to %0d line errors and up to %0d underflows, planned %0d and none",
+                       s, check[s].line_errors_min, check[s].line_errors_max, check[s].underflow_max,
+                       failed[s].size()));
+    end
+  endtask
+
+  // ==========================================================================
   // line0_order_a and line0_order_b
   // ==========================================================================
   // Path B's MTPs start three symbols early, which cancels the three extra
@@ -2345,9 +2460,9 @@
   // Path B falls behind reference path A from 200 cycles to 900, past the
   // 656 cycles that the segments are sized for. B's copies are complete
   // before their deadline, but its CRC results come after it and count as
-  // missing. A line that fails on A is then shown from A as an error, and
-  // B's copy is shown, as an error, only where A has no complete copy. B's
-  // late results still count in CRC_FAIL_B. No segment may overflow, no
+  // missing. A line that fails on A is then black and counted as an error,
+  // and so is a line where A has no complete copy and B's copy is complete.
+  // B's late results still count in CRC_FAIL_B. No segment may overflow, no
   // line may be torn, and both paths stay admitted with A the reference.
   localparam int PATH_SKEW = 900;
 
@@ -2383,9 +2498,7 @@
     apb.expect_status('1, STATUS_ALL_UP, "path_skew, both paths admitted 900 cycles apart");
     wait_end_of_display();
     apb.expect_status('1, STATUS_ALL_UP, "path_skew, both paths still admitted");
-    if (check[0].lines_from[0] != 2 || check[1].lines_from[0] != 1)
-      fail($sformatf("path_skew: %0d and %0d failing copies of path A shown, expected 2 and 1",
-                     check[0].lines_from[0], check[1].lines_from[0]));
+    expect_failed_black("path_skew", '{5, 7}, '{6, 8});
   endtask
 
   // ==========================================================================
@@ -2429,6 +2542,35 @@
   endtask
 
   // ==========================================================================
+  // Lines of failed copies
+  // ==========================================================================
+  // What a line of frame 1 showed, wrong when it was never checked
+  function automatic shown_t shown_line(input int stream, input int line);
+    return check[stream].shown_as.exists(line) ? check[stream].shown_as[line] : SHOWN_WRONG;
+  endfunction
+
+  // Each stream showed black, as a line whose complete copies all failed,
+  // exactly the lines listed, and showed no failing copy.
+  function automatic void expect_failed_black(input string what, input int lines_0 [$],
+                                              input int lines_1 [$]);
+    int lines [$];
+    for (int s = 0; s < 2; s++) begin
+      if (s == 0) lines = lines_0;
+      else        lines = lines_1;
+      foreach (lines[i])
+        if (shown_line(s, lines[i]) != SHOWN_BLACK_FAILED)
+          fail($sformatf("%s: stream %0d line %0d was not shown black as a line of failed copies (%s)",
+                         what, s, lines[i], shown_line(s, lines[i]).name()));
+      if (check[s].lines_black_failed != lines.size())
+        fail($sformatf("%s: stream %0d showed %0d black lines of failed copies, expected %0d",
+                       what, s, check[s].lines_black_failed, lines.size()));
+      if (check[s].lines_from[0] != 0 || check[s].lines_from[1] != 0)
+        fail($sformatf("%s: stream %0d showed %0d failing copies of path A and %0d of path B, expected none",
+                       what, s, check[s].lines_from[0], check[s].lines_from[1]));
+    end
+  endfunction
+
+  // ==========================================================================
   // Counters and the end of a run
   // ==========================================================================
   task automatic expect_line_counters();
@@ -2538,7 +2680,8 @@
       "paths_in_step":  scenarios = '{"bank_meet", "line0_order_a", "line0_order_b"};
       "path_join":      scenarios = '{"path_join", "late_join"};
       "path_drop":      scenarios = '{"path_drop", "drop_reuse", "restart"};
-      "copy_selection": scenarios = '{"crc_errors", "selection", "lost_vbid"};
+      "copy_selection": scenarios = '{"crc_errors", "selection", "lost_vbid", "failed_lines"};
+      "failed_lines":   scenarios = '{"failed_lines"};
       "packets":        scenarios = '{"rs_packets", "msa_mismatch"};
       "segment_limits": scenarios = '{"overflow", "reference_behind", "path_skew"};
       "resets":         scenarios = '{"reset_core", "reset_lane", "reset_apb", "core_clock_late"};
@@ -2570,6 +2713,7 @@
       "reference_behind": run_reference_behind();
       "selection":        run_selection();
       "lost_vbid":        run_lost_vbid();
+      "failed_lines":     run_failed_lines();
       "line0_order_a":    run_line0_order(1);
       "line0_order_b":    run_line0_order(0);
       "restart":          run_restart();
