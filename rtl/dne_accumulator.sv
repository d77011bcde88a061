module dne_accumulator (
  input  logic               clk,
  input  logic               first,
  input  logic signed [27:0] dot,
  output logic signed [31:0] total
);

  logic signed [31:0] base;
  logic signed [32:0] sum;
  logic               overflow;

  assign base = first ? 32'sd0 : total;
  assign sum = 33'(base) + 33'(dot);
  assign overflow = sum[32] ^ sum[31];

  always_ff @(posedge clk) begin
    if (overflow) begin
      total <= {sum[32], {31{~sum[32]}}};
    end else begin
      total <= sum[31:0];
    end
  end

endmodule
