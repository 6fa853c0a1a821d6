diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-23 06:24:12.539781822 +0000
+++ b/rtl/apb_regs.sv	2026-12-23 07:07:46.167631379 +0000
@@ -35,6 +35,7 @@
   input  logic [1:0]   rs_corrected_b,
   input  logic [1:0]   packet_dropped_a,
   input  logic [1:0]   packet_dropped_b,
+  input  logic [3:0][7:0] symbol_error,
   input  logic [31:0]  freq_word
 );
 
@@ -52,21 +53,24 @@
   localparam logic [11:0] ADDRESS_UNDERFLOW      = 12'h02C;
   localparam logic [11:0] ADDRESS_RS_CORRECTED   = 12'h030;
   localparam logic [11:0] ADDRESS_PACKET_DROPPED = 12'h034;
+  localparam logic [11:0] ADDRESS_SYMBOL_ERROR_A = 12'h038;
+  localparam logic [11:0] ADDRESS_SYMBOL_ERROR_B = 12'h03C;
   localparam logic [11:0] ADDRESS_FREQ_WORD      = 12'h040;
   localparam logic [11:0] ADDRESS_SLOT_TABLE_0   = 12'h100;
   localparam logic [11:0] ADDRESS_SLOT_TABLE_1   = 12'h104;
   localparam logic [11:0] ADDRESS_SLOT_TABLE_2   = 12'h108;
   localparam logic [11:0] ADDRESS_SLOT_TABLE_3   = 12'h10C;
 
-  localparam logic [31:0]      ID_VALUE         = 32'h5044_0100;
+  localparam logic [31:0]      ID_VALUE         = 32'h5044_0101;
   localparam logic [2:0]       CONTROL_DEFAULT  = 3'b110;
   localparam logic [3:0][31:0] SLOT_TABLE_RESET = {32'h0000_0000, 32'h0000_0000,
                                                    32'h0000_2AAA, 32'hAA55_5554};
 
-  localparam int COUNTERS = 12;
+  localparam int COUNTERS        = 12;
+  localparam int SYMBOL_COUNTERS = 4;
 
-  // Snapshot layout: {freq_word, counters, flags, status}
-  localparam int SNAPSHOT_BITS = 32 + COUNTERS * 16 + 8 + 18;
+  // Snapshot layout: {symbol_counters, freq_word, counters, flags, status}
+  localparam int SNAPSHOT_BITS = SYMBOL_COUNTERS * 16 + 32 + COUNTERS * 16 + 8 + 18;
 
   // ==========================================================================
   // APB decode (pclk)
@@ -103,6 +107,8 @@
       ADDRESS_UNDERFLOW,
       ADDRESS_RS_CORRECTED,
       ADDRESS_PACKET_DROPPED,
+      ADDRESS_SYMBOL_ERROR_A,
+      ADDRESS_SYMBOL_ERROR_B,
       ADDRESS_FREQ_WORD:      address_core = 1'b1;
       default:                address_core = 1'b0;
     endcase
@@ -302,6 +308,52 @@
   end
 
   // ==========================================================================
+  // Symbol error counters (core)
+  // ==========================================================================
+
+  // The marks of a word read from a lane's elastic buffer are held for one
+  // cycle and counted in the next. A lane reset can clear the read strobe at
+  // any moment, so the register takes the marks themselves: each bit then
+  // holds its mark or 0, never a glitch of their sum.
+  function automatic logic [3:0] mark_count(input logic [7:0] marks);
+    logic [3:0] count;
+    count = 4'd0;
+    for (int i = 0; i < 8; i++) begin
+      count = count + 4'(marks[i]);
+    end
+    return count;
+  endfunction
+
+  logic [SYMBOL_COUNTERS-1:0][7:0]  symbol_marks;
+  logic [SYMBOL_COUNTERS-1:0][15:0] symbol_counters;
+
+  for (genvar k = 0; k < SYMBOL_COUNTERS; k++) begin : g_symbol_counter
+    logic [16:0] sum;
+
+    always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
+      if (!core_rst_n_sync) begin
+        symbol_marks[k] <= '0;
+      end else begin
+        symbol_marks[k] <= symbol_error[k];
+      end
+    end
+
+    assign sum = {1'b0, symbol_counters[k]} + {13'b0, mark_count(symbol_marks[k])};
+
+    always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
+      if (!core_rst_n_sync) begin
+        symbol_counters[k] <= '0;
+      end else if (clear_counters) begin
+        symbol_counters[k] <= '0;
+      end else if (sum[16]) begin
+        symbol_counters[k] <= 16'hFFFF;
+      end else begin
+        symbol_counters[k] <= sum[15:0];
+      end
+    end
+  end
+
+  // ==========================================================================
   // Status snapshot, core end
   // ==========================================================================
 
