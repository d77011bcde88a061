module dne_spine_stage #(
  parameter int TILE_COUNT = 8,
  parameter int REPEATERS = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      tap_valid,
  input  logic                      tap_first,
  input  logic                      tap_last,
  input  logic [1:0]                tap_layer,
  input  logic [4:0]                tap_shift,
  input  logic [TILE_COUNT*64-1:0]  tap_act,
  input  logic [255:0]              tap_weights,
  output logic                      ctl_valid,
  output logic                      ctl_first,
  output logic                      ctl_last,
  output logic [1:0]                ctl_layer,
  output logic [4:0]                ctl_shift,
  output logic [TILE_COUNT*64-1:0]  act_data,
  output logic [255:0]              wgt_data,
  input  logic [TILE_COUNT-1:0]     tile_res_valid,
  input  logic [TILE_COUNT*32-1:0]  tile_res_data,
  output logic [TILE_COUNT-1:0]     res_valid,
  output logic [TILE_COUNT*32-1:0]  res_data
);

  logic                     drive_valid;
  logic                     drive_first;
  logic                     drive_last;
  logic [1:0]               drive_layer;
  logic [4:0]               drive_shift;
  logic [TILE_COUNT*64-1:0] drive_act;
  logic [255:0]             drive_weights;
  logic                     drive_clk;

  // drive register, with nothing after it on the way to the tile pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drive_valid <= 1'b0;
      drive_first <= 1'b0;
      drive_last <= 1'b0;
      drive_layer <= '0;
      drive_shift <= '0;
    end else begin
      drive_valid <= tap_valid;
      drive_first <= tap_first;
      drive_last <= tap_last;
      drive_layer <= tap_layer;
      drive_shift <= tap_shift;
    end
  end

  dne_clock_gate u_drive_gate (
    .clk(clk),
    .enable(tap_valid),
    .test_enable(scan_en),
    .gated_clk(drive_clk)
  );

  always_ff @(posedge drive_clk) begin
    drive_act <= tap_act;
    drive_weights <= tap_weights;
  end

  if (REPEATERS != 0) begin : g_repeater
    logic                     result_clk;
    logic                     repeat_clk;

    // outbound repeater
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_valid <= 1'b0;
        ctl_first <= 1'b0;
        ctl_last <= 1'b0;
        ctl_layer <= '0;
        ctl_shift <= '0;
      end else begin
        ctl_valid <= drive_valid;
        ctl_first <= drive_first;
        ctl_last <= drive_last;
        ctl_layer <= drive_layer;
        ctl_shift <= drive_shift;
      end
    end

    dne_clock_gate u_repeat_gate (
      .clk(clk),
      .enable(drive_valid),
      .test_enable(scan_en),
      .gated_clk(repeat_clk)
    );

    always_ff @(posedge repeat_clk) begin
      act_data <= drive_act;
      wgt_data <= drive_weights;
    end

    // inbound repeater
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid <= '0;
      end else begin
        res_valid <= tile_res_valid;
      end
    end

    dne_clock_gate u_result_gate (
      .clk(clk),
      .enable(|tile_res_valid),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      res_data <= tile_res_data;
    end
  end else begin : g_direct
    assign ctl_valid = drive_valid;
    assign ctl_first = drive_first;
    assign ctl_last = drive_last;
    assign ctl_layer = drive_layer;
    assign ctl_shift = drive_shift;
    assign act_data = drive_act;
    assign wgt_data = drive_weights;
    assign res_valid = tile_res_valid;
    assign res_data = tile_res_data;
  end

endmodule
