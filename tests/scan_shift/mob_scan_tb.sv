// Scan shift through every chain of the netlist
`timescale 1ns/10ps

module mob_scan_tb;

  localparam int CHAINS = 9;
  localparam int PCLK_CHAIN = 8;
  localparam int HALF_NS = 5;
  localparam int MARGIN = 128;
  localparam int MAX_CYCLES = 40000;

  logic             clk = 1'b0;
  logic             pclk = 1'b0;
  logic [8:0]       scan_in = '0;
  wire  [8:0]       scan_out;

  // Functional outputs, left open
  wire              ld0_ready;
  wire              ld1_ready;
  wire              st_ready;
  wire              fwd0_valid;
  wire              fwd1_valid;
  wire  [63:0]      fwd0_data;
  wire  [63:0]      fwd1_data;
  wire  [7:0]       fwd0_mask;
  wire  [7:0]       fwd1_mask;
  wire              fwd0_replay;
  wire              fwd1_replay;
  wire              alias_fault;
  wire  [2:0]       alias_slot;
  wire              alias_overflow;
  wire              l1_wr_valid;
  wire  [33:0]      l1_wr_addr;
  wire  [511:0]     l1_wr_data;
  wire  [63:0]      l1_wr_mask;
  wire  [511:0]     fill_out_data;
  wire  [63:0]      fill_out_ecc;
  wire  [23:0]      fill_out_ctrl;
  wire  [31:0]      prdata;
  wire              pready;
  wire              pslverr;

  // Functional inputs are held low and scan_en high
  mob dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ld0_valid      (1'b0),
    .ld1_valid      (1'b0),
    .ld0_addr       (40'd0),
    .ld1_addr       (40'd0),
    .ld0_size       (2'd0),
    .ld1_size       (2'd0),
    .ld0_slot       (3'd0),
    .ld1_slot       (3'd0),
    .ld0_protect    (1'b0),
    .ld1_protect    (1'b0),
    .ld0_ready      (ld0_ready),
    .ld1_ready      (ld1_ready),
    .st_valid       (1'b0),
    .st_addr        (40'd0),
    .st_data        (64'd0),
    .st_mask        (8'd0),
    .st_ready       (st_ready),
    .fwd0_valid     (fwd0_valid),
    .fwd1_valid     (fwd1_valid),
    .fwd0_data      (fwd0_data),
    .fwd1_data      (fwd1_data),
    .fwd0_mask      (fwd0_mask),
    .fwd1_mask      (fwd1_mask),
    .fwd0_replay    (fwd0_replay),
    .fwd1_replay    (fwd1_replay),
    .ret_commit     (1'b0),
    .ret_rollback   (1'b0),
    .alias_fault    (alias_fault),
    .alias_slot     (alias_slot),
    .alias_overflow (alias_overflow),
    .l1_wr_valid    (l1_wr_valid),
    .l1_wr_addr     (l1_wr_addr),
    .l1_wr_data     (l1_wr_data),
    .l1_wr_mask     (l1_wr_mask),
    .l1_wr_ready    (1'b0),
    .fill_in_data   (512'd0),
    .fill_in_ecc    (64'd0),
    .fill_in_ctrl   (24'd0),
    .fill_out_data  (fill_out_data),
    .fill_out_ecc   (fill_out_ecc),
    .fill_out_ctrl  (fill_out_ctrl),
    .pclk           (pclk),
    .presetn        (1'b0),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (12'd0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift state
  int  scan_flops;
  int  errors = 0;
  int  known_at [CHAINS];
  bit  flushed [CHAINS];
  int  length [CHAINS];
  bit  pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  function automatic string clock_of(input bit on_pclk);
    if (on_pclk) return "pclk";
    return "clk";
  endfunction

  function automatic string polarity_of(input bit inverting);
    if (inverting) return "inverting";
    return "not inverting";
  endfunction

  // Pulse the chosen clocks once; inputs change and outputs are read while both are low
  task automatic pulse(input bit clk_on, input bit pclk_on);
    #(HALF_NS);
    clk = clk_on;
    pclk = pclk_on;
    #(HALF_NS);
    clk = 1'b0;
    pclk = 1'b0;
  endtask

  // Shift zeros until every output is known and steady, which also measures the unknown front
  task automatic flush();
    int cycle;
    int last_known;
    bit all_known;
    for (int chain = 0; chain < CHAINS; chain++) known_at[chain] = -1;
    scan_in = '0;
    cycle = 0;
    last_known = 0;
    all_known = 1'b0;
    while (cycle < MAX_CYCLES && !(all_known && cycle >= last_known + MARGIN)) begin
      all_known = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          all_known = 1'b0;
          known_at[chain] = -1;
        end else if (known_at[chain] < 0) begin
          known_at[chain] = cycle;
          flushed[chain] = scan_out[chain];
          if (cycle > last_known) last_known = cycle;
        end else if (scan_out[chain] !== flushed[chain]) begin
          all_known = 1'b0;
          known_at[chain] = -1;
        end
      end
      pulse(1'b1, 1'b1);
      cycle++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (known_at[chain] < 0) begin
        errors++;
        $display("scan-shift: FAIL scan_out[%0d] is still unknown or unsteady after %0d cycles of zeros", chain, cycle);
      end else begin
        $display("scan-shift: scan_out[%0d] settles to %b after %0d cycles of zeros", chain, flushed[chain], known_at[chain]);
      end
    end
  endtask

  // Shift a random pattern through the chains of one clock while the other clock stands
  task automatic shift_pattern(input bit on_pclk);
    int span;
    int pattern_length;
    int cycles;
    bit active [CHAINS];
    span = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = (chain == PCLK_CHAIN) == on_pclk;
      if (active[chain] && known_at[chain] > span) span = known_at[chain];
    end
    pattern_length = span + MARGIN;
    cycles = pattern_length + span + MARGIN;
    if (cycles > MAX_CYCLES) begin
      errors++;
      $display("scan-shift: FAIL %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      return;
    end
    $display("scan-shift: shifting %0d random bits through the %s chains, %0d cycles", pattern_length,
             clock_of(on_pclk), cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < pattern_length; cycle++) begin
        pattern[chain][cycle] = active[chain] ? 1'($urandom) : 1'b0;
      end
    end

    // Read the outputs, then present the next bits and pulse
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      pulse(!on_pclk, on_pclk);
    end
    scan_in = '0;

    // Find the delay at which each active chain returns its pattern, with the polarity of the flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!active[chain]) begin
        for (int cycle = 0; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] !== flushed[chain]) begin
            errors++;
            $display("scan-shift: FAIL scan_out[%0d] moved at cycle %0d while only %s pulsed", chain, cycle,
                     clock_of(on_pclk));
            break;
          end
        end
        continue;
      end
      length[chain] = -1;
      for (int delay = 1; delay <= cycles - pattern_length && length[chain] < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = 0; cycle < delay && match; cycle++) begin
          match = observed[chain][cycle] === flushed[chain];
        end
        for (int cycle = 0; cycle < pattern_length && match; cycle++) begin
          match = observed[chain][cycle + delay] === (pattern[chain][cycle] ^ flushed[chain]);
        end
        if (match) length[chain] = delay;
      end
      if (length[chain] < 0) begin
        errors++;
        $display("scan-shift: FAIL chain %0d on %s does not return its pattern at any delay", chain, clock_of(on_pclk));
      end else begin
        $display("scan-shift: chain %0d on %s: %0d flops, %s, %0d bits returned", chain, clock_of(on_pclk),
                 length[chain], polarity_of(flushed[chain]), pattern_length);
      end
    end
  endtask

  initial begin
    int total;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan-shift: ERROR +scan_flops=N is missing");
      $fatal(1);
    end

    $display("scan-shift: flushing zeros through %0d chains with scan_en high", CHAINS);
    flush();
    if (errors == 0) begin
      shift_pattern(1'b0);
      shift_pattern(1'b1);
    end

    // Every scan flop must sit on exactly one chain
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) total += length[chain];
    end
    if (errors == 0 && total != scan_flops) begin
      errors++;
      $display("scan-shift: FAIL the chains hold %0d flops, the netlist %0d", total, scan_flops);
    end
    if (errors != 0) begin
      $display("scan-shift: FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("scan-shift: PASS %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
