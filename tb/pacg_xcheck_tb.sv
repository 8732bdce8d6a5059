`timescale 1ns/1ps

module pacg_xcheck_tb;

  // CLOCKS
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #1.337;
    forever begin
      apb_clk = 1'b1;
      #2.5 apb_clk = 1'b0;
      #2.5;
    end
  end

  // DUT
  // Every input but the clocks and the test controls starts unknown.
  logic core_rst_n = 1'bx;
  logic apb_rst_n = 1'bx;
  logic dfe_valid = 1'bx;
  logic [11:0] dfe_amp = 'x;
  logic [13:0] dfe_phase = 'x;
  wire [527:0] pa_word;
  wire pa_valid;
  wire [55:0] pm_phase;
  wire pm_valid;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0] apb_pstrb = 'x;
  logic [2:0] apb_pprot = 'x;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pacg dut (.*);

  // CHECKS
  int errors = 0;
  int checked = 0;
  bit core_checking = 0;
  bit apb_checking = 0;
  bit inject_data = 0;

  always @(negedge core_clk) begin
    if (core_checking) begin
      checked++;
      if ($isunknown(pa_valid) || $isunknown(pm_valid)) begin
        errors++;
        $error("pa_valid %b or pm_valid %b is unknown at %0t", pa_valid, pm_valid, $realtime);
      end
      if ($isunknown(pa_word) || $isunknown(pm_phase)) begin
        errors++;
        $error("pa_word or pm_phase has unknown bits at %0t", $realtime);
      end
    end
  end

  // Under +inject=x the read data holding register, which has no reset, is
  // also required to be known, so the run must fail.
  always @(negedge apb_clk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        errors++;
        $error("apb_pready %b or apb_pslverr %b is unknown at %0t", apb_pready, apb_pslverr, $realtime);
      end
      if (inject_data && $isunknown(apb_prdata)) begin
        errors++;
        $error("apb_prdata is unknown at %0t", $realtime);
      end
    end
  end

  // APB MASTER
  // The read data stays four-state, so that an unknown register bit reaches the check.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit at_once = 0);
    if (!at_once) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_pprot = 3'b000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int waited = 0; apb_pready !== 1'b1; waited++) begin
      if (waited > 100) begin
        errors++;
        $error("no apb_pready for the access to 0x%03h", addr);
        break;
      end
      @(negedge apb_clk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // FIRST READS AFTER A RESET
  // STATUS and PARAM, the identity register, read from the first APB edge that can take a
  // transfer after a reset ends. After a core reset the caller waits three edges, so that the
  // read is set up on the fourth, as the core-in-reset flag clears. After an APB reset the read
  // is set up on the first edge and waits for the bridge.
  task automatic wait_apb_edges(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic first_reads(string after, bit [31:0] status, bit at_release = 0);
    logic [31:0] rdata;
    logic error;
    bit [31:0] unknown;
    bit [11:0] addresses[2] = '{12'h004, 12'h00C};
    string names[2] = '{"STATUS", "PARAM"};
    foreach (addresses[n]) begin
      apb_access(0, addresses[n], 32'h0, rdata, error, at_release && n == 0);
      for (int i = 0; i < 32; i++) unknown[i] = $isunknown(rdata[i]);
      if ($isunknown(error) || error !== 1'b0) begin
        errors++;
        $error("%s read after the %s: apb_pslverr %b", names[n], after, error);
      end else if ($isunknown(rdata)) begin
        errors++;
        $error("%s read after the %s: bits 0x%08h of 0x%08h, a bit that it reads is unknown at %0t", names[n],
               after, unknown, rdata, $realtime);
      end else if (n == 0 && rdata !== status) begin
        errors++;
        $error("STATUS reads 0x%08h after the %s, expected 0x%08h", rdata, after, status);
      end else if (n == 1 && (rdata[15:8] !== 8'd11 || rdata[3:0] < 4'd3 || rdata[3:0] > 4'd5)) begin
        errors++;
        $error("PARAM reads 0x%08h after the %s", rdata, after);
      end
      reads++;
    end
  endtask

  // RUN
  int reads = 0;

  initial begin
    string inject;
    logic [31:0] rdata;
    logic error;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    inject_data = (inject == "x");
    fork
      begin
        #20000;
        errors++;
        $error("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets from an unknown start, control inputs quiet, data unknown
    #2;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    dfe_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // outputs settle once each reset has acted, and while it is held
    repeat (6) @(posedge core_clk);
    core_checking = 1;
    repeat (4) @(posedge apb_clk);
    apb_checking = 1;
    #40;
    apb_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
    apb_pprot = 3'h0;
    wait_apb_edges(3);
    first_reads("release of both resets", 32'h1);

    // each reset alone
    #17.3;
    apb_rst_n = 1'b0;
    #10;
    apb_rst_n = 1'b1;
    first_reads("APB reset", 32'h1, 1);
    #23.9;
    core_rst_n = 1'b0;
    #4.4;
    core_rst_n = 1'b1;
    wait_apb_edges(3);
    first_reads("core reset", 32'h1);
    #200;

    // a short transmission with known inputs
    apb_access(1, 12'h000, 32'h1, rdata, error);
    repeat (4) @(negedge core_clk);
    for (int n = 0; n < 24; n++) begin
      @(negedge core_clk);
      dfe_valid = (n % 5 != 4);
      dfe_amp = 12'(n * 170);
      dfe_phase = 14'(n * 611);
    end
    @(negedge core_clk);
    dfe_valid = 1'b0;
    dfe_amp = 'x;
    dfe_phase = 'x;
    apb_access(1, 12'h000, 32'h0, rdata, error);
    #100;

    // and a core reset after it, which must clear what the transmission left
    core_rst_n = 1'b0;
    #4.4;
    core_rst_n = 1'b1;
    wait_apb_edges(3);
    first_reads("core reset after a transmission", 32'h1);

    $display("%0d core cycles checked, %0d register reads", checked, reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
