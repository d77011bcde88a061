module dne_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [63:0]  act_data,
  input  logic [255:0] wgt_data,
  input  logic         ctl_valid,
  input  logic         ctl_first,
  input  logic         ctl_last,
  input  logic [1:0]   ctl_layer,
  input  logic [4:0]   ctl_shift,
  output logic         res_valid,
  output logic [31:0]  res_data
);

  logic         rst_q;
  logic         operand_clk;
  logic         control_clk;
  logic         result_clk;
  logic [63:0]  act_q;
  logic [255:0] wgt_q;
  logic [6:0]   stage_valid;
  logic [3:0]   stage_first;
  logic [6:0]   stage_last;
  logic [6:0][1:0] stage_layer;
  logic [4:0][4:0] stage_shift;
  logic [5:0]   base_enable;
  logic [5:0]   upper_enable;
  logic [63:0]  lane_result;

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // operand register
  dne_clock_gate operand_gate (
    .clk(clk),
    .enable(ctl_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    act_q <= act_data;
    wgt_q <= wgt_data;
  end

  // valid chain
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_valid <= '0;
      res_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], ctl_valid};
      res_valid <= stage_valid[6] & stage_last[6];
    end
  end

  // control fields, clocked while a tap enters or is in flight
  dne_clock_gate control_gate (
    .clk(clk),
    .enable(~rst_q | ctl_valid | (|stage_valid[5:0])),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_q) begin
      stage_first <= '0;
      stage_last <= '0;
      stage_layer <= '0;
      stage_shift <= '0;
    end else begin
      stage_first <= {stage_first[2:0], ctl_first};
      stage_last <= {stage_last[5:0], ctl_last};
      stage_layer <= {stage_layer[5:0], ctl_layer};
      stage_shift <= {stage_shift[3:0], ctl_shift};
    end
  end

  // lane stage enables, lanes 1 to 3 are idle in layer 3
  for (genvar k = 0; k < 6; k++) begin : enable
    if (k == 5) begin : requantize
      assign base_enable[k] = stage_valid[k] & stage_last[k];
    end else begin : step
      assign base_enable[k] = stage_valid[k];
    end
    assign upper_enable[k] = base_enable[k] & (stage_layer[k] != 2'd3);
  end

  // slices are assigned ahead of the instance because Icarus loses the
  // genvar once it has elaborated a module with its own generate loops
  for (genvar l = 0; l < 4; l++) begin : lane
    logic [5:0]  stage_enable;
    logic [63:0] weights;
    logic [15:0] result;

    assign stage_enable = (l == 0) ? base_enable : upper_enable;
    assign weights = wgt_q[64*l +: 64];
    assign lane_result[16*l +: 16] = result;

    dne_lane datapath (
      .clk(clk),
      .scan_en(scan_en),
      .stage_enable(stage_enable),
      .signed_high_byte(stage_layer[0] == 2'd1),
      .voxel_mode(stage_layer[1] == 2'd1),
      .first(stage_first[3]),
      .shift(stage_shift[4]),
      .signed_output(stage_layer[4] == 2'd3),
      .activations(act_q),
      .weights(weights),
      .result(result)
    );
  end

  // result register
  dne_clock_gate result_gate (
    .clk(clk),
    .enable(stage_valid[6] & stage_last[6]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (stage_layer[6] == 2'd3) begin
      res_data <= {16'h0000, lane_result[15:0]};
    end else begin
      res_data <= {lane_result[55:48], lane_result[39:32], lane_result[23:16], lane_result[7:0]};
    end
  end

endmodule
