diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -61,7 +61,7 @@
   localparam logic [11:0] ADDRESS_SLOT_TABLE_2   = 12'h108;
   localparam logic [11:0] ADDRESS_SLOT_TABLE_3   = 12'h10C;
 
-  localparam logic [31:0]      ID_VALUE         = 32'h5044_0103;
+  localparam logic [31:0]      ID_VALUE         = 32'h5044_0104;
   localparam logic [2:0]       CONTROL_DEFAULT  = 3'b110;
   localparam logic [3:0][31:0] SLOT_TABLE_RESET = {32'h0000_0000, 32'h0000_0000,
                                                    32'h0000_2AAA, 32'hAA55_5554};
diff -ruN a/rtl/line_buffer.sv b/rtl/line_buffer.sv
--- a/rtl/line_buffer.sv
+++ b/rtl/line_buffer.sv
@@ -26,6 +26,9 @@
   input  logic [1:0]        msa_valid,
   input  msa_t [1:0]        msa,
   output logic              frame_start,
+  output logic              frame_wait,
+  output logic              frame_far,
+  output logic              frame_later,
   output msa_t              timing,
   output logic              timing_valid,
   input  logic              read_line_start,
@@ -340,6 +343,8 @@
   logic [1:0]       last_valid;
   logic [1:0]       request_pending;
   logic [1:0][1:0]  request_part;
+  logic [1:0]       line_reported;
+  logic [1:0]       last_reported;
 
   logic [1:0][1:0]  writer_entry_next;
   logic [1:0]       writer_valid_next;
@@ -351,6 +356,8 @@
   logic [1:0]       last_valid_next;
   logic [1:0]       request_pending_next;
   logic [1:0][1:0]  request_part_next;
+  logic [1:0]       line_reported_next;
+  logic [1:0]       last_reported_next;
 
   // Segment rows of the lines in the write queues, by line parity
   logic [1:0][1:0][PARTS-1:0][8:0] table_base;
@@ -502,8 +509,6 @@
   end
 
   // Allocator requests, path A first
-  logic take_back;
-
   always_comb begin
     want[0]       = (push[0] && word_boundary[0]) || (request_pending[0] && live[0]);
     want[1]       = (push[1] && word_boundary[1]) || (request_pending[1] && live[1]);
@@ -511,7 +516,36 @@
     grant[1]      = want[1] && !want[0];
     grant_part[0] = request_pending[0] ? request_part[0] : word_part[0];
     grant_part[1] = request_pending[1] ? request_part[1] : word_part[1];
