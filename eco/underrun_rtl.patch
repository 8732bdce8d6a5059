diff --git a/rtl/pacg.sv b/rtl/pacg.sv
index 6863306..4e06315 100644
--- a/rtl/pacg.sv
+++ b/rtl/pacg.sv
@@ -89,6 +89,7 @@ module pacg #(
   logic         response_error;
 
   logic         active;
+  logic         gap_end;
   logic         start;
   logic         dpd_enable;
   logic         dwa_enable;
@@ -150,6 +151,7 @@ module pacg #(
     .acknowledge        (acknowledge),
     .response_data      (response_data),
     .response_error     (response_error),
+    .gap_end            (gap_end),
     .active             (active),
     .start              (start),
     .dpd_enable         (dpd_enable),
@@ -271,6 +273,7 @@ module pacg #(
     .dfe_amp   (dfe_amp),
     .dfe_phase (dfe_phase),
     .valid     (valid[0]),
+    .gap_end   (gap_end),
     .taps      (taps),
     .history   (history)
   );
diff --git a/rtl/pacg_control.sv b/rtl/pacg_control.sv
index 9f5e129..2444d2d 100644
--- a/rtl/pacg_control.sv
+++ b/rtl/pacg_control.sv
@@ -14,6 +14,7 @@ module pacg_control #(
   output logic                  acknowledge,
   output logic [31:0]           response_data,       // held while the acknowledge is up
   output logic                  response_error,
+  input  logic                  gap_end,
   output logic                  active,
   output logic                  start,
   output logic                  dpd_enable,
@@ -75,6 +76,7 @@ module pacg_control #(
   logic          tx_enable;
   logic [2:0]    status;                            // idle, active, draining
   logic [3:0]    drain_count;
+  logic          underrun;                          // a gap in the stream since the start
 
   // REQUEST SYNCHRONIZER
   pacg_sync #(
@@ -130,6 +132,7 @@ module pacg_control #(
     end
     if (hit_status) begin
       register_value[2:0] = status;
+      register_value[3] = underrun;
     end
     if (hit_config) begin
       register_value[0] = dpd_enable;
@@ -315,4 +318,11 @@ module pacg_control #(
 
   assign active = status[1];
 
+  // UNDERRUN FLAG
+  // Release 1.1 builds this flag from spare cells, whose flops have no reset pin, so the core reset
+  // clears it through the logic. It clears on the edge that moves idle to active.
+  always_ff @(posedge clock) begin
+    underrun <= reset_n && !(status[0] && tx_enable) && (underrun || gap_end);
+  end
+
 endmodule
diff --git a/rtl/pacg_input.sv b/rtl/pacg_input.sv
index f8f2796..b589263 100644
--- a/rtl/pacg_input.sv
+++ b/rtl/pacg_input.sv
@@ -10,6 +10,7 @@ module pacg_input #(
   input  logic [11:0]             dfe_amp,
   input  logic [13:0]             dfe_phase,
   output logic                    valid,
+  output logic                    gap_end,      // accepted after a cycle in active without a sample
   output logic [TAPS*12-1:0]      taps,         // a[n] in bits 11:0
   output logic [(TAPS+1)*14-1:0]  history       // phi[n] in bits 13:0
 );
@@ -28,6 +29,10 @@ module pacg_input #(
     end
   end
 
+  // GAP DETECTION
+  // The cycle before had no sample, and one was accepted earlier in this transmission.
+  assign gap_end = accept && !valid && !start && !first;
+
   // AMPLITUDE TAP LINE
   always_ff @(posedge clock) begin
     if (start) begin
