// Phase interpolator at quarter-sample positions behind the newest sample.
module pacg_phase_interp #(
  parameter int TAPS = 4
) (
  input  logic                    clock,
  input  logic                    scan_enable,
  input  logic                    valid_input,
  input  logic                    valid_select,
  input  logic [4:0]              phase_delay,
  input  logic [(TAPS+1)*14-1:0]  history,
  output logic [4*14-1:0]         theta
);

  logic select_clock;
  logic theta_clock;

  // CLOCK GATES
  pacg_clock_gate u_select_gate (
    .clock       (clock),
    .enable      (valid_input),
    .scan_enable (scan_enable),
    .gated_clock (select_clock)
  );

  pacg_clock_gate u_theta_gate (
    .clock       (clock),
    .enable      (valid_select),
    .scan_enable (scan_enable),
    .gated_clock (theta_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : g_phase
    logic [4:0]            distance;
    logic [2:0]            index;                // history entry of phi[m]
    logic [1:0]            fraction;             // r in quarters
    logic [13:0]           base_next;
    logic [13:0]           step_next;
    logic [13:0]           base;                 // phi[m]
    logic [13:0]           step;                 // phi[m+1] - phi[m]
    logic [15:0]           step_wide;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0]           interpolated;         // in quarters, bits 1:0 only carry
    // verilator lint_on UNUSEDSIGNAL

    // SAMPLE POSITION
    // The position depends on CONFIG alone, which only changes while idle, so it is registered
    // once here to keep the division out of the selection path.
    assign distance = phase_delay - 5'(k);

    always_ff @(posedge clock) begin
      index <= 3'((distance + 5'd3) >> 2);
      fraction <= 2'd0 - distance[1:0];
    end

    // SELECTION
    always_comb begin
      base_next = history[0 +: 14];
      step_next = 14'd0;
      for (int j = 1; j <= TAPS; j++) begin
        if (index == 3'(j)) begin
          base_next = history[j*14 +: 14];
          step_next = history[(j-1)*14 +: 14] - history[j*14 +: 14];
        end
      end
    end

    always_ff @(posedge select_clock) begin
      base <= base_next;
      step <= step_next;
    end

    // INTERPOLATION
    assign step_wide = {{2{step[13]}}, step};
    assign interpolated = {base, 2'b00}
                        + (fraction[0] ? step_wide : 16'd0)
                        + (fraction[1] ? {step_wide[14:0], 1'b0} : 16'd0)
                        + 16'd2;

    always_ff @(posedge theta_clock) begin
      theta[k*14 +: 14] <= interpolated[15:2];
    end
  end

endmodule
