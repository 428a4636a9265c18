// Memory-order buffer top level

module mob #(
  parameter int SB_ENTRIES = 38
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld0_valid,
  input  logic         ld1_valid,
  input  logic [39:0]  ld0_addr,
  input  logic [39:0]  ld1_addr,
  input  logic [1:0]   ld0_size,
  input  logic [1:0]   ld1_size,
  input  logic [2:0]   ld0_slot,
  input  logic [2:0]   ld1_slot,
  input  logic         ld0_protect,
  input  logic         ld1_protect,
  output logic         ld0_ready,
  output logic         ld1_ready,
  input  logic         st_valid,
  // The store address is a doubleword address, bits 2:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  st_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]  st_data,
  input  logic [7:0]   st_mask,
  output logic         st_ready,
  output logic         fwd0_valid,
  output logic         fwd1_valid,
  output logic [63:0]  fwd0_data,
  output logic [63:0]  fwd1_data,
  output logic [7:0]   fwd0_mask,
  output logic [7:0]   fwd1_mask,
  output logic         fwd0_replay,
  output logic         fwd1_replay,
  input  logic         ret_commit,
  input  logic         ret_rollback,
  output logic         alias_fault,
  output logic [2:0]   alias_slot,
  output logic         alias_overflow,
  output logic         l1_wr_valid,
  output logic [33:0]  l1_wr_addr,
  output logic [511:0] l1_wr_data,
  output logic [63:0]  l1_wr_mask,
  input  logic         l1_wr_ready,
  input  logic [511:0] fill_in_data,
  input  logic [63:0]  fill_in_ecc,
  input  logic [23:0]  fill_in_ctrl,
  output logic [511:0] fill_out_data,
  output logic [63:0]  fill_out_ecc,
  output logic [23:0]  fill_out_ctrl,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  // The scan chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic                  rst_q;

  logic [1:0]            ld_valid_q;
  logic [1:0][39:0]      ld_addr_q;
  logic [1:0][7:0]       ld_bytes_q;
  logic [1:0]            ld_accept;

  logic                  st_valid_q;
  logic [39:3]           st_addr_q;
  logic [63:0]           st_data_q;
  logic [7:0]            st_mask_q;

  logic                  commit;
  logic                  rollback;

  logic                  lpt_ready;
  logic                  sb_ready;
  logic                  wcb_valid;
  logic [1:0]            overflow_count_inc;
  logic                  byte_check_en;
  logic [5:0]            sb_used;
  logic [5:0]            sb_gated;
  logic                  wcb_busy;
  logic                  drain_stall;

  logic                  apb_reset;
  logic                  request;
  logic                  request_write;
  logic [11:0]           request_address;
  logic [31:0]           request_wdata;
  logic                  acknowledge;
  logic [31:0]           response_rdata;
  logic                  response_error;

  // Decode the bytes of an aligned load within its doubleword
  function automatic logic [7:0] load_bytes(input logic [2:0] offset, input logic [1:0] size);
    logic [7:0] bytes;
    case (size)
      2'd0: bytes = 8'h01 << offset;
      2'd1: bytes = 8'h03 << {offset[2:1], 1'b0};
      2'd2: bytes = 8'h0F << {offset[2], 2'b00};
      default: bytes = 8'hFF;
    endcase
    return bytes;
  endfunction

  // Register the core reset
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // Drive the port readies from the reset register
  assign ld0_ready = ~rst_q & lpt_ready;
  assign ld1_ready = ~rst_q & lpt_ready;
  assign st_ready = ~rst_q & lpt_ready & sb_ready;
  assign l1_wr_valid = ~rst_q & wcb_valid;

  // Register the load requests
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ld_valid_q <= '0;
    end else begin
      ld_valid_q[0] <= ld0_valid & ld0_ready;
      ld_valid_q[1] <= ld1_valid & ld1_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ld0_valid & ld0_ready) begin
      ld_addr_q[0] <= ld0_addr;
      ld_bytes_q[0] <= load_bytes(ld0_addr[2:0], ld0_size);
    end
  end

  always_ff @(posedge clk) begin
    if (ld1_valid & ld1_ready) begin
      ld_addr_q[1] <= ld1_addr;
      ld_bytes_q[1] <= load_bytes(ld1_addr[2:0], ld1_size);
    end
  end

  // The load-protect table registers its loads itself, beside each bank's set state
  assign ld_accept[0] = ld0_valid & ld0_ready;
  assign ld_accept[1] = ld1_valid & ld1_ready;

  // Register the store request
  always_ff @(posedge clk) begin
    if (rst_q)
      st_valid_q <= 1'b0;
    else
      st_valid_q <= st_valid & st_ready;
  end

  always_ff @(posedge clk) begin
    if (st_valid & st_ready) begin
      st_addr_q <= st_addr[39:3];
      st_data_q <= st_data;
      st_mask_q <= st_mask;
    end
  end

  // Qualify commit and rollback, rollback wins
  assign commit = ret_commit & ~ret_rollback;
  assign rollback = ret_rollback;

  // Store buffer, forwarding and write combiner
  mob_sb #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_sb (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid_q),
    .ld_addr     (ld_addr_q),
    .ld_bytes    (ld_bytes_q),
    .st_accept   (st_valid & st_ready),
    .st_valid    (st_valid_q),
    .st_addr     (st_addr_q),
    .st_data     (st_data_q),
    .st_mask     (st_mask_q),
    .commit      (commit),
    .rollback    (rollback),
    .l1_wr_ready (l1_wr_ready),
    .sb_ready    (sb_ready),
    .fwd0_valid  (fwd0_valid),
    .fwd0_data   (fwd0_data),
    .fwd0_mask   (fwd0_mask),
    .fwd0_replay (fwd0_replay),
    .fwd1_valid  (fwd1_valid),
    .fwd1_data   (fwd1_data),
    .fwd1_mask   (fwd1_mask),
    .fwd1_replay (fwd1_replay),
    .wcb_valid   (wcb_valid),
    .l1_wr_addr  (l1_wr_addr),
    .l1_wr_data  (l1_wr_data),
    .l1_wr_mask  (l1_wr_mask),
    .sb_used     (sb_used),
    .sb_gated    (sb_gated),
    .wcb_busy    (wcb_busy)
  );

  // Load-protect table
  mob_lpt u_lpt (
    .clk                (clk),
    .rst                (rst_q),
    .scan_en            (scan_en),
    .ld_accept          (ld_accept),
    .ld_addr            ({ld1_addr, ld0_addr}),
    .ld_bytes           ({load_bytes(ld1_addr[2:0], ld1_size), load_bytes(ld0_addr[2:0], ld0_size)}),
    .ld_slot            ({ld1_slot, ld0_slot}),
    .ld_protect         ({ld1_protect, ld0_protect}),
    .st_accept          (st_valid & st_ready),
    .st_addr_in         (st_addr[10:3]),
    .st_valid           (st_valid_q),
    .st_addr            (st_addr_q),
    .st_mask            (st_mask_q),
    .commit             (commit),
    .rollback           (rollback),
    .byte_check_en      (byte_check_en),
    .lpt_ready          (lpt_ready),
    .alias_fault        (alias_fault),
    .alias_slot         (alias_slot),
    .alias_overflow     (alias_overflow),
    .overflow_count_inc (overflow_count_inc)
  );

  // Fill bus pipeline
  mob_fill u_fill (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .fill_in_data  (fill_in_data),
    .fill_in_ecc   (fill_in_ecc),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ecc  (fill_out_ecc),
    .fill_out_ctrl (fill_out_ctrl)
  );

  // Register access
  mob_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .apb_reset       (apb_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  assign drain_stall = l1_wr_valid & ~l1_wr_ready;

  mob_csr u_csr (
    .clk                (clk),
    .rst                (rst_q),
    .apb_reset          (apb_reset),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .alias_fault        (alias_fault),
    .overflow_count_inc (overflow_count_inc),
    .drain_stall        (drain_stall),
    .sb_used            (sb_used),
    .sb_gated           (sb_gated),
    .wcb_busy           (wcb_busy),
    .byte_check_en      (byte_check_en)
  );

  assign scan_out = '0;

endmodule
