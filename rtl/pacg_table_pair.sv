// Address and data registers beside the AM-AM and AM-PM table copies of one phase.
module pacg_table_pair (
  input  logic        clock,
  input  logic        address_clock,                 // gated by valid or table access
  input  logic        fraction_clock,                // gated by the valid at edge 5
  input  logic        data_clock,                    // gated by valid or table capture
  input  logic        reset_n,
  input  logic        valid,                         // valid at the input of edge 4
  input  logic        dpd_enable,
  input  logic [11:0] amplitude,
  input  logic        table_valid,
  input  logic        table_write,
  input  logic        table_ampm,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_data,
  input  logic        table_capture,
  output logic        amam_enable,
  output logic        ampm_enable,
  output logic        write_enable,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] amam_read,
  input  logic [31:0] ampm_read,
  output logic [31:0] amam_entry,
  output logic [31:0] ampm_entry,
  output logic [3:0]  fraction
);

  logic [3:0]  amplitude_low;
  logic [11:0] amplitude_delayed;                    // f and the bypass code at edge 5

  // ADDRESS REGISTERS
  always_ff @(posedge address_clock) begin
    if (table_valid) begin
      address <= table_index;
      if (table_write) begin
        write_data <= table_data;
      end
    end else begin
      address <= amplitude[11:4];
      amplitude_low <= amplitude[3:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      amam_enable <= 1'b0;
      ampm_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      amam_enable <= (valid && dpd_enable) || (table_valid && !table_ampm);
      ampm_enable <= (valid && dpd_enable) || (table_valid && table_ampm);
      write_enable <= table_valid && table_write;
    end
  end

  // FRACTION AND BYPASS CODE
  always_ff @(posedge fraction_clock) begin
    amplitude_delayed <= {address, amplitude_low};
  end

  // DATA REGISTERS
  // In bypass the entry is built as base y*16 with zero slope, which the interpolation returns as y.
  always_ff @(posedge data_clock) begin
    if (table_capture) begin
      amam_entry <= amam_read;
      ampm_entry <= ampm_read;
    end else begin
      if (dpd_enable) begin
        amam_entry <= amam_read;
        ampm_entry <= ampm_read;
      end else begin
        amam_entry <= {16'd0, amplitude_delayed, 4'd0};
        ampm_entry <= 32'd0;
      end
      fraction <= amplitude_delayed[3:0];
    end
  end

endmodule
