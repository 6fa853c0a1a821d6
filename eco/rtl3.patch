diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -61,7 +61,7 @@
   localparam logic [11:0] ADDRESS_SLOT_TABLE_2   = 12'h108;
   localparam logic [11:0] ADDRESS_SLOT_TABLE_3   = 12'h10C;
 
-  localparam logic [31:0]      ID_VALUE         = 32'h5044_0101;
+  localparam logic [31:0]      ID_VALUE         = 32'h5044_0103;
   localparam logic [2:0]       CONTROL_DEFAULT  = 3'b110;
   localparam logic [3:0][31:0] SLOT_TABLE_RESET = {32'h0000_0000, 32'h0000_0000,
                                                    32'h0000_2AAA, 32'hAA55_5554};
@@ -73,16 +73,42 @@
   localparam int SNAPSHOT_BITS = SYMBOL_COUNTERS * 16 + 32 + COUNTERS * 16 + 8 + 18;
 
   // ==========================================================================
+  // Reset states (pclk)
+  // ==========================================================================
+
+  // presetn_sync falls at any moment. Transfers and the configuration
+  // registers follow apb_running instead, which falls on the first pclk edge
+  // after presetn_sync and rises with its release, so that a commit copies
+  // a whole table or none. presetn_held is cleared at once only while both
+  // resets are asserted, when nothing that reads it is running.
+  logic both_resets_n;
+  logic presetn_held;
+  logic apb_running;
+
+  assign both_resets_n = presetn_sync | core_reset_pclk_n;
+
+  always_ff @(posedge pclk or negedge both_resets_n) begin
+    if (!both_resets_n) begin
+      presetn_held <= 1'b0;
+    end else begin
+      presetn_held <= presetn_sync;
+    end
+  end
+
+  assign apb_running = presetn_sync | presetn_held;
+
+  // ==========================================================================
   // APB decode (pclk)
   // ==========================================================================
 
   // A transfer acts at the end of its setup phase, and in the first cycle
   // after presetn when an access phase was left waiting during the reset.
+  // presetn_held stands in for PREADY, which falls at once with presetn.
   logic access_start;
   logic write_start;
   logic read_start;
 
-  assign access_start = presetn_sync && psel && !(penable && pready);
+  assign access_start = apb_running && psel && !(penable && presetn_held);
   assign write_start  = access_start && pwrite;
   assign read_start   = access_start && !pwrite;
 
@@ -117,22 +143,22 @@
   // ==========================================================================
   // Configuration registers (pclk)
   // ==========================================================================
-  // Each gate also opens while its reset is asserted. A reset that is low
-  // from time zero has no falling edge, and simulation applies it to these
-  // flops only on a clock edge.
+  // The registers return to their defaults on a pclk edge, so that the
+  // transfer register never copies them while they are being cleared. Each
+  // gate opens for the clear.
   logic [2:0]       control_register;
   logic [3:0][31:0] slot_table_register;
   logic             gated_pclk_control;
 
   clock_gate u_gate_control (
     .clk         (pclk),
-    .enable      ((write_start && address_control) || !presetn_sync),
+    .enable      ((write_start && address_control) || !apb_running),
     .test_enable (scan_en),
     .gated_clk   (gated_pclk_control)
   );
 
-  always_ff @(posedge gated_pclk_control or negedge presetn_sync) begin
-    if (!presetn_sync) begin
+  always_ff @(posedge gated_pclk_control) begin
+    if (!apb_running) begin
       control_register <= CONTROL_DEFAULT;
     end else begin
       control_register <= pwdata[2:0];
@@ -145,13 +171,13 @@
 
     clock_gate u_gate_slot_table (
       .clk         (pclk),
-      .enable      ((write_start && address_slot_table && (paddr[3:2] == k)) || !presetn_sync),
+      .enable      ((write_start && address_slot_table && (paddr[3:2] == k)) || !apb_running),
       .test_enable (scan_en),
       .gated_clk   (gated_pclk_slot_table)
     );
 
-    always_ff @(posedge gated_pclk_slot_table or negedge presetn_sync) begin
-      if (!presetn_sync) begin
+    always_ff @(posedge gated_pclk_slot_table) begin
+      if (!apb_running) begin
         table_word <= SLOT_TABLE_RESET[k];
       end else begin
         table_word <= pwdata;
@@ -165,8 +191,9 @@
   // Commit handshake, pclk end
   // ==========================================================================
 
-  // Everything on this end is reset by the core reset only, so presetn can
-  // neither start nor lose a commit.
+  // Everything on this end is reset by the core reset only, so presetn
+  // cannot lose a commit. A commit is decided from apb_running, so it copies
+  // a whole table however close presetn falls to its setup phase.
   logic         commit_request;
   logic         commit_acknowledge_pclk;
   logic         busy;
@@ -312,9 +339,7 @@
   // ==========================================================================
 
   // The marks of a word read from a lane's elastic buffer are held for one
