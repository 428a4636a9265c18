// APB3 register slave

module mob_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        apb_reset,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic start;
  logic finish;

  // Register the APB reset
  always_ff @(posedge pclk) begin
    apb_reset <= ~presetn;
  end

  mob_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Start only after the previous acknowledge has fallen, so that a late
  // acknowledge of an aborted request is never taken for a new one
  assign start = psel & penable & ~pready & ~request & ~acknowledge_sync;
  assign finish = request & acknowledge_sync;

  // Hold the access while the request is up
  // These buses reach clk without a synchronizer. They change only while
  // request and acknowledge are low, and the core side samples them after its
  // synchronized request rises, so their paths are bounded by set_max_delay.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= pwrite;
      request_address <= paddr;
      request_wdata <= pwdata;
    end
  end

  // Run the four-phase handshake
  // The response is stable while acknowledge is up and is sampled only after
  // acknowledge_sync rises, which bounds it the same way as the request buses.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= finish;
      pslverr <= finish & response_error;
      if (start)
        request <= 1'b1;
      else if (finish)
        request <= 1'b0;
      if (finish)
        prdata <= response_rdata;
    end
  end

endmodule
