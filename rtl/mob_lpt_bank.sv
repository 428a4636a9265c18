// Load-protect table bank

module mob_lpt_bank (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             rollback,
  input  logic             byte_check_en,
  input  logic [1:0]       ld_take,
  input  logic [1:0][6:0]  ld_set_in,
  input  logic [1:0][28:0] ld_tag_in,
  input  logic [1:0][7:0]  ld_bytes_in,
  input  logic [1:0][2:0]  ld_slot_in,
  input  logic             st_take,
  input  logic [6:0]       st_set_in,
  input  logic             st_active,
  input  logic [6:0]       st_set,
  input  logic [28:0]      st_tag,
  input  logic [7:0]       st_mask,
  output logic [1:0]       ld_lost,
  output logic             room_four,
  output logic             room_two,
  output logic             fault,
  output logic [2:0]       fault_slot,
  output logic             fault_overflow
);

  localparam int SETS = 128;
  localparam int WAYS = 8;
  localparam int QUEUE_DEPTH = 4;

  // Ways and queue entries in fault priority order, padded to a power of two
  localparam int LEAVES = 16;

  // Protected loads of this bank
  logic [1:0]       ld_active;
  logic [1:0][6:0]  ld_set;
  logic [1:0][28:0] ld_tag;
  logic [1:0][7:0]  ld_bytes;
  logic [1:0][2:0]  ld_slot;

  // Set state
  logic [SETS-1:0][3:0] fill_count;
  logic [SETS-1:0]      overflow;
  logic                 cleared;

  // Insert queue, a ring with the oldest record at the head
  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0][6:0]  queue_set;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_way;
  logic [QUEUE_DEPTH-1:0][28:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_mask;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_slot;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic [2:0]                   queue_used;
  logic [QUEUE_DEPTH-1:0]       count_within;
  logic                         added_none;
  logic                         added_one;
  logic                         added_two;
  logic                         head_valid;
  logic [6:0]                   head_set;
  logic [2:0]                   head_way;
  logic [39:0]                  head_record;
  logic [QUEUE_DEPTH-1:0]       append_port0;
  logic [QUEUE_DEPTH-1:0]       append_port1;
  logic [QUEUE_DEPTH-1:0]       queue_remove;

  // Way assignment
  logic [2:0][7:0]      set_high;
  logic [2:0][7:0]      read_high;
  logic [2:0][15:0]     set_low;
  logic [2:0][SETS-1:0] set_select;
  logic [2:0][SETS-1:0] read_select;
  logic [1:0][3:0]      count_read;
  logic [1:0]           overflow_read;
  logic                 same_set;
  logic [3:0]           count_second;
  logic [1:0]           full;
  logic [1:0]           place;
  logic [1:0][2:0]      ld_way;
  logic [1:0][3:0]      count_next;
  logic [1:0]           overflow_next;
  logic [1:0][SETS-1:0] set_write;
  logic [SETS-1:0]      set_update;

  // Way SRAM access
  logic [1:0][WAYS-1:0]  want;
  logic [1:0][WAYS-1:0]  port_write;
  logic [WAYS-1:0]       queue_write;
  logic [1:0]            queued;
  logic                  dequeue;
  logic [1:0][39:0]      ld_record;
  logic [WAYS-1:0]       ram_ce;
  logic [WAYS-1:0]       ram_we;
  logic [WAYS-1:0][6:0]  ram_addr;
  logic [WAYS-1:0][63:0] ram_wdata;
  logic [WAYS-1:0][28:0] way_tag;
  logic [WAYS-1:0][7:0]  way_mask;
  logic [WAYS-1:0][2:0]  way_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0][23:0] way_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // Store snoop
  logic [3:0]  snoop_count_read;
  logic        snoop_overflow_state;
  logic        snoop_overflow_read;
  logic        snoop_valid;
  logic [6:0]  snoop_set;
  logic [28:0] snoop_tag;
  logic [7:0]  snoop_mask;
  logic [3:0]  snoop_count;
  logic        snoop_overflow;

  // Compare and fold
  logic [WAYS-1:0]          pending_way;
  logic [WAYS-1:0]          way_enable;
  logic [QUEUE_DEPTH-1:0]   entry_hit;
  logic [LEAVES-1:0]        candidate_hit;
  logic [LEAVES-1:0][2:0]   candidate_slot;
  logic [2*LEAVES-2:0]      node_hit;
  logic [2*LEAVES-2:0][2:0] node_slot;
  logic                     overflow_fault;

  // Register the loads that this bank protects
  // Each bank keeps its own copy of the load request registers, so that they can sit beside its set state.
  // From the west-edge registers the set-state read of the next cycle missed the cycle by 150 ps.
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_active <= '0;
    end
    else begin
      ld_active <= ld_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (ld_take[port]) begin
        ld_set[port] <= ld_set_in[port];
        ld_tag[port] <= ld_tag_in[port];
        ld_bytes[port] <= ld_bytes_in[port];
        ld_slot[port] <= ld_slot_in[port];
      end
    end
  end

  // Register commit, rollback and reset for the set state
  // The 640 set-state flops are emptied in the cycle after the pulse, through this flop beside them. In that cycle
  // every read sees the state empty and every set that is not written is emptied, so the state acts as if it had
  // been cleared in the pulse's own cycle. The pulse cannot reach them directly in the 530 ps left after its budget.
  always_ff @(posedge clk) begin
    cleared <= rst | clear;
  end

  // Predecode the set indexes of both load ports and the store as they are accepted
  // A set is then selected by one AND of a high and a low line beside the set state. Decoded from the binary
  // index, the select lines took 460 ps of the cycle.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (ld_take[port]) begin
        set_high[port] <= 8'(1) << ld_set_in[port][6:4];
        set_low[port] <= 16'(1) << ld_set_in[port][3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (st_take) begin
      set_high[2] <= 8'(1) << st_set_in[6:4];
      set_low[2] <= 16'(1) << st_set_in[3:0];
    end
  end

  // Keep a copy of the high lines that is empty in the cycle after a clear
  // The reads then see the state empty without a clear term on their 384 select lines, whose fan-out from the
  // clear flop took 500 ps of the cycle.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      read_high[port] <= (ld_take[port] ? 8'(1) << ld_set_in[port][6:4] : set_high[port]) & {8{~(rst | clear)}};
    end
    read_high[2] <= (st_take ? 8'(1) << st_set_in[6:4] : set_high[2]) & {8{~(rst | clear)}};
  end

  // Select the sets of both load ports and the store
  always_comb begin
    for (int reader = 0; reader < 3; reader++) begin
      for (int index = 0; index < SETS; index++) begin
        set_select[reader][index] = set_high[reader][index / 16] & set_low[reader][index % 16];
        read_select[reader][index] = read_high[reader][index / 16] & set_low[reader][index % 16];
      end
    end
  end

  // Read the set state as AND-OR trees on the decoded indexes, empty in the cycle after a clear
  always_comb begin
    count_read = '0;
    overflow_read = '0;
    snoop_count_read = '0;
    snoop_overflow_state = 1'b0;
    for (int index = 0; index < SETS; index++) begin
      count_read[0] = count_read[0] | ({4{read_select[0][index]}} & fill_count[index]);
      count_read[1] = count_read[1] | ({4{read_select[1][index]}} & fill_count[index]);
      overflow_read[0] = overflow_read[0] | (read_select[0][index] & overflow[index]);
      overflow_read[1] = overflow_read[1] | (read_select[1][index] & overflow[index]);
      snoop_count_read = snoop_count_read | ({4{read_select[2][index]}} & fill_count[index]);
      snoop_overflow_state = snoop_overflow_state | (read_select[2][index] & overflow[index]);
    end
  end

  // Assign ways, port 0 first within a set
  always_comb begin
    same_set = ld_active[0] & ld_active[1] & (ld_set[0] == ld_set[1]);
    full[0] = count_read[0][3];
    place[0] = ld_active[0] & ~full[0];
    count_second = count_read[1] + {3'b000, same_set & place[0]};
    full[1] = count_second[3];
    place[1] = ld_active[1] & ~full[1];
    ld_way[0] = count_read[0][2:0];
    ld_way[1] = count_second[2:0];
    ld_lost[0] = ld_active[0] & full[0];
    ld_lost[1] = ld_active[1] & full[1];
  end

  // Form the next set state, and empty every other set after a clear
  always_comb begin
    count_next[0] = count_read[0] + {3'b000, place[0]} + {3'b000, same_set & place[1]};
    overflow_next[0] = overflow_read[0] | ld_lost[0] | (same_set & ld_lost[1]);
    count_next[1] = count_read[1] + {3'b000, place[1]};
    overflow_next[1] = overflow_read[1] | ld_lost[1];
    set_write[0] = set_select[0] & {SETS{ld_active[0]}};
    set_write[1] = set_select[1] & {SETS{ld_active[1] & ~same_set}};
    set_update = set_write[0] | set_write[1] | {SETS{cleared}};
  end

  // Update the set state
  always_ff @(posedge clk) begin
    for (int index = 0; index < SETS; index++) begin
      if (set_update[index]) begin
        fill_count[index] <= ({4{set_write[0][index]}} & count_next[0]) | ({4{set_write[1][index]}} & count_next[1]);
        overflow[index] <= (set_write[0][index] & overflow_next[0]) | (set_write[1][index] & overflow_next[1]);
      end
    end
  end

  // Pack the records
  always_comb begin
    ld_record[0] = {ld_slot[0], ld_bytes[0], ld_tag[0]};
    ld_record[1] = {ld_slot[1], ld_bytes[1], ld_tag[1]};
  end

  // Read the queue head
  always_comb begin
    head_valid = queue_valid[queue_head];
    head_set = queue_set[queue_head];
    head_way = queue_way[queue_head];
    head_record = {queue_slot[queue_head], queue_mask[queue_head], queue_tag[queue_head]};
  end

  // Arbitrate the way SRAMs: store read, port 0, port 1, queue head
  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      want[0][index] = place[0] & (ld_way[0] == 3'(index));
      want[1][index] = place[1] & (ld_way[1] == 3'(index));
      port_write[0][index] = want[0][index] & ~st_active;
      port_write[1][index] = want[1][index] & ~want[0][index] & ~st_active;
      queue_write[index] = head_valid & (head_way == 3'(index)) & ~st_active & ~want[0][index] & ~want[1][index];
    end
    queued[0] = place[0] & st_active;
    queued[1] = place[1] & (st_active | (|(want[0] & want[1])));
    dequeue = |queue_write;
  end

  // Drive the way SRAM inputs through one AND-OR level
  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      ram_we[index] = port_write[0][index] | port_write[1][index] | queue_write[index];
      ram_ce[index] = st_active | ram_we[index];
      ram_addr[index] = ({7{st_active}} & st_set)
                      | ({7{port_write[0][index]}} & ld_set[0])
                      | ({7{port_write[1][index]}} & ld_set[1])
                      | ({7{queue_write[index]}} & head_set);
      ram_wdata[index] = {24'h000000, ({40{port_write[0][index]}} & ld_record[0])
                                    | ({40{port_write[1][index]}} & ld_record[1])
                                    | ({40{queue_write[index]}} & head_record)};
    end
  end

  // Instantiate the way SRAMs
  for (genvar index = 0; index < WAYS; index++) begin : way
    mob_lptram u_ram (
      .clk   (clk),
      .ce    (ram_ce[index]),
      .we    (ram_we[index]),
      .addr  (ram_addr[index]),
      .wdata (ram_wdata[index]),
      .rdata ({way_spare[index], way_slot[index], way_mask[index], way_tag[index]})
    );
  end

  // Place blocked records at the tail in port order
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      append_port0[entry] = queued[0] & (queue_tail == 2'(entry));
      append_port1[entry] = queued[1] & ((queued[0] ? queue_tail + 2'd1 : queue_tail) == 2'(entry));
      queue_remove[entry] = dequeue & (queue_head == 2'(entry));
    end
    queue_used = queue_count - {2'b00, dequeue} + {2'b00, queued[0]} + {2'b00, queued[1]};
  end

  // Report free entries for the ready register
  // The fill is compared with every limit first, so the late append and drain
  // terms only select among those results.
  always_comb begin
    for (int limit = 0; limit < QUEUE_DEPTH; limit++) begin
      count_within[limit] = queue_count <= 3'(limit);
    end
    added_none = ~queued[0] & ~queued[1];
    added_one = queued[0] ^ queued[1];
    added_two = queued[0] & queued[1];
    room_four = added_none & (dequeue ? count_within[QUEUE_DEPTH - 3] : count_within[QUEUE_DEPTH - 4]);
    room_two = (added_none & (dequeue ? count_within[QUEUE_DEPTH - 1] : count_within[QUEUE_DEPTH - 2]))
             | (added_one & (dequeue ? count_within[QUEUE_DEPTH - 2] : count_within[QUEUE_DEPTH - 3]))
             | (added_two & (dequeue ? count_within[QUEUE_DEPTH - 3] : count_within[QUEUE_DEPTH - 4]));
  end

  // Update the queue pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
    else begin
      queue_valid <= (queue_valid & ~queue_remove) | append_port0 | append_port1;
      queue_head <= queue_head + {1'b0, dequeue};
      queue_tail <= queue_tail + {1'b0, queued[0]} + {1'b0, queued[1]};
      queue_count <= queue_used;
    end
  end

  // Write the queue records
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (append_port0[entry] || append_port1[entry]) begin
        queue_set[entry] <= ({7{append_port0[entry]}} & ld_set[0]) | ({7{append_port1[entry]}} & ld_set[1]);
        queue_way[entry] <= ({3{append_port0[entry]}} & ld_way[0]) | ({3{append_port1[entry]}} & ld_way[1]);
        queue_tag[entry] <= ({29{append_port0[entry]}} & ld_tag[0]) | ({29{append_port1[entry]}} & ld_tag[1]);
        queue_mask[entry] <= ({8{append_port0[entry]}} & ld_bytes[0]) | ({8{append_port1[entry]}} & ld_bytes[1]);
        queue_slot[entry] <= ({3{append_port0[entry]}} & ld_slot[0]) | ({3{append_port1[entry]}} & ld_slot[1]);
      end
    end
  end

  // Add this cycle's loads that overflow the snooped set
  // Such a load is older than the store but writes its overflow bit only at the
  // end of the cycle, so it is taken into the snoop here.
  always_comb begin
    snoop_overflow_read = snoop_overflow_state
                        | (ld_lost[0] & (ld_set[0] == st_set))
                        | (ld_lost[1] & (ld_set[1] == st_set));
  end

  // Register the snoop
  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid <= 1'b0;
    end
    else begin
      snoop_valid <= st_active & ~rollback;
    end
  end

  always_ff @(posedge clk) begin
    if (st_active) begin
      snoop_set <= st_set;
      snoop_tag <= st_tag;
      snoop_mask <= st_mask;
      snoop_count <= snoop_count_read;
      snoop_overflow <= snoop_overflow_read;
    end
  end

  // Mask ways that are above the fill count or still queued
  always_comb begin
    pending_way = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int index = 0; index < WAYS; index++) begin
        pending_way[index] = pending_way[index]
                           | (queue_valid[entry] & (queue_set[entry] == snoop_set) & (queue_way[entry] == 3'(index)));
      end
    end
    for (int index = 0; index < WAYS; index++) begin
      way_enable[index] = snoop_valid & (snoop_count > 4'(index)) & ~pending_way[index];
    end
  end

  // Compare ways and queue entries in parallel
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_hit[entry] = snoop_valid
                       & queue_valid[entry]
                       & (queue_set[entry] == snoop_set)
                       & (queue_tag[entry] == snoop_tag)
                       & (~byte_check_en | (|(queue_mask[entry] & snoop_mask)));
    end
    candidate_hit = '0;
    candidate_slot = '0;
    for (int index = 0; index < WAYS; index++) begin
      candidate_hit[index] = way_enable[index]
                           & (way_tag[index] == snoop_tag)
                           & (~byte_check_en | (|(way_mask[index] & snoop_mask)));
      candidate_slot[index] = way_slot[index];
    end
    for (int age = 0; age < QUEUE_DEPTH; age++) begin
      candidate_hit[WAYS + age] = entry_hit[2'(queue_head + 2'(age))];
      candidate_slot[WAYS + age] = queue_slot[2'(queue_head + 2'(age))];
    end
  end

  // Fold the hits in a tree, the lowest candidate wins the slot
  always_comb begin
    for (int index = 0; index < LEAVES; index++) begin
      node_hit[LEAVES - 1 + index] = candidate_hit[index];
      node_slot[LEAVES - 1 + index] = candidate_hit[index] ? candidate_slot[index] : 3'd0;
    end
    for (int node = LEAVES - 2; node >= 0; node--) begin
      node_hit[node] = node_hit[2 * node + 1] | node_hit[2 * node + 2];
      node_slot[node] = node_hit[2 * node + 1] ? node_slot[2 * node + 1] : node_slot[2 * node + 2];
    end
    overflow_fault = snoop_valid & snoop_overflow;
  end

  // Register the bank fault, rollback clears it
  always_ff @(posedge clk) begin
    if (rst || rollback) begin
      fault <= 1'b0;
      fault_slot <= '0;
      fault_overflow <= 1'b0;
    end
    else begin
      fault <= node_hit[0] | overflow_fault;
      fault_slot <= node_slot[0];
      fault_overflow <= overflow_fault;
    end
  end

endmodule
