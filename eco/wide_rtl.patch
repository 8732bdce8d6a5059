diff --git a/rtl/pacg.sv b/rtl/pacg.sv
index 4e06315..d830b91 100644
--- a/rtl/pacg.sv
+++ b/rtl/pacg.sv
@@ -318,13 +318,11 @@ module pacg #(
 
   for (genvar k = 0; k < 4; k++) begin : g_phase
     logic [11:0] amplitude;
-    logic        amam_enable;
-    logic        ampm_enable;
+    logic        enable;
     logic        write_enable;
     logic [7:0]  address;
-    logic [31:0] write_data;
-    logic [31:0] amam_read;
-    logic [31:0] ampm_read;
+    logic [63:0] write_word;
+    logic [63:0] read_word;
     logic [31:0] amam_entry;
     logic [31:0] ampm_entry;
     logic [3:0]  fraction;
@@ -364,34 +362,23 @@ module pacg #(
       .table_index    (table_index),
       .table_data     (table_data),
       .table_capture  (table_capture),
-      .amam_enable    (amam_enable),
-      .ampm_enable    (ampm_enable),
+      .enable         (enable),
       .write_enable   (write_enable),
       .address        (address),
-      .write_data     (write_data),
-      .amam_read      (amam_read),
-      .ampm_read      (ampm_read),
+      .write_word     (write_word),
+      .read_word      (read_word),
       .amam_entry     (amam_entry),
       .ampm_entry     (ampm_entry),
       .fraction       (fraction)
     );
 
