// Store-buffer load search

module mob_sb_search #(
  parameter int SB_ENTRIES = 38
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        load_valid,
  input  logic [39:3]                 load_addr,
  input  logic [7:0]                  load_bytes,
  input  logic [SB_ENTRIES-1:0]       entry_valid,
  input  logic [SB_ENTRIES-1:0][36:0] entry_addr,
  input  logic [SB_ENTRIES-1:0][7:0]  entry_mask,
  input  logic [SB_ENTRIES-1:0]       entry_young,
  output logic                        result_valid,
  output logic                        result_hit,
  output logic [5:0]                  result_index,
  output logic [7:0]                  result_mask,
  output logic [7:0]                  result_cover
);

  localparam int LEVELS = 6;
  localparam int LEAVES = 1 << LEVELS;
  localparam int NODES = 2 * LEAVES - 1;

  logic [SB_ENTRIES-1:0]      address_match;
  logic [SB_ENTRIES-1:0][7:0] overlap;

  // Selection tree in heap order: node k has children 2k+1 (lower entries) and 2k+2.
  logic [NODES-1:1]      young_found;
  logic [NODES-1:0]      any_found;
  logic [NODES-1:0][7:0] node_mask;
  logic [NODES-1:0][7:0] node_cover;
  logic [NODES-1:0][5:0] node_index;

  // compare every entry
  always_comb begin
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      address_match[entry] = entry_valid[entry] & (entry_addr[entry] == load_addr);
      overlap[entry] = entry_mask[entry] & load_bytes;
    end
  end

  // load the leaves
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : gen_leaf
    if (leaf < SB_ENTRIES) begin : gen_entry
      assign any_found[LEAVES-1+leaf] = address_match[leaf] & (|overlap[leaf]);
      assign young_found[LEAVES-1+leaf] = address_match[leaf] & (|overlap[leaf]) & entry_young[leaf];
      assign node_mask[LEAVES-1+leaf] = overlap[leaf];
      assign node_cover[LEAVES-1+leaf] = address_match[leaf] ? overlap[leaf] : 8'h00;
      assign node_index[LEAVES-1+leaf] = 6'(leaf);
    end else begin : gen_unused
      assign any_found[LEAVES-1+leaf] = 1'b0;
      assign young_found[LEAVES-1+leaf] = 1'b0;
      assign node_mask[LEAVES-1+leaf] = 8'h00;
      assign node_cover[LEAVES-1+leaf] = 8'h00;
      assign node_index[LEAVES-1+leaf] = 6'(leaf);
    end
  end

  // Pick the youngest match at each node. Entries below the tail were allocated after
  // the wrap, so a match among them beats any match at or above the tail.
  for (genvar node = 0; node < LEAVES - 1; node++) begin : gen_node
    logic take_upper;

    assign take_upper = young_found[2*node+2] | (any_found[2*node+2] & ~young_found[2*node+1]);
    if (node > 0) begin : gen_young
      assign young_found[node] = young_found[2*node+1] | young_found[2*node+2];
    end
    assign any_found[node] = any_found[2*node+1] | any_found[2*node+2];
    assign node_mask[node] = take_upper ? node_mask[2*node+2] : node_mask[2*node+1];
    assign node_index[node] = take_upper ? node_index[2*node+2] : node_index[2*node+1];
    assign node_cover[node] = node_cover[2*node+1] | node_cover[2*node+2];
  end

  // register the result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      result_hit <= any_found[0];
      result_index <= node_index[0];
      result_mask <= any_found[0] ? node_mask[0] : 8'h00;
      result_cover <= node_cover[0];
    end
  end

endmodule