-  // cycle and counted in the next. A lane reset can clear the read strobe at
-  // any moment, so the register takes the marks themselves: each bit then
-  // holds its mark or 0, never a glitch of their sum.
+  // cycle and counted in the next.
   function automatic logic [3:0] mark_count(input logic [7:0] marks);
     logic [3:0] count;
     count = 4'd0;
@@ -421,7 +446,10 @@
 
   // The copy is cleared by the core reset, so the counters read zero and the
   // frequency word reads nominal from the first access after its release.
-  always_ff @(posedge gated_pclk_snapshot or negedge core_reset_pclk_n) begin
+  // The clear is taken on a pclk edge, so a read never takes the copy half
+  // cleared. A copy left mixed by a clear that meets an edge is never served,
+  // because the reset is then asserted at the next edge.
+  always_ff @(posedge gated_pclk_snapshot) begin
     if (!core_reset_pclk_n) begin
       snapshot_copy <= {{(SYMBOL_COUNTERS * 16){1'b0}}, FREQ_WORD_NOMINAL, {(SNAPSHOT_BITS - SYMBOL_COUNTERS * 16 - 32){1'b0}}};
     end else begin
@@ -476,25 +504,33 @@
     endcase
   end
 
-  logic access_error;
+  // The core reset is judged at the end of the setup phase, where it can
+  // fall at any moment. Only the PSLVERR flop takes it, and the read data is
+  // gated with that flop, so a read that meets the reset returns the whole
+  // value or PSLVERR with data 0.
+  logic        access_error;
+  logic        core_error;
+  logic [31:0] read_data;
 
   assign access_error = !address_valid
                      || (pwrite && (address_id || address_core))
-                     || (address_core && !core_reset_pclk_n)
                      || (commit_write && !commit_accept);
+  assign core_error   = address_core && !core_reset_pclk_n;
 
   always_ff @(posedge pclk or negedge presetn_sync) begin
     if (!presetn_sync) begin
-      pready  <= 1'b0;
-      pslverr <= 1'b0;
-      prdata  <= '0;
+      pready    <= 1'b0;
+      pslverr   <= 1'b0;
+      read_data <= '0;
     end else begin
       pready <= 1'b1;
       if (access_start) begin
-        pslverr <= access_error;
-        prdata  <= (read_start && !access_error) ? read_value : 32'h0;
+        pslverr   <= access_error || core_error;
+        read_data <= (read_start && !access_error) ? read_value : 32'h0;
       end
     end
   end
 
+  assign prdata = read_data & {32{!pslverr}};
+
 endmodule
diff -ruN a/rtl/elastic_buffer.sv b/rtl/elastic_buffer.sv
--- a/rtl/elastic_buffer.sv
+++ b/rtl/elastic_buffer.sv
@@ -135,6 +135,7 @@
   logic [WIDTH-1:0]       read_count;
   logic [INDEX_WIDTH-1:0] fetch_index;
   logic [WIDTH-1:0]       write_gray_synced;
+  logic                   head_valid;
   logic                   pop;
   logic                   available;
   logic                   load;
@@ -147,23 +148,23 @@
     .q     (write_gray_synced)
   );
 
-  assign pop       = read_enable & read_valid;
+  assign pop       = read_enable & head_valid;
   assign available = gray_in_range(write_gray_synced) & (write_gray_synced != read_gray);
-  assign load      = available & (pop | ~read_valid);
+  assign load      = available & (pop | ~head_valid);
 
   always_ff @(posedge read_clk or negedge read_rst_n) begin
     if (!read_rst_n) begin
       read_count  <= FIRST;
       fetch_index <= '0;
       read_gray   <= to_gray(FIRST);
-      read_valid  <= 1'b0;
+      head_valid  <= 1'b0;
     end else begin
       if (load) begin
         read_count  <= count_increment(read_count);
         fetch_index <= index_increment(fetch_index);
         read_gray   <= to_gray(count_increment(read_count));
       end
-      read_valid <= load | (read_valid & ~pop);
+      head_valid <= load | (head_valid & ~pop);
     end
   end
 
@@ -189,14 +190,16 @@
   // Lock and overflow
   // ==========================================================================
 
+  logic locked_synced;
   logic overflow_synced;
   logic overflow_last;
