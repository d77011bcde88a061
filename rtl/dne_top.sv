module dne_top #(
  parameter int TILES = 16,
  parameter int SPINE_STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic [63:0]      s_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser,
  output logic [63:0]      m_axis_tdata,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [TILES-1:0] scan_in,
  output logic [TILES-1:0] scan_out
);

  localparam int ROW = TILES / 2;

  logic                 west_rst_n;
  logic                 east_rst_n;

  // stream and decoder
  logic                 stream_valid;
  logic                 stream_ready;
  logic                 stream_last;
  logic                 header_hold;
  logic [63:0]          stream_data;
  logic                 cfg_valid;
  logic [7:0]           cfg_depth;
  logic [4:0]           cfg_shift1;
  logic [4:0]           cfg_shift2;
  logic [4:0]           cfg_shift3;
  logic                 weights_valid;
  logic                 wmem_write;
  logic [7:0]           wmem_address;
  logic [255:0]         wmem_data;
  logic                 ring_write_request;
  logic [7:0]           ring_write_address;
  logic [255:0]         ring_write_data;
  logic                 ring_write_grant;
  logic                 plane_written;
  logic                 plane_released;
  logic                 brick_weights_done;
  logic                 input_open;
  logic [7:0]           error_count;
  logic                 status_request;
  logic                 status_sent;

  // sequencer
  logic                 busy;
  logic [31:0]          layer_two_cycles;
  logic [15:0]          layer_two_segments;
  logic                 issue_tap;
  logic                 issue_prefetch;
  logic [1:0]           issue_layer;
  logic [1:0]           issue_run;
  logic [5:0]           issue_cycle;
  logic [3:0]           issue_window;
  logic [2:0]           issue_sub;
  logic [4:0]           issue_index;
  logic                 issue_first;
  logic                 issue_last;
  logic                 issue_run_last;
  logic                 issue_segment_last;
  logic [4:0]           issue_shift;
  logic [4:0]           segment;
  logic [4:0]           segment_x;
  logic [8:0]           segment_base;
  logic                 next_valid;
  logic [4:0]           next_segment;
  logic [8:0]           next_base;
  logic [2:0]           input_slot;
  logic [1:0]           layer_two_slot;
  logic [1:0]           layer_three_slot;

  // window builder and weights
  logic                 in_read;
  logic [7:0]           in_address;
  logic [255:0]         in_read_data;
  logic [3:0]           l2_read;
  logic [3:0][7:0]      l2_address;
  logic [2:0]           l3_read;
  logic [2:0][7:0]      l3_address;
  logic [2:0][6:0]      bus_select;
  logic [2:0][255:0]    bus_data;
  logic [3:0][255:0]    l2_read_data;
  logic [2:0][255:0]    l3_read_data;
  logic [255:0]         aligned_data;
  logic [15:0]          residual_enable;
  logic                 tap_valid;
  logic                 tap_first;
  logic                 tap_last;
  logic [1:0]           tap_layer;
  logic [4:0]           tap_shift;
  logic [TILES*64-1:0]  tap_act;
  logic                 wgt_read;
  logic [7:0]           wgt_address;
  logic [255:0]         wgt_read_data;
  logic [255:0]         tap_weights;

  // collector
  logic [3:0]           l2_write;
  logic [3:0][7:0]      l2_write_address;
  logic [3:0][255:0]    l2_write_data;
  logic [2:0]           l3_write;
  logic [2:0][7:0]      l3_write_address;
  logic [2:0][255:0]    l3_write_data;
  logic                 out_valid;
  logic [TILES-1:0]     res_valid;
  logic [TILES*32-1:0]  res_data;

  // spine and tiles
  logic [1:0]           ctl_valid;
  logic [1:0]           ctl_first;
  logic [1:0]           ctl_last;
  logic [1:0][1:0]      ctl_layer;
  logic [1:0][4:0]      ctl_shift;
  logic [1:0][255:0]    wgt_data;
  logic [TILES*64-1:0]  act_data;
  logic [TILES-1:0]     tile_res_valid;
  logic [TILES*32-1:0]  tile_res_data;

  // west reset register, and its copy beside the east port
  always_ff @(posedge clk) begin
    west_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    east_rst_n <= west_rst_n;
  end

  dne_stream_in u_stream_in (
    .clk(clk),
    .rst_n(west_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .out_valid(stream_valid),
    .out_ready(stream_ready),
    .out_last(stream_last),
    .out_data(stream_data),
    .header_hold(header_hold)
  );

  dne_packet_decoder u_decoder (
    .clk(clk),
    .rst_n(west_rst_n),
    .in_valid(stream_valid),
    .in_ready(stream_ready),
    .in_last(stream_last),
    .in_data(stream_data),
    .cfg_valid(cfg_valid),
    .cfg_depth(cfg_depth),
    .cfg_shift1(cfg_shift1),
    .cfg_shift2(cfg_shift2),
    .cfg_shift3(cfg_shift3),
    .weights_valid(weights_valid),
    .wmem_write(wmem_write),
    .wmem_address(wmem_address),
    .wmem_data(wmem_data),
    .ring_write_request(ring_write_request),
    .ring_write_address(ring_write_address),
    .ring_write_data(ring_write_data),
    .ring_write_grant(ring_write_grant),
    .plane_written(plane_written),
    .plane_released(plane_released),
    .brick_weights_done(brick_weights_done),
    .input_open(input_open),
    .error_count(error_count),
    .status_request(status_request),
    .status_sent(status_sent),
    .offer_valid(s_axis_tvalid),
    .offer_last(s_axis_tlast),
    .offer_header(s_axis_tdata[63:44]),
    .header_hold(header_hold)
  );

  dne_sequencer #(
    .TILES(TILES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(west_rst_n),
    .cfg_depth(cfg_depth),
    .cfg_shift1(cfg_shift1),
    .cfg_shift2(cfg_shift2),
    .cfg_shift3(cfg_shift3),
    .plane_written(plane_written),
    .plane_released(plane_released),
    .brick_weights_done(brick_weights_done),
    .busy(busy),
    .layer_two_cycles(layer_two_cycles),
    .layer_two_segments(layer_two_segments),
    .issue_tap(issue_tap),
    .issue_prefetch(issue_prefetch),
    .issue_layer(issue_layer),
    .issue_run(issue_run),
    .issue_cycle(issue_cycle),
    .issue_window(issue_window),
    .issue_sub(issue_sub),
    .issue_index(issue_index),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_run_last(issue_run_last),
    .issue_segment_last(issue_segment_last),
    .issue_shift(issue_shift),
    .segment(segment),
    .segment_x(segment_x),
    .segment_base(segment_base),
    .next_valid(next_valid),
    .next_segment(next_segment),
    .next_base(next_base),
    .input_slot(input_slot),
    .layer_two_slot(layer_two_slot),
    .layer_three_slot(layer_three_slot)
  );

  dne_window_builder #(
    .TILES(TILES)
  ) u_window_builder (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .issue_tap(issue_tap),
    .issue_prefetch(issue_prefetch),
    .issue_layer(issue_layer),
    .issue_run(issue_run),
    .issue_cycle(issue_cycle),
    .issue_window(issue_window),
    .issue_sub(issue_sub),
    .issue_index(issue_index),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_run_last(issue_run_last),
    .issue_shift(issue_shift),
    .segment(segment),
    .segment_x(segment_x),
    .segment_base(segment_base),
    .next_valid(next_valid),
    .next_segment(next_segment),
    .next_base(next_base),
    .input_slot(input_slot),
    .layer_two_slot(layer_two_slot),
    .layer_three_slot(layer_three_slot),
    .in_read(in_read),
    .in_address(in_address),
    .in_read_data(in_read_data),
    .l2_read(l2_read),
    .l2_address(l2_address),
    .l3_read(l3_read),
    .l3_address(l3_address),
    .bus_select(bus_select),
    .bus_data(bus_data),
    .aligned_data(aligned_data),
    .residual_enable(residual_enable),
    .tap_valid(tap_valid),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_layer(tap_layer),
    .tap_shift(tap_shift),
    .act_data(tap_act)
  );

  dne_weight_broadcast u_weight_broadcast (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .issue_tap(issue_tap),
    .issue_layer(issue_layer),
    .issue_run(issue_run),
    .issue_cycle(issue_cycle),
    .issue_index(issue_index),
    .wgt_read(wgt_read),
    .wgt_address(wgt_address),
    .wgt_read_data(wgt_read_data),
    .weights(tap_weights)
  );

  dne_output_collector #(
    .TILES(TILES)
  ) u_collector (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .issue_tap(issue_tap),
    .issue_last(issue_last),
    .issue_layer(issue_layer),
    .issue_run(issue_run),
    .issue_segment_last(issue_segment_last),
    .segment(segment),
    .layer_two_slot(layer_two_slot),
    .layer_three_slot(layer_three_slot),
    .res_valid(res_valid),
    .res_data(res_data),
    .aligned_data(aligned_data),
    .residual_enable(residual_enable),
    .l2_write(l2_write),
    .l2_write_address(l2_write_address),
    .l2_write_data(l2_write_data),
    .l3_write(l3_write),
    .l3_write_address(l3_write_address),
    .l3_write_data(l3_write_data),
    .layer_two_cycles(layer_two_cycles),
    .layer_two_segments(layer_two_segments),
    .error_count(error_count),
    .busy(busy),
    .input_open(input_open),
    .weights_valid(weights_valid),
    .cfg_valid(cfg_valid),
    .status_request(status_request),
    .status_sent(status_sent),
    .out_valid(out_valid),
    .out_last(m_axis_tlast),
    .out_user(m_axis_tuser),
    .out_data(m_axis_tdata)
  );

  assign m_axis_tvalid = out_valid & east_rst_n;

  // input ring: the window and residual reads take the port, stream words wait
  assign ring_write_grant = ring_write_request & ~in_read;

  dne_sram u_sram_in (
    .clk(clk),
    .test_mode(test_mode),
    .enable(in_read | ring_write_grant),
    .write(ring_write_grant),
    .address(in_read ? in_address : ring_write_address),
    .write_data(ring_write_data),
    .read_data(in_read_data)
  );

  // layer-two ring, word j in macro j mod 4
  dne_sram u_sram_l2_0 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(l2_read[0] | l2_write[0]),
    .write(l2_write[0]),
    .address(l2_write[0] ? l2_write_address[0] : l2_address[0]),
    .write_data(l2_write_data[0]),
    .read_data(l2_read_data[0])
  );

  dne_sram u_sram_l2_1 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(l2_read[1] | l2_write[1]),
    .write(l2_write[1]),
    .address(l2_write[1] ? l2_write_address[1] : l2_address[1]),
    .write_data(l2_write_data[1]),
    .read_data(l2_read_data[1])
  );

  dne_sram u_sram_l2_2 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(l2_read[2] | l2_write[2]),
    .write(l2_write[2]),
    .address(l2_write[2] ? l2_write_address[2] : l2_address[2]),
    .write_data(l2_write_data[2]),
    .read_data(l2_read_data[2])
  );

  dne_sram u_sram_l2_3 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(l2_read[3] | l2_write[3]),
    .write(l2_write[3]),
    .address(l2_write[3] ? l2_write_address[3] : l2_address[3]),
    .write_data(l2_write_data[3]),
    .read_data(l2_read_data[3])
  );

  // layer-three ring, word j in macro j mod 3
  dne_sram u_sram_l3_0 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(l3_read[0] | l3_write[0]),
    .write(l3_write[0]),
    .address(l3_write[0] ? l3_write_address[0] : l3_address[0]),
    .write_data(l3_write_data[0]),
    .read_data(l3_read_data[0])
  );

  dne_sram u_sram_l3_1 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(l3_read[1] | l3_write[1]),
    .write(l3_write[1]),
    .address(l3_write[1] ? l3_write_address[1] : l3_address[1]),
    .write_data(l3_write_data[1]),
    .read_data(l3_read_data[1])
  );

  dne_sram u_sram_l3_2 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(l3_read[2] | l3_write[2]),
    .write(l3_write[2]),
    .address(l3_write[2] ? l3_write_address[2] : l3_address[2]),
    .write_data(l3_write_data[2]),
    .read_data(l3_read_data[2])
  );

  // weights: the decoder writes only between bricks
  dne_sram u_sram_wgt (
    .clk(clk),
    .test_mode(test_mode),
    .enable(wmem_write | wgt_read),
    .write(wmem_write),
    .address(wmem_write ? wmem_address : wgt_address),
    .write_data(wmem_data),
    .read_data(wgt_read_data)
  );

  // shared read buses of the layer-two and layer-three rings
  for (genvar b = 0; b < 3; b++) begin : g_bus
    dne_read_bus u_read_bus (
      .select(bus_select[b]),
      .layer_two_data(l2_read_data),
      .layer_three_data(l3_read_data),
      .bus_data(bus_data[b])
    );
  end

  // spine drive sets, north row then south row
  for (genvar side = 0; side < 2; side++) begin : g_spine
    dne_spine_stage #(
      .TILE_COUNT(ROW),
      .REPEATERS(SPINE_STAGES - 1)
    ) u_spine (
      .clk(clk),
      .rst_n(west_rst_n),
      .scan_en(scan_en),
      .tap_valid(tap_valid),
      .tap_first(tap_first),
      .tap_last(tap_last),
      .tap_layer(tap_layer),
      .tap_shift(tap_shift),
      .tap_act(tap_act[ROW * 64 * side +: ROW * 64]),
      .tap_weights(tap_weights),
      .ctl_valid(ctl_valid[side]),
      .ctl_first(ctl_first[side]),
      .ctl_last(ctl_last[side]),
      .ctl_layer(ctl_layer[side]),
      .ctl_shift(ctl_shift[side]),
      .act_data(act_data[ROW * 64 * side +: ROW * 64]),
      .wgt_data(wgt_data[side]),
      .tile_res_valid(tile_res_valid[ROW * side +: ROW]),
      .tile_res_data(tile_res_data[ROW * 32 * side +: ROW * 32]),
      .res_valid(res_valid[ROW * side +: ROW]),
      .res_data(res_data[ROW * 32 * side +: ROW * 32])
    );
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int SIDE = t / ROW;
    logic [3:0] chain_out;

    dne_tile u_tile (
      .clk(clk),
      .rst_n(west_rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in({chain_out[2:0], scan_in[t]}),
      .scan_out(chain_out),
      .act_data(act_data[64 * t +: 64]),
      .wgt_data(wgt_data[SIDE]),
      .ctl_valid(ctl_valid[SIDE]),
      .ctl_first(ctl_first[SIDE]),
      .ctl_last(ctl_last[SIDE]),
      .ctl_layer(ctl_layer[SIDE]),
      .ctl_shift(ctl_shift[SIDE]),
      .res_valid(tile_res_valid[t]),
      .res_data(tile_res_data[32 * t +: 32])
    );

    assign scan_out[t] = chain_out[3];
  end

endmodule
