// Input register, amplitude tap line and phase history.
module pacg_input #(
  parameter int TAPS = 4
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    active,
  input  logic                    start,
  input  logic                    dfe_valid,
  input  logic [11:0]             dfe_amp,
  input  logic [13:0]             dfe_phase,
  output logic                    valid,
  output logic [TAPS*12-1:0]      taps,         // a[n] in bits 11:0
  output logic [(TAPS+1)*14-1:0]  history       // phi[n] in bits 13:0
);

  logic accept;
  logic first;                                  // next accepted phase fills the history

  assign accept = dfe_valid & active;

  // VALID
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= accept;
    end
  end

  // AMPLITUDE TAP LINE
  always_ff @(posedge clock) begin
    if (start) begin
      taps <= '0;
      if (accept) begin
        taps[11:0] <= dfe_amp;
      end
    end else if (accept) begin
      taps <= {taps[TAPS*12-13:0], dfe_amp};
    end
  end

  // PHASE HISTORY
  always_ff @(posedge clock) begin
    if (accept) begin
      if (start || first) begin
        history <= {(TAPS+1){dfe_phase}};
      end else begin
        history <= {history[TAPS*14-1:0], dfe_phase};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      first <= !accept;
    end else if (accept) begin
      first <= 1'b0;
    end
  end

endmodule
