// Table interpolation and AM-AM saturation of one phase.
module pacg_predistort (
  input  logic        interpolate_clock,             // gated by the valid at edge 7
  input  logic        code_clock,                    // gated by the valid at edge 8
  input  logic [31:0] amam_entry,
  input  logic [31:0] ampm_entry,
  input  logic [3:0]  fraction,
  output logic [11:0] code,
  output logic [13:0] phase_offset                   // AM-PM value, modulo 2^14
);

  logic signed [15:0] amam_slope;
  logic signed [15:0] ampm_slope;
  logic signed [4:0]  fraction_signed;
  logic signed [20:0] amam_product;
  logic signed [20:0] ampm_product;
  // verilator lint_off UNUSEDSIGNAL
  logic [21:0]        amam_sum;                      // bits 7:0 only carry
  logic [20:0]        ampm_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0]        amam_value;                    // floor(sum / 256)
  logic [12:0]        ampm_value;

  // INTERPOLATION
  assign amam_slope = amam_entry[31:16];
  assign ampm_slope = ampm_entry[31:16];
  assign fraction_signed = {1'b0, fraction};
  assign amam_product = amam_slope * fraction_signed;
  assign ampm_product = ampm_slope * fraction_signed;

  assign amam_sum = {2'b00, amam_entry[15:0], 4'b0000} + {amam_product[20], amam_product} + 22'd128;
  assign ampm_sum = {ampm_entry[15], ampm_entry[15:0], 4'b0000} + ampm_product + 21'd128;

  always_ff @(posedge interpolate_clock) begin
    amam_value <= amam_sum[21:8];
    ampm_value <= ampm_sum[20:8];
  end

  // SATURATION
  always_ff @(posedge code_clock) begin
    if (amam_value[13]) begin
      code <= 12'd0;
    end else if (amam_value[12]) begin
      code <= 12'd4095;
    end else begin
      code <= amam_value[11:0];
    end
  end

  assign phase_offset = {ampm_value[12], ampm_value};

endmodule
