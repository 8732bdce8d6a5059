`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;      // cycles searched beyond the longest expected chain
  localparam real PERIOD_NS = 10.0;

  // CLOCKS
  // Both clocks run at the shift rate and in phase. Chain 7 is the only one on apb_clk.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) apb_clk = ~apb_clk;

  // DUT
  // Functional inputs are held still, and neither reset is applied, since shifting must work
  // from whatever state the flops power up in.
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic dfe_valid = 1'b0;
  logic [11:0] dfe_amp = '0;
  logic [13:0] dfe_phase = '0;
  wire [527:0] pa_word;
  wire pa_valid;
  wire [55:0] pm_phase;
  wire pm_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  pacg dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .dfe_valid  (dfe_valid),
    .dfe_amp    (dfe_amp),
    .dfe_phase  (dfe_phase),
    .pa_word    (pa_word),
    .pa_valid   (pa_valid),
    .pm_phase   (pm_phase),
    .pm_valid   (pm_valid),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  int section;
  int cycles;
  int failures = 0;

  function automatic void read_expected();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        $error("no expected length for chain %0d", chain);
        failures++;
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), expected_inverted[chain])) begin
        $error("no expected inversion for chain %0d", chain);
        failures++;
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    section = longest + MARGIN;
    cycles = 5 * section;
  endfunction

  // PATTERNS
  // Each chain gets its own bits, so that two chains of equal length that were swapped or
  // joined would not pass. The sections are: alternating, a walking one, a walking zero, and
  // pseudo-random bits, which also flush the others out.
  bit pattern [CHAINS][];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      int marker;
      lfsr = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain);
      marker = 1 + 7 * chain;
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        int offset;
        offset = cycle % section;
        case (cycle / section)
          0: pattern[chain][cycle] = (offset + chain) % 2;
          1: pattern[chain][cycle] = offset == marker;
          2: pattern[chain][cycle] = offset != marker;
          default: begin
            pattern[chain][cycle] = lfsr[0];
            lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
          end
        endcase
      end
    end
  endfunction

  // SHIFT
  // scan_in changes on the falling edge and scan_out is sampled just before it, so the bit
  // driven in cycle t appears in the sample of cycle t + length.
  logic observed [CHAINS][];

  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain] = new[cycles];
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // MEASURE
  // A chain's length and inversion are the one delay and polarity at which every later sample
  // matches the pattern. Samples before that delay must still be unknown, which shows that the
  // chain started from an unknown state.
  function automatic bit fits(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted)) return 0;
    end
    return 1;
  endfunction

  task automatic measure(int chain);
    int fits_found = 0;
    int length = -1;
    bit inverted = 0;
    int unknown = 0;
    string clock = chain < 7 ? "core_clk" : "apb_clk";

    for (int delay = 0; delay <= section; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (fits(chain, delay, polarity)) begin
          fits_found++;
          length = delay;
          inverted = polarity;
        end
      end
    end
    while (unknown < cycles && $isunknown(observed[chain][unknown])) unknown++;

    if (fits_found != 1) begin
      $error("chain %0d: %0d delays up to %0d cycles fit the pattern, not one", chain, fits_found, section);
      $display("chain %0d  %s  length unknown  expected %0d %s", chain, clock,
               expected_length[chain], expected_inverted[chain] ? "inverted" : "plain");
      failures++;
      return;
    end
    $display("chain %0d  %s  length %0d  %s  first bit out after %0.0f ns  expected %0d %s", chain, clock,
             length, inverted ? "inverted" : "plain", length * PERIOD_NS,
             expected_length[chain], expected_inverted[chain] ? "inverted" : "plain");
    if (length != expected_length[chain]) begin
      $error("chain %0d: length %0d, expected %0d", chain, length, expected_length[chain]);
      failures++;
    end
    if (inverted != expected_inverted[chain]) begin
      $error("chain %0d: %s output, expected %s", chain, inverted ? "inverted" : "plain",
             expected_inverted[chain] ? "inverted" : "plain");
      failures++;
    end
    if (unknown != length) begin
      $error("chain %0d: %0d unknown samples before the first bit, expected %0d", chain, unknown, length);
      failures++;
    end
  endtask

  // RUN
  initial begin
    int flops;
    flops = 0;
    read_expected();
    if (failures == 0) begin
      make_patterns();
      shift();
      for (int chain = 0; chain < CHAINS; chain++) begin
        measure(chain);
        flops += expected_length[chain];
      end
    end
    if (failures == 0) begin
      $display("PASS  scan shift: %0d chains, %0d flops, %0d cycles at %0.0f ns", CHAINS, flops, cycles, PERIOD_NS);
    end else begin
      $display("FAIL  scan shift: %0d of the checks failed", failures);
    end
    $finish;
  end

endmodule
