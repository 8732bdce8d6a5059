// One interpolator branch: coefficients, TAPS multipliers and the branch sum.
module pacg_branch #(
  parameter int TAPS = 4,
  parameter int BRANCH = 0
) (
  input  logic                 clock,
  input  logic                 sum_clock,            // gated by the valid at edge 3
  input  logic                 reset_n,
  input  logic                 scan_enable,
  input  logic                 valid_input,
  input  logic                 valid_product,
  input  logic                 write_valid,
  input  logic [1:0]           write_branch,
  input  logic [2:0]           write_tap,
  input  logic [1:0]           write_lanes,
  input  logic [11:0]          write_data,
  input  logic [TAPS*12-1:0]   taps,
  output logic [TAPS*12-1:0]   coefficients,
  output logic [11:0]          amplitude
);

  logic        coefficient_clock;
  logic        product_clock;
  logic        compress_clock;
  logic        write_hit;

  logic [17:0] product_low [TAPS];                   // amplitude times coefficient bits 5:0
  logic [17:0] product_high [TAPS];                  // amplitude times coefficient bits 11:6, signed
  logic [23:0] product [TAPS];
  logic [26:0] sum_next;
  logic [15:0] sum;                                  // (branch sum + 1024) / 2048

  // CLOCK GATES
  assign write_hit = write_valid && (write_branch == 2'(BRANCH));

  pacg_clock_gate u_coefficient_gate (
    .clock       (clock),
    .enable      (write_hit || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (coefficient_clock)
  );

  pacg_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (valid_input),
    .scan_enable (scan_enable),
    .gated_clock (product_clock)
  );

  pacg_clock_gate u_compress_gate (
    .clock       (clock),
    .enable      (valid_product),
    .scan_enable (scan_enable),
    .gated_clock (compress_clock)
  );

  // COEFFICIENT REGISTERS
  always_ff @(posedge coefficient_clock) begin
    if (!reset_n) begin
      coefficients <= '0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        if (write_hit && write_tap == 3'(t)) begin
          if (write_lanes[0]) begin
            coefficients[t*12 +: 8] <= write_data[7:0];
          end
          if (write_lanes[1]) begin
            coefficients[t*12+8 +: 4] <= write_data[11:8];
          end
        end
      end
    end
  end

  // PARTIAL PRODUCTS
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic        [11:0] tap_amplitude;
    logic signed [12:0] tap_signed;
    logic signed [5:0]  coefficient_high;
    logic signed [17:0] high_next;
    logic        [17:0] low_next;

    assign tap_amplitude = taps[t*12 +: 12];
    assign tap_signed = {1'b0, tap_amplitude};
    assign coefficient_high = coefficients[t*12+6 +: 6];
    assign high_next = tap_signed * coefficient_high;
    assign low_next = tap_amplitude * coefficients[t*12 +: 6];

    always_ff @(posedge product_clock) begin
      product_low[t] <= low_next;
      product_high[t] <= high_next;
    end

    always_ff @(posedge compress_clock) begin
      product[t] <= {product_high[t], 6'b000000} + {6'b000000, product_low[t]};
    end
  end

  // BRANCH SUM
  always_comb begin
    sum_next = 27'd1024;
    for (int t = 0; t < TAPS; t++) begin
      sum_next = sum_next + {{3{product[t][23]}}, product[t]};
    end
  end

  always_ff @(posedge sum_clock) begin
    sum <= sum_next[26:11];
  end

  // ROUNDING AND SATURATION
  always_comb begin
    if (sum[15]) begin
      amplitude = 12'd0;
    end else if (sum[14:12] != 3'b000) begin
      amplitude = 12'd4095;
    end else begin
      amplitude = sum[11:0];
    end
  end

endmodule
