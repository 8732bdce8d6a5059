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

  // In test mode the reset pin also asserts the reset directly. A plain test-mode choice between the
  // pin and the retimed reset was mapped with the term that both arms agree on, through which the raw
  // reset reached the logic with test_mode held low.
  assign reset_out_n = retime[1] & (reset_in_n | ~test_mode);

endmodule
