// Configuration and event counters

module mob_csr (
  input  logic        clk,
  input  logic        rst,

  input  logic        apb_reset,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  // Only the defined control bits are written
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] request_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  input  logic        alias_fault,
  input  logic [1:0]  overflow_count_inc,
  input  logic        drain_stall,
  input  logic [5:0]  sb_used,
  input  logic [5:0]  sb_gated,
  input  logic        wcb_busy,
  output logic        byte_check_en
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] ALIAS_COUNT_ADDRESS = 12'h008;
  localparam logic [11:0] OVERFLOW_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] DRAIN_STALL_COUNT_ADDRESS = 12'h010;

  localparam int ALIAS = 0;
  localparam int OVERFLOW = 1;
  localparam int DRAIN_STALL = 2;
  localparam int COUNTERS = 3;

  logic                      handshake_reset;
  logic                      request_sync;
  logic                      request_last;
  logic                      service;
  logic                      write_strobe;
  logic [31:0]               read_data;

  logic                      count_enable;
  logic [5:0]                status_used;
  logic [5:0]                status_gated;
  logic                      status_busy;

  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0]       clear;
  logic [31:0]               count [COUNTERS];
  logic [COUNTERS-1:0][32:0] sum;

  // Synchronize the APB reset and the request
  mob_sync u_reset_sync (
    .clk      (clk),
    .async_in (apb_reset),
    .sync_out (handshake_reset)
  );

  mob_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Serve a request on the rising edge of its synchronized level
  // This half of the handshake is reset from the APB side only, so that a core
  // reset cannot break an access in flight. request_last resets high, so that a
  // request still up from before an APB reset is not served a second time.
  // The scheme relies on four clk periods fitting in one pclk period, so that
  // an APB reset clears acknowledge before the APB side can start again.
  assign service = request_sync & ~request_last;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      request_last <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      request_last <= request_sync;
      if (service)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // Answer with an error and no action while the core is in reset
  // The request buses are held by the APB side and are stable here because
  // request_sync has risen.
  always_ff @(posedge clk) begin
    if (service) begin
      response_error <= rst;
      response_rdata <= rst ? '0 : read_data;
    end
  end

  assign write_strobe = service & request_write & ~rst;

  // Select the read data
  always_comb begin
    read_data = '0;
    case (request_address)
      CTRL_ADDRESS: begin
        read_data[1] = count_enable;
      end
      STATUS_ADDRESS: begin
        read_data[5:0] = status_used;
        read_data[13:8] = status_gated;
        read_data[16] = status_busy;
      end
      ALIAS_COUNT_ADDRESS: begin
        read_data = count[ALIAS];
      end
      OVERFLOW_COUNT_ADDRESS: begin
        read_data = count[OVERFLOW];
      end
      DRAIN_STALL_COUNT_ADDRESS: begin
        read_data = count[DRAIN_STALL];
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // Write the control register
  always_ff @(posedge clk) begin
    if (rst)
      count_enable <= 1'b1;
    else if (write_strobe && request_address == CTRL_ADDRESS)
      count_enable <= request_wdata[1];
  end

  // Keep the byte-precise alias check off in this revision
  assign byte_check_en = 1'b0;

  // Register the status inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      status_used <= '0;
      status_gated <= '0;
      status_busy <= 1'b0;
    end else begin
      status_used <= sb_used;
      status_gated <= sb_gated;
      status_busy <= wcb_busy;
    end
  end

  // Register the counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment[ALIAS] <= {1'b0, alias_fault};
      increment[OVERFLOW] <= overflow_count_inc;
      increment[DRAIN_STALL] <= {1'b0, drain_stall};
    end
  end

  // Decode the counter clears
  assign clear[ALIAS] = write_strobe & (request_address == ALIAS_COUNT_ADDRESS);
  assign clear[OVERFLOW] = write_strobe & (request_address == OVERFLOW_COUNT_ADDRESS);
  assign clear[DRAIN_STALL] = write_strobe & (request_address == DRAIN_STALL_COUNT_ADDRESS);

  // Count with saturation, a clear wins over an increment
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign sum[i] = {1'b0, count[i]} + {31'b0, increment[i]};

    always_ff @(posedge clk) begin
      if (rst)
        count[i] <= '0;
      else if (clear[i])
        count[i] <= '0;
      else if (count_enable && increment[i] != 2'b00)
        count[i] <= sum[i][32] ? '1 : sum[i][31:0];
    end
  end

endmodule
