// Phase delay line, AM-PM offset adders and the phase word registers.
module pacg_phase_delay (
  input  logic           clock,
  input  logic           delay3_clock,               // gated by the valid at edge 3
  input  logic           delay5_clock,               // gated by the valid at edge 5
  input  logic           delay7_clock,               // gated by the valid at edge 7
  input  logic           offset_clock,               // gated by the valid at edge 8
  input  logic           delay9_clock,               // gated by the valid at edge 9
  input  logic           delay10_clock,              // gated by the valid at edge 10
  input  logic           reset_n,
  input  logic           scan_enable,
  input  logic           valid3,                     // valids at the input of edges 4, 6 and 11
  input  logic           valid5,
  input  logic           valid10,
  input  logic [4*14-1:0] theta,
  input  logic [4*14-1:0] phase_offset,
  output logic [4*14-1:0] pm_phase,
  output logic           pm_valid
);

  logic            delay4_clock;
  logic            delay6_clock;
  logic [4*14-1:0] theta3;
  logic [4*14-1:0] theta4;
  logic [4*14-1:0] theta5;
  logic [4*14-1:0] theta6;
  logic [4*14-1:0] theta7;
  logic [4*14-1:0] phase8;
  logic [4*14-1:0] phase9;
  logic [4*14-1:0] phase10;

  // CLOCK GATES
  pacg_clock_gate u_delay4_gate (
    .clock       (clock),
    .enable      (valid3),
    .scan_enable (scan_enable),
    .gated_clock (delay4_clock)
  );

  pacg_clock_gate u_delay6_gate (
    .clock       (clock),
    .enable      (valid5),
    .scan_enable (scan_enable),
    .gated_clock (delay6_clock)
  );

  // DELAY LINE
  always_ff @(posedge delay3_clock) begin
    theta3 <= theta;
  end

  always_ff @(posedge delay4_clock) begin
    theta4 <= theta3;
  end

  always_ff @(posedge delay5_clock) begin
    theta5 <= theta4;
  end

  always_ff @(posedge delay6_clock) begin
    theta6 <= theta5;
  end

  always_ff @(posedge delay7_clock) begin
    theta7 <= theta6;
  end

  // AM-PM OFFSET
  always_ff @(posedge offset_clock) begin
    for (int k = 0; k < 4; k++) begin
      phase8[k*14 +: 14] <= theta7[k*14 +: 14] + phase_offset[k*14 +: 14];
    end
  end

  always_ff @(posedge delay9_clock) begin
    phase9 <= phase8;
  end

  always_ff @(posedge delay10_clock) begin
    phase10 <= phase9;
  end

  // PHASE WORD
  always_ff @(posedge clock) begin
    if (!reset_n || !valid10) begin
      pm_phase <= '0;
      pm_valid <= 1'b0;
    end else begin
      pm_phase <= phase10;
      pm_valid <= 1'b1;
    end
  end

endmodule
