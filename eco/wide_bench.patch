--- a/tb/pacg_regs_tb.sv
+++ b/tb/pacg_regs_tb.sv
@@ -16,6 +16,7 @@
   // Core edges from an execution to the acknowledge that the APB side waits for
   localparam int ACK_REGISTER = 5;
   localparam int ACK_TABLE_READ = 8;
+  localparam int ACK_TABLE_WRITE = 8;     // release 4.0
 
   string test;
 
@@ -202,12 +203,26 @@
     end
   end
 
+  bit outputs_quiet = 1;
+  int first_group_edge = 0;
+
   always @(negedge core_clk) begin
-    if (pa_valid !== 1'b0 || pm_valid !== 1'b0 || pa_word !== '0 || pm_phase !== '0) begin
+    if (outputs_quiet && (pa_valid !== 1'b0 || pm_valid !== 1'b0 || pa_word !== '0 || pm_phase !== '0)) begin
       fail($sformatf("core edge %0d: an output is not zero with no sample offered", core_edges));
     end
   end
 
+  // first group of a transmission
+  always @(negedge core_clk) begin
+    if (!outputs_quiet && first_group_edge == 0
+        && (pa_valid !== 1'b0 || pm_valid !== 1'b0 || pa_word !== '0 || pm_phase !== '0)) begin
+      first_group_edge = core_edges;
+      if (pa_valid !== 1'b1 || pm_valid !== 1'b1) begin
+        fail($sformatf("core edge %0d: an output is not zero without both valids", core_edges));
+      end
+    end
+  end
+
   // APB MASTER
   // A transfer is driven from the current time, so its setup phase ends on the
   // next rising edge. A reset of the master drops it at once.
@@ -779,6 +794,466 @@
     check_read(ADDR_STATUS, "after the restarts");
   endtask
 