@@ -331,7 +383,7 @@
   );
 
   always_ff @(posedge gated_core_snapshot) begin
-    snapshot_held <= {freq_word, counters, flags, status};
+    snapshot_held <= {symbol_counters, freq_word, counters, flags, status};
   end
 
   // ==========================================================================
@@ -371,7 +423,7 @@
   // frequency word reads nominal from the first access after its release.
   always_ff @(posedge gated_pclk_snapshot or negedge core_reset_pclk_n) begin
     if (!core_reset_pclk_n) begin
-      snapshot_copy <= {FREQ_WORD_NOMINAL, {(SNAPSHOT_BITS - 32){1'b0}}};
+      snapshot_copy <= {{(SYMBOL_COUNTERS * 16){1'b0}}, FREQ_WORD_NOMINAL, {(SNAPSHOT_BITS - SYMBOL_COUNTERS * 16 - 32){1'b0}}};
     end else begin
       snapshot_copy <= snapshot_held;
     end
@@ -391,8 +443,9 @@
   logic [7:0]                copy_flags;
   logic [COUNTERS-1:0][15:0] copy_counters;
   logic [31:0]               copy_freq_word;
+  logic [SYMBOL_COUNTERS-1:0][15:0] copy_symbol_counters;
 
-  assign {copy_freq_word, copy_counters, copy_flags, copy_status} = snapshot_copy;
+  assign {copy_symbol_counters, copy_freq_word, copy_counters, copy_flags, copy_status} = snapshot_copy;
 
   logic [31:0] read_value;
   logic        address_valid;
@@ -412,6 +465,8 @@
       ADDRESS_UNDERFLOW:      read_value = {copy_counters[7], copy_counters[6]};
       ADDRESS_RS_CORRECTED:   read_value = {copy_counters[9], copy_counters[8]};
       ADDRESS_PACKET_DROPPED: read_value = {copy_counters[11], copy_counters[10]};
+      ADDRESS_SYMBOL_ERROR_A: read_value = {copy_symbol_counters[1], copy_symbol_counters[0]};
+      ADDRESS_SYMBOL_ERROR_B: read_value = {copy_symbol_counters[3], copy_symbol_counters[2]};
       ADDRESS_FREQ_WORD:      read_value = copy_freq_word;
       ADDRESS_SLOT_TABLE_0:   read_value = slot_table_register[0];
       ADDRESS_SLOT_TABLE_1:   read_value = slot_table_register[1];
diff -ru a/rtl/perak_dprx.sv b/rtl/perak_dprx.sv
--- a/rtl/perak_dprx.sv	2026-12-23 06:24:12.541009444 +0000
+++ b/rtl/perak_dprx.sv	2026-12-23 06:24:12.870306398 +0000
@@ -761,6 +761,23 @@
                    path_aligned,
                    buffer_b1_locked, buffer_b0_locked, buffer_a1_locked, buffer_a0_locked};
 
+  // Code error marks (bit 9 of each symbol) of the words that the core reads
+  // from each lane's elastic buffer, A0 first
+  logic [3:0]      buffer_pop;
+  logic [3:0][7:0] symbol_error;
+
+  assign buffer_pop = {buffer_b1_read & buffer_b1_valid,
+                       buffer_b0_read & buffer_b0_valid,
+                       buffer_a1_read & buffer_a1_valid,
+                       buffer_a0_read & buffer_a0_valid};
+
+  for (genvar s = 0; s < 8; s++) begin : g_symbol_error
+    assign symbol_error[0][s] = buffer_pop[0] & buffer_a0_data[10*s + 9];
+    assign symbol_error[1][s] = buffer_pop[1] & buffer_a1_data[10*s + 9];
+    assign symbol_error[2][s] = buffer_pop[2] & buffer_b0_data[10*s + 9];
+    assign symbol_error[3][s] = buffer_pop[3] & buffer_b1_data[10*s + 9];
+  end
+
   apb_regs u_apb_regs (
     .pclk                   (apb_clock),
     .presetn_sync           (apb_reset_n),
@@ -789,6 +806,7 @@
     .rs_corrected_b         (rs_corrected[1]),
     .packet_dropped_a       (packet_dropped[0]),
     .packet_dropped_b       (packet_dropped[1]),
+    .symbol_error           (symbol_error),
     .freq_word              (freq_word)
   );
 
