// Load-protect table

module mob_lpt (
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       ld_accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][39:0] ld_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][7:0]  ld_bytes,
  input  logic [1:0][2:0]  ld_slot,
  input  logic [1:0]       ld_protect,
  input  logic             st_accept,
  input  logic [10:3]      st_addr_in,
  input  logic             st_valid,
  input  logic [39:3]      st_addr,
  input  logic [7:0]       st_mask,
  input  logic             commit,
  input  logic             rollback,
  input  logic             byte_check_en,
  output logic             lpt_ready,
  output logic             alias_fault,
  output logic [2:0]       alias_slot,
  output logic             alias_overflow,
  output logic [1:0]       overflow_count_inc
);

  logic                  clear;
  logic [1:0][6:0]       ld_set;
  logic [1:0][28:0]      ld_tag;
  logic                  st_write;
  logic [1:0][1:0]       bank_ld_take;
  logic [1:0]            bank_st_active;
  logic [1:0]            bank_st_take;
  logic [1:0][1:0]       bank_ld_lost;
  logic [1:0]            bank_room_four;
  logic [1:0]            bank_room_two;
  logic [1:0]            bank_fault;
  logic [1:0][2:0]       bank_fault_slot;
  logic [1:0]            bank_fault_overflow;
  logic [1:0]            lost;

  // Split addresses and steer requests by bank (address bit 3)
  // Loads are steered as they are accepted, and each bank registers its own.
  always_comb begin
    clear = commit | rollback;

    // A store with an empty mask writes nothing, so it neither snoops nor faults
    st_write = st_valid & (|st_mask);

    ld_set[0] = ld_addr[0][10:4];
    ld_set[1] = ld_addr[1][10:4];
    ld_tag[0] = ld_addr[0][39:11];
    ld_tag[1] = ld_addr[1][39:11];
    bank_ld_take[0][0] = ld_accept[0] & ld_protect[0] & ~ld_addr[0][3];
    bank_ld_take[0][1] = ld_accept[1] & ld_protect[1] & ~ld_addr[1][3];
    bank_ld_take[1][0] = ld_accept[0] & ld_protect[0] & ld_addr[0][3];
    bank_ld_take[1][1] = ld_accept[1] & ld_protect[1] & ld_addr[1][3];
    bank_st_active[0] = st_write & ~st_addr[3];
    bank_st_active[1] = st_write & st_addr[3];
    bank_st_take[0] = st_accept & ~st_addr_in[3];
    bank_st_take[1] = st_accept & st_addr_in[3];
  end

  // Instantiate the banks
  for (genvar index = 0; index < 2; index++) begin : bank
    mob_lpt_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .clear          (clear),
      .rollback       (rollback),
      .byte_check_en  (byte_check_en),
      .ld_take        (bank_ld_take[index]),
      .ld_set_in      (ld_set),
      .ld_tag_in      (ld_tag),
      .ld_bytes_in    (ld_bytes),
      .ld_slot_in     (ld_slot),
      .st_take        (bank_st_take[index]),
      .st_set_in      (st_addr_in[10:4]),
      .st_active      (bank_st_active[index]),
      .st_set         (st_addr[10:4]),
      .st_tag         (st_addr[39:11]),
      .st_mask        (st_mask),
      .ld_lost        (bank_ld_lost[index]),
      .room_four      (bank_room_four[index]),
      .room_two       (bank_room_two[index]),
      .fault          (bank_fault[index]),
      .fault_slot     (bank_fault_slot[index]),
      .fault_overflow (bank_fault_overflow[index])
    );
  end

  // Hold loads back while a queue could overflow
  // Loads accepted in this cycle can still add two records to a queue in the
  // next cycle, so an open port needs four free entries and a closed port two.
  always_ff @(posedge clk) begin
    if (rst) begin
      lpt_ready <= 1'b1;
    end
    else if (lpt_ready) begin
      lpt_ready <= clear | (&bank_room_four);
    end
    else begin
      lpt_ready <= clear | (&bank_room_two);
    end
  end

  // Count protected loads that found their set full
  always_comb begin
    lost[0] = bank_ld_lost[0][0] | bank_ld_lost[1][0];
    lost[1] = bank_ld_lost[0][1] | bank_ld_lost[1][1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count_inc <= '0;
    end
    else begin
      overflow_count_inc <= {lost[0] & lost[1], lost[0] ^ lost[1]};
    end
  end

  // Register the alias outputs
  // Rollback clears the faults still in the pipeline. The fault already on the
  // port stays, because the pulse arrives too late to reach it.
  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      alias_fault <= 1'b0;
      alias_slot <= '0;
      alias_overflow <= 1'b0;
    end
    else begin
      alias_fault <= bank_fault[0] | bank_fault[1];
      alias_slot <= bank_fault_slot[0] | bank_fault_slot[1];
      alias_overflow <= bank_fault_overflow[0] | bank_fault_overflow[1];
    end
  end

endmodule
