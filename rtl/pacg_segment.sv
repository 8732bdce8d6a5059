// Segmentation, prefix sums and the rotation pointer.
module pacg_segment (
  input  logic          clock,
  input  logic          segment_clock,               // gated by the valid at edge 9
  input  logic          window_clock,                // gated by the valid at edge 10
  input  logic          reset_n,
  input  logic          start,
  input  logic          dwa_enable,
  input  logic          valid,                       // valid at the input of edge 10
  input  logic [4*12-1:0] code,
  output logic [4*7-1:0] window_start,               // s_k, for the window registers
  output logic [4*7-1:0] window_end,                 // (s_k + u_k) mod 127
  output logic [3:0]    window_full,                 // u_k = 127
  output logic [4*5-1:0] binary
);

  logic [6:0]  unit [4];
  logic [8:0]  prefix [1:4];                         // u_0 + ... + u_(k-1)
  logic [6:0]  offset_next [1:4];
  logic [6:0]  offset [1:4];                         // end of phase k-1 relative to the pointer
  logic [3:0]  full;
  logic [4*5-1:0] binary_segment;
  logic [6:0]  pointer;
  logic [6:0]  window_next [1:4];

  function automatic logic [6:0] modulo_127(input logic [8:0] value);
    logic [6:0] folded;
    logic [7:0] reduced;
    folded = {5'd0, value[8:7]} + value[6:0];
    reduced = {6'd0, value[8:7]} + {1'b0, value[6:0]} + 8'd1;
    return reduced[7] ? reduced[6:0] : folded;
  endfunction

  function automatic logic [6:0] add_127(input logic [6:0] left, input logic [6:0] right);
    logic [6:0] sum;
    logic [7:0] reduced;
    sum = left + right;
    reduced = {1'b0, left} + {1'b0, right} + 8'd1;
    return reduced[7] ? reduced[6:0] : sum;
  endfunction

  // PREFIX SUMS
  for (genvar k = 0; k < 4; k++) begin : g_unit
    assign unit[k] = code[k*12+5 +: 7];
  end

  assign prefix[1] = {2'b00, unit[0]};
  assign prefix[2] = {2'b00, unit[0]} + {2'b00, unit[1]};
  assign prefix[3] = {2'b00, unit[0]} + {2'b00, unit[1]} + {2'b00, unit[2]};
  assign prefix[4] = {2'b00, unit[0]} + {2'b00, unit[1]} + {2'b00, unit[2]} + {2'b00, unit[3]};

  // With rotation off the pointer stays at zero and each offset is the code of the phase before it.
  for (genvar k = 1; k <= 4; k++) begin : g_offset
    assign offset_next[k] = dwa_enable ? modulo_127(prefix[k]) : modulo_127({2'b00, unit[k-1]});
  end

  always_ff @(posedge segment_clock) begin
    for (int k = 1; k <= 4; k++) begin
      offset[k] <= offset_next[k];
    end
    for (int k = 0; k < 4; k++) begin
      full[k] <= &unit[k];
      binary_segment[k*5 +: 5] <= code[k*12 +: 5];
    end
  end

  // POINTER
  always_ff @(posedge clock) begin
    if (!reset_n || start || !dwa_enable) begin
      pointer <= 7'd0;
    end else if (valid) begin
      pointer <= add_127(pointer, offset[4]);
    end
  end

  // WINDOW ENDS
  for (genvar k = 1; k <= 4; k++) begin : g_window
    assign window_next[k] = add_127(pointer, offset[k]);
  end

  assign window_start[0 +: 7] = pointer;
  for (genvar k = 1; k < 4; k++) begin : g_start
    assign window_start[k*7 +: 7] = dwa_enable ? window_next[k] : 7'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_end
    assign window_end[k*7 +: 7] = window_next[k+1];
  end

  assign window_full = full;

  // BINARY CELLS
  always_ff @(posedge window_clock) begin
    binary <= binary_segment;
  end

endmodule
