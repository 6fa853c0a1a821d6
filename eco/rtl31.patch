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
@@ -13,6 +13,7 @@
   input  logic [1:0]        line_mark,
   input  logic [1:0]        line_start,
   input  logic [1:0]        line_vblank,
+  input  logic [1:0]        active_mark,
   input  logic [1:0][9:0]   line_number,
   input  logic [1:0]        word_valid,
   input  logic [1:0][9:0]   word_index,
@@ -26,6 +27,9 @@
   input  logic [1:0]        msa_valid,
   input  msa_t [1:0]        msa,
   output logic              frame_start,
+  output logic              frame_wait,
+  output logic              frame_far,
+  output logic              frame_later,
   output msa_t              timing,
   output logic              timing_valid,
   input  logic              read_line_start,
@@ -86,8 +90,15 @@
   // ==========================================================================
   // Path state
   // ==========================================================================
+  // in_vblank follows the lines reported to the buffer. It starts the
+  // vertical blank, and it decides whether the other path's line 0 starts
+  // the frame count and whether the reference has lost its line 0.
+  // stream_vblank follows the stream's vertical blanking flag, which a line
+  // that is not reported also clears, and decides how long a frame start is
+  // awaited from an admission.
   logic [1:0]       msa_seen;
   logic [1:0]       in_vblank;
+  logic [1:0]       stream_vblank;
   logic [1:0][11:0] since_start;
   logic [1:0]       path_up;
   logic [1:0]       vblank_start;
@@ -190,15 +201,16 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      msa_seen     <= '0;
-      in_vblank    <= '0;
-      since_start  <= '0;
-      admitted     <= '0;
-      reference    <= 1'b0;
-      primary_path <= 1'b0;
-      msa_differ   <= 1'b0;
-      timing_valid <= 1'b0;
-      paths_down   <= 1'b1;
+      msa_seen      <= '0;
+      in_vblank     <= '0;
+      stream_vblank <= '0;
+      since_start   <= '0;
+      admitted      <= '0;
+      reference     <= 1'b0;
+      primary_path  <= 1'b0;
+      msa_differ    <= 1'b0;
+      timing_valid  <= 1'b0;
+      paths_down    <= 1'b1;
     end else begin
       for (int p = 0; p < 2; p++) begin
         if (!path_ready[p]) begin
@@ -210,6 +222,15 @@
           in_vblank[p] <= line_vblank[p];
         end
 
+        // The stream leaves its vertical blank at its first line found
+        // active, also one that is not reported, such as one with the
+        // no-video flag, a VB-ID pair error or a frame error
+        if (line_start[p]) begin
+          stream_vblank[p] <= line_vblank[p];
+        end else if (active_mark[p]) begin
+          stream_vblank[p] <= 1'b0;
+        end
+
         // Every BS restarts the timeout, also that of a line that is not
         // reported, such as one with a lost VB-ID
         if (line_mark[p]) begin
@@ -340,6 +361,8 @@
   logic [1:0]       last_valid;
   logic [1:0]       request_pending;
   logic [1:0][1:0]  request_part;
+  logic [1:0]       line_reported;
+  logic [1:0]       last_reported;
 
   logic [1:0][1:0]  writer_entry_next;
   logic [1:0]       writer_valid_next;
@@ -351,6 +374,8 @@
   logic [1:0]       last_valid_next;
   logic [1:0]       request_pending_next;
   logic [1:0][1:0]  request_part_next;
+  logic [1:0]       line_reported_next;
+  logic [1:0]       last_reported_next;
 
   // Segment rows of the lines in the write queues, by line parity
   logic [1:0][1:0][PARTS-1:0][8:0] table_base;
@@ -502,8 +527,6 @@
   end
 
   // Allocator requests, path A first
-  logic take_back;
-
   always_comb begin
     want[0]       = (push[0] && word_boundary[0]) || (request_pending[0] && live[0]);
     want[1]       = (push[1] && word_boundary[1]) || (request_pending[1] && live[1]);
