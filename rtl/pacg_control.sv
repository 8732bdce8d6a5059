// Core side of the register interface, registers and transmit control.
module pacg_control #(
  parameter int TAPS = 4,
  parameter int LATENCY = 11
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  request,             // from the APB clock domain
  input  logic [11:0]           request_address,     // held while the request is up
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  input  logic                  request_write,
  output logic                  acknowledge,
  output logic [31:0]           response_data,       // held while the acknowledge is up
  output logic                  response_error,
  output logic                  active,
  output logic                  start,
  output logic                  dpd_enable,
  output logic                  dwa_enable,
  output logic [4:0]            phase_delay,
  output logic                  coefficient_write,
  output logic [1:0]            coefficient_branch,
  output logic [2:0]            coefficient_tap,
  output logic [1:0]            coefficient_lanes,
  output logic [11:0]           coefficient_data,
  input  logic [4*TAPS*12-1:0]  coefficients,
  output logic                  table_valid,
  output logic                  table_write,
  output logic                  table_ampm,
  output logic [7:0]            table_index,
  output logic [31:0]           table_data,
  output logic                  table_capture,
  input  logic [4*32-1:0]       amam_entries,
  input  logic [4*32-1:0]       ampm_entries
);

  typedef enum logic [1:0] {
    RELEASE,                                        // waiting for the request to fall
    READY,
    EXECUTE,
    RESPOND
  } access_state_t;

  access_state_t access_state;
  logic          request_seen;
  logic          capture;
  logic          command_clock;
  logic [11:0]   command_address;
  logic [31:0]   command_data;
  logic [3:0]    command_strobe;
  logic          command_write;

  logic          hit_tx_control;
  logic          hit_status;
  logic          hit_config;
  logic          hit_param;
  logic          hit_coefficient;
  logic          hit_table;
  logic          aligned;
  logic          mapped;
  logic          read_only;

  logic [4:0]    merged_delay;
  logic          execute_error;
  logic          config_write;
  logic          config_clock;
  logic [31:0]   register_value;
  logic [31:0]   table_value;
  logic [1:0]    respond_count;                     // edges left before the acknowledge
  logic [4:0]    guard_count;                       // edges left before the first access after reset
  logic [2:0]    read_pipe;                         // table read at the pair, macro and data register
  logic [1:0]    read_copy;

  logic          tx_enable;
  logic [2:0]    status;                            // idle, active, draining
  logic [3:0]    drain_count;

  // REQUEST SYNCHRONIZER
  pacg_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // COMMAND CAPTURE
  assign capture = (access_state == READY) && request_seen && (guard_count == 5'd0);

  pacg_clock_gate u_command_gate (
    .clock       (clock),
    .enable      (capture),
    .scan_enable (scan_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_address <= request_address;
    command_data <= request_data;
    command_strobe <= request_strobe;
    command_write <= request_write;
  end

  // ADDRESS DECODE
  assign aligned = command_address[1:0] == 2'b00;
  assign hit_tx_control = command_address == 12'h000;
  assign hit_status = command_address == 12'h004;
  assign hit_config = command_address == 12'h008;
  assign hit_param = command_address == 12'h00C;
  assign hit_coefficient = aligned && command_address[11:7] == 5'b00010 && command_address[4:2] < 3'(TAPS);
  assign hit_table = aligned && command_address[11];
  assign mapped = hit_tx_control || hit_status || hit_config || hit_param || hit_coefficient || hit_table;
  assign read_only = hit_status || hit_param;

  // ACCESS CHECKS
  assign merged_delay = command_strobe[1] ? command_data[12:8] : phase_delay;
  assign execute_error = !mapped
                      || (command_write && read_only)
                      || (command_write && hit_table && command_strobe != 4'hF)
                      || (!status[0] && (hit_config || hit_coefficient || hit_table))
                      || (command_write && hit_config && (merged_delay < 5'd3 || merged_delay > 5'(4*TAPS-1)));

  // READ VALUES
  always_comb begin
    register_value = 32'd0;
    if (hit_tx_control) begin
      register_value[0] = tx_enable;
    end
    if (hit_status) begin
      register_value[2:0] = status;
    end
    if (hit_config) begin
      register_value[0] = dpd_enable;
      register_value[1] = dwa_enable;
      register_value[5:4] = read_copy;
      register_value[12:8] = phase_delay;
    end
    if (hit_param) begin
      register_value[3:0] = 4'(TAPS);
      register_value[15:8] = 8'(LATENCY);
    end
    if (hit_coefficient) begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (command_address[6:5] == 2'(k) && command_address[4:2] == 3'(t)) begin
            register_value[11:0] = coefficients[(k*TAPS+t)*12 +: 12];
          end
        end
      end
    end
  end

  always_comb begin
    table_value = 32'd0;
    for (int k = 0; k < 4; k++) begin
      if (read_copy == 2'(k)) begin
        table_value = table_ampm ? ampm_entries[k*32 +: 32] : amam_entries[k*32 +: 32];
      end
    end
  end

  // RESET GUARD
  // The APB side learns of a core reset up to three of its edges late, and drops a request it
  // raised meanwhile with an error. After a reset the core therefore executes no request for 31
  // edges, longer than three apb_clk periods, so such a request never takes effect.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      guard_count <= 5'd31;
    end else if (guard_count != 5'd0) begin
      guard_count <= guard_count - 5'd1;
    end
  end

  // ACCESS SEQUENCE
  // A register access is acknowledged on the edge after it executes. A table write waits one
  // edge more, for the SRAM write, and a table read three more, for the entry to come back
  // through the pair's data registers.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_state <= RELEASE;
      acknowledge <= 1'b0;
      respond_count <= 2'd0;
      coefficient_write <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      coefficient_write <= 1'b0;
      table_valid <= 1'b0;
      case (access_state)
        RELEASE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            access_state <= READY;
          end
        end
        READY: begin
          if (request_seen && guard_count == 5'd0) begin
            access_state <= EXECUTE;
          end
        end
        EXECUTE: begin
          respond_count <= 2'd0;
          if (!execute_error && hit_coefficient && command_write) begin
            coefficient_write <= 1'b1;
          end
          if (!execute_error && hit_table) begin
            table_valid <= 1'b1;
            respond_count <= command_write ? 2'd1 : 2'd3;
          end
          access_state <= RESPOND;
        end
        default: begin
          respond_count <= respond_count - 2'd1;
          if (respond_count == 2'd0) begin
            acknowledge <= 1'b1;
            access_state <= RELEASE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (access_state == EXECUTE) begin
      response_error <= execute_error;
      if (!command_write) begin
        response_data <= register_value;
      end
    end else if (read_pipe[2]) begin
      response_data <= table_value;
    end
  end

  // TABLE ACCESS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pipe <= 3'b000;
    end else begin
      read_pipe <= {read_pipe[1:0], table_valid && !table_write};
    end
  end

  assign table_capture = read_pipe[1];
  assign table_write = command_write;
  assign table_ampm = command_address[10];
  assign table_index = command_address[9:2];
  assign table_data = command_data;

  assign coefficient_branch = command_address[6:5];
  assign coefficient_tap = command_address[4:2];
  assign coefficient_lanes = command_strobe[1:0];
  assign coefficient_data = command_data[11:0];

  // CONFIGURATION
  assign config_write = (access_state == EXECUTE) && !execute_error && hit_config && command_write;

  pacg_clock_gate u_config_gate (
    .clock       (clock),
    .enable      (config_write || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!reset_n) begin
      dpd_enable <= 1'b0;
      dwa_enable <= 1'b1;
      read_copy <= 2'd0;
      phase_delay <= 5'(2*TAPS-1);
    end else begin
      if (command_strobe[0]) begin
        dpd_enable <= command_data[0];
        dwa_enable <= command_data[1];
        read_copy <= command_data[5:4];
      end
      if (command_strobe[1]) begin
        phase_delay <= command_data[12:8];
      end
    end
  end

  // TRANSMIT CONTROL
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_enable <= 1'b0;
    end else if (access_state == EXECUTE && !execute_error && hit_tx_control && command_write && command_strobe[0]) begin
      tx_enable <= command_data[0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status <= 3'b001;
      start <= 1'b0;
      drain_count <= 4'd0;
    end else begin
      start <= 1'b0;
      if (status[0] && tx_enable) begin
        status <= 3'b010;
        start <= 1'b1;
      end
      if (status[1] && !tx_enable) begin
        status <= 3'b100;
        drain_count <= 4'd0;
      end
      if (status[2]) begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'(LATENCY-1)) begin
          status <= 3'b001;
        end
      end
    end
  end

  assign active = status[1];

endmodule
