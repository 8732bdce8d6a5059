`timescale 1ns/1ps

module pacg_regs_tb;

  localparam bit [11:0] ADDR_TX_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_CONFIG = 12'h008;
  localparam bit [11:0] ADDR_PARAM = 12'h00C;
  localparam bit [31:0] STATUS_IDLE = 32'h1;
  localparam bit [31:0] STATUS_ACTIVE = 32'h2;
  localparam bit [31:0] STATUS_DRAINING = 32'h4;
  localparam int LATENCY = 11;
  localparam int PREADY_LIMIT = 400;
  localparam int ENTRIES = 256;

  // Core edges from an execution to the acknowledge that the APB side waits for
  localparam int ACK_REGISTER = 5;
  localparam int ACK_TABLE_READ = 8;

  string test;

  // CLOCKS
  // +core_ns and +apb_ns move the clocks away from the specified ratio. A run
  // without them takes core_clk from +period_ns.
  real core_ns;
  real apb_ns;
  real core_high_ns;
  real core_low_ns;
  real apb_half_ns;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  bit clocks_set = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("core_ns=%f", core_ns)) begin
      if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 0.889;
    end
    if (!$value$plusargs("apb_ns=%f", apb_ns)) apb_ns = 5.0;
    period_ps = $rtoi(core_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    apb_half_ns = $rtoi(apb_ns * 500.0 + 0.5) / 1000.0;
    clocks_set = 1;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so its phase against core_clk drifts.
  initial begin
    wait (clocks_set);
    #1.337;
    forever begin
      apb_clk = 1'b1;
      #(apb_half_ns) apb_clk = 1'b0;
      #(apb_half_ns);
    end
  end

  // DUT
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic dfe_valid = 1'b0;
  logic [11:0] dfe_amp = '0;
  logic [13:0] dfe_phase = '0;
  wire [527:0] pa_word_port;
  wire pa_valid_port;
  wire [55:0] pm_phase_port;
  wire pm_valid_port;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pacg dut (.*, .pa_word(pa_word_port), .pa_valid(pa_valid_port), .pm_phase(pm_phase_port), .pm_valid(pm_valid_port));

  // The output monitors below expect zero while no sample is offered. A run
  // that streams samples hides the outputs from them and checks the ports itself.
  bit samples_offered = 0;
  wire [527:0] pa_word = samples_offered ? '0 : pa_word_port;
  wire pa_valid = samples_offered ? 1'b0 : pa_valid_port;
  wire [55:0] pm_phase = samples_offered ? '0 : pm_phase_port;
  wire pm_valid = samples_offered ? 1'b0 : pm_valid_port;

  // RESULTS
  int errors = 0;
  int exact_checks = 0;
  int exact_skipped = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  task automatic finish_run();
    $display("%0d exact edge checks, %0d skipped where two clock edges met", exact_checks, exact_skipped);
    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // EDGE RECORDS
  // Edge n of a clock is entry n - 1. Counters are blocking so that a task
  // woken by the same edge reads the new count.
  longint core_edge_ps[$];
  longint apb_edge_ps[$];
  int core_edges = 0;
  int apb_edges = 0;

  function automatic longint ps_of(realtime moment);
    return longint'(moment * 1000.0 + 0.5);
  endfunction

  always @(posedge core_clk) begin
    core_edge_ps.push_back(ps_of($realtime));
    core_edges++;
  end

  always @(posedge apb_clk) begin
    apb_edge_ps.push_back(ps_of($realtime));
    apb_edges++;
  end

  // Number of the first edge strictly after a moment.
  function automatic int core_edge_after(longint moment_ps);
    int low;
    int high;
    int middle;
    low = 0;
    high = core_edge_ps.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (core_edge_ps[middle] > moment_ps) high = middle;
      else low = middle + 1;
    end
    return low + 1;
  endfunction

  function automatic int apb_edge_after(longint moment_ps);
    int low;
    int high;
    int middle;
    low = 0;
    high = apb_edge_ps.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (apb_edge_ps[middle] > moment_ps) high = middle;
      else low = middle + 1;
    end
    return low + 1;
  endfunction

  // A crossing edge that meets an edge of the other clock has no defined
  // order in zero-delay simulation, so a check that depends on it is skipped.
  function automatic bit core_edge_at(longint moment_ps);
    int next;
    next = core_edge_after(moment_ps - 1);
    return next <= core_edge_ps.size() && core_edge_ps[next - 1] == moment_ps;
  endfunction

  function automatic bit apb_edge_at(longint moment_ps);
    int next;
    next = apb_edge_after(moment_ps - 1);
    return next <= apb_edge_ps.size() && apb_edge_ps[next - 1] == moment_ps;
  endfunction

  // APB edge at which apb_pready is first loaded high for a transfer that the
  // bridge takes at APB edge take_edge, with the acknowledge rising ack_edges
  // core edges after it. Returns 0 when two edges meet on the way.
  function automatic int pready_edge(int take_edge, int ack_edges);
    longint take_ps;
    int ack_core;
    longint ack_ps;
    take_ps = apb_edge_ps[take_edge - 1];
    if (core_edge_at(take_ps)) return 0;
    ack_core = core_edge_after(take_ps) + ack_edges - 1;
    if (ack_core > core_edge_ps.size()) return 0;
    ack_ps = core_edge_ps[ack_core - 1];
    if (apb_edge_at(ack_ps)) return 0;
    return apb_edge_after(ack_ps) + 2;
  endfunction

  // MONITORS
  always @(negedge apb_clk) begin
    if (apb_rst_n === 1'b1 && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
      fail($sformatf("APB edge %0d: apb_pslverr is high without apb_pready", apb_edges));
    end
  end

  always @(negedge core_clk) begin
    if (pa_valid !== 1'b0 || pm_valid !== 1'b0 || pa_word !== '0 || pm_phase !== '0) begin
      fail($sformatf("core edge %0d: an output is not zero with no sample offered", core_edges));
    end
  end

  // APB MASTER
  // A transfer is driven from the current time, so its setup phase ends on the
  // next rising edge. A reset of the master drops it at once.
  typedef struct {
    bit completed;
    bit error;
    logic [31:0] data;
    int setup_edge;                          // APB edge that ends the setup phase
    int setup_core_edges;                    // core edges before that edge
    int pready_edge;                         // APB edge that loads apb_pready high
  } result_t;

  int master_resets = 0;

  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          input bit [3:0] strobe, output result_t result);
    int resets;
    int waited;
    resets = master_resets;
    result.completed = 0;
    result.error = 0;
    result.data = 'x;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : rand32();
    apb_pstrb = strobe;
    apb_pprot = 3'(rand32());
    @(posedge apb_clk);
    #0.001;
    result.setup_edge = apb_edges;
    result.setup_core_edges = core_edges;
    @(negedge apb_clk);
    if (master_resets != resets) return;
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      if (master_resets != resets) return;
      waited++;
      if (waited > PREADY_LIMIT) begin
        fail($sformatf("PREADY watchdog: the access to 0x%03h set up at APB edge %0d did not complete",
                       address, result.setup_edge));
        finish_run();
      end
    end
    result.pready_edge = apb_edges;
    result.data = apb_prdata;
    result.error = apb_pslverr;
    @(negedge apb_clk);
    if (master_resets != resets) return;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(rand32());
    apb_pwdata = rand32();
    apb_pstrb = 4'(rand32());
    result.completed = 1;
  endtask

  task automatic read(input bit [11:0] address, output result_t result);
    transfer(0, address, 0, 4'b0000, result);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output result_t result);
    transfer(1, address, data, 4'hF, result);
  endtask

  // Starts the next transfer so that its setup phase ends on a given APB edge.
  task automatic wait_setup_edge(int edge_number);
    while (apb_edges < edge_number - 1) begin
      @(posedge apb_clk);
      #0.001;
    end
    @(negedge apb_clk);
  endtask

  // EXPECTED REGISTERS
  int taps = 5;
  bit [31:0] config_word;
  bit tx_enable = 0;
  bit [31:0] status_word = STATUS_IDLE;
  bit [31:0] amam[ENTRIES];
  bit [31:0] ampm[ENTRIES];
  bit table_known[2][ENTRIES];

  function automatic bit [31:0] config_reset();
    return {19'd0, 5'(2 * taps - 1), 8'h02};
  endfunction

  function automatic bit [31:0] param_word();
    return {16'd0, 8'(LATENCY), 4'd0, 4'(taps)};
  endfunction

  function automatic bit [11:0] table_address(bit ampm_table, int index);
    return (ampm_table ? 12'hC00 : 12'h800) + 12'(4 * index);
  endfunction

  function automatic void core_reset_values();
    config_word = config_reset();
    tx_enable = 0;
    status_word = STATUS_IDLE;
  endfunction

  function automatic bit [31:0] expected_value(bit [11:0] address);
    case (address)
      ADDR_TX_CTRL: return {31'd0, tx_enable};
      ADDR_STATUS: return status_word;
      ADDR_CONFIG: return config_word;
      ADDR_PARAM: return param_word();
      default: return address[10] ? ampm[address[9:2]] : amam[address[9:2]];
    endcase
  endfunction

  function automatic bit value_known(bit [11:0] address);
    if (address[11]) return table_known[address[10]][address[9:2]];
    return 1;
  endfunction

  // A read that must complete without error and return the expected word.
  task automatic check_read(bit [11:0] address, string what);
    result_t result;
    read(address, result);
    if (result.error) begin
      fail($sformatf("%s: read of 0x%03h ended with PSLVERR", what, address));
    end else if ($isunknown(result.data) || (value_known(address) && result.data !== expected_value(address))) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, result.data,
                     expected_value(address)));
    end
  endtask

  task automatic check_write(bit [11:0] address, bit [31:0] data, string what);
    result_t result;
    write(address, data, result);
    if (result.error) fail($sformatf("%s: write of 0x%08h to 0x%03h ended with PSLVERR", what, data, address));
  endtask

  task automatic table_write(bit ampm_table, int index, bit [31:0] data, string what);
    check_write(table_address(ampm_table, index), data, what);
    if (ampm_table) ampm[index] = data;
    else amam[index] = data;
    table_known[ampm_table][index] = 1;
  endtask

  // RESETS
  int core_release_edge;
  longint core_release_ps;
  int apb_release_edge;

  task automatic core_reset_pulse(int cycles);
    core_rst_n = 1'b0;
    #(cycles * core_ns);
    core_rst_n = 1'b1;
    core_release_edge = apb_edges;
    core_release_ps = ps_of($realtime);
    core_reset_values();
  endtask

  // The master is reset with the APB side, so it drops its transfer.
  task automatic apb_reset_pulse(real length_ns);
    master_resets++;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
    apb_release_edge = apb_edges;
  endtask

  task automatic init();
    result_t result;
    for (int i = 0; i < ENTRIES; i++) begin
      table_known[0][i] = 0;
      table_known[1][i] = 0;
    end
    wait (clocks_set);
    #40;
    apb_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    core_release_edge = apb_edges;
    core_reset_values();

    // The core leaves reset five of its edges after the release, which at a slow
    // core_clk is later than the flag clears on the APB side.
    #(8 * core_ns);
    wait_setup_edge(apb_edges + 8);
    read(ADDR_PARAM, result);
    if (result.error || result.data[15:8] != 8'(LATENCY) || result.data[3:0] < 3 || result.data[3:0] > 5) begin
      fail($sformatf("PARAM reads 0x%08h with PSLVERR %b", result.data, result.error));
    end else begin
      taps = int'(result.data[3:0]);
    end
    core_reset_values();
    check_read(ADDR_CONFIG, "after reset");
    check_read(ADDR_STATUS, "after reset");
    for (int i = 0; i < 16; i++) begin
      table_write(0, i, rand32(), "table set-up");
      table_write(1, i, rand32(), "table set-up");
    end
  endtask

  // CORE RESET
  // Places a core reset of a given length at a position inside a transfer of
  // the given kind, then reads from the first APB edge that can take a
  // transfer. Positions step through the handshake and through eighths of
  // the APB period.
  typedef enum {KIND_NONE, KIND_CONFIG_WRITE, KIND_START_WRITE, KIND_TABLE_WRITE, KIND_TABLE_READ, KIND_STATUS_READ} kind_t;

  task automatic core_reset_case(kind_t kind, int length, int position);
    result_t flight;
    result_t result;
    int index;
    bit [31:0] old_entry;
    bit [31:0] new_entry;
    bit [31:0] new_config;
    bit [11:0] address;
    int setup_edge;
    string what;
    what = $sformatf("core reset of %0d cycles at position %0d of a %s", length, position, kind.name());
    index = int'(rand32() % 16);
    old_entry = amam[index];
    new_entry = rand32();
    new_config = {19'd0, 5'(3 + rand32() % (4 * taps - 3)), 8'h31};
    flight.completed = 0;
    case (kind)
      KIND_CONFIG_WRITE: address = ADDR_CONFIG;
      KIND_START_WRITE: address = ADDR_TX_CTRL;
      KIND_TABLE_WRITE, KIND_TABLE_READ: address = table_address(0, index);
      default: address = ADDR_STATUS;
    endcase

    @(negedge apb_clk);
    if (kind == KIND_NONE) begin
      #((position + 0.5) * apb_ns / 8);
      core_reset_pulse(length);
    end else begin
      fork
        begin
          case (kind)
            KIND_CONFIG_WRITE: write(address, new_config, flight);
            KIND_START_WRITE: write(address, 32'h1, flight);
            KIND_TABLE_WRITE: write(address, new_entry, flight);
            default: read(address, flight);
          endcase
        end
        begin
          @(posedge apb_clk);
          #((position % 4) * apb_ns + (position + 0.5) * apb_ns / 8);
          core_reset_pulse(length);
        end
      join
    end

    // the transfer met by the reset
    if (flight.completed && !flight.error) begin
      if (kind == KIND_TABLE_READ && flight.data !== old_entry) begin
        fail($sformatf("%s: the read gave 0x%08h, expected 0x%08h", what, flight.data, old_entry));
      end
      if (kind == KIND_STATUS_READ && !(flight.data inside {STATUS_IDLE, STATUS_ACTIVE})) begin
        fail($sformatf("%s: the read gave 0x%08h", what, flight.data));
      end
    end

    // Reads from the first edge that can take them. One whose setup phase ends
    // by the third edge after the release meets the core-in-reset flag, and
    // one set up on the fourth edge or later is taken once the flag clears.
    // With no transfer in flight the first read is set up on the first edge.
    // Without the reset gate it ends with PSLVERR only while three APB periods
    // are shorter than 34 core periods, the upper limit of the clock ratio, so
    // from 31 core periods on the read waits for the fourth edge.
    if (kind == KIND_NONE && 3.0 * apb_ns >= 31.0 * core_ns) begin
      wait_setup_edge(core_release_edge + 4);
    end else if (kind == KIND_NONE) begin
      wait_setup_edge(core_release_edge + 1);
      write(ADDR_CONFIG, new_config, result);
      if (!result.error) fail($sformatf("%s: a CONFIG write on the first APB edge after the release ended without PSLVERR", what));
    end else if (apb_edges < core_release_edge + 3) begin
      wait_setup_edge(core_release_edge + 4);
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      read(ADDR_STATUS, result);
      setup_edge = result.setup_edge - core_release_edge;
      if (setup_edge <= 3 && !result.error) begin
        fail($sformatf("%s: a STATUS read set up on APB edge %0d after the release ended without PSLVERR",
                       what, setup_edge));
      end
      if (setup_edge >= 4 && result.error) begin
        if (setup_edge > 4 || !apb_edge_at(core_release_ps)) begin
          fail($sformatf("%s: a STATUS read set up on APB edge %0d after the release ended with PSLVERR",
                         what, setup_edge));
        end
      end
      if (!result.error) begin
        if (result.data !== STATUS_IDLE) begin
          fail($sformatf("%s: the first STATUS read after the release gave 0x%08h, expected 0x%08h",
                         what, result.data, STATUS_IDLE));
        end
        break;
      end
    end
    check_read(ADDR_PARAM, what);
    check_read(ADDR_CONFIG, what);
    check_read(ADDR_TX_CTRL, what);

    // a table write may or may not have taken effect, in all four copies
    if (kind == KIND_TABLE_WRITE) begin
      read(address, result);
      if (result.error || (result.data !== old_entry && result.data !== new_entry)) begin
        fail($sformatf("%s: the entry reads 0x%08h, expected 0x%08h or 0x%08h", what, result.data, old_entry, new_entry));
      end
      amam[index] = result.data;
      for (int copy = 1; copy < 4; copy++) begin
        config_word[5:4] = 2'(copy);
        check_write(ADDR_CONFIG, config_word, what);
        check_read(address, $sformatf("%s, copy %0d", what, copy));
      end
      config_word[5:4] = 2'd0;
      check_write(ADDR_CONFIG, config_word, what);
    end
  endtask

  task automatic run_core_reset();
    int lengths[3] = '{1, 2, 4};
    kind_t kinds[6] = '{KIND_NONE, KIND_CONFIG_WRITE, KIND_START_WRITE, KIND_TABLE_WRITE, KIND_TABLE_READ, KIND_STATUS_READ};
    if (3.0 * apb_ns >= 31.0 * core_ns) begin
      $display("note: the reset guard of 31 core cycles does not outlast three APB periods at these clocks, so no transfer starts before the flag is set");
    end
    foreach (lengths[n]) begin
      for (int position = 0; position < 8; position++) begin
        foreach (kinds[k]) core_reset_case(kinds[k], lengths[n], position);
      end
    end
  endtask

  // APB RESET
  // An APB reset at a position inside a transfer, then a read set up on the
  // first edge after the release. The bridge takes it on the seventh edge, or
  // later while the acknowledge of the transfer met by the reset is up.
  task automatic apb_reset_case(kind_t kind, real length, int position, bit [31:0] status);
    result_t flight;
    result_t result;
    int index;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [11:0] address;
    int expected_edge;
    string what;
    what = $sformatf("APB reset of %0.1f ns at position %0d of a %s", length, position, kind.name());
    index = int'(rand32() % 16);
    new_value = rand32();
    case (kind)
      KIND_CONFIG_WRITE: begin
        address = ADDR_CONFIG;
        new_value = {19'd0, 5'(3 + rand32() % (4 * taps - 3)), 8'h02};
      end
      KIND_TABLE_WRITE, KIND_TABLE_READ: address = table_address(position % 2, index);
      default: address = ADDR_STATUS;
    endcase
    old_value = expected_value(address);

    // The core drops the last acknowledge a few of its edges after the request
    // falls, so that the bridge sees it low when the reset ends.
    repeat (12) @(posedge core_clk);

    // The read starts at the release, so that its setup phase ends on the
    // first edge after it, while the transfer met by the reset is dropped.
    @(negedge apb_clk);
    if (kind == KIND_NONE) begin
      #((position + 0.5) * apb_ns / 8);
      apb_reset_pulse(length);
      read(address, result);
    end else begin
      fork
        begin
          case (kind)
            KIND_CONFIG_WRITE, KIND_TABLE_WRITE: write(address, new_value, flight);
            default: read(address, flight);
          endcase
        end
        begin
          @(posedge apb_clk);
          #((position % 4) * apb_ns + (position + 0.5) * apb_ns / 8);
          apb_reset_pulse(length);
          read(address, result);
        end
      join
    end

    if (result.error || $isunknown(result.data)) begin
      fail($sformatf("%s: the first read after the release gave 0x%08h with PSLVERR %b", what, result.data, result.error));
    end else if (kind inside {KIND_CONFIG_WRITE, KIND_TABLE_WRITE}) begin
      if (result.data !== old_value && result.data !== new_value) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h or 0x%08h", what, address, result.data, old_value, new_value));
      end
      if (kind == KIND_CONFIG_WRITE) config_word = result.data;
      else if (address[10]) ampm[index] = result.data;
      else amam[index] = result.data;
    end else if (result.data !== old_value) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, result.data, old_value));
    end
    if (result.setup_edge != apb_release_edge + 1) begin
      fail($sformatf("%s: the first read was set up on APB edge %0d after the release", what,
                     result.setup_edge - apb_release_edge));
    end

    // With the core idle at the release the bridge takes the read on the
    // seventh edge, so apb_pready follows from the crossing's edges.
    if (kind == KIND_NONE) begin
      expected_edge = pready_edge(apb_release_edge + 7, address[11] ? ACK_TABLE_READ : ACK_REGISTER);
      if (expected_edge == 0) begin
        exact_skipped++;
      end else begin
        exact_checks++;
        if (result.pready_edge != expected_edge) begin
          fail($sformatf("%s: apb_pready loaded on APB edge %0d after the release, expected %0d (taken on the seventh)",
                         what, result.pready_edge - apb_release_edge, expected_edge - apb_release_edge));
        end
      end
    end else if (result.pready_edge < apb_release_edge + 9) begin
      fail($sformatf("%s: apb_pready loaded on APB edge %0d after the release, before the bridge can take a transfer",
                     what, result.pready_edge - apb_release_edge));
    end

    // transmission and registers as they were
    if (status == STATUS_IDLE) check_read(ADDR_CONFIG, what);
    check_read(ADDR_STATUS, what);
    check_read(ADDR_TX_CTRL, what);
    check_read(ADDR_PARAM, what);
  endtask

  task automatic run_apb_reset();
    real lengths[2] = '{1.3, 10.0};
    kind_t idle_kinds[5] = '{KIND_NONE, KIND_CONFIG_WRITE, KIND_TABLE_WRITE, KIND_TABLE_READ, KIND_STATUS_READ};
    kind_t active_kinds[2] = '{KIND_NONE, KIND_STATUS_READ};
    foreach (lengths[n]) begin
      for (int position = 0; position < 8; position++) begin
        foreach (idle_kinds[k]) apb_reset_case(idle_kinds[k], lengths[n], position, STATUS_IDLE);
      end
    end

    // in mid-transmission, with no sample offered
    check_write(ADDR_TX_CTRL, 32'h1, "start");
    tx_enable = 1;
    status_word = STATUS_ACTIVE;
    check_read(ADDR_STATUS, "start");
    foreach (lengths[n]) begin
      for (int position = 0; position < 8; position++) begin
        foreach (active_kinds[k]) apb_reset_case(active_kinds[k], lengths[n], position, STATUS_ACTIVE);
      end
    end
    check_write(ADDR_TX_CTRL, 32'h0, "stop");
    tx_enable = 0;
    status_word = STATUS_IDLE;
    repeat (LATENCY + 2) @(posedge core_clk);
    check_read(ADDR_STATUS, "stop");
  endtask

  // SHORT APB RESETS IN A STREAM
  // An APB reset held across one APB edge or across none, while groups leave
  // on every core edge, then a stop set up on the first or second edge after
  // the release. The bridge takes it on the seventh edge, so the stream runs
  // until that execution and the last accepted sample, and stops once.
  localparam bit [13:0] PHASE_STEP = 14'd1013;

  int stream_rises = 0;
  int stream_falls = 0;
  int stream_rise_edge = 0;
  int stream_fall_edge = 0;
  int stream_groups = 0;
  bit stream_high = 0;
  logic [55:0] last_phases;
  int pready_count = 0;

  // Consecutive samples differ in phase by a fixed step, so once the phase
  // history holds only samples of this transmission, each phase word of a
  // group is one step on from the same word of the group before. A lost or
  // repeated group breaks that.
  always @(negedge core_clk) begin
    if (samples_offered) begin
      if ($isunknown(pa_valid_port) || pm_valid_port !== pa_valid_port) begin
        fail($sformatf("core edge %0d: pa_valid %b and pm_valid %b differ", core_edges, pa_valid_port, pm_valid_port));
      end else if (pa_valid_port === 1'b0 && (pa_word_port !== '0 || pm_phase_port !== '0)) begin
        fail($sformatf("core edge %0d: an output word is not zero outside a valid group", core_edges));
      end
      if (pa_valid_port === 1'b1 && !stream_high) begin
        stream_rises++;
        stream_rise_edge = core_edges;
        stream_groups = 0;
      end
      if (pa_valid_port !== 1'b1 && stream_high) begin
        stream_falls++;
        stream_fall_edge = core_edges;
      end
      if (pa_valid_port === 1'b1) begin
        stream_groups++;
        for (int k = 0; k < 4; k++) begin
          if (stream_groups > taps + 2 && pm_phase_port[14 * k +: 14] !== last_phases[14 * k +: 14] + PHASE_STEP) begin
            fail($sformatf("core edge %0d: phase word %0d is 0x%04h after 0x%04h, so a group was lost or repeated", core_edges,
                           k, pm_phase_port[14 * k +: 14], last_phases[14 * k +: 14]));
          end
        end
        last_phases = pm_phase_port;
      end
      stream_high = (pa_valid_port === 1'b1);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_pready === 1'b1) pready_count++;
  end

  // A sample on every core edge, offered whatever the state.
  task automatic stream_samples();
    forever begin
      @(negedge core_clk);
      dfe_valid = 1'b1;
      dfe_amp = 12'(core_edges * 37 + 5);
      dfe_phase = 14'(core_edges) * PHASE_STEP;
    end
  endtask

  // Core edges on which a register access taken at an APB edge executes, the
  // edge before its acknowledge. They differ only where the two edges meet.
  function automatic void execution_edges(int take_edge, output int earliest, output int latest);
    longint take_ps;
    take_ps = apb_edge_ps[take_edge - 1];
    earliest = core_edge_after(take_ps - 1) + ACK_REGISTER - 2;
    latest = core_edge_after(take_ps) + ACK_REGISTER - 2;
  endfunction

  // The state moves on the edge after the execution. The first sample accepted
  // after a start is on the edge after that, and the last before a stop on it.
  function automatic void check_group_edge(int seen, int earliest, int latest, bit start, string what);
    int delay;
    string group;
    if (start) begin
      delay = 2 + LATENCY;
      group = "first group after the start";
    end else begin
      delay = 1 + LATENCY;
      group = "last group before the stop";
    end
    if (seen < earliest + delay || seen > latest + delay) begin
      fail($sformatf("%s: the %s left on core edge %0d, expected %0d for an execution on core edge %0d", what, group,
                     seen, latest + delay, latest));
    end
    if (earliest == latest) exact_checks++;
    else exact_skipped++;
  endfunction

  task automatic start_stream(string what);
    result_t result;
    int rises;
    int earliest;
    int latest;
    repeat (12) @(posedge core_clk);
    rises = stream_rises;
    write(ADDR_TX_CTRL, 32'h1, result);
    if (result.error) fail($sformatf("%s: the start ended with PSLVERR", what));
    tx_enable = 1;
    status_word = STATUS_ACTIVE;

    // The bridge is free, so it takes the start on the edge that ends its setup phase.
    execution_edges(result.setup_edge, earliest, latest);
    while (core_edges < latest + 2 + LATENCY + 4) @(posedge core_clk);
    @(negedge core_clk);
    if (stream_rises != rises + 1 || !stream_high) begin
      fail($sformatf("%s: pa_valid rose %0d times after the start and reads %b", what, stream_rises - rises, stream_high));
    end else begin
      check_group_edge(stream_rise_edge, earliest, latest, 1, what);
    end
  endtask

  task automatic apb_reset_short_case(int held_edges, real fall_ns, real rise_ns, int setup_after, string what);
    result_t result;
    int fall_edge;
    int falls;
    int rises;
    int readies;
    int expected_edge;
    int earliest;
    int latest;
    string span;
    if (held_edges == 1) span = "one APB edge";
    else span = "no APB edge";
    what = $sformatf("APB reset of %0.1f ns across %s, stop set up on edge %0d after the release (%s)",
                     held_edges * apb_ns + rise_ns - fall_ns, span, setup_after, what);
    repeat (12) @(posedge core_clk);
    if (!stream_high) fail($sformatf("%s: no group leaves before the reset", what));
    falls = stream_falls;
    rises = stream_rises;
    readies = pready_count;

    // pulse, then the stop at once or on the second edge
    @(posedge apb_clk);
    #(fall_ns);
    fall_edge = apb_edges;
    apb_reset_pulse(held_edges * apb_ns + rise_ns - fall_ns);
    if (apb_release_edge != fall_edge + held_edges) begin
      fail($sformatf("%s: the reset held across %0d APB edges", what, apb_release_edge - fall_edge));
    end
    if (setup_after > 1) wait_setup_edge(apb_release_edge + setup_after);
    transfer(1, ADDR_TX_CTRL, 32'h0, 4'b0001, result);
    tx_enable = 0;
    status_word = STATUS_IDLE;
    if (result.setup_edge != apb_release_edge + setup_after) begin
      fail($sformatf("%s: the stop was set up on APB edge %0d after the release", what, result.setup_edge - apb_release_edge));
    end
    if (!result.completed || result.error) begin
      fail($sformatf("%s: the stop ended with PSLVERR %b, completed %b", what, result.error, result.completed));
    end

    // apb_pready for a take on the seventh edge
    expected_edge = pready_edge(apb_release_edge + 7, ACK_REGISTER);
    if (expected_edge == 0) begin
      exact_skipped++;
    end else begin
      exact_checks++;
      if (result.pready_edge != expected_edge) begin
        fail($sformatf("%s: apb_pready loaded on APB edge %0d after the release, expected %0d (taken on the seventh)",
                       what, result.pready_edge - apb_release_edge, expected_edge - apb_release_edge));
      end
    end

    // every group up to the stop's execution, then none
    execution_edges(apb_release_edge + 7, earliest, latest);
    while (core_edges < latest + 2 + LATENCY + 8) @(posedge core_clk);
    @(negedge core_clk);
    if (stream_falls != falls + 1 || stream_rises != rises) begin
      fail($sformatf("%s: pa_valid fell %0d times and rose %0d times after the reset, expected one fall", what,
                     stream_falls - falls, stream_rises - rises));
    end
    if (stream_falls > falls) begin
      check_group_edge(stream_fall_edge - 1, earliest, latest, 0, what);
    end
    if (pready_count != readies + 1) begin
      fail($sformatf("%s: apb_pready was high in %0d APB cycles, expected one", what, pready_count - readies));
    end
    check_read(ADDR_TX_CTRL, what);
    check_read(ADDR_STATUS, what);
    start_stream(what);
  endtask

  task automatic run_apb_reset_short();
    // Fall after an APB edge, and rise after the last edge held. Every release lies
    // within 2.5 ns of an edge, the input budget of apb_rst_n.
    real across_one[6][2] = '{'{0.5, 1.1}, '{0.2, 0.3}, '{2.4, 2.5}, '{3.6, 0.8}, '{4.6, 1.7}, '{1.3, 2.2}};
    real across_none[6][2] = '{'{1.0, 2.5}, '{0.2, 0.8}, '{0.5, 2.2}, '{1.2, 1.7}, '{0.1, 2.5}, '{1.8, 2.3}};
    samples_offered = 1;
    fork
      stream_samples();
    join_none
    start_stream("first start");
    for (int round = 0; round < 2; round++) begin
      foreach (across_one[n]) begin
        apb_reset_short_case(1, across_one[n][0], across_one[n][1], 1, $sformatf("round %0d, case %0d", round, n));
      end
      foreach (across_none[n]) begin
        for (int setup_after = 1; setup_after <= 2; setup_after++) begin
          apb_reset_short_case(0, across_none[n][0], across_none[n][1], setup_after, $sformatf("round %0d, case %0d", round, n));
        end
      end
    end
  endtask

  // TABLES
  // Table writes and reads back to back, each set up at an eighth of a core
  // period after a core edge. With core_clk slow against apb_clk, the APB side
  // takes the read data as soon as the acknowledge rises, so an early
  // acknowledge returns a stale word.
  task automatic run_tables();
    int index;
    bit ampm_table;
    bit [31:0] value;
    for (int round = 0; round < 4; round++) begin
      for (int eighth = 0; eighth < 8; eighth++) begin
        index = int'(rand32() % ENTRIES);
        ampm_table = (eighth + round) % 2;
        value = rand32();
        @(posedge core_clk);
        #((eighth + 0.5) * core_ns / 8);
        table_write(ampm_table, index, value, "table write");
        check_read(table_address(ampm_table, index), "table read after its write");
        check_read(table_address(!ampm_table, (index + 1) % 16), "table read of another entry");
        check_read(ADDR_STATUS, "register read after a table read");
      end
    end

    // every copy
    for (int copy = 0; copy < 4; copy++) begin
      config_word[5:4] = 2'(copy);
      check_write(ADDR_CONFIG, config_word, "read_copy");
      for (int i = copy; i < 16; i += 3) begin
        check_read(table_address(0, i), $sformatf("copy %0d", copy));
        check_read(table_address(1, i), $sformatf("copy %0d", copy));
      end
    end
    config_word[5:4] = 2'd0;
    check_write(ADDR_CONFIG, config_word, "read_copy");
  endtask

  // DRAINING
  // With core_clk slow against apb_clk an access set up just after core edge
  // n - 4, with the bridge free, executes on core edge n. The bridge is free
  // from eight edges after the last execution. The state register moves one
  // edge after the TX_CTRL write executes, and draining ends twelve edges
  // after the stop executes. A read returns the state as it stands before its
  // execution edge.
  task automatic access_at_edge(bit write, bit [11:0] address, bit [31:0] data, int edge_number,
                                output result_t result);
    while (core_edges < edge_number - 4) begin
      @(posedge core_clk);
      #0.001;
    end
    @(negedge apb_clk);
    transfer(write, address, data, write ? 4'hF : 4'h0, result);
    if (result.setup_core_edges + 4 != edge_number) begin
      fail($sformatf("an access aimed at core edge %0d was set up after core edge %0d", edge_number,
                     result.setup_core_edges));
    end
  endtask

  task automatic run_draining();
    result_t result;
    int offsets[4] = '{8, 11, 12, 13};
    int start_edge;
    int stop_edge;
    int restart_edge;
    bit [31:0] expected;

    // STATUS and CONFIG read at offsets from the stop's execution edge
    foreach (offsets[n]) begin
      for (int config_read = 0; config_read < 2; config_read++) begin
        start_edge = core_edges + 12;
        access_at_edge(1, ADDR_TX_CTRL, 32'h1, start_edge, result);
        access_at_edge(0, ADDR_STATUS, 0, start_edge + 8, result);
        if (result.error || result.data !== STATUS_ACTIVE) begin
          fail($sformatf("STATUS read 8 edges after a start gave 0x%08h with PSLVERR %b", result.data, result.error));
        end
        stop_edge = start_edge + 16;
        access_at_edge(1, ADDR_TX_CTRL, 32'h0, stop_edge, result);
        if (config_read) begin
          access_at_edge(0, ADDR_CONFIG, 0, stop_edge + offsets[n], result);
          if (result.error != (offsets[n] <= 12)) begin
            fail($sformatf("CONFIG read %0d edges after a stop executed ended with PSLVERR %b, expected %b",
                           offsets[n], result.error, offsets[n] <= 12));
          end
        end else begin
          access_at_edge(0, ADDR_STATUS, 0, stop_edge + offsets[n], result);
          expected = (offsets[n] <= 12) ? STATUS_DRAINING : STATUS_IDLE;
          if (result.error || result.data !== expected) begin
            fail($sformatf("STATUS read %0d edges after a stop executed gave 0x%08h, expected 0x%08h",
                           offsets[n], result.data, expected));
          end
        end
      end
    end

    // A restart written in draining, then a STATUS read at the earliest edge.
    // The state moves to active at edge 13 after the stop, and a flag that
    // cleared an edge late would show only to a read at edge 14.
    for (int offset = 8; offset <= 12; offset++) begin
      start_edge = core_edges + 12;
      access_at_edge(1, ADDR_TX_CTRL, 32'h1, start_edge, result);
      stop_edge = start_edge + 8;
      access_at_edge(1, ADDR_TX_CTRL, 32'h0, stop_edge, result);
      restart_edge = stop_edge + offset;
      access_at_edge(1, ADDR_TX_CTRL, 32'h1, restart_edge, result);
      access_at_edge(0, ADDR_STATUS, 0, restart_edge + 8, result);
      $display("restart in draining %0d edges after the stop, first STATUS read %0d edges after the stop",
               offset, offset + 8);
      if (result.error || result.data !== STATUS_ACTIVE) begin
        fail($sformatf("STATUS read after a restart in draining gave 0x%08h, expected 0x%08h", result.data, STATUS_ACTIVE));
      end
      access_at_edge(1, ADDR_TX_CTRL, 32'h0, restart_edge + 16, result);
    end
    repeat (LATENCY + 4) @(posedge core_clk);
    check_read(ADDR_STATUS, "after the restarts");
  endtask

  // MAIN
  initial begin
    realtime limit_ns;
    if (!$value$plusargs("test=%s", test)) test = "core_reset";
    limit_ns = 400000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s did not finish in %0.0f ns", test, limit_ns));
        finish_run();
      end
    join_none
    init();
    case (test)
      "core_reset": run_core_reset();
      "apb_reset_short": run_apb_reset_short();
      "apb_reset": run_apb_reset();
      "tables": run_tables();
      "draining": run_draining();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
