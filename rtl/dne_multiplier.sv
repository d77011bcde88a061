module dne_multiplier (
  input  logic               stage1_clk,
  input  logic               stage2_clk,
  input  logic signed [7:0]  weight,
  input  logic        [7:0]  activation,
  input  logic               signed_activation,
  output logic signed [15:0] product
);

  logic signed [8:0]  operand;
  logic signed [11:0] low_partial;
  logic signed [11:0] high_partial;
  logic signed [11:0] low_partial_q;
  logic signed [11:0] high_partial_q;

  assign operand = {signed_activation & activation[7], activation};

  // partial products on the low nibble and the upper five bits
  assign low_partial = weight * $signed({1'b0, operand[3:0]});

  // the high partial product is kept modulo 2^12 because it is shifted by
  // four and the full product always fits in 16 bits
  assign high_partial = weight * $signed(operand[8:4]);

  always_ff @(posedge stage1_clk) begin
    low_partial_q <= low_partial;
    high_partial_q <= high_partial;
  end

  always_ff @(posedge stage2_clk) begin
    product <= {high_partial_q, 4'b0000} + 16'(low_partial_q);
  end

endmodule