+  logic overflow_pulse;
 
   sync_2ff u_sync_locked (
     .clk   (read_clk),
     .rst_n (read_rst_n),
     .d     (write_locked),
-    .q     (read_locked)
+    .q     (locked_synced)
   );
 
   sync_2ff u_sync_overflow (
@@ -209,11 +212,22 @@
   always_ff @(posedge read_clk or negedge read_rst_n) begin
     if (!read_rst_n) begin
       overflow_last  <= 1'b0;
-      overflow_event <= 1'b0;
+      overflow_pulse <= 1'b0;
     end else begin
       overflow_last  <= overflow_synced;
-      overflow_event <= overflow_synced ^ overflow_last;
+      overflow_pulse <= overflow_synced ^ overflow_last;
     end
   end
 
+  // ==========================================================================
+  // Outputs
+  // ==========================================================================
+
+  // The reset also gates the outputs. Timing analysis does not follow a
+  // flop's clear-to-output arc, so without the gate the path from the reset
+  // synchronizer into the deskew and the other lane would go untimed.
+  assign read_valid     = head_valid     & read_rst_n;
+  assign read_locked    = locked_synced  & read_rst_n;
+  assign overflow_event = overflow_pulse & read_rst_n;
+
 endmodule
diff -ruN a/rtl/line_buffer.sv b/rtl/line_buffer.sv
--- a/rtl/line_buffer.sv
+++ b/rtl/line_buffer.sv
@@ -110,31 +110,59 @@
     end
   end
 
-  // A path other than the reference opens an entry only for a line that the
-  // reader has not started. A start that comes after its line was read would
-  // otherwise hold an entry that no deadline frees until the same line of
-  // the next frame. Lines up to half a frame past the reader's lie ahead.
+  // A path opens an entry only for a line that the reader has not started.
+  // A start that comes after its line was read would otherwise hold an entry
+  // that no deadline frees until the same line of the next frame. Lines up
+  // to half a frame past the reader's lie ahead, and every line does from
+  // the reference's line 0 to the frame start that it sets, because the
+  // reader may still run on an old line grid until then.
   logic            read_started;
+  logic            frame_begin;
   logic [1:0][9:0] read_distance;
   logic [1:0]      start_ahead;
 
+  assign frame_begin = line_start[reference] && !line_vblank[reference] && admitted[reference]
+                    && line_number[reference] == 10'd0;
+
   always_comb begin
     for (int p = 0; p < 2; p++) begin
       read_distance[p] = line_number[p] - read_line;
-      start_ahead[p]   = !read_started || (read_distance[p] != '0 && read_distance[p] < 10'(ACTIVE_LINES / 2));
+      start_ahead[p]   = !read_started || frame_begin || (read_distance[p] != '0 && read_distance[p] < 10'(ACTIVE_LINES / 2));
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_started <= 1'b0;
-    end else if (paths_down) begin
+    end else if (paths_down || frame_begin) begin
       read_started <= 1'b0;
-    end else if (read_line_start) begin
+    end else if (frame_start) begin
       read_started <= 1'b1;
     end
   end
 
+  // Line 0 of the other path starts the frame count while the reference is
+  // still in its vertical blank. A reference line 0 within LEAD_LIMIT cycles
+  // starts the count again. A later one, but inside LEAD_WINDOW, makes the
+  // other path the reference, which keeps the phase, so the earlier path
+  // leads even when it was admitted second. A reference whose first active
+  // line is not line 0 has lost it. The other path then leads a first frame,
+  // and a running output keeps its phase rather than tear that line.
+  localparam int LEAD_LIMIT  = 128;
+  localparam int LEAD_WINDOW = 1440;
+
+  logic [1:0] zero_start;
+  logic       zero_lost;
+  logic       lead_switch;
+
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      zero_start[p] = line_start[p] && !line_vblank[p] && admitted[p] && line_number[p] == 10'd0;
+    end
+    zero_lost = line_start[reference] && !line_vblank[reference] && admitted[reference]
+             && in_vblank[reference] && line_number[reference] != 10'd0;
+  end
+
   // A path that comes up is admitted at any vertical blanking line ahead of
   // line 0. The path whose vertical blank comes first while admitted leads,
   // so it becomes the reference even when the output runs from the other.
@@ -146,6 +174,9 @@
                     && !(admitted[!p] && in_vblank[!p]);
     end
     reference_next = reference;
+    if (lead_switch && admitted_next[!reference]) begin
+      reference_next = !reference;
+    end
     if (blank_claim[1]) begin
       reference_next = 1'b1;
     end
@@ -303,6 +334,7 @@
   logic [1:0]       writer_valid;
   logic [1:0]       writer_damaged;
   logic [1:0]       writer_parity;
+  logic [1:0][9:0]  writer_line;
   logic [1:0][1:0]  last_entry;
   logic [1:0][9:0]  last_line;
   logic [1:0]       last_valid;
@@ -313,6 +345,7 @@
   logic [1:0]       writer_valid_next;
   logic [1:0]       writer_damaged_next;
   logic [1:0]       writer_parity_next;
+  logic [1:0][9:0]  writer_line_next;
   logic [1:0][1:0]  last_entry_next;
   logic [1:0][9:0]  last_line_next;
   logic [1:0]       last_valid_next;
@@ -445,6 +478,20 @@
     end
   end
 
+  // A line start hands the parity of the line two back to the new line. In
+  // that cycle its table_entry still names the old entry, so freeing that
+  // entry must not release the parity.
+  logic [1:0][1:0] table_handover;
+
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      table_handover[p] = '0;
+      if (line_start[p] && !line_vblank[p] && admitted[p]) begin
+        table_handover[p][!writer_parity[p]] = 1'b1;
+      end
+    end
+  end
+
   assign live[0] = writer_valid[0] && (copy_state[writer_entry[0]][0] == COPY_FILLING);
   assign live[1] = writer_valid[1] && (copy_state[writer_entry[1]][1] == COPY_FILLING);
 
@@ -455,13 +502,16 @@
   end
 
   // Allocator requests, path A first
+  logic take_back;
+
   always_comb begin
-    want[0]       = push[0] && word_boundary[0];
+    want[0]       = (push[0] && word_boundary[0]) || (request_pending[0] && live[0]);
     want[1]       = (push[1] && word_boundary[1]) || (request_pending[1] && live[1]);
     grant[0]      = want[0];
     grant[1]      = want[1] && !want[0];
-    grant_part[0] = word_part[0];
+    grant_part[0] = request_pending[0] ? request_part[0] : word_part[0];
     grant_part[1] = request_pending[1] ? request_part[1] : word_part[1];
+    take_back     = live[!reference] && copy_mask[writer_entry[!reference]][!reference] != '0;
   end
 
   // --------------------------------------------------------------------------
@@ -488,6 +538,7 @@
     writer_valid_next    = writer_valid;
     writer_damaged_next  = writer_damaged;
     writer_parity_next   = writer_parity;
+    writer_line_next     = writer_line;
     last_entry_next      = last_entry;
     last_line_next       = last_line;
     last_valid_next      = last_valid;
@@ -535,7 +586,7 @@
           table_released_next[p][writer_parity[p]] = 1'b1;
         end
         last_entry_next[p] = writer_entry[p];
-        last_line_next[p]  = entry_line[writer_entry[p]];
+        last_line_next[p]  = writer_line[p];
         last_valid_next[p] = writer_valid[p];
 
         found = 1'b0;
@@ -546,7 +597,7 @@
             entry = 2'(e);
           end
         end
-        if (!found && (1'(p) == reference || start_ahead[p])) begin
+        if (!found && start_ahead[p]) begin
           for (int e = 0; e < ENTRIES; e++) begin
             if (!found && entry_state[e] == ENTRY_IDLE && entry_state_next[e] == ENTRY_IDLE) begin
               found = 1'b1;
@@ -566,6 +617,7 @@
         writer_entry_next[p]   = entry;
         writer_damaged_next[p] = 1'b0;
         writer_parity_next[p]  = !writer_parity[p];
+        writer_line_next[p]    = line_number[p];
         table_valid_next[p][!writer_parity[p]]    = '0;
         table_released_next[p][!writer_parity[p]] = 1'b0;
         table_entry_next[p][!writer_parity[p]]    = entry;
@@ -640,9 +692,7 @@
     end
     for (int p = 0; p < 2; p++) begin
       if (grant[p]) begin
-        if (p == 1) begin
-          request_pending_next[1] = 1'b0;
-        end
+        request_pending_next[p] = 1'b0;
         if (any_free) begin
           copy_segment_next[writer_entry[p]][p][grant_part[p]] = lowest_segment;
           copy_mask_next[writer_entry[p]][p] = copy_mask_next[writer_entry[p]][p] | lowest_mask;
@@ -652,6 +702,16 @@
           end
           table_base_next[p][writer_parity_next[p]][grant_part[p]]  = lowest_base;
           table_valid_next[p][writer_parity_next[p]][grant_part[p]] = 1'b1;
+        end else if (1'(p) == reference && take_back) begin
+          // The reference drops the copy that the other path is writing
+          // and asks again in the next cycle, when its segments are free.
+          overflow_next = 1'b1;
+          released |= copy_mask_next[writer_entry[!reference]][!reference];
+          copy_mask_next[writer_entry[!reference]][!reference]  = '0;
+          copy_state_next[writer_entry[!reference]][!reference] = COPY_LOST;
+          table_released_next[!reference][writer_parity[!reference]] = 1'b1;
+          request_pending_next[p] = 1'b1;
+          request_part_next[p]    = grant_part[p];
         end else begin
           overflow_next = 1'b1;
           released |= copy_mask_next[writer_entry[p]][p];
@@ -679,7 +739,7 @@
               copy_state_next[e][p] = COPY_EMPTY;
             end
             for (int parity = 0; parity < 2; parity++) begin
-              if (table_entry[p][parity] == 2'(e)) begin
+              if (table_entry[p][parity] == 2'(e) && !table_handover[p][parity]) begin
                 table_released_next[p][parity] = 1'b1;
               end
             end
@@ -745,7 +805,7 @@
           if (reader_black_next || 1'(p) != path) begin
             released |= copy_mask_next[entry][p];
             for (int parity = 0; parity < 2; parity++) begin
-              if (table_entry[p][parity] == entry) begin
+              if (table_entry[p][parity] == entry && !table_handover[p][parity]) begin
                 table_released_next[p][parity] = 1'b1;
               end
             end
@@ -850,6 +910,7 @@
     entry_stamp     <= entry_stamp_next;
     copy_segment    <= copy_segment_next;
     copy_first_base <= copy_first_base_next;
+    writer_line     <= writer_line_next;
     last_line       <= last_line_next;
     table_base      <= table_base_next;
     reader_segment  <= reader_segment_next;
@@ -1015,18 +1076,24 @@
   // Frame start, phase and events
   // ==========================================================================
   logic        frame_counting;
+  logic        frame_other;
   logic [11:0] frame_count;
   logic        shown_path;
   logic        shown_path_next;
 
-  assign shown_path_next = (reading && !reader_black) ? reader_path : reference;
+  // The base word follows the primary path, which stream 0 shows whenever its
+  // copy passes, or the reference while the primary is not admitted. A copy
+  // taken from the other path for one failed line does not move it.
+  assign shown_path_next = admitted[primary_path] ? primary_path : reference;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       now              <= '0;
       frame_counting   <= 1'b0;
+      frame_other      <= 1'b0;
       frame_count      <= '0;
       frame_start      <= 1'b0;
+      lead_switch      <= 1'b0;
       phase_valid      <= 1'b0;
       phase_error      <= '0;
       shown_path       <= 1'b0;
@@ -1039,11 +1106,25 @@
       now <= now + 12'd1;
 
       frame_start <= frame_counting && frame_count == 12'(READ_DEADLINE - 1);
-      if (line_start[reference] && !line_vblank[reference] && admitted[reference]
-          && line_number[reference] == 10'd0) begin
+      lead_switch <= frame_counting && frame_other
+                  && ((zero_start[reference] && frame_count >= 12'(LEAD_LIMIT))
+                      || (zero_lost && !read_started));
+      if (zero_start[reference]
+          && !(frame_counting && frame_other && frame_count >= 12'(LEAD_LIMIT))) begin
         frame_counting <= 1'b1;
+        frame_other    <= 1'b0;
         frame_count    <= 12'd1;
+      end else if (zero_start[!reference] && in_vblank[reference] && !frame_counting) begin
+        frame_counting <= 1'b1;
+        frame_other    <= 1'b1;
+        frame_count    <= 12'd1;
+      end else if (frame_counting && frame_other
+                   && (frame_count == 12'(LEAD_WINDOW) || (zero_lost && read_started))) begin
+        frame_counting <= 1'b0;
       end else if (frame_counting) begin
+        if (zero_start[reference] || zero_lost) begin
+          frame_other <= 1'b0;
+        end
         frame_count <= frame_count + 12'd1;
         if (frame_count == 12'(READ_DEADLINE - 1)) begin
           frame_counting <= 1'b0;
diff -ruN a/rtl/mst_stream_parser.sv b/rtl/mst_stream_parser.sv
--- a/rtl/mst_stream_parser.sv
+++ b/rtl/mst_stream_parser.sv
@@ -292,7 +292,9 @@
           end
           next.phase = MVID;
         end else begin
-          // A lost VB-ID counts with the flag of the line before
+          // A lost VB-ID counts with the flag of the line before. Only an
+          // active line has a BE, so a BE after a lost VB-ID that followed a
+          // blanking line makes it line 0.
           action.pair_error = error || data;
           action.number_step = !state.after_vblank;
           next.phase         = BLANK;
@@ -317,6 +319,8 @@
           action.blank_end = state.line_open;
           action.be           = state.line_open && state.line_ok;
           action.pixels_clear = 1'b1;
+          action.number_zero  = state.after_vblank;
+          next.after_vblank   = 1'b0;
           next.be_seen        = 1'b1;
           next.phase          = PIXEL;
         end else if (error) begin
@@ -343,6 +347,8 @@
             action.blank_end = state.line_open;
             action.be           = state.line_open && state.line_ok;
             action.pixels_clear = 1'b1;
+            action.number_zero  = state.after_vblank;
+            next.after_vblank   = 1'b0;
             next.be_seen        = 1'b1;
             next.phase          = PIXEL;
           end
diff -ruN a/rtl/output_timing.sv b/rtl/output_timing.sv
--- a/rtl/output_timing.sv
+++ b/rtl/output_timing.sv
@@ -63,11 +63,18 @@
   logic [15:0] h_position;
   logic [15:0] v_position;
   logic        counting;
+  logic        placed;
+  logic        first_line_started;
+  logic [15:0] hold_count;
 
   // Frame start places the counters at the first pixel of line 0, so its
-  // reads are issued from the same cycle.
-  assign h_position = frame_start ? timing.hstart : h_count;
-  assign v_position = frame_start ? timing.vstart : v_count;
+  // reads are issued from the same cycle. Counters that have already started
+  // line 0 are not moved back, because its entry is freed at the read start.
+  // They finish line 0 and hold at its last blanking pixel for as many cycles
+  // as they ran ahead, so that line 1 starts on the new frame phase.
+  assign placed     = frame_start && !first_line_started;
+  assign h_position = placed ? timing.hstart : h_count;
+  assign v_position = placed ? timing.vstart : v_count;
   assign counting   = timing_valid && (running || frame_start);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -80,6 +87,9 @@
       if (!counting) begin
         h_count <= '0;
         v_count <= '0;
+      end else if (h_position >= htotal_last && hold_count != '0) begin
+        h_count <= h_position;
+        v_count <= v_position;
       end else if (h_position >= htotal_last) begin
         h_count <= '0;
         if (v_position >= vtotal_last) begin
@@ -131,6 +141,28 @@
       end
     end
   end
+
+  // Line 0 start and blanking hold
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_line_started <= 1'b0;
+      hold_count         <= '0;
+    end else begin
+      if (!counting || h_position >= htotal_last) begin
+        first_line_started <= 1'b0;
+      end else if (line_first_pixel && line_offset == '0) begin
+        first_line_started <= 1'b1;
+      end
+
+      if (!counting) begin
+        hold_count <= '0;
+      end else if (frame_start && first_line_started) begin
+        hold_count <= h_count - timing.hstart;
+      end else if (h_position >= htotal_last && hold_count != '0) begin
+        hold_count <= hold_count - 16'd1;
+      end
+    end
+  end
 
   // ==========================================================================
   // Delay to the read data
diff -ruN a/rtl/perak_dprx.sv b/rtl/perak_dprx.sv
--- a/rtl/perak_dprx.sv
+++ b/rtl/perak_dprx.sv
@@ -152,6 +152,14 @@
     .rst_n     (core_reset_pclk_n)
   );
 
+  // The core side of each elastic buffer enters a lane reset on a core_clk
+  // edge, so the deskew, the other lane and the line buffers never see its
+  // outputs change between edges. The core reset still clears it at once.
+  // The request is the lane's own synchronized reset rather than the pin,
+  // because it stays low until two lane clock edges after the release, and
+  // so reaches the core side however short the pulse that reset the write
+  // side.
+
   // Lane A0: front end on the lane reset, both buffer sides on lane and core
   logic lane_a0_reset_n;
   logic lane_a0_core_rst_n;
@@ -174,9 +182,10 @@
     .rst_n     (buffer_a0_write_reset_n)
   );
 
-  reset_sync u_reset_sync_read_a0 (
+  reset_sync_request u_reset_sync_read_a0 (
     .clk       (core_clock),
-    .arst_n    (lane_a0_core_rst_n),
+    .arst_n    (core_rst_n),
+    .request_n (lane_a0_reset_n),
     .scan_mode (scan_mode),
     .rst_n     (buffer_a0_read_reset_n)
   );
@@ -203,9 +212,10 @@
     .rst_n     (buffer_a1_write_reset_n)
   );
 
-  reset_sync u_reset_sync_read_a1 (
+  reset_sync_request u_reset_sync_read_a1 (
     .clk       (core_clock),
-    .arst_n    (lane_a1_core_rst_n),
+    .arst_n    (core_rst_n),
+    .request_n (lane_a1_reset_n),
     .scan_mode (scan_mode),
     .rst_n     (buffer_a1_read_reset_n)
   );
@@ -232,9 +242,10 @@
     .rst_n     (buffer_b0_write_reset_n)
   );
 
-  reset_sync u_reset_sync_read_b0 (
+  reset_sync_request u_reset_sync_read_b0 (
     .clk       (core_clock),
-    .arst_n    (lane_b0_core_rst_n),
+    .arst_n    (core_rst_n),
+    .request_n (lane_b0_reset_n),
     .scan_mode (scan_mode),
     .rst_n     (buffer_b0_read_reset_n)
   );
@@ -261,9 +272,10 @@
     .rst_n     (buffer_b1_write_reset_n)
   );
 
-  reset_sync u_reset_sync_read_b1 (
+  reset_sync_request u_reset_sync_read_b1 (
     .clk       (core_clock),
-    .arst_n    (lane_b1_core_rst_n),
+    .arst_n    (core_rst_n),
+    .request_n (lane_b1_reset_n),
     .scan_mode (scan_mode),
     .rst_n     (buffer_b1_read_reset_n)
   );
diff -ruN a/rtl/pixel_clock_loop.sv b/rtl/pixel_clock_loop.sv
--- a/rtl/pixel_clock_loop.sv
+++ b/rtl/pixel_clock_loop.sv
@@ -44,6 +44,7 @@
   logic [32:0]         quotient;
   logic [32:0]         rounded;
   logic [31:0]         base_word;
+  logic                base_loaded;
 
   logic [24:0]         shifted;
   logic [25:0]         difference;
@@ -56,8 +57,10 @@
       divider_state      <= DIVIDER_IDLE;
       step_count         <= '0;
       base_word          <= FREQ_WORD_NOMINAL;
+      base_loaded        <= 1'b0;
       msa_rejected_event <= 1'b0;
     end else begin
+      base_loaded        <= 1'b0;
       msa_rejected_event <= 1'b0;
       if (msa_valid) begin
         divider_state <= DIVIDER_CHECK;
@@ -88,7 +91,8 @@
           DIVIDER_RANGE: begin
             divider_state <= DIVIDER_IDLE;
             if ((rounded >= {1'b0, FREQ_WORD_MIN}) && (rounded <= {1'b0, FREQ_WORD_MAX})) begin
-              base_word <= rounded[31:0];
+              base_word   <= rounded[31:0];
+              base_loaded <= 1'b1;
             end else begin
               msa_rejected_event <= 1'b1;
             end
@@ -124,31 +128,104 @@
   // Phase trim
   // ==========================================================================
 
-  // A reader that starts late means a slow core clock, so a positive phase
-  // error raises the word.
-  logic signed [11:0] trim;
-  logic signed [33:0] trim_scaled;
+  // The word is an integral plus a proportional term of the read phase error
+  // e, both updated once per line: integral += 64 x e, word = integral +
+  // 8,192 x e. A late reader means a slow core clock, so the word rises. The
+  // gains are powers of two, so each sum adds the error only to the bits of
+  // the integral above the gain's shift.
+  localparam int INTEGRAL_SHIFT     = 6;
+  localparam int PROPORTIONAL_SHIFT = 13;
+
+  // Clock offsets alone keep the error within about 40 cycles, and a larger
+  // one comes from a change of reference path. Its proportional term is
+  // limited to 64 cycles and the integral holds, so that a failover does not
+  // swing the word by thousands of ppm.
+  localparam logic signed [11:0] ERROR_WINDOW = 12'sd64;
+
+  // A new base word moves the integral by its difference from the last
+  // base, so the trim learned so far is kept and the word follows the shown
+  // path's MSA. The word itself changes at the next phase report, so that it
+  // still changes at most once a line.
+
+  typedef enum logic [3:0] {
+    TRIM_IDLE,
+    TRIM_STEP,
+    TRIM_SUM,
+    TRIM_BOUND,
+    TRIM_LOAD,
+    TRIM_COMPARE,
+    TRIM_DECIDE,
+    TRIM_ADD,
+    TRIM_CLAMP,
+    TRIM_APPLY
+  } trim_state_t;
+
+  trim_state_t        trim_state;
+  logic               report_pending;
+  logic               base_pending;
+  logic               apply_pending;
+  logic               integral_set;
+  logic               paths_were_down;
+  logic signed [11:0] error;
+  logic        [31:0] integral;
+  logic        [31:0] base_held;
+  logic signed [7:0]  proportional;
+  logic               after_reset;
+
+  logic signed [7:0]  limited;
+  logic               in_window;
+  logic signed [7:0]  integral_step;
+  logic signed [33:0] integral_sum;
+  logic        [31:0] integral_bounded;
+  logic signed [33:0] integral_moved;
   logic signed [33:0] trimmed;
   logic        [31:0] clamped;
-  logic               after_reset;
 
-  assign trim_scaled = {{12{trim[11]}}, trim, 10'b0};
+  // --------------------------------------------------------------------------
+  // Arithmetic stages
+  // --------------------------------------------------------------------------
 
+  // Every stage runs each cycle from registers alone, and the sequencer
+  // below waits out its latency, so that no adder has a state mux ahead of it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      trim        <= '0;
-      trimmed     <= 34'(FREQ_WORD_NOMINAL);
-      clamped     <= FREQ_WORD_NOMINAL;
-      freq_word   <= FREQ_WORD_NOMINAL;
-      freq_strobe <= 1'b0;
-      after_reset <= 1'b1;
+      limited          <= '0;
+      in_window        <= 1'b0;
+      integral_step    <= '0;
+      integral_sum     <= 34'(FREQ_WORD_NOMINAL);
+      integral_bounded <= FREQ_WORD_NOMINAL;
+      integral_moved   <= 34'(FREQ_WORD_NOMINAL);
+      trimmed          <= 34'(FREQ_WORD_NOMINAL);
+      clamped          <= FREQ_WORD_NOMINAL;
     end else begin
-      if (phase_valid && !paths_down) begin
-        trim <= phase_error;
+      // Window and limit
+      in_window <= (error >= -ERROR_WINDOW) && (error <= ERROR_WINDOW);
+      if (error < -ERROR_WINDOW) begin
+        limited <= 8'(-ERROR_WINDOW);
+      end else if (error > ERROR_WINDOW) begin
+        limited <= 8'(ERROR_WINDOW);
+      end else begin
+        limited <= error[7:0];
       end
+      integral_step <= in_window ? limited : 8'sd0;
 
-      trimmed <= $signed({2'b00, base_word}) + trim_scaled;
+      // Integral, held to the word range
+      integral_sum <= {$signed({2'b00, integral[31:INTEGRAL_SHIFT]}) + 28'(integral_step),
+                       integral[INTEGRAL_SHIFT-1:0]};
+      if (integral_sum < $signed({2'b00, FREQ_WORD_MIN})) begin
+        integral_bounded <= FREQ_WORD_MIN;
+      end else if (integral_sum > $signed({2'b00, FREQ_WORD_MAX})) begin
+        integral_bounded <= FREQ_WORD_MAX;
+      end else begin
+        integral_bounded <= integral_sum[31:0];
+      end
 
+      // Integral moved by a new base
+      integral_moved <= $signed({2'b00, integral}) + $signed({2'b00, base_word}) - $signed({2'b00, base_held});
+
+      // Word, held to its range
+      trimmed <= {$signed({2'b00, integral[31:PROPORTIONAL_SHIFT]}) + 21'(proportional),
+                  integral[PROPORTIONAL_SHIFT-1:0]};
       if (trimmed < $signed({2'b00, FREQ_WORD_MIN})) begin
         clamped <= FREQ_WORD_MIN;
       end else if (trimmed > $signed({2'b00, FREQ_WORD_MAX})) begin
@@ -156,12 +233,111 @@
       end else begin
         clamped <= trimmed[31:0];
       end
+    end
+  end
 
-      after_reset <= 1'b0;
-      freq_strobe <= after_reset;
-      if (!paths_down && (clamped != freq_word)) begin
-        freq_word   <= clamped;
-        freq_strobe <= 1'b1;
+  // --------------------------------------------------------------------------
+  // Sequencer
+  // --------------------------------------------------------------------------
+
+  // Each state is named after the stage that computes in it, the limit
+  // stage computing while idle. A phase report reaches the word nine cycles
+  // after phase_valid.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trim_state      <= TRIM_IDLE;
+      report_pending  <= 1'b0;
+      base_pending    <= 1'b0;
+      apply_pending   <= 1'b0;
+      integral_set    <= 1'b0;
+      paths_were_down <= 1'b1;
+      error           <= '0;
+      integral        <= FREQ_WORD_NOMINAL;
+      base_held       <= FREQ_WORD_NOMINAL;
+      proportional    <= '0;
+      freq_word       <= FREQ_WORD_NOMINAL;
+      freq_strobe     <= 1'b0;
+      after_reset     <= 1'b1;
+    end else begin
+      after_reset     <= 1'b0;
+      freq_strobe     <= after_reset;
+      paths_were_down <= paths_down;
+
+      case (trim_state)
+        TRIM_IDLE: begin
+          if (report_pending) begin
+            report_pending <= 1'b0;
+            trim_state     <= TRIM_STEP;
+          end else if (base_pending) begin
+            base_pending <= 1'b0;
+            trim_state   <= TRIM_COMPARE;
+          end else if (apply_pending) begin
+            apply_pending <= 1'b0;
+            trim_state    <= TRIM_APPLY;
+          end
+        end
+
+        // Phase report
+        TRIM_STEP:  trim_state <= TRIM_SUM;
+        TRIM_SUM:   trim_state <= TRIM_BOUND;
+        TRIM_BOUND: trim_state <= TRIM_LOAD;
+
+        TRIM_LOAD: begin
+          integral     <= integral_bounded;
+          proportional <= limited;
+          trim_state   <= TRIM_ADD;
+        end
+
+        // New base word
+        TRIM_COMPARE: trim_state <= TRIM_DECIDE;
+
+        TRIM_DECIDE: begin
+          if (!integral_set) begin
+            integral_set <= 1'b1;
+            integral     <= base_word;
+            base_held    <= base_word;
+            proportional <= '0;
+            trim_state   <= TRIM_ADD;
+          end else begin
+            if (integral_moved < $signed({2'b00, FREQ_WORD_MIN})) begin
+              integral <= FREQ_WORD_MIN;
+            end else if (integral_moved > $signed({2'b00, FREQ_WORD_MAX})) begin
+              integral <= FREQ_WORD_MAX;
+            end else begin
+              integral <= integral_moved[31:0];
+            end
+            base_held  <= base_word;
+            trim_state <= TRIM_IDLE;
+          end
+        end
+
+        // Word
+        TRIM_ADD:   trim_state <= TRIM_CLAMP;
+        TRIM_CLAMP: trim_state <= TRIM_APPLY;
+
+        TRIM_APPLY: begin
+          if (!paths_down && (clamped != freq_word)) begin
+            freq_word   <= clamped;
+            freq_strobe <= 1'b1;
+          end
+          trim_state <= TRIM_IDLE;
+        end
+
+        default: begin
+          trim_state <= TRIM_IDLE;
+        end
+      endcase
+
+      // Requests, taken at the next idle state
+      if (phase_valid && !paths_down) begin
+        report_pending <= 1'b1;
+        error          <= phase_error;
+      end
+      if (base_loaded) begin
+        base_pending <= 1'b1;
+      end
+      if (paths_were_down && !paths_down) begin
+        apply_pending <= 1'b1;
       end
     end
   end
diff -ruN a/rtl/reset_sync_request.sv b/rtl/reset_sync_request.sv
--- a/rtl/reset_sync_request.sv
+++ b/rtl/reset_sync_request.sv
@@ -0,0 +1,30 @@
+// ----------------------------------------------------------------------------
+// reset_sync_request.sv   Reset synchronizer entered on a clock edge
+// ----------------------------------------------------------------------------
+
+// request_n is sampled like data, so the reset that it requests is asserted
+// and released on edges of clk. arst_n still clears both stages at once.
+module reset_sync_request (
+  input  logic clk,
+  input  logic arst_n,
+  input  logic request_n,
+  input  logic scan_mode,
+  output logic rst_n
+);
+
+  logic stage_1;
+  logic stage_2;
+
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
+      stage_1 <= 1'b0;
+      stage_2 <= 1'b0;
+    end else begin
+      stage_1 <= request_n;
+      stage_2 <= stage_1;
+    end
+  end
+
+  assign rst_n = scan_mode | stage_2;
+
+endmodule