-    take_back     = live[!reference] && copy_mask[writer_entry[!reference]][!reference] != '0;
+  end
+
+  // Copy that the reference takes back when no segment is free: the one
+  // that the other path is writing, or else of its unselected copies the
+  // one whose line the reference reaches last. Line distances are taken
+  // modulo the frame, with lines behind the reference's ranked lowest.
+  logic       take_back;
+  logic [1:0] back_entry;
+
+  always_comb begin
+    logic       other;
+    logic [9:0] rank;
+    logic [9:0] best_rank;
+    other      = !reference;
+    take_back  = 1'b0;
+    back_entry = writer_entry[other];
+    best_rank  = '0;
+    if (live[other] && copy_mask[writer_entry[other]][other] != '0) begin
+      take_back = 1'b1;
+    end else begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        rank = (entry_line[e] - writer_line[reference]) ^ 10'h200;
+        if (entry_state[e] == ENTRY_PENDING && copy_mask[e][other] != '0
+            && (!take_back || rank > best_rank)) begin
+          take_back  = 1'b1;
+          back_entry = 2'(e);
+          best_rank  = rank;
+        end
+      end
+    end
   end
 
   // --------------------------------------------------------------------------
@@ -544,6 +578,8 @@
     last_valid_next      = last_valid;
     request_pending_next = request_pending;
     request_part_next    = request_part;
+    line_reported_next   = line_reported;
+    last_reported_next   = last_reported;
     table_base_next      = table_base;
     table_valid_next     = table_valid;
     table_released_next  = table_released;
@@ -585,9 +621,11 @@
           copy_state_next[writer_entry[p]][p] = COPY_INCOMPLETE;
           table_released_next[p][writer_parity[p]] = 1'b1;
         end
-        last_entry_next[p] = writer_entry[p];
-        last_line_next[p]  = writer_line[p];
-        last_valid_next[p] = writer_valid[p];
+        last_entry_next[p]    = writer_entry[p];
+        last_line_next[p]     = writer_line[p];
+        last_valid_next[p]    = writer_valid[p];
+        last_reported_next[p] = line_reported[p];
+        line_reported_next[p] = 1'b1;
 
         found = 1'b0;
         entry = '0;
@@ -653,9 +691,25 @@
         end
       end
 
-      // Line CRC result
+      // A path that comes up has reported none of its lines yet
+      if (admit[p]) begin
+        line_reported_next[p] = 1'b0;
+        last_reported_next[p] = 1'b0;
+      end
+
+      // Line CRC result. A failure counts for a line of which the path holds
+      // a copy, or for one of the last two lines that it reported, whose
+      // copy may already be freed. The packet of a line that is not reported
+      // is judged against an earlier line, so it fails with no copy behind it.
       if (crc_valid[p] && admitted[p]) begin
-        crc_fail_next[p] = !crc_pass[p];
+        crc_fail_next[p] = !crc_pass[p]
+                        && ((line_reported[p] && crc_line[p] == writer_line[p])
+                            || (last_reported[p] && crc_line[p] == last_line[p]));
+        for (int e = 0; e < ENTRIES; e++) begin
+          if (entry_state[e] != ENTRY_IDLE && entry_line[e] == crc_line[p] && copy_state[e][p] != COPY_EMPTY) begin
+            crc_fail_next[p] = !crc_pass[p];
+          end
+        end
         for (int e = 0; e < ENTRIES; e++) begin
           if (entry_state[e] == ENTRY_PENDING && entry_line[e] == crc_line[p]
               && copy_result_next[e][p] == RESULT_NONE
@@ -703,13 +757,17 @@
           table_base_next[p][writer_parity_next[p]][grant_part[p]]  = lowest_base;
           table_valid_next[p][writer_parity_next[p]][grant_part[p]] = 1'b1;
         end else if (1'(p) == reference && take_back) begin
-          // The reference drops the copy that the other path is writing
-          // and asks again in the next cycle, when its segments are free.
+          // The reference drops that copy of the other path and asks again
+          // in the next cycle, when its segments are free.
           overflow_next = 1'b1;
-          released |= copy_mask_next[writer_entry[!reference]][!reference];
-          copy_mask_next[writer_entry[!reference]][!reference]  = '0;
-          copy_state_next[writer_entry[!reference]][!reference] = COPY_LOST;
-          table_released_next[!reference][writer_parity[!reference]] = 1'b1;
+          released |= copy_mask_next[back_entry][!reference];
+          copy_mask_next[back_entry][!reference]  = '0;
+          copy_state_next[back_entry][!reference] = COPY_LOST;
+          for (int parity = 0; parity < 2; parity++) begin
+            if (table_entry[!reference][parity] == back_entry && !table_handover[!reference][parity]) begin
+              table_released_next[!reference][parity] = 1'b1;
+            end
+          end
           request_pending_next[p] = 1'b1;
           request_part_next[p]    = grant_part[p];
         end else begin
@@ -863,6 +921,8 @@
       last_valid      <= '0;
       request_pending <= '0;
       request_part    <= '0;
+      line_reported   <= '0;
+      last_reported   <= '0;
       table_valid     <= '0;
       table_released  <= '0;
       table_entry     <= '0;
@@ -891,6 +951,8 @@
       last_valid      <= last_valid_next;
       request_pending <= request_pending_next;
       request_part    <= request_part_next;
+      line_reported   <= line_reported_next;
+      last_reported   <= last_reported_next;
       table_valid     <= table_valid_next;
       table_released  <= table_released_next;
       table_entry     <= table_entry_next;
@@ -1081,6 +1143,28 @@
   logic        shown_path;
   logic        shown_path_next;
 
+  // A frame start is awaited while the count runs, and after both paths
+  // dropped while the reference that came up is still in its vertical
+  // blank. The output waits before line 0 for one that is further away than
+  // the line's first pixel and the deadline margin, repeats a blanking line
+  // while it is also a line period further, and goes on when the frame
+  // start is as far as the first pixel.
+  localparam int DEADLINE_MARGIN = 128;
+
+  logic        frame_awaited;
+  logic [17:0] frame_lead;
+  logic [17:0] frame_line_lead;
+  logic        frame_near;
+  logic        frame_inside;
+  logic        frame_line;
+
+  assign frame_awaited   = frame_counting || (|admitted && !read_started && in_vblank[reference]);
+  assign frame_lead      = 18'(frame_count) + 18'(timing.hstart);
+  assign frame_line_lead = frame_lead + 18'(timing.htotal);
+  assign frame_near      = frame_counting && frame_lead >= 18'(READ_DEADLINE - 2);
+  assign frame_inside    = frame_counting && frame_lead >= 18'(READ_DEADLINE - 2 - DEADLINE_MARGIN);
+  assign frame_line      = frame_counting && frame_line_lead >= 18'(READ_DEADLINE - 2 - DEADLINE_MARGIN);
+
   // The base word follows the primary path, which stream 0 shows whenever its
   // copy passes, or the reference while the primary is not admitted. A copy
   // taken from the other path for one failed line does not move it.
@@ -1093,6 +1177,9 @@
       frame_other      <= 1'b0;
       frame_count      <= '0;
       frame_start      <= 1'b0;
+      frame_wait       <= 1'b0;
+      frame_far        <= 1'b0;
+      frame_later      <= 1'b0;
       lead_switch      <= 1'b0;
       phase_valid      <= 1'b0;
       phase_error      <= '0;
@@ -1106,6 +1193,9 @@
       now <= now + 12'd1;
 
       frame_start <= frame_counting && frame_count == 12'(READ_DEADLINE - 1);
+      frame_wait  <= frame_awaited && !frame_near;
+      frame_far   <= frame_awaited && !frame_inside;
+      frame_later <= frame_awaited && !frame_line;
       lead_switch <= frame_counting && frame_other
                   && ((zero_start[reference] && frame_count >= 12'(LEAD_LIMIT))
                       || (zero_lost && !read_started));
diff -ruN a/rtl/output_timing.sv b/rtl/output_timing.sv
--- a/rtl/output_timing.sv
+++ b/rtl/output_timing.sv
@@ -8,6 +8,9 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        frame_start,
+  input  logic        frame_wait,
+  input  logic        frame_far,
+  input  logic        frame_later,
   // Mvid, Nvid and MISC are not used here.
   /* verilator lint_off UNUSEDSIGNAL */
   input  msa_t        timing,
@@ -66,6 +69,11 @@
   logic        placed;
   logic        first_line_started;
   logic [15:0] hold_count;
+  logic [15:0] v_next_line;
+  logic        line_zero_next;
+  logic        waiting;
+  logic        repeating;
+  logic        waited;
 
   // Frame start places the counters at the first pixel of line 0, so its
   // reads are issued from the same cycle. Counters that have already started
@@ -77,6 +85,24 @@
   assign v_position = placed ? timing.vstart : v_count;
   assign counting   = timing_valid && (running || frame_start);
 
+  // Counters that come to line 0 well ahead of an awaited frame start wait
+  // in the blanking line before it, since reading line 0 early would select
+  // it before its deadline. They repeat that line while the frame start is
+  // more than a line away, so HS goes on, then hold at its end and go on in
+  // time to reach line 0's first pixel with the frame start.
+  assign v_next_line    = (v_position >= vtotal_last) ? 16'd0 : v_position + 16'd1;
+  assign line_zero_next = h_position >= htotal_last && v_next_line == timing.vstart;
+  assign waiting        = counting && !frame_start && line_zero_next && (frame_far || (waited && frame_wait));
+  assign repeating      = waiting && frame_later;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waited <= 1'b0;
+    end else begin
+      waited <= waiting;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       running <= 1'b0;
@@ -87,7 +113,10 @@
       if (!counting) begin
         h_count <= '0;
         v_count <= '0;
-      end else if (h_position >= htotal_last && hold_count != '0) begin
+      end else if (repeating) begin
+        h_count <= '0;
+        v_count <= v_position;
+      end else if (waiting || (h_position >= htotal_last && hold_count != '0)) begin
         h_count <= h_position;
         v_count <= v_position;
       end else if (h_position >= htotal_last) begin
diff -ruN a/rtl/perak_dprx.sv b/rtl/perak_dprx.sv
--- a/rtl/perak_dprx.sv
+++ b/rtl/perak_dprx.sv
@@ -573,6 +573,9 @@
   // Streams
   // ==========================================================================
   logic [1:0]             frame_start;
+  logic [1:0]             frame_wait;
+  logic [1:0]             frame_far;
+  logic [1:0]             frame_later;
   msa_t [1:0]             timing;
   logic [1:0]             timing_valid;
   logic [1:0]             read_line_start;
@@ -620,6 +623,9 @@
     .msa_valid        ({msa_valid[1][0], msa_valid[0][0]}),
     .msa              ({msa[1][0], msa[0][0]}),
     .frame_start      (frame_start[0]),
+    .frame_wait       (frame_wait[0]),
+    .frame_far        (frame_far[0]),
+    .frame_later      (frame_later[0]),
     .timing           (timing[0]),
     .timing_valid     (timing_valid[0]),
     .read_line_start  (read_line_start[0]),
@@ -645,6 +651,9 @@
     .clk             (core_clock),
     .rst_n           (core_reset_n),
     .frame_start     (frame_start[0]),
+    .frame_wait      (frame_wait[0]),
+    .frame_far       (frame_far[0]),
+    .frame_later     (frame_later[0]),
     .timing          (timing[0]),
     .timing_valid    (timing_valid[0]),
     .read_line_start (read_line_start[0]),
@@ -681,6 +690,9 @@
     .msa_valid        ({msa_valid[1][1], msa_valid[0][1]}),
     .msa              ({msa[1][1], msa[0][1]}),
     .frame_start      (frame_start[1]),
+    .frame_wait       (frame_wait[1]),
+    .frame_far        (frame_far[1]),
+    .frame_later      (frame_later[1]),
     .timing           (timing[1]),
     .timing_valid     (timing_valid[1]),
     .read_line_start  (read_line_start[1]),
@@ -706,6 +718,9 @@
     .clk             (core_clock),
     .rst_n           (core_reset_n),
     .frame_start     (frame_start[1]),
+    .frame_wait      (frame_wait[1]),
+    .frame_far       (frame_far[1]),
+    .frame_later     (frame_later[1]),
     .timing          (timing[1]),
     .timing_valid    (timing_valid[1]),
     .read_line_start (read_line_start[1]),
