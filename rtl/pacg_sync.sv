// Two-flop synchronizer for a single-bit level crossing.
module pacg_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage <= data_in;
      data_out <= stage;
    end
  end

endmodule