-    pacg_table_ram u_amam_ram (
+    pacg_table_ram u_table_ram (
       .clock        (core_clk),
-      .chip_enable  (amam_enable),
+      .chip_enable  (enable),
       .write_enable (write_enable),
       .address      (address),
-      .write_data   (write_data),
-      .read_data    (amam_read)
-    );
-
-    pacg_table_ram u_ampm_ram (
-      .clock        (core_clk),
-      .chip_enable  (ampm_enable),
-      .write_enable (write_enable),
-      .address      (address),
-      .write_data   (write_data),
-      .read_data    (ampm_read)
+      .write_data   (write_word),
+      .read_data    (read_word)
     );
 
     assign amam_entries[k*32 +: 32] = amam_entry;
diff --git a/rtl/pacg_control.sv b/rtl/pacg_control.sv
index 2444d2d..dffb971 100644
--- a/rtl/pacg_control.sv
+++ b/rtl/pacg_control.sv
@@ -70,7 +70,7 @@ module pacg_control #(
   logic [31:0]   table_value;
   logic [1:0]    respond_count;                     // edges left before the acknowledge
   logic [4:0]    guard_count;                       // edges left before the first access after reset
-  logic [2:0]    read_pipe;                         // table read at the pair, macro and data register
+  logic [2:0]    table_pipe;                        // table access at the pair, macro and data register
   logic [1:0]    read_copy;
 
   logic          tx_enable;
@@ -177,9 +177,9 @@ module pacg_control #(
   end
 
   // ACCESS SEQUENCE
-  // A register access is acknowledged on the edge after it executes. A table write waits one
-  // edge more, for the SRAM write, and a table read three more, for the entry to come back
-  // through the pair's data registers.
+  // A register access is acknowledged on the edge after it executes. A table access waits three
+  // edges more: a read for the entry to come back through the pair's data registers, and a write,
+  // which reads the word first, for the word to be written back with its new half.
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       access_state <= RELEASE;
@@ -209,7 +209,7 @@ module pacg_control #(
           end
           if (!execute_error && hit_table) begin
             table_valid <= 1'b1;
-            respond_count <= command_write ? 2'd1 : 2'd3;
+            respond_count <= 2'd3;
           end
           access_state <= RESPOND;
         end
@@ -230,7 +230,7 @@ module pacg_control #(
       if (!command_write) begin
         response_data <= register_value;
       end
-    end else if (read_pipe[2]) begin
+    end else if (table_pipe[2] && !command_write) begin
       response_data <= table_value;
     end
   end
@@ -238,13 +238,13 @@ module pacg_control #(
   // TABLE ACCESS
   always_ff @(posedge clock) begin
     if (!reset_n) begin
-      read_pipe <= 3'b000;
+      table_pipe <= 3'b000;
     end else begin
-      read_pipe <= {read_pipe[1:0], table_valid && !table_write};
+      table_pipe <= {table_pipe[1:0], table_valid};
     end
   end
 
-  assign table_capture = read_pipe[1];
+  assign table_capture = table_pipe[1];
   assign table_write = command_write;
   assign table_ampm = command_address[10];
   assign table_index = command_address[9:2];
diff --git a/rtl/pacg_table_pair.sv b/rtl/pacg_table_pair.sv
index 7738816..56591c6 100644
--- a/rtl/pacg_table_pair.sv
+++ b/rtl/pacg_table_pair.sv
@@ -1,4 +1,7 @@
-// Address and data registers beside the AM-AM and AM-PM table copies of one phase.
+// Address and data registers beside the table copy of one phase, one 64-bit word per entry with
+// the AM-AM entry in bits 31:0 and the AM-PM entry in bits 63:32. A table write is a
+// read-modify-write: the word is read and captured in the data registers like a table read, and
+// written back on the next edge with the addressed half replaced.
 module pacg_table_pair (
   input  logic        clock,
   input  logic        address_clock,                 // gated by valid or table access
@@ -13,19 +16,21 @@ module pacg_table_pair (
   input  logic        table_ampm,
   input  logic [7:0]  table_index,
   input  logic [31:0] table_data,
-  input  logic        table_capture,
-  output logic        amam_enable,
-  output logic        ampm_enable,
+  input  logic        table_capture,                 // the word read for a table access is at the macro
+  output logic        enable,
   output logic        write_enable,
   output logic [7:0]  address,
-  output logic [31:0] write_data,
-  input  logic [31:0] amam_read,
-  input  logic [31:0] ampm_read,
+  output logic [63:0] write_word,
+  input  logic [63:0] read_word,
   output logic [31:0] amam_entry,
   output logic [31:0] ampm_entry,
   output logic [3:0]  fraction
 );
 
+  logic [31:0] write_data;
+  logic        write_ampm;                           // the half that the write replaces
+  logic [31:0] amam_read;
+  logic [31:0] ampm_read;
   logic [3:0]  amplitude_low;
   logic [11:0] amplitude_delayed;                    // f and the bypass code at edge 5
 
@@ -35,6 +40,7 @@ module pacg_table_pair (
       address <= table_index;
       if (table_write) begin
         write_data <= table_data;
+        write_ampm <= table_ampm;
       end
     end else begin
       address <= amplitude[11:4];
@@ -44,16 +50,22 @@ module pacg_table_pair (
 
   always_ff @(posedge clock) begin
     if (!reset_n) begin
-      amam_enable <= 1'b0;
-      ampm_enable <= 1'b0;
+      enable <= 1'b0;
       write_enable <= 1'b0;
     end else begin
-      amam_enable <= (valid && dpd_enable) || (table_valid && !table_ampm);
-      ampm_enable <= (valid && dpd_enable) || (table_valid && table_ampm);
-      write_enable <= table_valid && table_write;
+      enable <= (valid && dpd_enable) || table_valid || (table_capture && table_write);
+      write_enable <= table_capture && table_write;
     end
   end
 
+  // WORD READ AND WRITTEN BACK
+  // The data registers hold the word read for the write when it is written back. The half is
+  // selected by a register of each pair, so that the select does not fan out from the control
+  // unit to all 256 write data pins.
+  assign amam_read = read_word[31:0];
+  assign ampm_read = read_word[63:32];
+  assign write_word = write_ampm ? {write_data, amam_entry} : {ampm_entry, write_data};
+
   // FRACTION AND BYPASS CODE
   always_ff @(posedge fraction_clock) begin
     amplitude_delayed <= {address, amplitude_low};
diff --git a/rtl/pacg_table_ram.sv b/rtl/pacg_table_ram.sv
index f3b341e..006ce45 100644
--- a/rtl/pacg_table_ram.sv
+++ b/rtl/pacg_table_ram.sv
@@ -1,14 +1,15 @@
-// One 256-entry table copy held in a single-port SRAM macro.
+// The 256-entry AM-AM and AM-PM tables of one phase, held in one 64-bit single-port SRAM macro:
+// the AM-AM entry in bits 31:0 of each word and the AM-PM entry in bits 63:32.
 module pacg_table_ram (
   input  logic        clock,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
-  input  logic [31:0] write_data,
-  output logic [31:0] read_data
+  input  logic [63:0] write_data,
+  output logic [63:0] read_data
 );
 
-  fakeram7_256x32 u_sram (
+  fakeram_256x64 u_sram (
     .clk     (clock),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
