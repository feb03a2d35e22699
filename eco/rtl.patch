diff -ru a/rtl/top/bira_axi_bridge.sv b/rtl/top/bira_axi_bridge.sv
--- a/rtl/top/bira_axi_bridge.sv
+++ b/rtl/top/bira_axi_bridge.sv
@@ -15,6 +15,7 @@
   input  logic            fmt_busy,
   input  logic            fmt_done,
   input  logic            fmt_overflow,
+  input  logic            fmt_incomplete,
   input  logic [8:0]      fmt_lines,
   output logic            fmt_start,
   input  logic [3:0][4:0] open_bank,
@@ -65,7 +66,7 @@
     if (addr == 10'h001) begin
       select_data = {28'd0, busy_flags};
     end else if (addr == 10'h003) begin
-      select_data = {7'd0, fmt_lines, 13'd0, fmt_overflow, fmt_done, fmt_busy};
+      select_data = {7'd0, fmt_lines, 12'd0, fmt_incomplete, fmt_overflow, fmt_done, fmt_busy};
     end else if (addr[9:2] == 8'h02) begin
       select_data = {23'd0, bank_open[addr[1:0]], 3'd0, open_bank[addr[1:0]]};
     end else if (addr[9:4] == 6'h02) begin
diff -ru a/rtl/top/bira_coll.sv b/rtl/top/bira_coll.sv
--- a/rtl/top/bira_coll.sv
+++ b/rtl/top/bira_coll.sv
@@ -12,6 +12,8 @@
   output logic [1:0]      result_quadrant,
   output logic [4:0]      result_bank,
   output logic [2:0]      result_status,
+  output logic            write_window,    // from a result's first store write to its last
+  output logic [6:0]      write_bank,      // {quadrant, bank} of those writes
 
   input  logic            fmt_read,
   input  logic [8:0]      fmt_addr,
@@ -193,6 +195,26 @@
     end
   end
 
+  // WRITE WINDOW
+  // High from the cycle of a result's first store write (word 0) to the cycle
+  // of its last (word 3). write_addr holds the result's quadrant and bank
+  // through the window, so the formatter can tell that a bank it reads is
+  // being rewritten.
+  logic window;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window <= 1'b0;
+    end else if (write_next && write_word == 2'd0) begin
+      window <= 1'b1;
+    end else if (write_en && write_addr[1:0] == 2'd3) begin
+      window <= 1'b0;
+    end
+  end
+
+  assign write_window = window;
+  assign write_bank   = write_addr[8:2];
+
   assign result_quadrant = write_addr[8:7];
   assign result_bank     = write_addr[6:2];
   assign result_status   = header_status;
diff -ru a/rtl/top/bira_fmt.sv b/rtl/top/bira_fmt.sv
--- a/rtl/top/bira_fmt.sv
+++ b/rtl/top/bira_fmt.sv
@@ -9,6 +9,12 @@
   output logic [6:0]  entry_index,     // bank status table
   input  logic [2:0]  entry_status,
 
+  input  logic        write_window,    // the collector is writing a result
+  input  logic [6:0]  write_bank,      // of this {quadrant, bank}
+  input  logic        result_stored,   // a result's last word is written
+  input  logic [3:0]  bank_open,
+  input  logic [3:0]  engine_busy,
+
   output logic        store_read,
   output logic [8:0]  store_addr,
   input  logic        store_grant,
@@ -28,10 +34,12 @@
   output logic        busy,
   output logic        done,
   output logic        overflow,
+  output logic        incomplete,
   output logic [8:0]  image_lines
 );
 
   localparam logic [2:0] STATUS_REPAIRED = 3'd2;
+  localparam logic [2:0] STATUS_IN_TEST  = 3'd6;
   localparam logic [8:0] LINE_LIMIT      = 9'd511;
 
   typedef enum logic [3:0] {
@@ -46,7 +54,8 @@
     DRAIN_LOAD,
     DRAIN_SEND,
     END_LOAD,
-    END_SEND
+    END_SEND,
+    REREAD
   } state_t;
 
   function automatic logic [7:0] crc8(input logic [23:0] message);
@@ -71,6 +80,23 @@
   assign busy        = state != IDLE;
   assign entry_index = bank_index;
 
+  // COLLISION
+  // The bank being read is also being written by the collector. Its words
+  // are then read again, status first, once the result's last word is in.
+  logic collide;
+
+  assign collide = write_window && write_bank == bank_index;
+
+  // INCOMPLETE IMAGE
+  // Any test activity during a run may leave the image behind the status
+  // table, so it marks the image as a bank in test does. The flag is final
+  // when the end word is loaded, which carries it.
+  logic activity;
+  logic watching;
+
+  assign activity = result_stored || bank_open != '0 || engine_busy != '0;
+  assign watching = state != IDLE && state != END_LOAD && state != END_SEND;
+
   // STORE READS
   logic [2:0] load_issued;
   logic       return_valid [2];
@@ -142,7 +168,7 @@
     end
   end
 
-  assign end_word = {2'b01, 12'd0, 1'b0, line_count};
+  assign end_word = {2'b01, incomplete, 11'd0, 1'b0, line_count};
 
   // STAGE WRITES
   logic        stage_write;
@@ -211,8 +237,13 @@
       load_issued <= '0;
       done        <= 1'b0;
       overflow    <= 1'b0;
+      incomplete  <= 1'b0;
       image_lines <= '0;
     end else begin
+      if (watching && activity) begin
+        incomplete <= 1'b1;
+      end
+
       case (state)
         IDLE: begin
           if (start) begin
@@ -222,27 +253,49 @@
             batch_base <= '0;
             done       <= 1'b0;
             overflow   <= 1'b0;
+            incomplete <= 1'b0;
           end
         end
 
+        // A bank in test at its turn is left out and marks the image
+        // incomplete.
         STATUS: begin
-          if (entry_status == STATUS_REPAIRED) begin
+          if (entry_status == STATUS_REPAIRED && collide) begin
+            state <= REREAD;
+          end else if (entry_status == STATUS_REPAIRED) begin
             state       <= LOAD;
             load_issued <= '0;
-          end else if (bank_index == 7'd127) begin
-            state <= FINISH;
           end else begin
-            bank_index <= bank_index + 7'd1;
+            if (entry_status == STATUS_IN_TEST) begin
+              incomplete <= 1'b1;
+            end
+            if (bank_index == 7'd127) begin
+              state <= FINISH;
+            end else begin
+              bank_index <= bank_index + 7'd1;
+            end
           end
         end
 
         LOAD: begin
-          if (store_grant) begin
-            load_issued <= load_issued + 3'd1;
+          if (collide) begin
+            state <= REREAD;
+          end else begin
+            if (store_grant) begin
+              load_issued <= load_issued + 3'd1;
+            end
+            if (return_valid[1] && return_word[1] == 2'd3) begin
+              state <= EMIT;
+              line  <= '0;
+            end
           end
-          if (return_valid[1] && return_word[1] == 2'd3) begin
-            state <= EMIT;
-            line  <= '0;
+        end
+
+        // Wait for the end of the result's writes; the status table has the
+        // result's code one cycle after the last write, when STATUS reads it.
+        REREAD: begin
+          if (!collide) begin
+            state <= STATUS;
           end
         end
 
diff -ru a/rtl/top/bira_top.sv b/rtl/top/bira_top.sv
--- a/rtl/top/bira_top.sv
+++ b/rtl/top/bira_top.sv
@@ -291,6 +291,7 @@
   logic            fmt_busy;
   logic            fmt_done;
   logic            fmt_overflow;
+  logic            fmt_incomplete;
   logic [8:0]      fmt_lines;
   logic [3:0][4:0] open_bank;
   logic [3:0]      bank_open;
@@ -315,6 +316,7 @@
     .fmt_busy     (fmt_busy),
     .fmt_done     (fmt_done),
     .fmt_overflow (fmt_overflow),
+    .fmt_incomplete (fmt_incomplete),
     .fmt_lines    (fmt_lines),
     .fmt_start    (fmt_start),
     .open_bank    (open_bank),
@@ -334,6 +336,8 @@
   logic [1:0]      result_quadrant;
   logic [4:0]      result_bank;
   logic [2:0]      result_status;
+  logic            write_window;
+  logic [6:0]      write_bank;
   logic [6:0]      entry_index;
   logic [2:0]      entry_status;
 
@@ -381,6 +385,8 @@
     .result_quadrant (result_quadrant),
     .result_bank     (result_bank),
     .result_status   (result_status),
+    .write_window    (write_window),
+    .write_bank      (write_bank),
     .fmt_read        (fmt_read),
     .fmt_addr        (fmt_read_addr),
     .fmt_grant       (fmt_grant),
@@ -417,6 +423,11 @@
     .start        (fmt_start),
     .entry_index  (entry_index),
     .entry_status (entry_status),
+    .write_window (write_window),
+    .write_bank   (write_bank),
+    .result_stored (result_valid),
+    .bank_open    (bank_open),
+    .engine_busy  (engine_busy),
     .store_read   (fmt_read),
     .store_addr   (fmt_read_addr),
     .store_grant  (fmt_grant),
@@ -433,6 +444,7 @@
     .busy         (fmt_busy),
     .done         (fmt_done),
     .overflow     (fmt_overflow),
+    .incomplete   (fmt_incomplete),
     .image_lines  (fmt_lines)
   );
 
