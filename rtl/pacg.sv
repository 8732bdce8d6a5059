// PA array code generator: polar samples to unit-cell and phase words.
module pacg #(
  parameter int TAPS = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dfe_valid,
  input  logic [11:0]  dfe_amp,
  input  logic [13:0]  dfe_phase,
  output logic [527:0] pa_word,
  output logic         pa_valid,
  output logic [55:0]  pm_phase,
  output logic         pm_valid,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   apb_pprot,                    // ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,                      // stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int LATENCY = 11;

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;
  logic core_ready;
  logic control_reset_n;
  logic input_reset_n;
  logic pipeline_reset_n;
  logic segment_reset_n;
  logic output_reset_n;
  logic [3:0] branch_reset_n;

  pacg_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  pacg_reset_sync u_apb_reset_sync (
    .clock       (apb_clk),
    .reset_in_n  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // The core reset also clears this flag at once, so the APB side refuses transfers for the
  // whole core reset, however short, and for four APB edges after its release.
  pacg_reset_sync u_core_ready_sync (
    .clock       (apb_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_ready)
  );

  always_ff @(posedge core_clk) begin
    control_reset_n <= core_reset_n;
    input_reset_n <= core_reset_n;
    pipeline_reset_n <= core_reset_n;
    segment_reset_n <= core_reset_n;
    output_reset_n <= core_reset_n;
    branch_reset_n <= {4{core_reset_n}};
  end

  // REGISTER INTERFACE
  logic         request;
  logic [11:0]  request_address;
  logic [31:0]  request_data;
  logic [3:0]   request_strobe;
  logic         request_write;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         response_error;

  logic         active;
  logic         start;
  logic         dpd_enable;
  logic         dwa_enable;
  logic [4:0]   phase_delay;
  logic         coefficient_write;
  logic [1:0]   coefficient_branch;
  logic [2:0]   coefficient_tap;
  logic [1:0]   coefficient_lanes;
  logic [11:0]  coefficient_data;
  logic [4*TAPS*12-1:0] coefficients;
  logic         table_valid;
  logic         table_write;
  logic         table_ampm;
  logic [7:0]   table_index;
  logic [31:0]  table_data;
  logic         table_capture;
  logic [4*32-1:0] amam_entries;
  logic [4*32-1:0] ampm_entries;

  // The scan chains are stitched in layout.
  assign scan_out = 8'd0;

  pacg_apb_bridge u_apb_bridge (
    .clock           (apb_clk),
    .reset_n         (apb_reset_n),
    .core_ready      (core_ready),
    .scan_enable     (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  pacg_control #(
    .TAPS    (TAPS),
    .LATENCY (LATENCY)
  ) u_control (
    .clock              (core_clk),
    .reset_n            (control_reset_n),
    .scan_enable        (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .active             (active),
    .start              (start),
    .dpd_enable         (dpd_enable),
    .dwa_enable         (dwa_enable),
    .phase_delay        (phase_delay),
    .coefficient_write  (coefficient_write),
    .coefficient_branch (coefficient_branch),
    .coefficient_tap    (coefficient_tap),
    .coefficient_lanes  (coefficient_lanes),
    .coefficient_data   (coefficient_data),
    .coefficients       (coefficients),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_ampm         (table_ampm),
    .table_index        (table_index),
    .table_data         (table_data),
    .table_capture      (table_capture),
    .amam_entries       (amam_entries),
    .ampm_entries       (ampm_entries)
  );

  // VALID PIPELINE
  logic [10:0] valid;                                // valid[i] is loaded at edge i

  always_ff @(posedge core_clk) begin
    if (!pipeline_reset_n) begin
      valid[10:1] <= '0;
    end else begin
      valid[10:1] <= valid[9:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!output_reset_n) begin
      pa_valid <= 1'b0;
    end else begin
      pa_valid <= valid[10];
    end
  end

  // CLOCK GATES
  logic sum_clock;
  logic address_clock;
  logic fraction_clock;
  logic data_clock;
  logic interpolate_clock;
  logic code_clock;
  logic segment_clock;
  logic window_clock;

  pacg_clock_gate u_sum_gate (
    .clock       (core_clk),
    .enable      (valid[2]),
    .scan_enable (scan_en),
    .gated_clock (sum_clock)
  );

  pacg_clock_gate u_address_gate (
    .clock       (core_clk),
    .enable      (valid[3] || table_valid),
    .scan_enable (scan_en),
    .gated_clock (address_clock)
  );

  pacg_clock_gate u_fraction_gate (
    .clock       (core_clk),
    .enable      (valid[4]),
    .scan_enable (scan_en),
    .gated_clock (fraction_clock)
  );

  pacg_clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (valid[5] || table_capture),
    .scan_enable (scan_en),
    .gated_clock (data_clock)
  );

  pacg_clock_gate u_interpolate_gate (
    .clock       (core_clk),
    .enable      (valid[6]),
    .scan_enable (scan_en),
    .gated_clock (interpolate_clock)
  );

  pacg_clock_gate u_code_gate (
    .clock       (core_clk),
    .enable      (valid[7]),
    .scan_enable (scan_en),
    .gated_clock (code_clock)
  );

  pacg_clock_gate u_segment_gate (
    .clock       (core_clk),
    .enable      (valid[8]),
    .scan_enable (scan_en),
    .gated_clock (segment_clock)
  );

  pacg_clock_gate u_window_gate (
    .clock       (core_clk),
    .enable      (valid[9]),
    .scan_enable (scan_en),
    .gated_clock (window_clock)
  );

  // INPUT AND TAP LINE
  logic [TAPS*12-1:0]     taps;
  logic [(TAPS+1)*14-1:0] history;

  pacg_input #(
    .TAPS (TAPS)
  ) u_input (
    .clock     (core_clk),
    .reset_n   (input_reset_n),
    .active    (active),
    .start     (start),
    .dfe_valid (dfe_valid),
    .dfe_amp   (dfe_amp),
    .dfe_phase (dfe_phase),
    .valid     (valid[0]),
    .taps      (taps),
    .history   (history)
  );

  // PHASE PATH
  logic [4*14-1:0] theta;
  logic [4*14-1:0] phase_offset;

  pacg_phase_interp #(
    .TAPS (TAPS)
  ) u_phase_interp (
    .clock        (core_clk),
    .scan_enable  (scan_en),
    .valid_input  (valid[0]),
    .valid_select (valid[1]),
    .phase_delay  (phase_delay),
    .history      (history),
    .theta        (theta)
  );

  pacg_phase_delay u_phase_delay (
    .clock         (core_clk),
    .delay3_clock  (sum_clock),
    .delay5_clock  (fraction_clock),
    .delay7_clock  (interpolate_clock),
    .offset_clock  (code_clock),
    .delay9_clock  (segment_clock),
    .delay10_clock (window_clock),
    .reset_n       (output_reset_n),
    .scan_enable   (scan_en),
    .valid3        (valid[3]),
    .valid5        (valid[5]),
    .valid10       (valid[10]),
    .theta         (theta),
    .phase_offset  (phase_offset),
    .pm_phase      (pm_phase),
    .pm_valid      (pm_valid)
  );

  // AMPLITUDE PATH
  logic [4*12-1:0] code;

  for (genvar k = 0; k < 4; k++) begin : g_phase
    logic [11:0] amplitude;
    logic        amam_enable;
    logic        ampm_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic [31:0] amam_read;
    logic [31:0] ampm_read;
    logic [31:0] amam_entry;
    logic [31:0] ampm_entry;
    logic [3:0]  fraction;

    pacg_branch #(
      .TAPS   (TAPS),
      .BRANCH (k)
    ) u_branch (
      .clock         (core_clk),
      .sum_clock     (sum_clock),
      .reset_n       (branch_reset_n[k]),
      .scan_enable   (scan_en),
      .valid_input   (valid[0]),
      .valid_product (valid[1]),
      .write_valid   (coefficient_write),
      .write_branch  (coefficient_branch),
      .write_tap     (coefficient_tap),
      .write_lanes   (coefficient_lanes),
      .write_data    (coefficient_data),
      .taps          (taps),
      .coefficients  (coefficients[k*TAPS*12 +: TAPS*12]),
      .amplitude     (amplitude)
    );

    pacg_table_pair u_pair (
      .clock          (core_clk),
      .address_clock  (address_clock),
      .fraction_clock (fraction_clock),
      .data_clock     (data_clock),
      .reset_n        (pipeline_reset_n),
      .valid          (valid[3]),
      .dpd_enable     (dpd_enable),
      .amplitude      (amplitude),
      .table_valid    (table_valid),
      .table_write    (table_write),
      .table_ampm     (table_ampm),
      .table_index    (table_index),
      .table_data     (table_data),
      .table_capture  (table_capture),
      .amam_enable    (amam_enable),
      .ampm_enable    (ampm_enable),
      .write_enable   (write_enable),
      .address        (address),
      .write_data     (write_data),
      .amam_read      (amam_read),
      .ampm_read      (ampm_read),
      .amam_entry     (amam_entry),
      .ampm_entry     (ampm_entry),
      .fraction       (fraction)
    );

    pacg_table_ram u_amam_ram (
      .clock        (core_clk),
      .chip_enable  (amam_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (amam_read)
    );

    pacg_table_ram u_ampm_ram (
      .clock        (core_clk),
      .chip_enable  (ampm_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (ampm_read)
    );

    assign amam_entries[k*32 +: 32] = amam_entry;
    assign ampm_entries[k*32 +: 32] = ampm_entry;

    pacg_predistort u_predistort (
      .interpolate_clock (interpolate_clock),
      .code_clock        (code_clock),
      .amam_entry        (amam_entry),
      .ampm_entry        (ampm_entry),
      .fraction          (fraction),
      .code              (code[k*12 +: 12]),
      .phase_offset      (phase_offset[k*14 +: 14])
    );
  end

  // SEGMENTATION AND ROTATION
  logic [4*7-1:0] window_start;
  logic [4*7-1:0] window_end;
  logic [3:0]     window_full;
  logic [4*5-1:0] binary;

  pacg_segment u_segment (
    .clock         (core_clk),
    .segment_clock (segment_clock),
    .window_clock  (window_clock),
    .reset_n       (segment_reset_n),
    .start         (start),
    .dwa_enable    (dwa_enable),
    .valid         (valid[9]),
    .code          (code),
    .window_start  (window_start),
    .window_end    (window_end),
    .window_full   (window_full),
    .binary        (binary)
  );

  // OUTPUT QUARTERS
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [4*33-1:0] word;

    pacg_output #(
      .QUARTER (q)
    ) u_output (
      .clock        (core_clk),
      .window_clock (window_clock),
      .reset_n      (output_reset_n),
      .valid        (valid[10]),
      .window_start (window_start),
      .window_end   (window_end),
      .window_full  (window_full),
      .binary       (binary),
      .word         (word)
    );

    for (genvar k = 0; k < 4; k++) begin : g_slice
      assign pa_word[132*k + 33*q +: 33] = word[33*k +: 33];
    end
  end

endmodule
