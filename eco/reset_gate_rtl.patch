--- a/rtl/pacg.sv
+++ b/rtl/pacg.sv
@@ -39,6 +39,8 @@
   logic core_reset_n;
   logic apb_reset_n;
   logic core_ready;
+  logic apb_reset_settled;
+  logic core_ready_settled;
   logic control_reset_n;
   logic input_reset_n;
   logic pipeline_reset_n;
@@ -50,14 +52,18 @@
     .clock       (core_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (core_reset_n)
+    .reset_out_n (core_reset_n),
+    // verilator lint_off PINCONNECTEMPTY
+    .settled     ()
+    // verilator lint_on PINCONNECTEMPTY
   );
 
   pacg_reset_sync u_apb_reset_sync (
     .clock       (apb_clk),
     .reset_in_n  (apb_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (apb_reset_n)
+    .reset_out_n (apb_reset_n),
+    .settled     (apb_reset_settled)
   );
 
   // The core reset also clears this flag at once, so the APB side refuses transfers for the
@@ -66,7 +72,8 @@
     .clock       (apb_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (core_ready)
+    .reset_out_n (core_ready),
+    .settled     (core_ready_settled)
   );
 
   always_ff @(posedge core_clk) begin
@@ -115,6 +122,7 @@
     .clock           (apb_clk),
     .reset_n         (apb_reset_n),
     .core_ready      (core_ready),
+    .resets_settled  (apb_reset_settled & core_ready_settled),
     .scan_enable     (scan_en),
     .psel            (apb_psel),
     .penable         (apb_penable),
--- a/rtl/pacg_apb_bridge.sv
+++ b/rtl/pacg_apb_bridge.sv
@@ -3,6 +3,7 @@
   input  logic        clock,
   input  logic        reset_n,
   input  logic        core_ready,                    // core out of reset, registered on this clock
+  input  logic        resets_settled,                // neither reset caught and still on its way
   input  logic        scan_enable,
   input  logic        psel,
   input  logic        penable,
@@ -24,6 +25,7 @@
 );
 
   logic acknowledge_seen;
+  logic load;
   logic take;
   logic refuse;
   logic abort;
@@ -44,8 +46,13 @@
 
   // TRANSFER EVENTS
   // The bridge is free once its request is down and the acknowledge has been seen low. Checking
-  // pready keeps the access phase of the transfer just completed from being taken again.
-  assign take = !request && !acknowledge_seen && psel && !pready && core_ready;
+  // pready keeps the access phase of the transfer just completed from being taken again. Either
+  // reset reaches this logic through retiming flops, on the third edge after it is caught, so
+  // nothing is taken until both synchronizers have settled. That term changes asynchronously, so
+  // the holding registers load without it: a reset caught at an edge can leave the request
+  // undecided, but never raised over the holding registers of an earlier transfer.
+  assign load = !request && !acknowledge_seen && psel && !pready && core_ready;
+  assign take = load && resets_settled;
   assign refuse = !request && !pready && !core_ready;
   assign abort = request && !core_ready;
   assign finish = request && core_ready && acknowledge_seen;
@@ -59,7 +66,7 @@
   // HOLDING REGISTERS
   pacg_clock_gate u_hold_gate (
     .clock       (clock),
-    .enable      (take),
+    .enable      (load),
     .scan_enable (scan_enable),
     .gated_clock (hold_clock)
   );
--- a/rtl/pacg_reset_sync.sv
+++ b/rtl/pacg_reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clock,
   input  logic reset_in_n,
   input  logic test_mode,
-  output logic reset_out_n
+  output logic reset_out_n,
+  output logic settled                               // low from the moment a reset is caught
 );
 
   logic [1:0] sync;
@@ -28,4 +29,8 @@
   // reset reached the logic with test_mode held low.
   assign reset_out_n = retime[1] & (reset_in_n | ~test_mode);
 
+  // Low from the moment a reset is caught until its release has reached the first retiming flop, so
+  // that logic can hold off new work while a reset is still on its way to it.
+  assign settled = sync[1] & retime[0];
+
 endmodule