@@ -511,7 +534,36 @@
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
@@ -544,6 +596,8 @@
     last_valid_next      = last_valid;
     request_pending_next = request_pending;
     request_part_next    = request_part;
+    line_reported_next   = line_reported;
+    last_reported_next   = last_reported;
     table_base_next      = table_base;
     table_valid_next     = table_valid;
     table_released_next  = table_released;
@@ -585,9 +639,11 @@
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
@@ -653,9 +709,25 @@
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
@@ -703,13 +775,17 @@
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
@@ -863,6 +939,8 @@
       last_valid      <= '0;
       request_pending <= '0;
       request_part    <= '0;
+      line_reported   <= '0;
+      last_reported   <= '0;
       table_valid     <= '0;
       table_released  <= '0;
       table_entry     <= '0;
@@ -891,6 +969,8 @@
       last_valid      <= last_valid_next;
       request_pending <= request_pending_next;
       request_part    <= request_part_next;
+      line_reported   <= line_reported_next;
+      last_reported   <= last_reported_next;
       table_valid     <= table_valid_next;
       table_released  <= table_released_next;
       table_entry     <= table_entry_next;
@@ -1081,6 +1161,28 @@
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
+  assign frame_awaited   = frame_counting || (|admitted && !read_started && stream_vblank[reference]);
+  assign frame_lead      = 18'(frame_count) + 18'(timing.hstart);
+  assign frame_line_lead = frame_lead + 18'(timing.htotal);
+  assign frame_near      = frame_counting && frame_lead >= 18'(READ_DEADLINE - 2);
+  assign frame_inside    = frame_counting && frame_lead >= 18'(READ_DEADLINE - 2 - DEADLINE_MARGIN);
+  assign frame_line      = frame_counting && frame_line_lead >= 18'(READ_DEADLINE - 2 - DEADLINE_MARGIN);
+
   // The base word follows the primary path, which stream 0 shows whenever its
   // copy passes, or the reference while the primary is not admitted. A copy
   // taken from the other path for one failed line does not move it.
@@ -1093,6 +1195,9 @@
       frame_other      <= 1'b0;
       frame_count      <= '0;
       frame_start      <= 1'b0;
+      frame_wait       <= 1'b0;
+      frame_far        <= 1'b0;
+      frame_later      <= 1'b0;
       lead_switch      <= 1'b0;
       phase_valid      <= 1'b0;
       phase_error      <= '0;
@@ -1106,6 +1211,9 @@
       now <= now + 12'd1;
 
       frame_start <= frame_counting && frame_count == 12'(READ_DEADLINE - 1);
