// Fill bus pipeline

module mob_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] fill_in_data,
  input  logic [63:0]  fill_in_ecc,
  input  logic [23:0]  fill_in_ctrl,
  output logic [511:0] fill_out_data,
  output logic [63:0]  fill_out_ecc,
  output logic [23:0]  fill_out_ctrl
);

  // Stage 1 sits at the south edge, stage 2 at the north edge
  logic [23:0]  stage1_ctrl;
  logic [511:0] stage1_data;
  logic [63:0]  stage1_ecc;
  logic         stage1_clk;

  logic [23:0]  stage2_ctrl;
  logic [511:0] stage2_data;
  logic [63:0]  stage2_ecc;
  logic         stage2_clk;

  // Register the control every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_ctrl <= '0;
      stage2_ctrl <= '0;
    end else begin
      stage1_ctrl <= fill_in_ctrl;
      stage2_ctrl <= stage1_ctrl;
    end
  end

  // Gate each stage's data clock with its incoming valid bit
  mob_icg u_stage1_icg (
    .clk       (clk),
    .enable    (fill_in_ctrl[0]),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  mob_icg u_stage2_icg (
    .clk       (clk),
    .enable    (stage1_ctrl[0]),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // Capture data and ECC
  always_ff @(posedge stage1_clk) begin
    stage1_data <= fill_in_data;
    stage1_ecc <= fill_in_ecc;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
    stage2_ecc <= stage1_ecc;
  end

  assign fill_out_data = stage2_data;
  assign fill_out_ecc = stage2_ecc;
  assign fill_out_ctrl = stage2_ctrl;

endmodule
