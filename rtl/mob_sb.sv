// Store buffer

module mob_sb #(
  parameter int SB_ENTRIES = 38,
  parameter int L1_VISIBLE_CYCLES = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]           ld_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][39:0]     ld_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][7:0]      ld_bytes,
  input  logic                 st_accept,
  input  logic                 st_valid,
  input  logic [39:3]          st_addr,
  input  logic [63:0]          st_data,
  input  logic [7:0]           st_mask,
  input  logic                 commit,
  input  logic                 rollback,
  input  logic                 l1_wr_ready,
  output logic                 sb_ready,
  output logic                 fwd0_valid,
  output logic [63:0]          fwd0_data,
  output logic [7:0]           fwd0_mask,
  output logic                 fwd0_replay,
  output logic                 fwd1_valid,
  output logic [63:0]          fwd1_data,
  output logic [7:0]           fwd1_mask,
  output logic                 fwd1_replay,
  output logic                 wcb_valid,
  output logic [33:0]          l1_wr_addr,
  output logic [511:0]         l1_wr_data,
  output logic [63:0]          l1_wr_mask,
  output logic [5:0]           sb_used,
  output logic [5:0]           sb_gated,
  output logic                 wcb_busy
);

  // Pointers carry a wrap bit above the 6-bit entry index, so that equal indices tell
  // an empty range from a full one.
  function automatic logic [6:0] next_pointer(input logic [6:0] pointer);
    if (pointer[5:0] == 6'(SB_ENTRIES - 1)) begin
      return {~pointer[6], 6'd0};
    end
    return {pointer[6], pointer[5:0] + 6'd1};
  endfunction

  function automatic logic [5:0] distance(input logic [6:0] newer, input logic [6:0] older);
    logic [6:0] difference;
    difference = {1'b0, newer[5:0]} - {1'b0, older[5:0]};
    if (newer[6] != older[6]) begin
      difference = difference + 7'(SB_ENTRIES);
    end
    return difference[5:0];
  endfunction

  // entries
  logic [SB_ENTRIES-1:0]       entry_valid;
  logic [SB_ENTRIES-1:0]       entry_gated;
  logic [SB_ENTRIES-1:0][36:0] entry_addr;
  logic [SB_ENTRIES-1:0][7:0]  entry_mask;
  logic [SB_ENTRIES-1:0]       entry_young;

  // pointers, oldest first
  logic [6:0] head_pointer;
  logic [6:0] head_next;
  logic [6:0] drain_pointer;
  logic [6:0] commit_pointer;
  logic [6:0] tail_pointer;
  logic [6:0] tail_after_store;

  // stage-1 store
  logic                  store_go;
  logic [SB_ENTRIES-1:0] merge_hit;
  logic                  merge;
  logic                  allocate;
  logic [SB_ENTRIES-1:0] tail_select;
  logic [SB_ENTRIES-1:0] allocate_entry;
  logic [SB_ENTRIES-1:0] discard_entry;
  logic [5:0]            merge_index;
  logic [5:0]            store_index;

  // data write pipeline, the copies are written at the end of stage 3
  logic        write2_valid;
  logic [5:0]  write2_index;
  logic [7:0]  write2_mask;
  logic [63:0] write2_data;
  logic        write3_valid;
  logic [5:0]  write3_index;
  logic [7:0]  write3_mask;
  logic [63:0] write3_data;
  logic [63:0] write3_bits;
  logic [63:0] write4_data;

  // release of drained entries
  logic [L1_VISIBLE_CYCLES-1:0]      release_stage_valid;
  logic [L1_VISIBLE_CYCLES-1:0][6:0] release_stage_pointer;
  logic                              release_now;
  logic [6:0]                        release_last;
  logic [SB_ENTRIES-1:0]             release_entry;

  // drain
  logic        offer_valid;
  logic [39:3] offer_addr;
  logic [7:0]  offer_mask;
  logic        offer_take;
  logic        combiner_release_valid;
  logic [6:0]  combiner_release_pointer;

  // load searches and copies
  logic [1:0]        search_valid;
  logic [1:0]        search_hit;
  logic [1:0][5:0]   search_index;
  logic [1:0][7:0]   search_mask;
  logic [1:0][7:0]   search_cover;
  logic [2:0]        read_enable;
  logic [2:0][5:0]   read_address;
  logic [2:0][63:0]  read_data;

  logic [6:0] occupancy_bound;

  // decode the tail, entries below it are the youngest
  always_comb begin
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      entry_young[entry] = 6'(entry) < tail_pointer[5:0];
      tail_select[entry] = 6'(entry) == tail_pointer[5:0];
    end
  end

  // Search the gated region for the store's doubleword. A region holds at most one gated
  // entry for each doubleword, so the hits are one-hot.
  assign store_go = st_valid & (|st_mask);

  always_comb begin
    merge_index = 6'd0;
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      merge_hit[entry] = entry_gated[entry] & (entry_addr[entry] == st_addr);
      if (merge_hit[entry]) begin
        merge_index = merge_index | 6'(entry);
      end
    end
  end

  assign merge = |merge_hit;
  assign allocate = store_go & ~merge;
  assign allocate_entry = allocate ? tail_select : '0;
  assign store_index = merge ? merge_index : tail_pointer[5:0];
  assign tail_after_store = allocate ? next_pointer(tail_pointer) : tail_pointer;

  // Write the store into the tail entry even when it merges. The tail entry is free
  // while a store is in stage 1, because sb_ready admits a store only while an entry is free for it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      if (store_go && tail_select[entry]) begin
        entry_addr[entry] <= st_addr;
        entry_mask[entry] <= st_mask;
      end else if (store_go && merge_hit[entry]) begin
        entry_mask[entry] <= entry_mask[entry] | st_mask;
      end
    end
  end

  // update entry state on allocation, commit, rollback and release
  assign discard_entry = rollback ? entry_gated : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_gated <= '0;
    end else begin
      entry_valid <= (entry_valid & ~release_entry & ~discard_entry) | (rollback ? '0 : allocate_entry);
      entry_gated <= (commit || rollback) ? '0 : (entry_gated | allocate_entry);
    end
  end

  // move the pointers, rollback wins over commit
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pointer <= 7'd0;
      drain_pointer <= 7'd0;
      commit_pointer <= 7'd0;
      tail_pointer <= 7'd0;
    end else begin
      head_pointer <= head_next;
      if (offer_take) begin
        drain_pointer <= next_pointer(drain_pointer);
      end
      if (commit) begin
        commit_pointer <= tail_after_store;
      end
      tail_pointer <= rollback ? commit_pointer : tail_after_store;
    end
  end

  // Keep room for the store in stage 1, the store accepted now and one more. A merge or
  // rollback is not counted, so the bound only errs high.
  assign head_next = release_now ? next_pointer(release_last) : head_pointer;
  assign occupancy_bound = {1'b0, distance(tail_pointer, head_next)} + {6'd0, store_go};

  // Select on the late acceptance only after both compares, so that a region can fill every entry
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_ready <= 1'b1;
    end else if (st_accept) begin
      sb_ready <= occupancy_bound <= 7'(SB_ENTRIES - 2);
    end else begin
      sb_ready <= occupancy_bound <= 7'(SB_ENTRIES - 1);
    end
  end

  assign sb_used = distance(tail_pointer, head_pointer);
  assign sb_gated = distance(tail_pointer, commit_pointer);

  // carry the store data to the copies
  always_ff @(posedge clk) begin
    if (rst) begin
      write2_valid <= 1'b0;
      write3_valid <= 1'b0;
    end else begin
      write2_valid <= store_go & ~rollback;
      write3_valid <= write2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_go) begin
      write2_index <= store_index;
      write2_mask <= st_mask;
      write2_data <= st_data;
    end
    if (write2_valid) begin
      write3_index <= write2_index;
      write3_mask <= write2_mask;
      write3_data <= write2_data;
    end
    if (write3_valid) begin
      write4_data <= write3_data;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      write3_bits[bit_index] = write3_mask[bit_index / 8];
    end
  end

  // Hold a released line's entries in the search until the L1 shows its write to loads.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_stage_valid <= '0;
    end else begin
      release_stage_valid[0] <= combiner_release_valid;
      for (int stage = 1; stage < L1_VISIBLE_CYCLES; stage++) begin
        release_stage_valid[stage] <= release_stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    release_stage_pointer[0] <= combiner_release_pointer;
    for (int stage = 1; stage < L1_VISIBLE_CYCLES; stage++) begin
      release_stage_pointer[stage] <= release_stage_pointer[stage-1];
    end
  end

  assign release_now = release_stage_valid[L1_VISIBLE_CYCLES-1];
  assign release_last = release_stage_pointer[L1_VISIBLE_CYCLES-1];

  // free the entries from the head to the line's last entry
  always_comb begin
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      if (head_pointer[5:0] <= release_last[5:0]) begin
        release_entry[entry] = release_now & (6'(entry) >= head_pointer[5:0]) & (6'(entry) <= release_last[5:0]);
      end else begin
        release_entry[entry] = release_now & ((6'(entry) >= head_pointer[5:0]) | (6'(entry) <= release_last[5:0]));
      end
    end
  end

  // offer the oldest committed entry not yet drained
  assign offer_valid = drain_pointer != commit_pointer;
  assign offer_addr = entry_addr[drain_pointer[5:0]];
  assign offer_mask = entry_mask[drain_pointer[5:0]];

  // load searches
  for (genvar port = 0; port < 2; port++) begin : gen_port
    mob_sb_search #(
      .SB_ENTRIES (SB_ENTRIES)
    ) search (
      .clk          (clk),
      .rst          (rst),
      .load_valid   (ld_valid[port]),
      .load_addr    (ld_addr[port][39:3]),
      .load_bytes   (ld_bytes[port]),
      .entry_valid  (entry_valid),
      .entry_addr   (entry_addr),
      .entry_mask   (entry_mask),
      .entry_young  (entry_young),
      .result_valid (search_valid[port]),
      .result_hit   (search_hit[port]),
      .result_index (search_index[port]),
      .result_mask  (search_mask[port]),
      .result_cover (search_cover[port])
    );
  end

  // forwarding
  mob_fwd forward0 (
    .clk             (clk),
    .rst             (rst),
    .search_valid    (search_valid[0]),
    .search_hit      (search_hit[0]),
    .search_index    (search_index[0]),
    .search_mask     (search_mask[0]),
    .search_cover    (search_cover[0]),
    .write_valid     (write3_valid),
    .write_index     (write3_index),
    .write_mask      (write3_mask),
    .write_data_late (write4_data),
    .read_enable     (read_enable[0]),
    .read_address    (read_address[0]),
    .read_data       (read_data[0]),
    .fwd_valid       (fwd0_valid),
    .fwd_data        (fwd0_data),
    .fwd_mask        (fwd0_mask),
    .fwd_replay      (fwd0_replay)
  );

  mob_fwd forward1 (
    .clk             (clk),
    .rst             (rst),
    .search_valid    (search_valid[1]),
    .search_hit      (search_hit[1]),
    .search_index    (search_index[1]),
    .search_mask     (search_mask[1]),
    .search_cover    (search_cover[1]),
    .write_valid     (write3_valid),
    .write_index     (write3_index),
    .write_mask      (write3_mask),
    .write_data_late (write4_data),
    .read_enable     (read_enable[1]),
    .read_address    (read_address[1]),
    .read_data       (read_data[1]),
    .fwd_valid       (fwd1_valid),
    .fwd_data        (fwd1_data),
    .fwd_mask        (fwd1_mask),
    .fwd_replay      (fwd1_replay)
  );

  // write combiner
  mob_wcb combiner (
    .clk                (clk),
    .rst                (rst),
    .offer_valid        (offer_valid),
    .offer_pointer      (drain_pointer),
    .offer_addr         (offer_addr),
    .offer_mask         (offer_mask),
    .offer_take         (offer_take),
    .copy_write_valid   (write3_valid),
    .copy_write_index   (write3_index),
    .drain_read_enable  (read_enable[2]),
    .drain_read_address (read_address[2]),
    .drain_data         (read_data[2]),
    .l1_wr_ready        (l1_wr_ready),
    .release_valid      (combiner_release_valid),
    .release_pointer    (combiner_release_pointer),
    .wcb_valid          (wcb_valid),
    .l1_wr_addr         (l1_wr_addr),
    .l1_wr_data         (l1_wr_data),
    .l1_wr_mask         (l1_wr_mask),
    .wcb_busy           (wcb_busy)
  );

  // data copies: 0 and 1 for the load ports, 2 for the drain
  mob_sbram data_copy0 (
    .clk           (clk),
    .write_enable  (write3_valid),
    .write_address (write3_index),
    .write_data    (write3_data),
    .write_mask    (write3_bits),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  mob_sbram data_copy1 (
    .clk           (clk),
    .write_enable  (write3_valid),
    .write_address (write3_index),
    .write_data    (write3_data),
    .write_mask    (write3_bits),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  mob_sbram data_copy2 (
    .clk           (clk),
    .write_enable  (write3_valid),
    .write_address (write3_index),
    .write_data    (write3_data),
    .write_mask    (write3_bits),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

endmodule
