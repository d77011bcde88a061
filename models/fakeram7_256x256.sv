module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];
  logic         unknown_control;

  // an unknown enable, write or address in an enabled cycle spoils the whole array, as in the kit
  assign unknown_control = (ce_in !== 1'b0) & ((ce_in !== 1'b1) | (^we_in === 1'bx) | (^addr_in === 1'bx));

  always_ff @(posedge clk) begin
    if (unknown_control) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end else if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // read data is valid only in the cycle after a read, to catch use of a stale word
  always_ff @(posedge clk) begin
    if (!unknown_control & ce_in & !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
