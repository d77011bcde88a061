module dne_requantize (
  input  logic               clk,
  input  logic [4:0]         shift,
  input  logic               signed_output,
  input  logic signed [31:0] total,
  output logic        [15:0] result
);

  logic signed [32:0] shifted;
  logic signed [31:0] quotient;
  logic        [31:0] sticky_mask;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic signed [32:0] rounded;

  // floor quotient with the guard bit below it
  assign shifted = $signed({total, 1'b0}) >>> shift;
  assign quotient = shifted[32:1];
  assign guard = shifted[0];

  // bits below the guard
  assign sticky_mask = ~(32'hffff_ffff << shift) >> 1;
  assign sticky = |(total & sticky_mask);

  // round half to even
  assign round_up = guard & (sticky | quotient[0]);
  assign rounded = 33'(quotient) + 33'(round_up);

  always_ff @(posedge clk) begin
    if (signed_output) begin
      if (rounded > 33'sd32767) begin
        result <= 16'h7fff;
      end else if (rounded < -33'sd32768) begin
        result <= 16'h8000;
      end else begin
        result <= rounded[15:0];
      end
    end else begin
      if (rounded[32]) begin
        result <= 16'h0000;
      end else if (rounded > 33'sd255) begin
        result <= 16'h00ff;
      end else begin
        result <= {8'h00, rounded[7:0]};
      end
    end
  end

endmodule
