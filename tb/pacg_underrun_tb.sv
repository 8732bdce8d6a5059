`timescale 1ps/1ps

module pacg_underrun_tb;

  localparam bit [11:0] ADDR_TX_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [31:0] STATUS_IDLE = 32'h1;
  localparam bit [31:0] STATUS_ACTIVE = 32'h2;
  localparam bit [31:0] STATUS_UNDERRUN = 32'h8;
  localparam int LATENCY = 11;
  localparam longint APB_PS = 5000;
  localparam longint APB_FIRST_PS = 1300;
  localparam longint CORE_FIRST_PS = 600;
  localparam int EDGE_LIMIT = 131072;
  localparam int PREADY_LIMIT = 64;
  localparam int PHASE_BINS = 8;
  localparam int MEETING_TRIALS = 400;
  localparam longint WATCHDOG_PS = 400_000_000;

  // Reference states, and the third value of a reference bit that the ports leave open
  localparam byte IDLE = 0;
  localparam byte ACTIVE = 1;
  localparam byte DRAINING = 2;
  localparam byte UNKNOWN = 3;
  localparam byte EITHER = 2;

  localparam byte CLEAR_NONE = 0;
  localparam byte CLEAR_MAYBE = 1;
  localparam byte CLEAR_YES = 2;

  localparam int DFE_OFF = 0;
  localparam int DFE_ON = 1;
  localparam int DFE_RANDOM = 2;

  localparam int GROUP_NONE = 0;
  localparam int GROUP_START_GAP = 1;
  localparam int GROUP_CORE_FIRST = 2;
  localparam int GROUP_CORE_FOURTH = 3;
  localparam int GROUP_CORE_TAKEN = 4;
  localparam int GROUP_APB_FIRST = 5;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dfe_valid = 1'b0;
  logic [11:0] dfe_amp = '0;
  logic [13:0] dfe_phase = '0;
  logic [527:0] pa_word;
  logic pa_valid;
  logic [55:0] pm_phase;
  logic pm_valid;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pacg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dfe_valid(dfe_valid),
    .dfe_amp(dfe_amp),
    .dfe_phase(dfe_phase),
    .pa_word(pa_word),
    .pa_valid(pa_valid),
    .pm_phase(pm_phase),
    .pm_valid(pm_valid),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0d ps: %s", now_ps(), message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_PS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic int unsigned step_random(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CLOCKS
  // Both clocks run from fixed first edges, so every edge time is known in
  // advance. At 833 ps six core periods fall 2 ps short of one APB period,
  // and the phase between the clocks sweeps a whole core period in 2.1 us.
  longint core_period_ps = 833;

  initial begin
    real period_ns;
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    core_period_ps = longint'(period_ns * 1000.0);
    high_ps = core_period_ps / 2;
    #(CORE_FIRST_PS);
    forever begin
      core_clk = 1'b1;
      #(high_ps);
      core_clk = 1'b0;
      #(core_period_ps - high_ps);
    end
  end

  initial begin
    #(APB_FIRST_PS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PS / 2);
      apb_clk = 1'b0;
      #(APB_PS / 2);
    end
  end

  function automatic longint edge_ps(int index);
    return CORE_FIRST_PS + index * core_period_ps;
  endfunction

  function automatic int first_edge_after(longint time_ps);
    if (time_ps < CORE_FIRST_PS) return 0;
    return int'((time_ps - CORE_FIRST_PS) / core_period_ps) + 1;
  endfunction

  function automatic int first_edge_from(longint time_ps);
    if (time_ps <= CORE_FIRST_PS) return 0;
    return int'((time_ps - CORE_FIRST_PS + core_period_ps - 1) / core_period_ps);
  endfunction

  function automatic int last_edge_until(longint time_ps);
    if (time_ps < CORE_FIRST_PS) return -1;
    return int'((time_ps - CORE_FIRST_PS) / core_period_ps);
  endfunction

  function automatic longint apb_edge_after(longint time_ps, int count);
    longint index;
    index = (time_ps < APB_FIRST_PS) ? 0 : (time_ps - APB_FIRST_PS) / APB_PS + 1;
    return APB_FIRST_PS + (index + count - 1) * APB_PS;
  endfunction

  function automatic int phase_bin(longint setup_ps);
    longint delay_ps;
    delay_ps = edge_ps(first_edge_after(setup_ps)) - setup_ps;
    return int'((delay_ps - 1) * PHASE_BINS / core_period_ps);
  endfunction

  // Moves a reset edge later until it is clear of the edges of both clocks
  function automatic longint clear_of_edges(longint time_ps, longint core_margin, longint apb_margin);
    longint core_offset;
    longint apb_offset;
    for (int step = 0; step < 4000; step++) begin
      core_offset = (time_ps - CORE_FIRST_PS) % core_period_ps;
      apb_offset = (time_ps - APB_FIRST_PS) % APB_PS;
      if (core_offset >= core_margin && core_period_ps - core_offset >= core_margin
          && apb_offset >= apb_margin && APB_PS - apb_offset >= apb_margin) return time_ps;
      time_ps += 7;
    end
    return time_ps;
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > now_ps()) #(time_ps - now_ps());
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // Returns once the coming core edge has its dfe_valid
  task automatic wait_dfe_set();
    @(negedge core_clk);
    #1;
  endtask

  // EDGE RECORD
  longint edge_time [EDGE_LIMIT];
  bit edge_valid [EDGE_LIMIT];
  bit edge_out [EDGE_LIMIT];
  bit edge_out_phase [EDGE_LIMIT];
  int edges = 0;

  always @(posedge core_clk) begin
    if (edges < EDGE_LIMIT) begin
      edge_time[edges] = now_ps();
      edge_valid[edges] = dfe_valid;
    end
    edges = edges + 1;
  end

  always @(negedge core_clk) begin
    if (edges > 0 && edges <= EDGE_LIMIT) begin
      edge_out[edges - 1] = pa_valid;
      edge_out_phase[edges - 1] = pm_valid;
    end
  end

  // DFE STREAM
  // The value for each core edge is set on the falling edge before it. A hole
  // forces dfe_valid low on a range of edge numbers.
  int dfe_mode = DFE_OFF;
  int dfe_percent = 90;
  int hole_first [$];
  int hole_last [$];
  int unsigned dfe_random = 32'h2545_f491;

  task automatic add_hole(int first, int last);
    if (first <= edges) fail($sformatf("bench: hole at edge %0d scheduled at edge %0d", first, edges));
    hole_first.push_back(first);
    hole_last.push_back(last);
  endtask

  always @(negedge core_clk) begin
    bit value;
    dfe_random = step_random(dfe_random);
    case (dfe_mode)
      DFE_ON: value = 1'b1;
      DFE_RANDOM: value = (dfe_random % 100) < dfe_percent;
      default: value = 1'b0;
    endcase
    while (hole_last.size() > 0 && hole_last[0] < edges) begin
      void'(hole_first.pop_front());
      void'(hole_last.pop_front());
    end
    foreach (hole_first[index]) begin
      if (edges >= hole_first[index] && edges <= hole_last[index]) value = 1'b0;
    end
    dfe_valid = value;
    dfe_amp = dfe_random[27:16];
    dfe_phase = dfe_random[13:0];
  end

  // RESETS
  typedef struct {
    longint fall_ps;
    longint rise_ps;
  } reset_t;

  reset_t core_resets [$];
  reset_t apb_resets [$];

  function automatic reset_t reset_record(longint fall_ps, longint rise_ps);
    reset_t record;
    record.fall_ps = fall_ps;
    record.rise_ps = rise_ps;
    return record;
  endfunction

  task automatic pulse_core_reset(longint fall_ps, longint rise_ps);
    wait_until(fall_ps);
    core_rst_n = 1'b0;
    core_resets.push_back(reset_record(fall_ps, rise_ps));
    wait_until(rise_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(longint fall_ps, longint rise_ps);
    wait_until(fall_ps);
    apb_rst_n = 1'b0;
    apb_resets.push_back(reset_record(fall_ps, rise_ps));
    wait_until(rise_ps);
    apb_rst_n = 1'b1;
  endtask

  // APB PORT CHECKS
  bit monitors_on = 1'b0;
  int apb_reset_edges = 0;

  always @(posedge apb_clk) apb_reset_edges <= apb_rst_n ? 0 : apb_reset_edges + 1;

  always @(negedge apb_clk) begin
    if (monitors_on) begin
      if (!apb_rst_n && apb_reset_edges >= 4 && (apb_pready || apb_pslverr))
        fail("apb_pready or apb_pslverr high during the APB reset");
      if (apb_pslverr && !apb_pready) fail("apb_pslverr high without apb_pready");
    end
  end

  // APB REQUESTER
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    bit exact;
    bit [31:0] expected;
    bit must_complete;
    int group;
    longint setup_ps;
    longint end_ps;
    string label;
  } transfer_t;

  transfer_t transfers [$];
  longint last_end_ps = 0;

  // First falling apb_clk edge that leaves two idle cycles after the last transfer
  function automatic longint next_setup_negedge(int extra_cycles);
    longint earliest;
    longint first_negedge;
    longint index;
    earliest = now_ps() + 1;
    if (last_end_ps + 5 * APB_PS / 2 > earliest) earliest = last_end_ps + 5 * APB_PS / 2;
    first_negedge = APB_FIRST_PS + APB_PS / 2;
    index = (earliest - first_negedge + APB_PS - 1) / APB_PS;
    return first_negedge + (index + extra_cycles) * APB_PS;
  endfunction

  // Signals change on the falling edge of apb_clk. A start time of 0 takes
  // the first falling edge after the idle cycles.
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              input string label, input longint start_ps, input int group,
                              output int index);
    transfer_t record;
    int cycles;
    if (start_ps == 0) start_ps = next_setup_negedge(0);
    while (now_ps() < start_ps) @(negedge apb_clk);
    if (now_ps() != start_ps) fail($sformatf("bench: %s set up at %0d ps, planned for %0d ps", label, now_ps(), start_ps));
    record.write = write;
    record.address = address;
    record.wdata = data;
    record.rdata = '0;
    record.error = 1'b0;
    record.abandoned = 1'b0;
    record.exact = 1'b0;
    record.expected = '0;
    record.must_complete = 1'b0;
    record.group = group;
    record.label = label;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    record.setup_ps = now_ps();
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 0;
    while (1) begin
      if (!apb_rst_n) begin
        record.abandoned = 1'b1;
        break;
      end
      if (apb_pready) break;
      cycles++;
      if (cycles > PREADY_LIMIT) begin
        fail($sformatf("watchdog: %s has waited %0d APB cycles for apb_pready", label, cycles));
        finish_run();
      end
      @(negedge apb_clk);
    end
    if (!record.abandoned) begin
      record.rdata = apb_prdata;
      record.error = apb_pslverr;
      @(posedge apb_clk);
      record.end_ps = now_ps();
      @(negedge apb_clk);
    end else begin
      record.end_ps = now_ps();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    last_end_ps = record.end_ps;
    transfers.push_back(record);
    index = transfers.size() - 1;
  endtask

  task automatic read_status(input string label, input bit exact = 1'b0, input bit [31:0] expected = '0);
    int index;
    apb_transfer(1'b0, ADDR_STATUS, '0, label, 0, GROUP_NONE, index);
    transfers[index].exact = exact;
    transfers[index].expected = expected;
  endtask

  task automatic read_status_at(input string label, input longint start_ps, input int group, output int index);
    apb_transfer(1'b0, ADDR_STATUS, '0, label, start_ps, group, index);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data, input string label,
                                input longint start_ps = 0, input int group = GROUP_NONE);
    int index;
    apb_transfer(1'b1, address, data, label, start_ps, group, index);
  endtask

  // FLAG TEST
  int unsigned test_random = 32'h1f12_3bb5;

  function automatic int unsigned next_test_random();
    test_random = step_random(test_random);
    return test_random;
  endfunction

  task automatic run_flag_test();
    int first;
    int offset;
    int length;
    int bin;
    int covered;
    longint start_ps;
    bit meeting_covered [PHASE_BINS][3];

    foreach (meeting_covered[row, column]) meeting_covered[row][column] = 1'b0;

    // LATE STREAM AND EARLY STOP
    dfe_mode = DFE_OFF;
    write_register(ADDR_TX_CTRL, 32'h1, "start with no stream");
    read_status("active before the first sample", 1'b1, STATUS_ACTIVE);
    wait_core(40);
    dfe_mode = DFE_ON;
    wait_core(60);
    read_status("stream started late", 1'b1, STATUS_ACTIVE);
    dfe_mode = DFE_OFF;
    wait_core(30);
    read_status("stream ended before the stop", 1'b1, STATUS_ACTIVE);
    write_register(ADDR_TX_CTRL, 32'h0, "stop");
    read_status("idle after a burst without a gap", 1'b1, STATUS_IDLE);
    dfe_mode = DFE_RANDOM;
    dfe_percent = 50;
    wait_core(120);
    read_status("gaps offered while idle", 1'b1, STATUS_IDLE);

    // ONE SAMPLE BEFORE A GAP
    dfe_mode = DFE_OFF;
    write_register(ADDR_TX_CTRL, 32'h1, "start");
    wait_dfe_set();
    first = edges + 1;
    add_hole(first, first + 19);
    add_hole(first + 21, first + 23);
    dfe_mode = DFE_ON;
    wait_core(60);
    read_status("one sample, a gap, then the stream", 1'b1, STATUS_ACTIVE | STATUS_UNDERRUN);

    // FLAG HELD
    read_status("read again", 1'b1, STATUS_ACTIVE | STATUS_UNDERRUN);
    write_register(ADDR_TX_CTRL, 32'h1, "start while active");
    read_status("after a start while active", 1'b1, STATUS_ACTIVE | STATUS_UNDERRUN);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS written");
    read_status("after a STATUS write", 1'b1, STATUS_ACTIVE | STATUS_UNDERRUN);
    write_register(ADDR_TX_CTRL, 32'h0, "stop");
    read_status("idle keeps the flag", 1'b1, STATUS_IDLE | STATUS_UNDERRUN);
    dfe_mode = DFE_RANDOM;
    dfe_percent = 60;
    wait_core(150);
    read_status("idle keeps the flag through offered gaps", 1'b1, STATUS_IDLE | STATUS_UNDERRUN);
    write_register(ADDR_TX_CTRL, 32'h0, "stop while idle");
    read_status("after a stop while idle", 1'b1, STATUS_IDLE | STATUS_UNDERRUN);

    // CLEARED BY A START
    dfe_mode = DFE_ON;
    write_register(ADDR_TX_CTRL, 32'h1, "start after a burst with a gap");
    read_status("first read after the start", 1'b1, STATUS_ACTIVE);
    wait_core(50);
    read_status("stream without a gap", 1'b1, STATUS_ACTIVE);

    // GAP NEXT TO THE START
    // The edge that moves the state to active is not seen at the ports, so
    // whether a sample came before the gap is read from pa_valid.
    for (offset = 2; offset <= 9; offset++) begin
      write_register(ADDR_TX_CTRL, 32'h0, "stop");
      dfe_mode = DFE_ON;
      start_ps = next_setup_negedge(offset % 3);
      first = first_edge_after(start_ps + APB_PS / 2);
      add_hole(first + offset, first + offset);
      write_register(ADDR_TX_CTRL, 32'h1, $sformatf("start with a gap %0d edges after its setup edge", offset), start_ps);
      begin
        int index;
        read_status_at($sformatf("gap %0d edges after the start's setup edge", offset), 0, GROUP_START_GAP, index);
      end
    end

    // READS AGAINST THE SET EDGE
    // The set edge is placed two, three and four core edges after the first
    // core edge that follows the read's setup edge, at every phase bin.
    for (int trial = 0; trial < MEETING_TRIALS; trial++) begin
      write_register(ADDR_TX_CTRL, 32'h0, "stop");
      if (trial % 4 == 0) read_status("idle between trials");
      dfe_mode = DFE_ON;
      write_register(ADDR_TX_CTRL, 32'h1, "start");
      offset = 2 + next_test_random() % 3;
      length = 1 + next_test_random() % 3;
      start_ps = next_setup_negedge(next_test_random() % 4);
      first = first_edge_after(start_ps + APB_PS / 2);
      bin = phase_bin(start_ps + APB_PS / 2);
      add_hole(first + offset - length, first + offset - 1);
      begin
        int index;
        read_status_at($sformatf("set edge %0d edges after the setup edge", offset), start_ps, GROUP_NONE, index);
      end
      read_status("after the set edge", 1'b1, STATUS_ACTIVE | STATUS_UNDERRUN);
      meeting_covered[bin][offset - 2] = 1'b1;
      covered = 0;
      foreach (meeting_covered[row, column]) covered += meeting_covered[row][column];
      if (covered == PHASE_BINS * 3) break;
    end

    // RANDOM GAPS
    for (int trial = 0; trial < 10; trial++) begin
      write_register(ADDR_TX_CTRL, 32'h0, "stop");
      dfe_mode = DFE_RANDOM;
      dfe_percent = 70 + 3 * trial;
      write_register(ADDR_TX_CTRL, 32'h1, "start");
      repeat (3) begin
        wait_core(next_test_random() % 60);
        read_status("random gaps");
      end
      write_register(ADDR_TX_CTRL, 32'h0, "stop");
      read_status("random gaps, idle");
    end
  endtask

  // CORE RESET TEST
  function automatic int core_reset_cycles(int trial);
    case (trial % 6)
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 9;
      4: return 48;
      default: return 130;
    endcase
  endfunction

  task automatic core_reset_trial(int trial);
    int cycles;
    int first_edge;
    int index;
    bit long_reset;
    bit in_idle;
    bit draining;
    bit first_is_write;
    longint start_ps;
    longint fall_ps;
    longint rise_ps;
    longint first_setup_ps;

    cycles = core_reset_cycles(trial);
    long_reset = cycles >= 48;
    draining = trial % 12 == 10 || trial % 12 == 11;
    in_idle = trial % 6 == 5 && !draining;
    first_is_write = trial % 2 == 1;
    first_edge = (trial % 8 == 3) ? 2 : (trial % 8 == 6) ? 3 : 1;

    write_register(ADDR_TX_CTRL, 32'h0, "stop");
    dfe_mode = (trial % 3 == 0) ? DFE_RANDOM : DFE_ON;
    dfe_percent = 85;
    write_register(ADDR_TX_CTRL, 32'h1, "start");
    if (trial % 5 != 4) add_hole(edges + 10, edges + 11 + trial % 2);
    wait_core(40);
    read_status("before the core reset");
    if (in_idle) begin
      write_register(ADDR_TX_CTRL, 32'h0, "stop");
      read_status("idle before the core reset");
    end

    if (long_reset) begin
      start_ps = next_setup_negedge(0);
      if (draining) fall_ps = start_ps + APB_PS / 2 + 7000 + (trial % 2) * 2500;
      else fall_ps = start_ps + APB_PS / 2 + 300 + (trial * 2371) % 20000;
    end else begin
      start_ps = 0;
      fall_ps = apb_edge_after(now_ps() + 2 * APB_PS, 1) + (trial / 6 % 8) * APB_PS / 8 + 40;
    end
    fall_ps = clear_of_edges(fall_ps, 60, 150);
    rise_ps = clear_of_edges(fall_ps + cycles * core_period_ps + 97, 60, 150);
    first_setup_ps = apb_edge_after(rise_ps, first_edge) - APB_PS / 2;

    fork
      pulse_core_reset(fall_ps, rise_ps);
      begin
        if (long_reset) begin
          if (draining) write_register(ADDR_TX_CTRL, 32'h0, "stop in flight at the core reset", start_ps);
          else read_status_at("in flight at the core reset", start_ps, GROUP_NONE, index);
        end
        if (first_is_write)
          write_register(ADDR_TX_CTRL, 32'h1, $sformatf("start set up on APB edge %0d after the core reset", first_edge),
                         first_setup_ps, GROUP_CORE_FIRST);
        else
          read_status_at($sformatf("read set up on APB edge %0d after the core reset", first_edge), first_setup_ps,
                         GROUP_CORE_FIRST, index);
        for (int attempt = 0; attempt < 10; attempt++) begin
          if (attempt == 0 && long_reset && first_edge == 1)
            read_status_at("read set up on APB edge 4 after the core reset", apb_edge_after(rise_ps, 4) - APB_PS / 2,
                           GROUP_CORE_FOURTH, index);
          else
            read_status_at("read after the core reset", 0, GROUP_NONE, index);
          if (!transfers[index].error) begin
            transfers[index].exact = 1'b1;
            transfers[index].expected = STATUS_IDLE;
            if (transfers[index].group == GROUP_NONE) transfers[index].group = GROUP_CORE_TAKEN;
            break;
          end
        end
      end
    join

    wait_apb(20);
    read_status("idle after the core reset", 1'b1, STATUS_IDLE);
    dfe_mode = DFE_ON;
    write_register(ADDR_TX_CTRL, 32'h1, "start after the core reset");
    read_status("first read after the start", 1'b1, STATUS_ACTIVE);
  endtask

  // APB RESET TEST
  task automatic apb_reset_trial(int trial);
    int cycles;
    int index;
    int middle;
    bit flag_before;
    bit gap_during;
    bit in_idle;
    bit write_in_flight;
    longint start_ps;
    longint fall_ps;
    longint rise_ps;
    longint first_setup_ps;

    cycles = (trial % 5 == 4) ? 9 : 1 + trial % 4;
    in_idle = trial % 4 == 3;
    flag_before = trial % 3 == 0 || in_idle;
    gap_during = trial % 3 == 1 && !in_idle;
    write_in_flight = trial % 4 == 2;

    write_register(ADDR_TX_CTRL, 32'h0, "stop");
    dfe_mode = DFE_ON;
    write_register(ADDR_TX_CTRL, 32'h1, "start");
    if (flag_before) add_hole(edges + 10, edges + 10 + trial % 3);
    wait_core(30);
    read_status("before the APB reset");
    if (in_idle) begin
      write_register(ADDR_TX_CTRL, 32'h0, "stop");
      read_status("idle before the APB reset", 1'b1, STATUS_IDLE | STATUS_UNDERRUN);
    end

    start_ps = next_setup_negedge(trial % 2);
    fall_ps = clear_of_edges(start_ps + APB_PS / 2 + 200 + (trial * 3517) % 21000, 0, 150);
    rise_ps = clear_of_edges(fall_ps + cycles * APB_PS + 1000 + (trial * 1231) % 4000, 0, 150);
    first_setup_ps = apb_edge_after(rise_ps, 1) - APB_PS / 2;
    if (gap_during) begin
      middle = first_edge_after((fall_ps + rise_ps) / 2);
      add_hole(middle, middle + 1);
    end

    fork
      pulse_apb_reset(fall_ps, rise_ps);
      begin
        if (write_in_flight) write_register(ADDR_TX_CTRL, 32'h1, "start while active, in flight at the APB reset", start_ps);
        else read_status_at("in flight at the APB reset", start_ps, GROUP_NONE, index);
        read_status_at("read set up on the first APB edge after the APB reset", first_setup_ps, GROUP_APB_FIRST, index);
        transfers[index].must_complete = 1'b1;
      end
    join

    read_status("after the APB reset");
  endtask

  // REFERENCE
  // The flag is rebuilt after the run from the recorded edges. A sample was
  // accepted at edge j exactly when pa_valid is set after edge j + 11. Where
  // a core reset cuts that group, acceptance follows dfe_valid and the state.
  // The state comes from the TX_CTRL writes, each executed on one core edge
  // of a window that the interface's handshake counts bound.
  byte reference_state [EDGE_LIMIT];
  byte flag_clear [EDGE_LIMIT];
  bit seen_clear [EDGE_LIMIT];
  bit reset_clear [EDGE_LIMIT];
  bit output_cut [EDGE_LIMIT];
  byte accepted [EDGE_LIMIT];
  byte flag_after [EDGE_LIMIT];
  int edge_count = 0;
  int edges_checked = 0;
  int samples_accepted = 0;
  int set_edges = 0;

  function automatic byte ternary_or(byte left, byte right);
    if (left == 1 || right == 1) return 1;
    if (left == 0 && right == 0) return 0;
    return EITHER;
  endfunction

  function automatic byte ternary_and(byte left, byte right);
    if (left == 0 || right == 0) return 0;
    if (left == 1 && right == 1) return 1;
    return EITHER;
  endfunction

  function automatic byte ternary_not(byte value);
    if (value == EITHER) return EITHER;
    return (value == 0) ? 1 : 0;
  endfunction

  function automatic void paint_state(int first, int last, byte value);
    if (first < 0) first = 0;
    if (last > edge_count - 1) last = edge_count - 1;
    for (int index = first; index <= last; index++) reference_state[index] = value;
  endfunction

  function automatic void paint_clear(int first, int last, byte value);
    if (first < 0) first = 0;
    if (last > edge_count - 1) last = edge_count - 1;
    for (int index = first; index <= last; index++) flag_clear[index] = value;
  endfunction

  // A transfer may be late after a reset or when set up back to back
  function automatic bit is_late(int index);
    longint setup_ps;
    setup_ps = transfers[index].setup_ps;
    if (index > 0 && setup_ps < transfers[index - 1].end_ps + 3 * APB_PS) return 1'b1;
    foreach (core_resets[reset]) begin
      if (core_resets[reset].fall_ps <= transfers[index].end_ps && setup_ps <= core_resets[reset].rise_ps + 16 * APB_PS)
        return 1'b1;
    end
    foreach (apb_resets[reset]) begin
      if (apb_resets[reset].fall_ps <= transfers[index].end_ps && setup_ps <= apb_resets[reset].rise_ps + 10 * APB_PS)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core edges at which a transfer can have executed. A register access
  // executes three to five core periods after its request edge, and its
  // acknowledge, one edge later, passes two APB flops and the apb_pready
  // register before the requester sees it.
  function automatic void execution_window(int index, output int first, output int last);
    longint low_ps;
    longint high_ps;
    low_ps = transfers[index].setup_ps + 3 * core_period_ps - 1;
    high_ps = transfers[index].end_ps - 3 * APB_PS - core_period_ps + 1;
    if (!is_late(index) && transfers[index].setup_ps + 5 * core_period_ps + 1 < high_ps)
      high_ps = transfers[index].setup_ps + 5 * core_period_ps + 1;
    first = first_edge_from(low_ps);
    last = last_edge_until(high_ps);
  endfunction

  function automatic int reset_edge(int reset);
    return first_edge_after(core_resets[reset].fall_ps) + 3;
  endfunction

  function automatic string state_name(byte state);
    case (state)
      IDLE: return "idle";
      ACTIVE: return "active";
      DRAINING: return "draining";
      default: return "any";
    endcase
  endfunction

  function automatic string flag_name(byte flag);
    if (flag == EITHER) return "either";
    return (flag == 1) ? "1" : "0";
  endfunction

  task automatic build_reference();
    int transfer;
    int reset;
    int first;
    int last;
    int met;
    int edge4;
    int release_edge;
    int mismatches;
    bit value;
    bit changes;
    byte belief;
    byte by_state;
    byte flag;
    byte seen;
    byte previous;
    byte gap;

    for (int index = 0; index < edge_count; index++) begin
      reference_state[index] = UNKNOWN;
      flag_clear[index] = CLEAR_NONE;
      seen_clear[index] = 1'b0;
      reset_clear[index] = 1'b0;
      output_cut[index] = 1'b0;
    end

    // STATE FROM WRITES AND CORE RESETS
    transfer = 0;
    reset = 0;
    belief = UNKNOWN;
    while (transfer < transfers.size() || reset < core_resets.size()) begin
      if (reset < core_resets.size()
          && (transfer >= transfers.size() || core_resets[reset].fall_ps <= transfers[transfer].setup_ps)) begin
        edge4 = reset_edge(reset);
        release_edge = first_edge_after(core_resets[reset].rise_ps) + 4;
        paint_state(edge4, edge_count - 1, IDLE);
        for (int index = edge4; index <= release_edge && index < edge_count; index++) reset_clear[index] = 1'b1;
        for (int index = edge4 - LATENCY; index < edge4; index++) begin
          if (index >= 0 && index < edge_count) output_cut[index] = 1'b1;
        end
        belief = IDLE;
        reset++;
        continue;
      end
      if (!(transfers[transfer].write && transfers[transfer].address == ADDR_TX_CTRL)) begin
        transfer++;
        continue;
      end
      value = transfers[transfer].wdata[0];
      if (belief == UNKNOWN) fail($sformatf("bench: %s before the state is known", transfers[transfer].label));
      changes = (value && belief == IDLE) || (!value && belief == ACTIVE);
      if (transfers[transfer].abandoned) begin
        if (changes) fail($sformatf("bench: %s, which changes the state, was cut by the APB reset", transfers[transfer].label));
        transfer++;
        continue;
      end
      if (!changes) begin
        transfer++;
        continue;
      end
      met = -1;
      foreach (core_resets[other]) begin
        if (core_resets[other].fall_ps >= transfers[transfer].setup_ps && core_resets[other].fall_ps <= transfers[transfer].end_ps)
          met = other;
      end
      execution_window(transfer, first, last);
      if (!transfers[transfer].error) begin
        if (first <= last) begin
          if (value) begin
            if (last - first > 2) fail($sformatf("bench: %s has an execution window of %0d edges", transfers[transfer].label, last - first + 1));
            paint_state(first + 2, last + 1, UNKNOWN);
            paint_state(last + 2, edge_count - 1, ACTIVE);
            seen_clear[first + 1] = 1'b1;
            paint_clear(first + 1, last, CLEAR_MAYBE);
            paint_clear(last + 1, last + 1, CLEAR_YES);
            belief = ACTIVE;
          end else begin
            paint_state(first + 2, last + 1, UNKNOWN);
            paint_state(last + 2, first + 12, DRAINING);
            paint_state(first + 13, last + 12, UNKNOWN);
            paint_state(last + 13, edge_count - 1, IDLE);
            belief = IDLE;
          end
        end
      end else if (met >= 0) begin
        // Refused, but it may have executed before the reset reached the core
        edge4 = reset_edge(met);
        paint_state(first + 2, edge4 - 1, UNKNOWN);
        if (value) begin
          seen_clear[first + 1] = 1'b1;
          paint_clear(first + 1, edge4 - 1, CLEAR_MAYBE);
        end
      end
      transfer++;
    end

    // ACCEPTANCE
    mismatches = 0;
    for (int index = 0; index < edge_count; index++) begin
      if (!edge_valid[index]) by_state = 0;
      else if (reference_state[index] == UNKNOWN) by_state = EITHER;
      else by_state = (reference_state[index] == ACTIVE) ? 1 : 0;
      if (index + LATENCY < edge_count && !output_cut[index]) begin
        accepted[index] = edge_out[index + LATENCY] ? 1 : 0;
        if (by_state != EITHER) edges_checked++;
        samples_accepted += accepted[index];
        if (by_state != EITHER && accepted[index] != by_state) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("edge %0d at %0d ps: dfe_valid %0d in state %s, pa_valid %0d eleven edges later",
                           index, edge_time[index], edge_valid[index], state_name(reference_state[index]),
                           edge_out[index + LATENCY]));
        end
      end else begin
        accepted[index] = by_state;
      end
      if (index > 3 + LATENCY && edge_out[index] != edge_out_phase[index])
        fail($sformatf("edge %0d: pa_valid and pm_valid differ", index));
    end
    if (mismatches > 0) fail($sformatf("%0d edges accepted against the state and dfe_valid", mismatches));

    // FLAG
    flag = EITHER;
    seen = EITHER;
    previous = 0;
    for (int index = 0; index < edge_count; index++) begin
      if (reset_clear[index]) begin
        flag = 0;
        seen = 0;
      end else begin
        if (seen_clear[index]) seen = 0;
        gap = ternary_and(accepted[index], ternary_and(ternary_not(previous), seen));
        if (gap == 1 && flag == 0) set_edges++;
        flag = ternary_or(flag, gap);
        if (flag_clear[index] == CLEAR_MAYBE && flag != 0) flag = EITHER;
        if (flag_clear[index] == CLEAR_YES) flag = gap;
        seen = ternary_or(seen, accepted[index]);
      end
      previous = accepted[index];
      flag_after[index] = flag;
    end
  endtask

  // CHECKS AND COVERAGE
  int meeting_reads [PHASE_BINS];
  int before_reads [PHASE_BINS];
  int after_reads [PHASE_BINS];
  int phase_reads [PHASE_BINS];

  task automatic judge_transfers(string test);
    int first;
    int last;
    int lenient;
    int status_reads;
    int flag_reads;
    int meeting_values [2];
    int start_gap_set;
    int start_gap_clear;
    int group_count [6];
    bit allowed_error;
    bit required_error;
    bit matched;
    bit has_zero;
    bit has_one;
    bit has_either;
    byte flag;
    byte state;
    bit [2:0] state_bits;
    string allowed;
    longint setup_ps;

    lenient = 0;
    status_reads = 0;
    flag_reads = 0;
    meeting_values[0] = 0;
    meeting_values[1] = 0;
    start_gap_set = 0;
    start_gap_clear = 0;
    foreach (group_count[group]) group_count[group] = 0;
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      meeting_reads[bin] = 0;
      before_reads[bin] = 0;
      after_reads[bin] = 0;
      phase_reads[bin] = 0;
    end

    foreach (transfers[index]) begin
      if (transfers[index].abandoned) begin
        if (transfers[index].must_complete) fail($sformatf("%s was cut short", transfers[index].label));
        continue;
      end
      setup_ps = transfers[index].setup_ps;

      // RESPONSE
      allowed_error = 1'b0;
      required_error = 1'b0;
      foreach (core_resets[reset]) begin
        longint third_after_fall;
        longint first_after_rise;
        longint third_after_rise;
        third_after_fall = apb_edge_after(core_resets[reset].fall_ps, 3);
        first_after_rise = apb_edge_after(core_resets[reset].rise_ps, 1);
        third_after_rise = apb_edge_after(core_resets[reset].rise_ps, 3);
        if (core_resets[reset].fall_ps <= transfers[index].end_ps && setup_ps <= third_after_rise) allowed_error = 1'b1;
        if (setup_ps >= (third_after_fall < first_after_rise ? third_after_fall : first_after_rise)
            && setup_ps <= third_after_rise) required_error = 1'b1;
      end
      if (transfers[index].write && transfers[index].address == ADDR_STATUS) required_error = 1'b1;
      if (transfers[index].error && !allowed_error && !required_error)
        fail($sformatf("%s at %0d ps ended with apb_pslverr", transfers[index].label, setup_ps));
      if (!transfers[index].error && required_error)
        fail($sformatf("%s at %0d ps ended without apb_pslverr", transfers[index].label, setup_ps));
      if (transfers[index].must_complete && transfers[index].error)
        fail($sformatf("%s at %0d ps ended with apb_pslverr", transfers[index].label, setup_ps));
      if (transfers[index].group == GROUP_CORE_FIRST && transfers[index].error) group_count[GROUP_CORE_FIRST]++;
      if (transfers[index].error) continue;
      if (transfers[index].group != GROUP_CORE_FIRST) group_count[transfers[index].group]++;

      execution_window(index, first, last);
      if (first > last || first < 1 || last >= edge_count) begin
        fail($sformatf("%s at %0d ps: no core edge can have executed it (response at %0d ps)",
                       transfers[index].label, setup_ps, transfers[index].end_ps));
        continue;
      end
      if (transfers[index].write) continue;

      // STATUS READ
      status_reads++;
      matched = 1'b0;
      has_zero = 1'b0;
      has_one = 1'b0;
      has_either = 1'b0;
      allowed = "";
      for (int execute = first; execute <= last; execute++) begin
        flag = flag_after[execute - 1];
        state = reference_state[execute];
        state_bits = transfers[index].rdata[2:0];
        if (transfers[index].rdata[31:4] == 0
            && (flag == EITHER || transfers[index].rdata[3] == flag[0])
            && (state == UNKNOWN ? $onehot(state_bits) : state_bits == (3'b001 << state)))
          matched = 1'b1;
        has_zero |= flag == 0;
        has_one |= flag == 1;
        has_either |= flag == EITHER;
        allowed = {allowed, $sformatf(" [edge %0d: %s, flag %s]", execute, state_name(state), flag_name(flag))};
      end
      if (!matched)
        fail($sformatf("%s at %0d ps read 0x%08h, allowed%s", transfers[index].label, setup_ps, transfers[index].rdata, allowed));
      if (transfers[index].exact && transfers[index].rdata != transfers[index].expected)
        fail($sformatf("%s at %0d ps read 0x%08h, the interface gives 0x%08h", transfers[index].label, setup_ps,
                       transfers[index].rdata, transfers[index].expected));
      if (has_either) lenient++;
      flag_reads += transfers[index].rdata[3];
      if (transfers[index].group == GROUP_START_GAP) begin
        if (has_one && !has_zero) start_gap_set++;
        if (has_zero && !has_one) start_gap_clear++;
      end
      if (!is_late(index)) begin
        int bin;
        bin = phase_bin(setup_ps);
        phase_reads[bin]++;
        if (has_zero && has_one) begin
          meeting_reads[bin]++;
          meeting_values[transfers[index].rdata[3]]++;
        end
        if (!has_zero && has_one && first >= 2 && flag_after[first - 2] == 0) before_reads[bin]++;
        if (has_zero && !has_one && !has_either && flag_after[last] == 1) after_reads[bin]++;
      end
    end

    // SUMMARY
    $display("transfers %0d, STATUS reads judged %0d (%0d with the flag set, %0d with a flag left open), core resets %0d, APB resets %0d",
             transfers.size(), status_reads, flag_reads, lenient, core_resets.size(), apb_resets.size());
    $display("core edges %0d, %0d held to the state and dfe_valid, %0d samples accepted, %0d edges that set the flag",
             edge_count, edges_checked, samples_accepted, set_edges);
    $display("reads that met the set edge: %0d read 0, %0d read 1", meeting_values[0], meeting_values[1]);
    $display("phase bin (core edge after the setup edge)   reads  set before  set inside  set at last edge");
    for (int bin = 0; bin < PHASE_BINS; bin++)
      $display("  %4d to %4d ps                         %6d  %10d  %10d  %16d",
               bin * core_period_ps / PHASE_BINS + 1, (bin + 1) * core_period_ps / PHASE_BINS,
               phase_reads[bin], before_reads[bin], meeting_reads[bin], after_reads[bin]);

    if (test == "flag") begin
      $display("gap next to the start: %0d reads with the flag set, %0d with it clear", start_gap_set, start_gap_clear);
      if (start_gap_set == 0 || start_gap_clear == 0) fail("the gaps next to the start did not give both outcomes");
      // A window of one edge, which other clock ratios give, has no inside
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        if (before_reads[bin] == 0 || after_reads[bin] == 0)
          fail($sformatf("phase bin %0d lacks a read against the set edge", bin));
      end
      if (meeting_values[0] + meeting_values[1] == 0) fail("no read met the set edge inside its window");
    end
    if (test == "core_reset") begin
      $display("core reset: %0d transfers refused on APB edges 1 to 3 after the release, %0d reads taken on edge 4, %0d first reads taken later",
               group_count[GROUP_CORE_FIRST], group_count[GROUP_CORE_FOURTH], group_count[GROUP_CORE_TAKEN]);
      if (group_count[GROUP_CORE_FIRST] == 0 || group_count[GROUP_CORE_FOURTH] == 0)
        fail("the core reset cases did not run");
    end
    if (test == "apb_reset") begin
      $display("APB reset: %0d reads set up on the first APB edge after the release completed", group_count[GROUP_APB_FIRST]);
      if (group_count[GROUP_APB_FIRST] == 0) fail("the APB reset cases did not run");
    end
  endtask

  // MAIN
  initial begin
    string test;
    longint core_release_ps;
    longint apb_release_ps;

    if (!$value$plusargs("test=%s", test)) test = "flag";

    // Both resets from time zero
    wait_until(20 * APB_PS);
    apb_release_ps = clear_of_edges(now_ps() + 1700, 0, 150);
    core_release_ps = clear_of_edges(apb_release_ps + 2300, 60, 150);
    core_resets.push_back(reset_record(0, core_release_ps));
    apb_resets.push_back(reset_record(0, apb_release_ps));
    wait_until(apb_release_ps);
    apb_rst_n = 1'b1;
    wait_until(core_release_ps);
    core_rst_n = 1'b1;
    wait_apb(30);
    monitors_on = 1'b1;
    read_status("first read after power-up", 1'b1, STATUS_IDLE);

    case (test)
      "flag": run_flag_test();
      "core_reset": for (int trial = 0; trial < 48; trial++) core_reset_trial(trial);
      "apb_reset": for (int trial = 0; trial < 40; trial++) apb_reset_trial(trial);
      default: fail($sformatf("unknown test %s", test));
    endcase

    dfe_mode = DFE_OFF;
    wait_core(3 * LATENCY);
    edge_count = (edges < EDGE_LIMIT) ? edges : EDGE_LIMIT;
    if (edges > EDGE_LIMIT) fail("the run outgrew the edge record");
    for (int index = 0; index < edge_count; index++) begin
      if (edge_time[index] != edge_ps(index)) begin
        fail($sformatf("bench: core edge %0d at %0d ps, expected %0d ps", index, edge_time[index], edge_ps(index)));
        break;
      end
    end
    build_reference();
    judge_transfers(test);
    finish_run();
  end

endmodule
