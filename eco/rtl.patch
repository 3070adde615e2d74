Release 1.1 RTL: a realign that would stretch a partition slot is refused and reported in status bit 5

diff -ru a/rtl/echo_canceller.sv b/rtl/echo_canceller.sv
--- a/rtl/echo_canceller.sv
+++ b/rtl/echo_canceller.sv
@@ -75,6 +75,7 @@
     logic         estimator_enable;
     logic         direct_mode;
     logic         realign;
+    logic         realign_refused;
     logic [1:0]   carrier_select;
     logic [9:0]   base_lag;
     logic [4:0]   group_count;
@@ -134,6 +135,7 @@
         .scan_en                (scan_en),
         .sample_present         (sample_present),
         .realign                (realign),
+        .realign_refused        (realign_refused),
         .delay_load             (delay_load),
         .delay_value            (delay_value),
         .sample_cycle           (sample_cycle),
@@ -398,6 +400,7 @@
         .estimator_enable (estimator_enable),
         .direct_mode      (direct_mode),
         .realign          (realign),
+        .realign_refused  (realign_refused),
         .carrier_select   (carrier_select),
         .base_lag         (base_lag),
         .group_count      (group_count),
diff -ru a/rtl/slot_timer.sv b/rtl/slot_timer.sv
--- a/rtl/slot_timer.sv
+++ b/rtl/slot_timer.sv
@@ -6,6 +6,7 @@
     input  logic        scan_en,
     input  logic        sample_present,
     input  logic        realign,
+    output logic        realign_refused,
     input  logic        delay_load,
     input  logic [9:0]  delay_value,
     output logic        sample_cycle,
@@ -23,7 +24,6 @@
     logic       realign_pending;
     logic       slot_sent;
     logic       slot_end;
-    logic       stopping;
     logic       next_running;
     logic [3:0] next_cycle;
     logic       next_start;
@@ -32,8 +32,7 @@
 
     // Find the slot cycle of the sample at the pin register
     assign slot_end = running & (slot_cycle == 4'd15);
-    assign stopping = slot_end & (realign | realign_pending) & ~sample_present;
-    assign next_running = running ? ~stopping : sample_present;
+    assign next_running = running | sample_present;
     assign next_cycle = (running & ~slot_end) ? slot_cycle + 4'd1 : 4'd0;
     assign next_start = next_running & (next_cycle == 4'd0);
 
@@ -57,6 +56,11 @@
         end
     end
 
+    // Refuse a realign that would stretch the slot
+    // Waiting for a late or out-of-phase sample would give the partitions a slot longer than 16 cycles, so the timer
+    // runs on and the refusal goes to the status register.
+    assign realign_refused = slot_end & (realign | realign_pending) & ~sample_present;
+
     // Hold a realign command until the slot ends so that no slot is cut short
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
diff -ru a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -14,6 +14,7 @@
     input  logic        sample_dropped,
     input  logic        weak_peak,
     input  logic        delay_commanded,
+    input  logic        realign_refused,
     input  logic [9:0]  delay_current,
     input  logic [15:0] tracked_delay,
     input  logic [15:0] measured_delay,
@@ -70,9 +71,9 @@
     logic [1:0] base_lag_high;
     logic [7:0] direct_delay_low;
     logic [1:0] direct_delay_high;
-    logic [4:0] status;
-    logic [4:0] status_set;
-    logic [4:0] status_clear;
+    logic [5:0] status;
+    logic [5:0] status_set;
+    logic [5:0] status_clear;
     logic [7:0] missing_count;
     logic [7:0] phase_error_count;
     logic [7:0] drop_count;
@@ -138,12 +139,12 @@
     end
 
     // Keep the sticky bits, letting a hardware event win over a clear
-    assign status_set = {delay_commanded, weak_peak, sample_dropped, phase_error, missing_sample};
-    assign status_clear = (write_strobe & (address == ADDRESS_STATUS)) ? write_data[4:0] : 5'd0;
+    assign status_set = {realign_refused, delay_commanded, weak_peak, sample_dropped, phase_error, missing_sample};
+    assign status_clear = (write_strobe & (address == ADDRESS_STATUS)) ? write_data[5:0] : 6'd0;
 
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
-            status <= 5'd0;
+            status <= 6'd0;
         end else begin
             status <= (status & ~status_clear) | status_set;
         end
@@ -185,7 +186,7 @@
             ADDRESS_MOVE_LIMIT: read_value = move_limit;
             ADDRESS_DIRECT_DELAY_LOW: read_value = direct_delay_low;
             ADDRESS_DIRECT_DELAY_HIGH: read_value = {6'd0, direct_delay_high};
-            ADDRESS_STATUS: read_value = {3'd0, status};
+            ADDRESS_STATUS: read_value = {2'd0, status};
             ADDRESS_MISSING_COUNT: read_value = missing_count;
             ADDRESS_PHASE_ERROR_COUNT: read_value = phase_error_count;
             ADDRESS_DROP_COUNT: read_value = drop_count;