+      frame_wait  <= frame_awaited && !frame_near;
+      frame_far   <= frame_awaited && !frame_inside;
+      frame_later <= frame_awaited && !frame_line;
       lead_switch <= frame_counting && frame_other
                   && ((zero_start[reference] && frame_count >= 12'(LEAD_LIMIT))
                       || (zero_lost && !read_started));
diff -ruN a/rtl/mst_stream_parser.sv b/rtl/mst_stream_parser.sv
--- a/rtl/mst_stream_parser.sv
+++ b/rtl/mst_stream_parser.sv
@@ -15,6 +15,7 @@
   output logic             line_mark,
   output logic             line_start,
   output logic             line_vblank,
+  output logic             active_mark,
   output logic [9:0]       line_number,
   output logic             word_valid,
   output logic [9:0]       word_index,
@@ -207,6 +208,7 @@
     logic       line_mark;
     logic       line_start;
     logic       line_vblank;
+    logic       line_active;
     logic       frame_error;
     logic       pair_error;
     logic [2:0] packet;
@@ -277,6 +279,7 @@
             action.line_start  = !pair[3];
             action.line_vblank = !pair[3];
           end else begin
+            action.line_active = 1'b1;
             action.number_zero = state.after_vblank;
             action.number_step = !state.after_vblank;
             next.after_vblank  = 1'b0;
@@ -316,7 +319,8 @@
           action.packet = PACKET_START;
           next.phase    = PACKET;
         end else if (is_be && !state.be_seen) begin
-          action.blank_end = state.line_open;
+          action.line_active  = 1'b1;
+          action.blank_end    = state.line_open;
           action.be           = state.line_open && state.line_ok;
           action.pixels_clear = 1'b1;
           action.number_zero  = state.after_vblank;
@@ -559,6 +563,7 @@
   logic        act_line_mark;
   logic        act_line_start;
   logic        act_line_vblank;
+  logic        act_line_active;
   logic        act_blank_end;
   logic [9:0]  act_number;
   logic        act_pre_a;
@@ -581,6 +586,7 @@
       act_line_mark   <= 1'b0;
       act_line_start  <= 1'b0;
       act_line_vblank <= 1'b0;
+      act_line_active <= 1'b0;
       act_blank_end   <= 1'b0;
       act_pre_a       <= 1'b0;
       act_pre_b       <= 1'b0;
@@ -602,6 +608,7 @@
       act_line_mark   <= action_a.line_mark || action_b.line_mark;
       act_line_start  <= action_a.line_start || action_b.line_start;
       act_line_vblank <= action_a.line_vblank || action_b.line_vblank;
+      act_line_active <= action_a.line_active || action_b.line_active;
       act_blank_end   <= action_a.blank_end || action_b.blank_end;
       act_pre_a       <= packet_pre_a;
       act_pre_b       <= packet_pre_b;
@@ -745,6 +752,7 @@
   logic [4:0]       mark_delay;
   logic [4:0]       start_delay;
   logic [4:0]       vblank_delay;
+  logic [4:0]       active_delay;
   logic [4:0]       blank_end_delay;
   logic [4:0][9:0]  number_delay;
 
@@ -756,6 +764,7 @@
       mark_delay       <= '0;
       start_delay      <= '0;
       vblank_delay     <= '0;
+      active_delay     <= '0;
       blank_end_delay  <= '0;
     end else begin
       word_delay_valid <= {word_delay_valid[1:0], first_valid};
@@ -764,6 +773,7 @@
       mark_delay       <= {mark_delay[3:0], act_line_mark};
       start_delay      <= {start_delay[3:0], act_line_start};
       vblank_delay     <= {vblank_delay[3:0], act_line_vblank};
+      active_delay     <= {active_delay[3:0], act_line_active};
       blank_end_delay  <= {blank_end_delay[3:0], act_blank_end};
     end
   end
@@ -786,6 +796,10 @@
   assign line_number   = number_delay[4];
   assign blank_end     = blank_end_delay[4];
 
+  // A line found active, by a VB-ID with the vertical blanking flag clear or
+  // by a BE, is marked with the line reports, also when it is not reported
+  assign active_mark   = active_delay[4];
+
   // ==========================================================================
   // Last line
   // ==========================================================================
diff -ruN a/rtl/mst_unpacker.sv b/rtl/mst_unpacker.sv
--- a/rtl/mst_unpacker.sv
+++ b/rtl/mst_unpacker.sv
@@ -17,6 +17,7 @@
   output logic [1:0]        line_mark,
   output logic [1:0]        line_start,
   output logic [1:0]        line_vblank,
+  output logic [1:0]        active_mark,
   output logic [1:0][9:0]   line_number,
   output logic [1:0]        word_valid,
   output logic [1:0][9:0]   word_index,
@@ -382,6 +383,7 @@
       .line_mark      (line_mark[s]),
       .line_start     (line_start[s]),
       .line_vblank    (line_vblank[s]),
+      .active_mark    (active_mark[s]),
       .line_number    (line_number[s]),
       .word_valid     (word_valid[s]),
       .word_index     (word_index[s]),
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
@@ -443,6 +443,7 @@
   logic [1:0][1:0]        line_mark;
   logic [1:0][1:0]        line_start;
   logic [1:0][1:0]        line_vblank;
+  logic [1:0][1:0]        active_mark;
   logic [1:0][1:0][9:0]   line_number;
   logic [1:0][1:0]        word_valid;
   logic [1:0][1:0][9:0]   word_index;
@@ -492,6 +493,7 @@
     .line_mark      (line_mark[0]),
     .line_start     (line_start[0]),
     .line_vblank    (line_vblank[0]),
+    .active_mark    (active_mark[0]),
     .line_number    (line_number[0]),
     .word_valid     (word_valid[0]),
     .word_index     (word_index[0]),
@@ -546,6 +548,7 @@
     .line_mark      (line_mark[1]),
     .line_start     (line_start[1]),
     .line_vblank    (line_vblank[1]),
+    .active_mark    (active_mark[1]),
     .line_number    (line_number[1]),
     .word_valid     (word_valid[1]),
     .word_index     (word_index[1]),
@@ -573,6 +576,9 @@
   // Streams
   // ==========================================================================
   logic [1:0]             frame_start;
+  logic [1:0]             frame_wait;
+  logic [1:0]             frame_far;
+  logic [1:0]             frame_later;
   msa_t [1:0]             timing;
   logic [1:0]             timing_valid;
   logic [1:0]             read_line_start;
@@ -607,6 +613,7 @@
     .line_mark        ({line_mark[1][0], line_mark[0][0]}),
     .line_start       ({line_start[1][0], line_start[0][0]}),
     .line_vblank      ({line_vblank[1][0], line_vblank[0][0]}),
+    .active_mark      ({active_mark[1][0], active_mark[0][0]}),
     .line_number      ({line_number[1][0], line_number[0][0]}),
     .word_valid       ({word_valid[1][0], word_valid[0][0]}),
     .word_index       ({word_index[1][0], word_index[0][0]}),
@@ -620,6 +627,9 @@
     .msa_valid        ({msa_valid[1][0], msa_valid[0][0]}),
     .msa              ({msa[1][0], msa[0][0]}),
     .frame_start      (frame_start[0]),
+    .frame_wait       (frame_wait[0]),
+    .frame_far        (frame_far[0]),
+    .frame_later      (frame_later[0]),
     .timing           (timing[0]),
     .timing_valid     (timing_valid[0]),
     .read_line_start  (read_line_start[0]),
@@ -645,6 +655,9 @@
     .clk             (core_clock),
     .rst_n           (core_reset_n),
     .frame_start     (frame_start[0]),
+    .frame_wait      (frame_wait[0]),
+    .frame_far       (frame_far[0]),
+    .frame_later     (frame_later[0]),
     .timing          (timing[0]),
     .timing_valid    (timing_valid[0]),
     .read_line_start (read_line_start[0]),
@@ -668,6 +681,7 @@
     .line_mark        ({line_mark[1][1], line_mark[0][1]}),
     .line_start       ({line_start[1][1], line_start[0][1]}),
     .line_vblank      ({line_vblank[1][1], line_vblank[0][1]}),
+    .active_mark      ({active_mark[1][1], active_mark[0][1]}),
     .line_number      ({line_number[1][1], line_number[0][1]}),
     .word_valid       ({word_valid[1][1], word_valid[0][1]}),
     .word_index       ({word_index[1][1], word_index[0][1]}),
@@ -681,6 +695,9 @@
     .msa_valid        ({msa_valid[1][1], msa_valid[0][1]}),
     .msa              ({msa[1][1], msa[0][1]}),
     .frame_start      (frame_start[1]),
+    .frame_wait       (frame_wait[1]),
+    .frame_far        (frame_far[1]),
+    .frame_later      (frame_later[1]),
     .timing           (timing[1]),
     .timing_valid     (timing_valid[1]),
     .read_line_start  (read_line_start[1]),
@@ -706,6 +723,9 @@
     .clk             (core_clock),
     .rst_n           (core_reset_n),
     .frame_start     (frame_start[1]),
+    .frame_wait      (frame_wait[1]),
+    .frame_far       (frame_far[1]),
+    .frame_later     (frame_later[1]),
     .timing          (timing[1]),
     .timing_valid    (timing_valid[1]),
     .read_line_start (read_line_start[1]),
