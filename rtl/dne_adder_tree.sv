module dne_adder_tree (
  input  logic               stage1_clk,
  input  logic               stage2_clk,
  input  logic               voxel_mode,
  input  logic [127:0]       products,
  output logic signed [25:0] dot
);

  logic [95:0] pair_sum;
  logic [95:0] pair_sum_q;

  // pairs, high byte weighted by 256 in voxel mode
  for (genvar j = 0; j < 4; j++) begin : pair
    logic signed [15:0] even_product;
    logic signed [15:0] odd_product;
    logic signed [23:0] odd_term;

    assign even_product = products[32*j +: 16];
    assign odd_product = products[32*j+16 +: 16];
    assign odd_term = voxel_mode ? {odd_product, 8'h00} : 24'(odd_product);
    assign pair_sum[24*j +: 24] = odd_term + 24'(even_product);
  end

  always_ff @(posedge stage1_clk) begin
    pair_sum_q <= pair_sum;
  end

  always_ff @(posedge stage2_clk) begin
    dot <= 26'($signed(pair_sum_q[23:0])) + 26'($signed(pair_sum_q[47:24])) + 26'($signed(pair_sum_q[71:48])) + 26'($signed(pair_sum_q[95:72]));
  end

endmodule
