// Write combiner

module mob_wcb (
  input  logic         clk,
  input  logic         rst,
  input  logic         offer_valid,
  input  logic [6:0]   offer_pointer,
  input  logic [39:3]  offer_addr,
  input  logic [7:0]   offer_mask,
  output logic         offer_take,
  input  logic         copy_write_valid,
  input  logic [5:0]   copy_write_index,
  output logic         drain_read_enable,
  output logic [5:0]   drain_read_address,
  input  logic [63:0]  drain_data,
  input  logic         l1_wr_ready,
  output logic         release_valid,
  output logic [6:0]   release_pointer,
  output logic         wcb_valid,
  output logic [33:0]  l1_wr_addr,
  output logic [511:0] l1_wr_data,
  output logic [63:0]  l1_wr_mask,
  output logic         wcb_busy
);

  // drain stage 1, the next committed store
  logic        candidate_valid;
  logic [6:0]  candidate_pointer;
  logic [39:3] candidate_addr;
  logic [7:0]  candidate_mask;
  logic        candidate_hold;
  logic        drain_issue;

  // drain stage 2, while the copy is read
  logic        pending_valid;
  logic        pending_new;
  logic [39:6] pending_line;
  logic [2:0]  pending_dword;
  logic [7:0]  pending_bytes;
  logic [6:0]  pending_pointer;

  // line FIFO, slot 0 is the head and drives the L1 port
  logic [1:0]            line_valid;
  logic [1:0][39:6]      line_addr;
  logic [1:0][63:0][7:0] line_data;
  logic [1:0][63:0]      line_mask;
  logic [1:0][6:0]       line_last;
  logic                  newest_open;
  logic                  send;

  logic                  stall;
  logic                  execute;
  logic                  newest_slot;
  logic                  target_slot;
  logic [63:0]           write_bytes;
  logic [1:0]            write_slot;
  logic [1:0]            open_slot;
  logic [1:0]            placed_valid;
  logic [1:0][39:6]      placed_addr;
  logic [1:0][63:0][7:0] placed_data;
  logic [1:0][63:0]      placed_mask;
  logic [1:0][6:0]       placed_last;
  logic [39:6]           newest_line;
  logic                  newest_full;
  logic                  keep_open;
  logic                  open_next;
  logic                  accept;

  // A new line needs a free slot; a store for the newest line always finds it.
  assign stall = pending_valid & pending_new & line_valid[0] & line_valid[1];
  assign execute = pending_valid & ~stall;
  assign newest_slot = line_valid[1];
  assign target_slot = pending_new ? line_valid[0] : line_valid[1];

  // spread the store bytes over the line
  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      write_bytes[byte_index] = (pending_dword == 3'(byte_index / 8)) & pending_bytes[byte_index % 8];
    end
  end

  // merge the drained store into its slot
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    assign write_slot[slot] = execute & (target_slot == 1'(slot));
    assign open_slot[slot] = write_slot[slot] & pending_new;
    assign placed_valid[slot] = line_valid[slot] | open_slot[slot];
    assign placed_addr[slot] = open_slot[slot] ? pending_line : line_addr[slot];
    assign placed_last[slot] = write_slot[slot] ? pending_pointer : line_last[slot];

    always_comb begin
      if (open_slot[slot]) begin
        placed_mask[slot] = write_bytes;
      end else if (write_slot[slot]) begin
        placed_mask[slot] = line_mask[slot] | write_bytes;
      end else begin
        placed_mask[slot] = line_mask[slot];
      end
    end

    always_comb begin
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        if (write_slot[slot] && write_bytes[byte_index]) begin
          placed_data[slot][byte_index] = drain_data[8*(byte_index%8) +: 8];
        end else begin
          placed_data[slot][byte_index] = line_data[slot][byte_index];
        end
      end
    end
  end

  // Hold the candidate while the copies are written at its read edge, because the copy
  // would return the old word. Only the last store of a region committed in the cycle of
  // its stage 1 can still be this late.
  assign candidate_hold = copy_write_valid && copy_write_index == candidate_pointer[5:0];
  assign drain_issue = candidate_valid & ~candidate_hold & ~stall;
  assign drain_read_enable = drain_issue;
  assign drain_read_address = candidate_pointer[5:0];

  // refill the candidate register from the buffer
  assign offer_take = offer_valid & (~candidate_valid | drain_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= offer_take | (candidate_valid & ~drain_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take) begin
      candidate_pointer <= offer_pointer;
      candidate_addr <= offer_addr;
      candidate_mask <= offer_mask;
    end
  end

  // Decide now whether the candidate joins the newest line, so that the line closes a
  // cycle early and the FIFO keeps one line per cycle with two slots. A store still on
  // its way to the candidate register keeps the line open.
  assign newest_line = pending_valid ? pending_line : line_addr[newest_slot];
  assign newest_full = pending_valid & ~pending_new & (&(line_mask[newest_slot] | write_bytes));
  assign keep_open = (pending_valid | newest_open) & ~newest_full
                   & (candidate_valid ? (candidate_addr[39:6] == newest_line) : offer_valid);
  assign open_next = keep_open & ~stall;

  // advance the FIFO on the L1 handshake
  assign accept = send & l1_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      line_valid <= 2'b00;
      newest_open <= 1'b0;
      send <= 1'b0;
    end else begin
      pending_valid <= stall | drain_issue;
      line_valid[0] <= accept ? placed_valid[1] : placed_valid[0];
      line_valid[1] <= ~accept & placed_valid[1];
      newest_open <= open_next;
      if (accept) begin
        send <= placed_valid[1] & ~open_next;
      end else begin
        send <= placed_valid[0] & (placed_valid[1] | ~open_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      pending_new <= ~keep_open;
      pending_line <= candidate_addr[39:6];
      pending_dword <= candidate_addr[5:3];
      pending_bytes <= candidate_mask;
      pending_pointer <= candidate_pointer;
    end
  end

  // load slot 0 from slot 1 on a handshake, else from the drain
  always_ff @(posedge clk) begin
    if (accept) begin
      line_addr[0] <= placed_addr[1];
      line_mask[0] <= placed_mask[1];
      line_last[0] <= placed_last[1];
    end else if (write_slot[0]) begin
      line_addr[0] <= placed_addr[0];
      line_mask[0] <= placed_mask[0];
      line_last[0] <= placed_last[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (accept) begin
        line_data[0][byte_index] <= placed_data[1][byte_index];
      end else if (write_slot[0] && write_bytes[byte_index]) begin
        line_data[0][byte_index] <= placed_data[0][byte_index];
      end
    end
  end

  // load slot 1 from the drain
  always_ff @(posedge clk) begin
    if (write_slot[1]) begin
      line_addr[1] <= placed_addr[1];
      line_mask[1] <= placed_mask[1];
      line_last[1] <= placed_last[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (write_slot[1] && write_bytes[byte_index]) begin
        line_data[1][byte_index] <= placed_data[1][byte_index];
      end
    end
  end

  // drive the L1 port and the release of drained entries
  assign wcb_valid = send;
  assign l1_wr_addr = line_addr[0];
  assign l1_wr_data = line_data[0];
  assign l1_wr_mask = line_mask[0];
  assign release_valid = accept;
  assign release_pointer = line_last[0];
  assign wcb_busy = line_valid[0];

endmodule
