module dne_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [63:0] s_axis_tdata,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        header_hold
);

  logic        ready_q;
  logic        header_next;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        accept;
  logic        advance;
  logic        skid_valid_next;

  // the reset term makes tready fall in the first cycle of reset, one edge before ready_q clears
  assign s_axis_tready = ready_q & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign advance = ~out_valid | out_ready;
  assign skid_valid_next = advance ? 1'b0 : (skid_valid | accept);

  // valid and ready
  // Between packets tready stays low until the decoder has taken the last beat and settled, and then rises only
  // if the decoder would not hold the offered header. A hold thus shows at the port on the header itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      header_next <= 1'b1;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (accept) begin
        header_next <= s_axis_tlast;
      end
      if (accept & s_axis_tlast) begin
        ready_q <= 1'b0;
      end else if (header_next & ~accept) begin
        ready_q <= ~out_valid & ~skid_valid & ~header_hold;
      end else begin
        ready_q <= ~skid_valid_next;
      end
      skid_valid <= skid_valid_next;
      if (advance) begin
        out_valid <= skid_valid | accept;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        out_last <= skid_last;
        out_data <= skid_data;
      end else begin
        out_last <= s_axis_tlast;
        out_data <= s_axis_tdata;
      end
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_last <= s_axis_tlast;
      skid_data <= s_axis_tdata;
    end
  end

endmodule
