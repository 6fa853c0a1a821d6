diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-24 05:35:33.506659563 +0000
+++ b/rtl/apb_regs.sv	2026-12-24 05:35:38.284472055 +0000
@@ -61,7 +61,7 @@
   localparam logic [11:0] ADDRESS_SLOT_TABLE_2   = 12'h108;
   localparam logic [11:0] ADDRESS_SLOT_TABLE_3   = 12'h10C;
 
-  localparam logic [31:0]      ID_VALUE         = 32'h5044_0101;
+  localparam logic [31:0]      ID_VALUE         = 32'h5044_0102;
   localparam logic [2:0]       CONTROL_DEFAULT  = 3'b110;
   localparam logic [3:0][31:0] SLOT_TABLE_RESET = {32'h0000_0000, 32'h0000_0000,
                                                    32'h0000_2AAA, 32'hAA55_5554};
diff -ru a/rtl/line_buffer.sv b/rtl/line_buffer.sv
--- a/rtl/line_buffer.sv	2026-12-24 05:35:33.503640420 +0000
+++ b/rtl/line_buffer.sv	2026-12-24 05:35:38.284168596 +0000
@@ -276,6 +276,7 @@
   logic         [ENTRIES-1:0][9:0]              entry_line;
   logic         [ENTRIES-1:0][1:0]              entry_awaited;
   logic         [ENTRIES-1:0]                   entry_chosen;
+  logic         [ENTRIES-1:0]                   entry_failed;
   logic         [ENTRIES-1:0]                   entry_timed;
   logic         [ENTRIES-1:0][11:0]             entry_stamp;
   copy_state_t  [ENTRIES-1:0][1:0]              copy_state;
@@ -289,6 +290,7 @@
   logic         [ENTRIES-1:0][9:0]              entry_line_next;
   logic         [ENTRIES-1:0][1:0]              entry_awaited_next;
   logic         [ENTRIES-1:0]                   entry_chosen_next;
+  logic         [ENTRIES-1:0]                   entry_failed_next;
   logic         [ENTRIES-1:0]                   entry_timed_next;
   logic         [ENTRIES-1:0][11:0]             entry_stamp_next;
   copy_state_t  [ENTRIES-1:0][1:0]              copy_state_next;
@@ -425,9 +427,11 @@
         choice_path[e]  = other;
         choice_error[e] = 1'b0;
       end else if (usable[primary_path]) begin
-        choice_path[e] = primary_path;
+        choice_path[e]  = primary_path;
+        choice_black[e] = 1'b1;
       end else if (usable[other]) begin
-        choice_path[e] = other;
+        choice_path[e]  = other;
+        choice_black[e] = 1'b1;
       end else begin
         choice_path[e]  = primary_path;
         choice_black[e] = 1'b1;
@@ -476,6 +480,7 @@
     entry_line_next      = entry_line;
     entry_awaited_next   = entry_awaited;
     entry_chosen_next    = entry_chosen;
+    entry_failed_next    = entry_failed;
     entry_timed_next     = entry_timed;
     entry_stamp_next     = entry_stamp;
     copy_state_next      = copy_state;
@@ -669,6 +674,7 @@
       if (entry_state[e] == ENTRY_PENDING && (entry_awaited[e] == 2'b00 || deadline_hit[e])) begin
         entry_state_next[e]   = choice_black[e] ? ENTRY_BLACK : ENTRY_CHOSEN;
         entry_chosen_next[e]  = choice_path[e];
+        entry_failed_next[e]  = choice_error[e];
         entry_awaited_next[e] = '0;
         line_error_next       = line_error_next || choice_error[e];
         for (int p = 0; p < 2; p++) begin
@@ -733,7 +739,7 @@
       pointer_bank_next   = '0;
       pointer_row_next    = copy_first_base_next[entry][path];
       pointer_segment_row_next = '0;
-      underflow_next      = reader_black_next;
+      underflow_next      = reader_black_next && !(found && entry_failed_next[entry]);
       if (found) begin
         if (!reader_black_next) begin
           reader_mask_next = copy_mask_next[entry][path];
@@ -845,8 +851,10 @@
     end
   end
 
+  // A line's failed flag is read only after its selection has set it
   always_ff @(posedge clk) begin
     entry_line      <= entry_line_next;
+    entry_failed    <= entry_failed_next;
     entry_stamp     <= entry_stamp_next;
     copy_segment    <= copy_segment_next;
     copy_first_base <= copy_first_base_next;
