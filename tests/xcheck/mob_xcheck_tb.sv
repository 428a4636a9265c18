// Four-state reset check of the placed netlist
`timescale 1ps/1ps

module mob_xcheck_tb;

  localparam int CLK_HALF_PS = 625;
  localparam int PCLK_HALF_PS = 5000;
  localparam int READY_LIMIT = 200;
  localparam int IDLE_CYCLES = 64;
  localparam int FINISH_LIMIT_PS = 20_000_000;

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] ALIAS_COUNT_ADDRESS = 12'h008;
  localparam logic [11:0] OVERFLOW_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] DRAIN_STALL_COUNT_ADDRESS = 12'h010;

  // Core ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ld0_valid = 1'b0;
  logic         ld1_valid = 1'b0;
  logic [39:0]  ld0_addr = '0;
  logic [39:0]  ld1_addr = '0;
  logic [1:0]   ld0_size = '0;
  logic [1:0]   ld1_size = '0;
  logic [2:0]   ld0_slot = '0;
  logic [2:0]   ld1_slot = '0;
  logic         ld0_protect = 1'b0;
  logic         ld1_protect = 1'b0;
  logic         ld0_ready;
  logic         ld1_ready;
  logic         st_valid = 1'b0;
  logic [39:0]  st_addr = '0;
  logic [63:0]  st_data = '0;
  logic [7:0]   st_mask = '0;
  logic         st_ready;
  logic         fwd0_valid;
  logic         fwd1_valid;
  logic [63:0]  fwd0_data;
  logic [63:0]  fwd1_data;
  logic [7:0]   fwd0_mask;
  logic [7:0]   fwd1_mask;
  logic         fwd0_replay;
  logic         fwd1_replay;
  logic         ret_commit = 1'b0;
  logic         ret_rollback = 1'b0;
  logic         alias_fault;
  logic [2:0]   alias_slot;
  logic         alias_overflow;
  logic         l1_wr_valid;
  logic [33:0]  l1_wr_addr;
  logic [511:0] l1_wr_data;
  logic [63:0]  l1_wr_mask;
  logic         l1_wr_ready = 1'b1;
  logic [511:0] fill_in_data = '0;
  logic [63:0]  fill_in_ecc = '0;
  logic [23:0]  fill_in_ctrl = '0;
  logic [511:0] fill_out_data;
  logic [63:0]  fill_out_ecc;
  logic [23:0]  fill_out_ctrl;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // APB ports
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  mob dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld0_valid      (ld0_valid),
    .ld1_valid      (ld1_valid),
    .ld0_addr       (ld0_addr),
    .ld1_addr       (ld1_addr),
    .ld0_size       (ld0_size),
    .ld1_size       (ld1_size),
    .ld0_slot       (ld0_slot),
    .ld1_slot       (ld1_slot),
    .ld0_protect    (ld0_protect),
    .ld1_protect    (ld1_protect),
    .ld0_ready      (ld0_ready),
    .ld1_ready      (ld1_ready),
    .st_valid       (st_valid),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_mask        (st_mask),
    .st_ready       (st_ready),
    .fwd0_valid     (fwd0_valid),
    .fwd1_valid     (fwd1_valid),
    .fwd0_data      (fwd0_data),
    .fwd1_data      (fwd1_data),
    .fwd0_mask      (fwd0_mask),
    .fwd1_mask      (fwd1_mask),
    .fwd0_replay    (fwd0_replay),
    .fwd1_replay    (fwd1_replay),
    .ret_commit     (ret_commit),
    .ret_rollback   (ret_rollback),
    .alias_fault    (alias_fault),
    .alias_slot     (alias_slot),
    .alias_overflow (alias_overflow),
    .l1_wr_valid    (l1_wr_valid),
    .l1_wr_addr     (l1_wr_addr),
    .l1_wr_data     (l1_wr_data),
    .l1_wr_mask     (l1_wr_mask),
    .l1_wr_ready    (l1_wr_ready),
    .fill_in_data   (fill_in_data),
    .fill_in_ecc    (fill_in_ecc),
    .fill_in_ctrl   (fill_in_ctrl),
    .fill_out_data  (fill_out_data),
    .fill_out_ecc   (fill_out_ecc),
    .fill_out_ctrl  (fill_out_ctrl),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, asynchronous to each other
  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #(1700);
    forever #(PCLK_HALF_PS) pclk = ~pclk;
  end

  // Checker state
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int unknown_count = 0;
  int stimulus_errors = 0;
  int core_edges = 0;
  int apb_edges = 0;

  int ready_low_seen = 0;
  int fwd0_seen = 0;
  int fwd1_seen = 0;
  int replay_seen = 0;
  int fault_seen = 0;
  int overflow_seen = 0;
  int drain_seen = 0;
  int fill_seen = 0;
  int pready_seen = 0;
  int pslverr_seen = 0;
  int unknown_reads = 0;
  int unknown_before_reset = 0;

  // Report one output that is X or Z
  task automatic check_bit(input string name, input logic value, input string edge_name);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 40) begin
        $display("xcheck: FAIL %s is %b at the %s edge, %0t ps", name, value, edge_name, $time);
      end
    end
  endtask

  task automatic check_core(input string edge_name);
    check_bit("ld0_ready", ld0_ready, edge_name);
    check_bit("ld1_ready", ld1_ready, edge_name);
    check_bit("st_ready", st_ready, edge_name);
    check_bit("fwd0_valid", fwd0_valid, edge_name);
    check_bit("fwd1_valid", fwd1_valid, edge_name);
    check_bit("fwd0_replay", fwd0_replay, edge_name);
    check_bit("fwd1_replay", fwd1_replay, edge_name);
    check_bit("alias_fault", alias_fault, edge_name);
    check_bit("alias_overflow", alias_overflow, edge_name);
    check_bit("l1_wr_valid", l1_wr_valid, edge_name);
    check_bit("fill_out_ctrl[0]", fill_out_ctrl[0], edge_name);
  endtask

  // Count the control outputs that are unknown before any flop is clocked
  task automatic count_unknown(input logic value);
    if ($isunknown(value)) unknown_before_reset++;
  endtask

  task automatic count_unknown_outputs();
    count_unknown(ld0_ready);
    count_unknown(ld1_ready);
    count_unknown(st_ready);
    count_unknown(fwd0_valid);
    count_unknown(fwd1_valid);
    count_unknown(fwd0_replay);
    count_unknown(fwd1_replay);
    count_unknown(alias_fault);
    count_unknown(alias_overflow);
    count_unknown(l1_wr_valid);
    count_unknown(fill_out_ctrl[0]);
    count_unknown(pready);
    count_unknown(pslverr);
  endtask

  task automatic check_apb(input string edge_name);
    check_bit("pready", pready, edge_name);
    check_bit("pslverr", pslverr, edge_name);
  endtask

  // Check every edge of each clock once its reset has acted
  always @(posedge clk) begin
    if (core_checking) begin
      core_edges++;
      check_core("rising clk");
      if (ld0_ready === 1'b0 || st_ready === 1'b0) ready_low_seen++;
      if (fwd0_valid === 1'b1) fwd0_seen++;
      if (fwd1_valid === 1'b1) fwd1_seen++;
      if ((fwd0_valid === 1'b1 && fwd0_replay === 1'b1) || (fwd1_valid === 1'b1 && fwd1_replay === 1'b1)) replay_seen++;
      if (alias_fault === 1'b1) fault_seen++;
      if (alias_overflow === 1'b1) overflow_seen++;
      if (l1_wr_valid === 1'b1) drain_seen++;
      if (fill_out_ctrl[0] === 1'b1) fill_seen++;
    end
  end

  always @(negedge clk) begin
    if (core_checking) begin
      check_core("falling clk");
    end
  end

  // Count reads of way 0 in each bank that return an unknown word
  // The probe names the macro instances of the netlist, so a renamed instance fails the compile.
  logic [1:0] way_read = '0;

  always @(posedge clk) begin
    way_read[0] <= dut.\u_lpt.bank[0].u_bank.way[0].u_ram.u_macro .ce_in === 1'b1;
    way_read[1] <= dut.\u_lpt.bank[1].u_bank.way[0].u_ram.u_macro .ce_in === 1'b1;
  end

  always @(negedge clk) begin
    if (way_read[0] && $isunknown(dut.\u_lpt.bank[0].u_bank.way[0].u_ram.u_macro .rd_out)) unknown_reads++;
    if (way_read[1] && $isunknown(dut.\u_lpt.bank[1].u_bank.way[0].u_ram.u_macro .rd_out)) unknown_reads++;
  end

  always @(posedge pclk) begin
    if (apb_checking) begin
      apb_edges++;
      check_apb("rising pclk");
      if (pready === 1'b1) pready_seen++;
      if (pready === 1'b1 && pslverr === 1'b1) pslverr_seen++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      check_apb("falling pclk");
    end
  end

  // Form a doubleword address from its tag, set and bank
  function automatic logic [39:0] address(input logic [28:0] tag, input logic [6:0] set, input logic bank);
    return {tag, set, bank, 3'b000};
  endfunction

  // Wait for a ready at the rising edge, or give up
  localparam int LOAD0 = 0;
  localparam int LOAD1 = 1;
  localparam int STORE = 2;

  function automatic logic ready_of(input int port);
    if (port == LOAD0) return ld0_ready;
    if (port == LOAD1) return ld1_ready;
    return st_ready;
  endfunction

  task automatic wait_ready(input int port);
    int waited;
    waited = 0;
    @(posedge clk);
    while (ready_of(port) !== 1'b1 && waited < READY_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (ready_of(port) !== 1'b1) begin
      stimulus_errors++;
      $display("xcheck: FAIL the ready of port %0d stayed low for %0d cycles, %0t ps", port, READY_LIMIT, $time);
    end
  endtask

  // Offer a store and hold it until accepted
  task automatic store(input logic [39:0] store_address, input logic [7:0] mask, input logic [63:0] data);
    st_valid = 1'b1;
    st_addr = store_address;
    st_mask = mask;
    st_data = data;
    wait_ready(STORE);
    @(negedge clk);
    st_valid = 1'b0;
  endtask

  // Offer a load on one port and hold it until accepted
  task automatic load0(input logic [39:0] load_address, input logic [1:0] size, input logic protect, input logic [2:0] slot);
    ld0_valid = 1'b1;
    ld0_addr = load_address;
    ld0_size = size;
    ld0_protect = protect;
    ld0_slot = slot;
    wait_ready(LOAD0);
    @(negedge clk);
    ld0_valid = 1'b0;
  endtask

  task automatic load1(input logic [39:0] load_address, input logic [1:0] size, input logic protect, input logic [2:0] slot);
    ld1_valid = 1'b1;
    ld1_addr = load_address;
    ld1_size = size;
    ld1_protect = protect;
    ld1_slot = slot;
    wait_ready(LOAD1);
    @(negedge clk);
    ld1_valid = 1'b0;
  endtask

  // Pulse commit or rollback for one cycle
  task automatic retire(input logic commit_pulse, input logic rollback_pulse);
    ret_commit = commit_pulse;
    ret_rollback = rollback_pulse;
    @(negedge clk);
    ret_commit = 1'b0;
    ret_rollback = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Run one APB access and wait for pready
  task automatic apb(input logic write, input logic [11:0] register_address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = register_address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < 50) begin
      waited++;
      @(posedge pclk);
    end
    if (pready !== 1'b1) begin
      stimulus_errors++;
      $display("xcheck: FAIL pready stayed low for 50 pclk cycles, %0t ps", $time);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Core traffic after the first reset
  task automatic core_traffic();
    logic [39:0] first_store;
    logic [39:0] protected_load;
    logic [39:0] partial;

    // Store in the first cycle after reset, while every way holds an unknown word
    $display("xcheck: first store after reset");
    first_store = address(29'h0000123, 7'd5, 1'b0);
    store(first_store, 8'hFF, 64'h0123_4567_89AB_CDEF);

    // Protect a load, then store to its set with another tag and with its own tag
    $display("xcheck: protected load followed by stores to the same set");
    protected_load = address(29'h0000456, 7'd9, 1'b0);
    load0(protected_load, 2'd3, 1'b1, 3'd1);
    idle(2);
    store(address(29'h0000789, 7'd9, 1'b0), 8'h0F, 64'h1111_2222_3333_4444);
    store(protected_load, 8'hF0, 64'h5555_6666_7777_8888);

    // Load and store to one set in the same cycle
    fork
      load1(address(29'h0000abc, 7'd17, 1'b1), 2'd2, 1'b1, 3'd2);
      store(address(29'h0000def, 7'd17, 1'b1), 8'hFF, 64'h9999_AAAA_BBBB_CCCC);
    join

    // Forward to both ports from the gated stores
    $display("xcheck: forwarding on both ports");
    fork
      load0(first_store, 2'd3, 1'b0, 3'd3);
      load1(protected_load, 2'd3, 1'b0, 3'd4);
    join
    idle(6);

    // Commit the region with the drain held off
    $display("xcheck: commit, replay and drain");
    l1_wr_ready = 1'b0;
    partial = address(29'h0000222, 7'd33, 1'b1);
    store(partial, 8'hFF, 64'hDEAD_BEEF_0000_0001);
    idle(5);
    retire(1'b1, 1'b0);

    // Replay a load that a younger partial store covers only in part
    store(partial, 8'h0F, 64'h0000_0000_1234_5678);
    idle(4);
    load0(partial, 2'd3, 1'b0, 3'd5);
    idle(8);

    // Drain with the L1 ready toggling
    repeat (12) begin
      l1_wr_ready = ~l1_wr_ready;
      idle(2);
    end
    l1_wr_ready = 1'b1;
    idle(5);
    retire(1'b1, 1'b0);
    idle(20);

    // Overflow one set with protected loads, then store to it
    $display("xcheck: set overflow and store to the overflowed set");
    for (int count = 0; count < 10; count += 2) begin
      fork
        load0(address(29'h0001000 + 29'(count), 7'd20, 1'b1), 2'd3, 1'b1, 3'(count));
        load1(address(29'h0001001 + 29'(count), 7'd20, 1'b1), 2'd3, 1'b1, 3'(count + 1));
      join
    end
    idle(3);
    store(address(29'h0002000, 7'd20, 1'b1), 8'h01, 64'h0000_0000_0000_00AA);
    idle(8);
    retire(1'b0, 1'b1);
    idle(4);

    // Pass fill beats with and without the valid bit
    $display("xcheck: fill bus beats");
    fill_in_ctrl = 24'h000031;
    fill_in_data = {16{32'hC0FF_EE00}};
    fill_in_ecc = 64'h0F0F_0F0F_0F0F_0F0F;
    idle(2);
    fill_in_ctrl = 24'h000030;
    idle(1);
    fill_in_ctrl = '0;
    idle(6);
  endtask

  // Register traffic after the first reset
  task automatic register_traffic();
    $display("xcheck: register accesses");
    apb(1'b0, STATUS_ADDRESS, '0);
    apb(1'b1, CTRL_ADDRESS, 32'h0000_0002);
    apb(1'b0, ALIAS_COUNT_ADDRESS, '0);
    apb(1'b1, ALIAS_COUNT_ADDRESS, 32'hFFFF_FFFF);
    apb(1'b0, OVERFLOW_COUNT_ADDRESS, '0);
    apb(1'b0, DRAIN_STALL_COUNT_ADDRESS, '0);
    apb(1'b0, 12'h002, '0);
  endtask

  // Loads on both ports until stopped
  bit stream_stop = 1'b0;

  task automatic load_stream();
    int count;
    count = 0;
    while (!stream_stop) begin
      fork
        load0(address(29'h0003000 + 29'(count), 7'(count), 1'b0), 2'd3, 1'b1, 3'(count));
        load1(address(29'h0004000 + 29'(count), 7'(count), 1'b1), 2'd3, 1'b1, 3'(count));
      join
      count++;
    end
  endtask

  // Sequence
  initial begin
    fork
      begin
        #(FINISH_LIMIT_PS);
        $display("xcheck: ERROR time limit of %0d ps reached", FINISH_LIMIT_PS);
        $fatal(1, "xcheck: time limit");
      end
    join_none

    // Require unknown outputs before the first edge, else the run is not four-state
    #(CLK_HALF_PS - 25);
    count_unknown_outputs();
    $display("xcheck: %0d of 13 control outputs unknown before the first clock edge", unknown_before_reset);
    if (unknown_before_reset == 0) begin
      $display("xcheck: ERROR every control output is known before reset, so the flops do not start unknown");
      $fatal(1, "xcheck: not four-state");
    end

    // Apply both resets for a few cycles, and check from the third edge of each clock
    $display("xcheck: core and APB resets asserted");
    fork
      begin
        repeat (3) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        apb_checking = 1'b1;
      end
    join
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released at %0t ps", $time);

    // Hold every port idle first
    $display("xcheck: ports idle for %0d cycles", IDLE_CYCLES);
    idle(IDLE_CYCLES);

    fork
      core_traffic();
      register_traffic();
    join

    // Reset the core alone in mid-traffic, with a register access during its reset
    $display("xcheck: core reset alone in mid-traffic");
    fork
      load_stream();
      begin
        idle(6);
        rst_n = 1'b0;
        fork
          apb(1'b0, STATUS_ADDRESS, '0);
          idle(8);
        join
        stream_stop = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    store(address(29'h0005000, 7'd40, 1'b0), 8'hFF, 64'h0);
    idle(10);

    // Reset the APB side alone, then access it in its first cycle
    $display("xcheck: APB reset alone");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb(1'b0, CTRL_ADDRESS, '0);
    idle(20);

    // Report
    $display("xcheck: %0d clk and %0d pclk rising edges checked", core_edges, apb_edges);
    $display("xcheck: cycles seen with ready low %0d, fwd0_valid %0d, fwd1_valid %0d, replay %0d, alias_fault %0d, alias_overflow %0d",
             ready_low_seen, fwd0_seen, fwd1_seen, replay_seen, fault_seen, overflow_seen);
    $display("xcheck: cycles seen with l1_wr_valid %0d, fill_out_ctrl[0] %0d, pready %0d, pslverr %0d",
             drain_seen, fill_seen, pready_seen, pslverr_seen);
    $display("xcheck: way SRAM reads that returned unknown words %0d", unknown_reads);
    if (unknown_reads == 0 || fwd0_seen == 0 || fwd1_seen == 0 || replay_seen == 0 || fault_seen == 0 || overflow_seen == 0
        || drain_seen == 0 || fill_seen == 0 || pready_seen == 0 || pslverr_seen == 0 || ready_low_seen == 0) begin
      stimulus_errors++;
      $display("xcheck: FAIL the traffic did not reach every output");
    end
    if (unknown_count != 0 || stimulus_errors != 0) begin
      $display("xcheck: FAIL %0d unknown output values, %0d stimulus errors", unknown_count, stimulus_errors);
      $fatal(1, "xcheck: failed");
    end
    $display("xcheck: PASS no control output was X or Z");
    $finish;
  end

endmodule