+  // TABLE WRITE AS A READ-MODIFY-WRITE
+  // Release 4.0 keeps both entries of an index in one word. A table write
+  // executed on core edge E reads the word, writes it back on E + 4 and
+  // raises the acknowledge on the same edge. Every run below except the one
+  // after resets places its table writes on a known core edge, which needs
+  // core_clk slow against apb_clk.
+  function automatic string entry_name(bit ampm_table, int index);
+    return $sformatf("%s[%0d]", ampm_table ? "AMPM" : "AMAM", index);
+  endfunction
+
+  function automatic bit edges_known();
+    if (core_ns >= 5.0 * apb_ns) return 1;
+    fail($sformatf("test %s places accesses on known core edges and needs core_clk slower than five APB periods (+core_ns=29.3)",
+                   test));
+    return 0;
+  endfunction
+
+  // apb_pready of a transfer whose acknowledge rises on a given core edge
+  function automatic void check_ack_edge(result_t result, int ack_edge, string what);
+    longint ack_ps;
+    int expected;
+    ack_ps = core_edge_ps[ack_edge - 1];
+    if (apb_edge_at(ack_ps)) begin
+      exact_skipped++;
+      return;
+    end
+    exact_checks++;
+    expected = apb_edge_after(ack_ps) + 2;
+    if (result.pready_edge != expected) begin
+      fail($sformatf("%s: apb_pready loaded on APB edge %0d, expected %0d for an acknowledge on core edge %0d",
+                     what, result.pready_edge, expected, ack_edge));
+    end
+  endfunction
+
+  // Reads both entries of an index from every copy, then restores read_copy.
+  task automatic check_copies(int index, string what);
+    result_t result;
+    bit [31:0] saved;
+    bit [11:0] address;
+    logic [31:0] seen[2][4];
+    saved = config_word;
+    for (int copy = 0; copy < 4; copy++) begin
+      config_word[5:4] = 2'(copy);
+      check_write(ADDR_CONFIG, config_word, what);
+      for (int ampm_table = 0; ampm_table < 2; ampm_table++) begin
+        address = table_address(1'(ampm_table), index);
+        read(address, result);
+        seen[ampm_table][copy] = result.error ? 'x : result.data;
+        if (result.error) begin
+          fail($sformatf("%s: read of %s from copy %0d ended with PSLVERR", what, entry_name(1'(ampm_table), index), copy));
+        end else if (result.data !== expected_value(address)) begin
+          fail($sformatf("%s: %s reads 0x%08h from copy %0d, expected 0x%08h", what, entry_name(1'(ampm_table), index),
+                         result.data, copy, expected_value(address)));
+        end
+      end
+    end
+    for (int ampm_table = 0; ampm_table < 2; ampm_table++) begin
+      if (seen[ampm_table][1] !== seen[ampm_table][0] || seen[ampm_table][2] !== seen[ampm_table][0]
+          || seen[ampm_table][3] !== seen[ampm_table][0]) begin
+        fail($sformatf("%s: the copies of %s disagree (0x%08h 0x%08h 0x%08h 0x%08h)", what,
+                       entry_name(1'(ampm_table), index), seen[ampm_table][0], seen[ampm_table][1],
+                       seen[ampm_table][2], seen[ampm_table][3]));
+      end
+    end
+    config_word = saved;
+    check_write(ADDR_CONFIG, config_word, what);
+  endtask
+
+  // Drives a sample on every core edge from first_edge to last_edge.
+  task automatic offer_samples(int first_edge, int last_edge);
+    wait (core_edges == first_edge - 1);
+    @(negedge core_clk);
+    dfe_valid = 1'b1;
+    while (core_edges < last_edge) begin
+      dfe_amp = 12'(core_edges * 37 + 5);
+      dfe_phase = 14'(core_edges * 1013);
+      @(negedge core_clk);
+    end
+    dfe_valid = 1'b0;
+    dfe_amp = '0;
+    dfe_phase = '0;
+  endtask
+
+  // Core reset seen on each edge of the write. The fall reaches the table
+  // logic on the fourth core edge after it. Seen on E, the access is not
+  // taken. Seen on E + 1 to E + 3, it is cleared before any write enable
+  // reaches a macro. Seen on E + 4 or later, every copy is written.
+  task automatic run_table_core_reset();
+    result_t flight;
+    int write_edge;
+    int index;
+    bit ampm_table;
+    bit [31:0] old_entry;
+    bit [31:0] new_entry;
+    string what;
+    if (!edges_known()) return;
+    for (int round = 0; round < 2; round++) begin
+      for (int offset = 0; offset <= 7; offset++) begin
+        index = int'(rand32() % 16);
+        ampm_table = 1'((offset + round) % 2);
+        old_entry = expected_value(table_address(ampm_table, index));
+        new_entry = rand32();
+        what = $sformatf("core reset seen on E + %0d of a write of %s", offset, entry_name(ampm_table, index));
+        write_edge = core_edges + 12;
+        fork
+          access_at_edge(1, table_address(ampm_table, index), new_entry, write_edge, flight);
+          begin
+            wait (core_edges == write_edge + offset - 4);
+            #(core_ns / 2);
+            core_reset_pulse(1 + 2 * round);
+          end
+        join
+
+        // The flag is set well before the acknowledge reaches the APB side.
+        if (offset <= 6 && (!flight.completed || !flight.error)) begin
+          fail($sformatf("%s: the write ended without PSLVERR", what));
+        end
+
+        // The core must leave reset before the next request, or both sides wait for ever.
+        repeat (40) @(posedge core_clk);
+        if (offset >= 4) begin
+          if (ampm_table) ampm[index] = new_entry;
+          else amam[index] = new_entry;
+        end
+        check_read(ADDR_STATUS, what);
+        check_copies(index, what);
+      end
+    end
+  endtask
+
+  // APB reset in each cycle of the write. The execution runs to its end.
+  task automatic run_table_apb_reset();
+    result_t flight;
+    int write_edge;
+    int index;
+    bit ampm_table;
+    bit [31:0] new_entry;
+    string what;
+    if (!edges_known()) return;
+    for (int round = 0; round < 2; round++) begin
+      for (int offset = 0; offset <= 5; offset++) begin
+        index = int'(rand32() % 16);
+        ampm_table = 1'((offset + round) % 2);
+        new_entry = rand32();
+        what = $sformatf("APB reset in cycle E + %0d of a write of %s", offset, entry_name(ampm_table, index));
+        write_edge = core_edges + 12;
+        fork
+          access_at_edge(1, table_address(ampm_table, index), new_entry, write_edge, flight);
+          begin
+            wait (core_edges == write_edge + offset);
+            #(core_ns / 8);
+            apb_reset_pulse((round == 1) ? 40.0 : 1.3);
+          end
+        join
+
+        // An acknowledge on E + 4 completes the transfer before E + 5.
+        if (offset <= 4 && flight.completed) begin
+          fail($sformatf("%s: the write completed on APB edge %0d, expected no response", what, flight.pready_edge));
+        end
+        if (flight.completed && flight.error) fail($sformatf("%s: the write ended with PSLVERR", what));
+
+        // Next request only after the core has dropped the acknowledge.
+        while (core_edges < write_edge + 12) @(posedge core_clk);
+        if (ampm_table) ampm[index] = new_entry;
+        else amam[index] = new_entry;
+        check_copies(index, what);
+        check_read(ADDR_CONFIG, what);
+        check_read(ADDR_STATUS, what);
+      end
+    end
+  endtask
+
+  // A sample on one core edge of the write, or on all of them, with
+  // predistortion off and on. The state is idle, so each is ignored.
+  task automatic run_table_samples();
+    result_t flight;
+    int write_edge;
+    int index;
+    bit ampm_table;
+    bit [31:0] new_entry;
+    string what;
+    if (!edges_known()) return;
+    for (int dpd = 0; dpd < 2; dpd++) begin
+      config_word[0] = 1'(dpd);
+      check_write(ADDR_CONFIG, config_word, "predistortion");
+      for (int offset = -1; offset <= 5; offset++) begin
+        index = int'(rand32() % 16);
+        ampm_table = 1'((offset + dpd + 1) % 2);
+        new_entry = rand32();
+        what = (offset < 0) ? $sformatf("samples on E - 1 to E + 6 of a write of %s", entry_name(ampm_table, index))
+                            : $sformatf("sample on E + %0d of a write of %s", offset, entry_name(ampm_table, index));
+        write_edge = core_edges + 12;
+        fork
+          access_at_edge(1, table_address(ampm_table, index), new_entry, write_edge, flight);
+          if (offset < 0) offer_samples(write_edge - 1, write_edge + 6);
+          else offer_samples(write_edge + offset, write_edge + offset);
+        join
+        if (!flight.completed || flight.error) begin
+          fail($sformatf("%s: the write ended with PSLVERR %b, completed %b", what, flight.error, flight.completed));
+        end else begin
+          check_ack_edge(flight, write_edge + 4, what);
+        end
+        if (ampm_table) ampm[index] = new_entry;
+        else amam[index] = new_entry;
+        check_read(ADDR_STATUS, what);
+        check_copies(index, what);
+      end
+    end
+    config_word[0] = 1'b0;
+    check_write(ADDR_CONFIG, config_word, "predistortion");
+  endtask
+
+  // CONFIG and TX_CTRL written back to back behind a table write, in both
+  // orders, with samples offered from E on. At this clock ratio a transfer
+  // that follows an acknowledge on edge A executes on A + 7 and acknowledges
+  // on A + 8, so the first executes on E + 11 and the second on E + 19. The
+  // first accepted sample shows the edge at which the start executed.
+  task automatic run_table_order();
+    result_t result;
+    int write_edge;
+    int start_edge;
+    int index;
+    bit ampm_table;
+    bit [31:0] new_entry;
+    bit [31:0] new_config;
+    string what;
+    if (!edges_known()) return;
+    for (int round = 0; round < 4; round++) begin
+      index = int'(rand32() % 16);
+      ampm_table = 1'(round % 2);
+      new_entry = rand32();
+      new_config = {19'd0, 5'(3 + rand32() % (4 * taps - 3)), 2'd0, 2'(1 + round % 3), 2'd0, 1'(round / 2), 1'b0};
+      what = $sformatf("%s behind a write of %s", (round < 2) ? "CONFIG then TX_CTRL" : "TX_CTRL then CONFIG",
+                       entry_name(ampm_table, index));
+      write_edge = core_edges + 12;
+      start_edge = (round < 2) ? write_edge + 19 : write_edge + 11;
+      outputs_quiet = 0;
+      first_group_edge = 0;
+      fork
+        offer_samples(write_edge, write_edge + 30);
+        begin
+          access_at_edge(1, table_address(ampm_table, index), new_entry, write_edge, result);
+          if (result.error) fail($sformatf("%s: the table write ended with PSLVERR", what));
+          else check_ack_edge(result, write_edge + 4, what);
+          if (round < 2) begin
+            write(ADDR_CONFIG, new_config, result);
+            if (result.error) fail($sformatf("%s: the CONFIG write ended with PSLVERR", what));
+            else check_ack_edge(result, write_edge + 12, $sformatf("%s, CONFIG", what));
+            write(ADDR_TX_CTRL, 32'h1, result);
+            if (result.error) fail($sformatf("%s: the TX_CTRL write ended with PSLVERR", what));
+            else check_ack_edge(result, write_edge + 20, $sformatf("%s, TX_CTRL", what));
+          end else begin
+            write(ADDR_TX_CTRL, 32'h1, result);
+            if (result.error) fail($sformatf("%s: the TX_CTRL write ended with PSLVERR", what));
+            else check_ack_edge(result, write_edge + 12, $sformatf("%s, TX_CTRL", what));
+            write(ADDR_CONFIG, new_config, result);
+            if (!result.error) fail($sformatf("%s: the CONFIG write after the start ended without PSLVERR", what));
+            else check_ack_edge(result, write_edge + 20, $sformatf("%s, CONFIG", what));
+          end
+        end
+      join
+      while (core_edges < write_edge + 40) @(posedge core_clk);
+
+      // The start moves the state on the next edge, and the sample on the edge after is the first accepted.
+      if (first_group_edge == 0) begin
+        fail($sformatf("%s: no group left after the start", what));
+      end else if (first_group_edge != start_edge + 2 + LATENCY) begin
+        fail($sformatf("%s: the first group left on core edge E + %0d, expected E + %0d for a start executed on E + %0d",
+                       what, first_group_edge - write_edge, start_edge + 2 + LATENCY - write_edge, start_edge - write_edge));
+      end
+      tx_enable = 1;
+      status_word = STATUS_ACTIVE;
+      if (round < 2) config_word = new_config;
+      check_read(ADDR_STATUS, what);
+      check_write(ADDR_TX_CTRL, 32'h0, what);
+      tx_enable = 0;
+      status_word = STATUS_IDLE;
+      repeat (LATENCY + 4) @(posedge core_clk);
+      outputs_quiet = 1;
+
+      if (ampm_table) ampm[index] = new_entry;
+      else amam[index] = new_entry;
+      check_read(ADDR_CONFIG, what);
+      check_read(table_address(ampm_table, index), what);
+      check_copies(index, what);
+    end
+  endtask
+
+  // The first transfer after a table write reads the same entry, from each
+  // copy in turn, at indices whose two entries are written here first. A
+  // write of the other entry follows at once, and must keep the first.
+  task automatic run_table_read_back();
+    result_t result;
+    int write_edge;
+    int index;
+    bit ampm_table;
+    bit [31:0] value;
+    string what;
+    if (!edges_known()) return;
+    for (int copy = 0; copy < 4; copy++) begin
+      config_word[5:4] = 2'(copy);
+      check_write(ADDR_CONFIG, config_word, "read_copy");
+      for (int round = 0; round < 4; round++) begin
+        index = 16 + int'(rand32() % (ENTRIES - 16));
+        ampm_table = 1'(round % 2);
+        if (!table_known[!ampm_table][index]) table_write(!ampm_table, index, rand32(), "other entry first");
+        value = rand32();
+        what = $sformatf("read of %s from copy %0d after its write", entry_name(ampm_table, index), copy);
+        write_edge = core_edges + 12;
+        access_at_edge(1, table_address(ampm_table, index), value, write_edge, result);
+        if (result.error) fail($sformatf("%s: the write ended with PSLVERR", what));
+        else check_ack_edge(result, write_edge + 4, what);
+        if (ampm_table) ampm[index] = value;
+        else amam[index] = value;
+        table_known[ampm_table][index] = 1;
+
+        // A read executed on E + 11 acknowledges on E + 15.
+        read(table_address(ampm_table, index), result);
+        if (result.error || result.data !== value) begin
+          fail($sformatf("%s: the read gave 0x%08h with PSLVERR %b, expected 0x%08h", what, result.data, result.error, value));
+        end else begin
+          check_ack_edge(result, write_edge + 15, what);
+        end
+        check_read(table_address(!ampm_table, index), $sformatf("%s, other entry", what));
+
+        // back to back on the same word
+        table_write(!ampm_table, index, rand32(), what);
+        check_read(table_address(ampm_table, index), $sformatf("%s, after a write of the other entry", what));
+        check_read(table_address(!ampm_table, index), $sformatf("%s, after a write of the other entry", what));
+      end
+    end
+    config_word[5:4] = 2'd0;
+    check_write(ADDR_CONFIG, config_word, "read_copy");
+  endtask
+
+  // A table write and its read back as the first transfer after each reset,
+  // at the specified clocks. After a core reset the first transfer that can
+  // be taken is set up on the fourth APB edge after the release, and after an
+  // APB reset on the first.
+  task automatic run_table_after_reset();
+    result_t flight;
+    result_t result;
+    int lengths[3] = '{1, 2, 4};
+    real apb_lengths[2] = '{1.3, 10.0};
+    int index;
+    int busy_index;
+    bit ampm_table;
+    bit busy;
+    bit [31:0] value;
+    bit [31:0] busy_old;
+    bit [31:0] busy_new;
+    bit [11:0] busy_address;
+    int expected_edge;
+    string what;
+
+    // core reset
+    foreach (lengths[n]) begin
+      for (int position = 0; position < 8; position++) begin
+        index = int'(rand32() % ENTRIES);
+        ampm_table = 1'(position % 2);
+        if (!table_known[!ampm_table][index]) table_write(!ampm_table, index, rand32(), "other entry first");
+        value = rand32();
+        what = $sformatf("write of %s first after a core reset of %0d cycles at position %0d", entry_name(ampm_table, index),
+                         lengths[n], position);
+        @(negedge apb_clk);
+        #((position + 0.5) * apb_ns / 8);
+        core_reset_pulse(lengths[n]);
+        wait_setup_edge(core_release_edge + 4);
+        write(table_address(ampm_table, index), value, result);
+        if (result.error && apb_edge_at(core_release_ps)) begin
+          write(table_address(ampm_table, index), value, result);
+        end
+        if (result.error) begin
+          fail($sformatf("%s: the write set up on APB edge %0d after the release ended with PSLVERR", what,
+                         result.setup_edge - core_release_edge));
+        end
+        if (ampm_table) ampm[index] = value;
+        else amam[index] = value;
+        table_known[ampm_table][index] = 1;
+        check_read(table_address(ampm_table, index), what);
+        check_read(table_address(!ampm_table, index), $sformatf("%s, other entry", what));
+        if (position % 4 == 0) check_copies(index, what);
+      end
+    end
+
+    // APB reset with the core idle, or in mid-transfer of another table write
+    foreach (apb_lengths[n]) begin
+      for (int position = 0; position < 8; position++) begin
+        for (int kind = 0; kind < 2; kind++) begin
+          busy = 1'(kind);
+          index = int'(rand32() % 16);
+          busy_index = (index + 1 + int'(rand32() % 15)) % 16;
+          ampm_table = 1'(position % 2);
+          busy_address = table_address(!ampm_table, busy_index);
+          busy_old = expected_value(busy_address);
+          busy_new = rand32();
+          value = rand32();
+          what = $sformatf("write of %s first after an APB reset of %0.1f ns at position %0d%s", entry_name(ampm_table, index),
+                           apb_lengths[n], position, busy ? " of another table write" : "");
+          repeat (12) @(posedge core_clk);
+          @(negedge apb_clk);
+          if (!busy) begin
+            #((position + 0.5) * apb_ns / 8);
+            apb_reset_pulse(apb_lengths[n]);
+            write(table_address(ampm_table, index), value, result);
+          end else begin
+            fork
+              write(busy_address, busy_new, flight);
+              begin
+                @(posedge apb_clk);
+                #((position % 4) * apb_ns + (position + 0.5) * apb_ns / 8);
+                apb_reset_pulse(apb_lengths[n]);
+                write(table_address(ampm_table, index), value, result);
+              end
+            join
+          end
+          if (result.error || !result.completed) begin
+            fail($sformatf("%s: the write ended with PSLVERR %b, completed %b", what, result.error, result.completed));
+          end
+          if (result.setup_edge != apb_release_edge + 1) begin
+            fail($sformatf("%s: the write was set up on APB edge %0d after the release", what, result.setup_edge - apb_release_edge));
+          end
+          if (!busy) begin
+            expected_edge = pready_edge(apb_release_edge + 7, ACK_TABLE_WRITE);
+            if (expected_edge == 0) begin
+              exact_skipped++;
+            end else begin
+              exact_checks++;
+              if (result.pready_edge != expected_edge) begin
+                fail($sformatf("%s: apb_pready loaded on APB edge %0d after the release, expected %0d (taken on the seventh)",
+                               what, result.pready_edge - apb_release_edge, expected_edge - apb_release_edge));
+              end
+            end
+          end else if (result.pready_edge < apb_release_edge + 9) begin
+            fail($sformatf("%s: apb_pready loaded on APB edge %0d after the release, before the bridge can take a transfer",
+                           what, result.pready_edge - apb_release_edge));
+          end
+          if (ampm_table) ampm[index] = value;
+          else amam[index] = value;
+          check_read(table_address(ampm_table, index), what);
+          check_read(table_address(!ampm_table, index), $sformatf("%s, other entry", what));
+
+          // The write met by the reset may or may not have executed, in all four copies alike.
+          if (busy) begin
+            read(busy_address, result);
+            if (result.error || (result.data !== busy_old && result.data !== busy_new)) begin
+              fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h or 0x%08h", what, entry_name(!ampm_table, busy_index),
+                             result.data, busy_old, busy_new));
+            end else if (ampm_table) begin
+              amam[busy_index] = result.data;
+            end else begin
+              ampm[busy_index] = result.data;
+            end
+            check_copies(busy_index, what);
+          end
+        end
+      end
+    end
+  endtask
+
   // MAIN
   initial begin
     realtime limit_ns;
@@ -797,6 +1272,12 @@
       "apb_reset": run_apb_reset();
       "tables": run_tables();
       "draining": run_draining();
+      "table_core_reset": run_table_core_reset();
+      "table_apb_reset": run_table_apb_reset();
+      "table_samples": run_table_samples();
+      "table_order": run_table_order();
+      "table_read_back": run_table_read_back();
+      "table_after_reset": run_table_after_reset();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
