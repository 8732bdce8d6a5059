// Reset synchronizer with asynchronous assertion and two retiming flops.
module pacg_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] sync;
  logic [1:0] retime;

  // SYNCHRONIZER
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  // Two plain flops so that assertion, like release, reaches every region on a clock edge.
  always_ff @(posedge clock) begin
    retime <= {retime[0], sync[1]};
  end

  assign reset_out_n = test_mode ? reset_in_n : retime[1];

endmodule
