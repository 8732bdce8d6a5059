// APB side of the register interface, passing each transfer over a request and acknowledge handshake.
module pacg_apb_bridge (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_ready,                    // core out of reset, registered on this clock
  input  logic        scan_enable,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  output logic        request_write,
  input  logic        acknowledge,                   // from the core clock domain
  input  logic [31:0] response_data,                 // held while the acknowledge is up
  input  logic        response_error
);

  logic acknowledge_seen;
  logic take;
  logic refuse;
  logic abort;
  logic finish;
  logic respond;
  logic abandoned;                                   // requester left the transfer behind the request
  logic hold_clock;

  // ACKNOWLEDGE SYNCHRONIZER
  pacg_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // TRANSFER EVENTS
  // The bridge is free once its request is down and the acknowledge has been seen low. Checking
  // pready keeps the access phase of the transfer just completed from being taken again.
  assign take = !request && !acknowledge_seen && psel && !pready && core_ready;
  assign refuse = !request && !pready && !core_ready;
  assign abort = request && !core_ready;
  assign finish = request && core_ready && acknowledge_seen;

  // A requester that is reset drops its transfer at once, while this side's reset is still two
  // edges away, and may already be in the setup phase of the next one. A transfer whose access
  // phase ended without pready is marked abandoned and ends without a response, so its completion
  // is never taken as that of the next transfer.
  assign respond = psel && penable && (refuse || ((abort || finish) && !abandoned));

  // HOLDING REGISTERS
  pacg_clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (take),
    .scan_enable (scan_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    request_address <= paddr;
    request_data <= pwdata;
    request_strobe <= pstrb;
    request_write <= pwrite;
  end

  // HANDSHAKE
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      pready <= respond;
      pslverr <= respond && (!core_ready || response_error);
      if (take) begin
        request <= 1'b1;
      end else if (abort || finish) begin
        request <= 1'b0;
      end
      if (take) begin
        abandoned <= 1'b0;
      end else if (request && !(psel && penable)) begin
        abandoned <= 1'b1;
      end
    end
  end

  // READ DATA
  always_ff @(posedge clock) begin
    if (finish && !request_write) begin
      prdata <= response_data;
    end
  end

endmodule
