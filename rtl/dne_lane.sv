module dne_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [5:0]  stage_enable,
  input  logic        signed_high_byte,
  input  logic        voxel_mode,
  input  logic        first,
  input  logic [4:0]  shift,
  input  logic        signed_output,
  input  logic [63:0] activations,
  input  logic [63:0] weights,
  output logic [15:0] result
);

  logic [5:0]          stage_clk;
  logic [127:0]        products;
  logic                product_voxel_mode;
  logic signed [25:0]  dot;
  logic                dot_first;
  logic signed [31:0]  total;
  logic [4:0]          total_shift;
  logic                total_signed_output;

  // one gate per pipeline stage
  for (genvar k = 0; k < 6; k++) begin : stage
    dne_clock_gate gate (
      .clk(clk),
      .enable(stage_enable[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // multiplier pairs, the odd one takes the high byte of a voxel
  for (genvar j = 0; j < 4; j++) begin : pair
    dne_multiplier even_multiplier (
      .stage1_clk(stage_clk[0]),
      .stage2_clk(stage_clk[1]),
      .weight(weights[16*j +: 8]),
      .activation(activations[16*j +: 8]),
      .signed_activation(1'b0),
      .product(products[32*j +: 16])
    );

    dne_multiplier odd_multiplier (
      .stage1_clk(stage_clk[0]),
      .stage2_clk(stage_clk[1]),
      .weight(weights[16*j+8 +: 8]),
      .activation(activations[16*j+8 +: 8]),
      .signed_activation(signed_high_byte),
      .product(products[32*j+16 +: 16])
    );
  end

  // local copies of the control keep wide fanouts inside the lane
  always_ff @(posedge stage_clk[1]) begin
    product_voxel_mode <= voxel_mode;
  end

  dne_adder_tree tree (
    .stage1_clk(stage_clk[2]),
    .stage2_clk(stage_clk[3]),
    .voxel_mode(product_voxel_mode),
    .products(products),
    .dot(dot)
  );

  always_ff @(posedge stage_clk[3]) begin
    dot_first <= first;
  end

  dne_accumulator accumulator (
    .clk(stage_clk[4]),
    .first(dot_first),
    .dot(28'(dot)),
    .total(total)
  );

  always_ff @(posedge stage_clk[4]) begin
    total_shift <= shift;
    total_signed_output <= signed_output;
  end

  dne_requantize requantize (
    .clk(stage_clk[5]),
    .shift(total_shift),
    .signed_output(total_signed_output),
    .total(total),
    .result(result)
  );

endmodule
