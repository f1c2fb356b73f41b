--- a/rtl/minorca_core.sv
+++ b/rtl/minorca_core.sv
@@ -94,6 +94,7 @@
   logic        count_drop_dead_time;
   logic [10:0] count_drop_flush;
   logic [4:0]  count_lock_losses;
+  logic [15:0] lock_loss;
   logic        count_master_errors;
 
   // memory BIST bus
@@ -192,6 +193,7 @@
     .count_drop_dead_time (count_drop_dead_time),
     .count_drop_flush     (count_drop_flush),
     .count_lock_losses    (count_lock_losses),
+    .lock_loss            (lock_loss),
     .count_master_errors  (count_master_errors),
     .bist_mode            (bist_mode),
     .bist_enable          (bist_enable),
@@ -329,6 +331,7 @@
     .count_drop_heap_full       (drop_full),
     .count_drop_below_watermark (drop_late),
     .count_lock_losses          (count_lock_losses),
+    .lock_loss                  (lock_loss),
     .count_master_errors        (count_master_errors),
     .framing_errors_gray        (framing_errors_gray),
     .drop_overflow_gray         (drop_overflow_gray),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -31,6 +31,7 @@
   input  logic                  count_drop_heap_full,
   input  logic                  count_drop_below_watermark,
   input  logic [4:0]            count_lock_losses,
+  input  logic [15:0]           lock_loss,
   input  logic                  count_master_errors,
   input  logic [15:0]           framing_errors_gray,
   input  logic [15:0]           drop_overflow_gray,
@@ -38,7 +39,7 @@
   output logic [383:0]          dead_time
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h4D54_0001;
+  localparam logic [31:0] CHIP_ID = 32'h4D54_0002;
   localparam int COUNTERS = 11;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -48,6 +49,7 @@
   localparam logic [7:0] ADDRESS_BIST_FAIL_FLAGS = 8'h04;
   localparam logic [7:0] ADDRESS_HEAP_OCCUPANCY = 8'h05;
   localparam logic [7:0] ADDRESS_SCRATCH = 8'h06;
+  localparam logic [7:0] ADDRESS_LOCK_LOST = 8'h07;
   localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h1B;
   localparam logic [7:0] ADDRESS_DROP_OVERFLOW = 8'h1C;
 
@@ -69,6 +71,8 @@
   logic                  write_strobe;
 
   logic [31:0]           scratch;
+  logic [15:0]           lock_lost;
+  logic [15:0]           lock_lost_clear;
   logic [23:0]           dead_time_word [16];
   logic [8:0]            events_q;
   logic [10:0]           drop_flush_q;
@@ -205,6 +209,18 @@
     assign dead_time[24*channel +: 24] = dead_time_word[channel];
   end
 
+  // lock losses since the last clear, write one to clear
+  // A loss in the cycle of the clear wins, so that no loss goes unseen.
+  assign lock_lost_clear = (write_strobe & (held_address == ADDRESS_LOCK_LOST)) ? held_data[15:0] : 16'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost <= 16'd0;
+    end else begin
+      lock_lost <= (lock_lost & ~lock_lost_clear) | lock_loss;
+    end
+  end
+
   // event counters, 0x10 to 0x1A in address order
   // events are registered first, so that each adder has a whole cycle
   always_ff @(posedge clk or negedge rst_n) begin
@@ -286,6 +302,7 @@
         ADDRESS_BIST_FAIL_FLAGS: read_value = 32'(bist_fail_flags);
         ADDRESS_HEAP_OCCUPANCY: read_value = {21'd0, heap_occupancy};
         ADDRESS_SCRATCH: read_value = scratch;
+        ADDRESS_LOCK_LOST: read_value = {16'd0, lock_lost};
         ADDRESS_FRAMING_ERRORS: read_value = {16'd0, framing_errors};
         ADDRESS_DROP_OVERFLOW: read_value = {16'd0, drop_overflow};
         default: read_hit = 1'b0;
--- a/rtl/trigger_path.sv
+++ b/rtl/trigger_path.sv
@@ -24,6 +24,7 @@
   output logic          count_drop_dead_time,
   output logic [10:0]   count_drop_flush,
   output logic [4:0]    count_lock_losses,
+  output logic [15:0]   lock_loss,
   output logic          count_master_errors,
   input  logic          bist_mode,
   input  logic          bist_enable,
@@ -441,6 +442,7 @@
   end
 
   assign count_drop_late = drop_late;
+  assign lock_loss = flush_request;
   assign count_drop_flush = count_flush + {10'b0, drop_flush};
 
   // a trigger whose slope is stored, decoded with nothing else in flight,
