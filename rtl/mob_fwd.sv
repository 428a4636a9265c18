// Load forwarding

module mob_fwd (
  input  logic        clk,
  input  logic        rst,
  input  logic        search_valid,
  input  logic        search_hit,
  input  logic [5:0]  search_index,
  input  logic [7:0]  search_mask,
  input  logic [7:0]  search_cover,
  input  logic        write_valid,
  input  logic [5:0]  write_index,
  input  logic [7:0]  write_mask,
  input  logic [63:0] write_data_late,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        fwd_valid,
  output logic [63:0] fwd_data,
  output logic [7:0]  fwd_mask,
  output logic        fwd_replay
);

  logic       read_valid;
  logic [7:0] read_mask;
  logic [7:0] read_overlay;
  logic       read_replay;
  logic [7:0] overlay_next;
  logic [7:0] merged_data [8];

  // read the data copy
  assign read_enable = search_valid & search_hit;
  assign read_address = search_index;

  // The copy returns the old word when a store writes it at the read edge, so take that
  // store's bytes from the write pipeline one cycle later.
  assign overlay_next = (write_valid && write_index == search_index) ? write_mask : 8'h00;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid) begin
      read_mask <= search_mask;
      read_overlay <= overlay_next;
      read_replay <= |(search_cover & ~search_mask);
    end
  end

  // merge the overlay and clear unsupplied bytes
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (!read_mask[byte_index]) begin
        merged_data[byte_index] = 8'h00;
      end else if (read_overlay[byte_index]) begin
        merged_data[byte_index] = write_data_late[8*byte_index +: 8];
      end else begin
        merged_data[byte_index] = read_data[8*byte_index +: 8];
      end
    end
  end

  // register the response
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
      fwd_mask <= 8'h00;
      fwd_replay <= 1'b0;
    end else begin
      fwd_valid <= read_valid;
      if (read_valid) begin
        fwd_mask <= read_mask;
        fwd_replay <= read_replay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        fwd_data[8*byte_index +: 8] <= merged_data[byte_index];
      end
    end
  end

endmodule
