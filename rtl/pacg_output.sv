// Window compare and pa_word registers for one quarter of the south edge.
module pacg_output #(
  parameter int QUARTER = 0
) (
  input  logic             clock,
  input  logic             window_clock,              // gated by the valid at edge 10
  input  logic             reset_n,
  input  logic             valid,                     // valid at the input of edge 11
  input  logic [4*7-1:0]   window_start,
  input  logic [4*7-1:0]   window_end,
  input  logic [3:0]       window_full,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4*5-1:0]   binary,                    // read by the quarters that hold cells 64 to 68
  // verilator lint_on UNUSEDSIGNAL
  output logic [4*33-1:0]  word                       // bit 33*k + i is phase k, cell 33*QUARTER + i
);

  localparam int CELLS = 33;

  logic [4*7-1:0] start_copy;                         // window registers of this quarter
  logic [4*7-1:0] end_copy;
  logic [3:0]     full_copy;
  logic [3:0]     wrap;
  logic [4*CELLS-1:0] word_next;

  // WINDOW REGISTERS
  always_ff @(posedge window_clock) begin
    start_copy <= window_start;
    end_copy <= window_end;
    full_copy <= window_full;
  end

  // WINDOW COMPARE
  for (genvar k = 0; k < 4; k++) begin : g_phase
    assign wrap[k] = end_copy[k*7 +: 7] < start_copy[k*7 +: 7];

    for (genvar i = 0; i < CELLS; i++) begin : g_cell
      localparam int CELL = CELLS * QUARTER + i;
      localparam int RANK = (CELL < 64) ? CELL : CELL - 5;
      localparam logic [6:0] LOGICAL = 7'((4 * RANK) % 127);   // inverse of (32*j) mod 127

      if (CELL >= 64 && CELL <= 68) begin : g_binary
        assign word_next[k*CELLS + i] = binary[k*5 + CELL - 64];
      end else begin : g_unit
        logic above_start;
        logic below_end;

        assign above_start = LOGICAL >= start_copy[k*7 +: 7];
        assign below_end = LOGICAL < end_copy[k*7 +: 7];
        assign word_next[k*CELLS + i] = full_copy[k] || (wrap[k] ? (above_start || below_end) : (above_start && below_end));
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n || !valid) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

endmodule
