module dne_window_builder #(
  parameter int TILES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  issue_tap,
  input  logic                  issue_prefetch,
  input  logic [1:0]            issue_layer,
  input  logic [1:0]            issue_run,
  input  logic [5:0]            issue_cycle,
  input  logic [3:0]            issue_window,
  input  logic [2:0]            issue_sub,
  input  logic [4:0]            issue_index,
  input  logic                  issue_first,
  input  logic                  issue_last,
  input  logic                  issue_run_last,
  input  logic [4:0]            issue_shift,
  input  logic [4:0]            segment,
  input  logic [4:0]            segment_x,
  input  logic [8:0]            segment_base,
  input  logic                  next_valid,
  input  logic [4:0]            next_segment,
  input  logic [8:0]            next_base,
  input  logic [2:0]            input_slot,
  input  logic [1:0]            layer_two_slot,
  input  logic [1:0]            layer_three_slot,
  output logic                  in_read,
  output logic [7:0]            in_address,
  input  logic [255:0]          in_read_data,
  output logic [3:0]            l2_read,
  output logic [3:0][7:0]       l2_address,
  output logic [2:0]            l3_read,
  output logic [2:0][7:0]       l3_address,
  output logic [2:0][6:0]       bus_select,
  input  logic [2:0][255:0]     bus_data,
  output logic [255:0]          aligned_data,
  output logic [15:0]           residual_enable,
  output logic                  tap_valid,
  output logic                  tap_first,
  output logic                  tap_last,
  output logic [1:0]            tap_layer,
  output logic [4:0]            tap_shift,
  output logic [TILES*64-1:0]   act_data
);

  // 16-bit fields of a window register: slots 0 to 10 have 16, slot 11 has 4
  localparam int FIELDS = 180;
  localparam int SLOTS = 12;
  localparam int POSITIONS = TILES + 2;

  // field of element e of layer-one row r; four row tails share a slot
  function automatic int row_field(input int r, input int e);
    if (e < 16) begin
      return 16 * r + (e + 4 * (r % 4)) % 16;
    end
    return 16 * (9 + r / 4) + 4 * (r % 4) + e - 16;
  endfunction

  function automatic int field_slot(input int f);
    return f / 16;
  endfunction

  // read group that fills a slot of the next window
  function automatic int group_of_slot(input int slot);
    return (slot == 9) ? 3 : slot / 3;
  endfunction

  function automatic logic [7:0] input_base(input logic [2:0] slot);
    return 8'(31 * 32'(slot));
  endfunction

  function automatic logic [7:0] layer_two_base(input logic [1:0] slot);
    return 8'(50 * 32'(slot));
  endfunction

  function automatic logic [7:0] layer_three_base(input logic [1:0] slot);
    return 8'(54 * 32'(slot));
  endfunction

  logic        layer_one;
  logic        layer_two;
  logic        layer_three;

  // layer-one reads, one segment ahead
  logic [3:0]  row;
  logic [1:0]  row_word;
  logic [1:0]  row_dy;
  logic [7:0]  plane_base [3];
  logic [5:0]  row_first [3];
  logic [3:0]  row_offset [3];
  logic [2:0]  row_third;
  logic [7:0]  row_address [1:8];
  logic [7:0]  row_next_address;
  logic [7:0]  read_address;
  logic        row_needed;
  logic        row_read;

  // window targets of layers two and three
  logic        target_valid;
  logic [3:0]  target_window;
  logic [8:0]  target_base;
  logic [4:0]  target_segment;
  logic        group_read;
  logic        group_direct;
  logic        group_current;
  logic [1:0]  group;
  logic [2:0]  bus_read;
  logic [7:0]  three_address;
  logic [3:0]  l2_read_next;
  logic [7:0]  l2_address_next [4];
  logic [2:0]  l3_read_next;
  logic [6:0]  bus_select_next [3];
  logic [7:0]  two_address [4];
  logic [7:0]  three_read_address;

  // ring addresses of the target window, two cycles ahead of its reads
  logic [7:0]  two_slot_base [3];
  logic [7:0]  three_slot_base [3];
  logic [1:0]  ahead_dz;
  logic [1:0]  ahead_dy;
  logic [8:0]  ahead_base;
  logic [5:0]  ahead_row;
  logic [5:0]  ahead_current_row;
  logic [5:0]  group_reach [4];
  logic [1:0]  group_spacing [4][4];
  logic [7:0]  two_target [4][4];
  logic [3:0]  two_hit [4];
  logic [1:0]  two_turn [4];
  logic [7:0]  three_target [3];
  logic [7:0]  three_current [3];

  // residual reads
  logic        residual_read;
  logic [8:0]  residual_start;
  logic [7:0]  residual_base;
  logic [7:0]  residual_address;
  logic [7:0]  residual_second;
  logic [3:0]  residual_offset;
  logic        copy;

  // commands of the reads in flight
  logic        issued_row_load;
  logic [3:0]  issued_row;
  logic [1:0]  issued_word;
  logic [3:0]  issued_offset;
  logic        issued_group_load;
  logic        issued_group_direct;
  logic [1:0]  issued_group;
  logic [6:0]  issued_bus_select [3];
  logic        issued_residual_load;
  logic        issued_residual_word;
  logic [3:0]  issued_residual_offset;
  logic        issued_copy;
  logic [3:0]  issued_amount;
  logic        issued_tap;
  logic        issued_first;
  logic        issued_last;
  logic [1:0]  issued_layer;
  logic [4:0]  issued_shift;
  logic [2:0]  issued_cycle;
  logic [2:0]  issued_sub;
  logic [4:0]  issued_x;

  // commands of the read data that lands next
  logic        landing_row_load;
  logic [3:0]  landing_row;
  logic [1:0]  landing_word;
  logic [3:0]  landing_offset;
  logic [6:0]  landing_bus_select [3];
  logic        landing_group_load;
  logic        landing_group_direct;
  logic [1:0]  landing_group;
  logic        landing_residual_load;
  logic        landing_residual_word;
  logic [3:0]  landing_residual_offset;
  logic        landing_copy;
  logic [3:0]  landing_amount;
  logic        landing_tap;
  logic        landing_first;
  logic        landing_last;
  logic [1:0]  landing_layer;
  logic [4:0]  landing_shift;
  logic [2:0]  landing_cycle;
  logic [2:0]  landing_sub;
  logic [4:0]  landing_x;

  // select of the coming tap
  logic [6:0]  select_one;
  logic [5:0]  select_feature;
  logic [TILES-1:0] wrap;

  logic [255:0] rotate_1;
  logic [255:0] rotate_2;
  logic [255:0] rotate_4;
  logic [2:0][255:0] merged;
  logic [15:0] head_mask;
  logic [4:0]  head_reach [16];
  logic [4:0]  tail_reach [4];
  logic [4:0]  residual_reach [16];
  logic [3:0]  tail_mask;
  logic [FIELDS-1:0] next_enable;
  logic [SLOTS-1:0]  current_enable;
  logic [SLOTS-1:0]  current_direct;
  logic [15:0] next_field [FIELDS];
  logic [15:0] current_field [FIELDS];
  logic [63:0] gathered [POSITIONS];

  assign layer_one = issue_layer == 2'd1;
  assign layer_two = issue_layer == 2'd2;
  assign layer_three = issue_layer == 2'd3;

  // layer-one read position, one behind issue_index, three read slots a row
  always_ff @(posedge clk) begin
    if (!rst_n || (issue_index == 5'd0)) begin
      row <= '0;
      row_word <= '0;
      row_dy <= '0;
    end else if (row_word == 2'd2) begin
      row <= row + 4'd1;
      row_word <= '0;
      row_dy <= (row_dy == 2'd2) ? 2'd0 : row_dy + 2'd1;
    end else begin
      row_word <= row_word + 2'd1;
    end
  end

  // Row starts follow next_base and input_slot one and two cycles late. Every change of either comes with
  // issue_index at 0, and row r is first needed at index 3r + 1, so row 0 alone is taken straight from them.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      plane_base[d] <= input_base(3'((32'(input_slot) + d) % 6));
      row_first[d] <= 6'((32'(next_base) + 22 * d) >> 4);
      row_offset[d] <= 4'(32'(next_base) + 22 * d);
      row_third[d] <= 4'(32'(next_base) + 22 * d) >= 4'd13;
    end
    for (int r = 1; r < 9; r++) begin
      row_address[r] <= plane_base[r / 3] + 8'(row_first[r % 3]);
    end
  end

  always_comb begin
    row_next_address = read_address + 8'd1;
    if (row_word == 2'd2) begin
      case (row)
        4'd0: row_next_address = row_address[1];
        4'd1: row_next_address = row_address[2];
        4'd2: row_next_address = row_address[3];
        4'd3: row_next_address = row_address[4];
        4'd4: row_next_address = row_address[5];
        4'd5: row_next_address = row_address[6];
        4'd6: row_next_address = row_address[7];
        default: row_next_address = row_address[8];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (issue_index == 5'd0) begin
      read_address <= input_base(input_slot) + 8'(next_base[8:4]);
    end else begin
      read_address <= row_next_address;
    end
  end

  assign row_needed = (row_word != 2'd2) | row_third[row_dy];
  assign row_read = layer_one & ((issue_tap & next_valid) | issue_prefetch) & (issue_index != 5'd0) & row_needed;

  // the window after the current one, or the first of the next run
  always_comb begin
    target_valid = 1'b1;
    target_window = issue_window + 4'd1;
    target_base = segment_base;
    target_segment = segment;
    if (issue_prefetch) begin
      target_window = '0;
      target_base = next_base;
      target_segment = next_segment;
    end else if (issue_window == 4'd8) begin
      target_window = '0;
      if (issue_run_last) begin
        target_valid = next_valid;
        target_base = next_base;
        target_segment = next_segment;
      end
    end
  end

  // window groups, three consecutive words a cycle
  always_comb begin
    group_read = 1'b0;
    group_direct = 1'b0;
    group_current = 1'b0;
    group = '0;
    if (layer_two & (issue_tap | issue_prefetch) & (issue_sub >= 3'd2)) begin
      group_read = target_valid;
      group = 2'(issue_sub - 3'd2);
    end
    if (layer_three & issue_prefetch & (issue_sub >= 3'd3)) begin
      group_read = 1'b1;
      group = 2'(issue_sub - 3'd3);
    end
    if (layer_three & issue_tap) begin
      if (issue_window != 4'd8) begin
        if (issue_sub >= 3'd3) begin
          group_read = 1'b1;
          group = 2'(issue_sub - 3'd3);
        end
        // The last group of a run's first window goes straight to the current register, because the second
        // read of the previous window holds the buses until one cycle before the window is used.
        if ((issue_window == 4'd0) & (issue_sub == 3'd0) & (segment != 5'd0)) begin
          group_read = 1'b1;
          group_direct = 1'b1;
          group = 2'd2;
        end
      end else if ((issue_sub >= 3'd1) & (issue_sub <= 3'd3)) begin
        // second read of the last window, for the latency bound
        group_read = 1'b1;
        group_direct = 1'b1;
        group_current = 1'b1;
        group = 2'(issue_sub - 3'd1);
      end else if (issue_sub >= 3'd4) begin
        group_read = target_valid;
        group = 2'(issue_sub - 3'd4);
      end
    end
  end

  // Ring addresses are prepared two cycles before their reads. A window's reads start two slots or more into
  // it, and the direct read in slot 0 of a run takes the target seen in slot 4 of the last window before it.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      two_slot_base[d] <= layer_two_base(2'(layer_two_slot + 2'd1 + 2'(d)));
      three_slot_base[d] <= layer_three_base(2'((32'(layer_three_slot) + 1 + d) % 3));
    end
    ahead_dz <= 2'(target_window / 4'd3);
    ahead_dy <= 2'(target_window % 4'd3);
    ahead_base <= target_base;
    ahead_row <= 6'(target_segment) + 6'(target_window % 4'd3);
    ahead_current_row <= 6'(segment) + 6'd2;
  end

  // group g starts at word ahead_base / 2 + 10 dy + 3 g, and macro m takes the one of its words that is m mod 4
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_reach[g] = 6'(ahead_base[2:1]) + 6'(10 * 32'(ahead_dy)) + 6'(3 * g);
      for (int m = 0; m < 4; m++) begin
        group_spacing[g][m] = 2'(m - 32'(group_reach[g][1:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      two_turn[g] <= group_reach[g][1:0];
      for (int m = 0; m < 4; m++) begin
        two_hit[g][m] <= (g == 3) ? (group_spacing[g][m] == 2'd0) : (group_spacing[g][m] != 2'd3);
        two_target[g][m] <= two_slot_base[ahead_dz] + 8'(ahead_base[8:3]) + 8'(group_reach[g][5:2]) +
                            8'(m < 32'(group_reach[g][1:0]));
      end
    end
    for (int g = 0; g < 3; g++) begin
      three_target[g] <= three_slot_base[ahead_dz] + 8'(3 * 32'(ahead_row)) + 8'(g);
      three_current[g] <= three_slot_base[2] + 8'(3 * 32'(ahead_current_row)) + 8'(g);
    end
  end

  // ring ports of the group
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bus_read[b] = group_read & ((group != 2'd3) | (b == 0));
      bus_select_next[b] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      l2_read_next[m] = layer_two & group_read & two_hit[group][m];
      l2_address_next[m] = two_target[group][m];
      for (int b = 0; b < 3; b++) begin
        bus_select_next[b][m] = layer_two & bus_read[b] & (2'(two_turn[group] + 2'(b)) == 2'(m));
      end
    end
    for (int b = 0; b < 3; b++) begin
      l3_read_next[b] = layer_three & bus_read[b];
      bus_select_next[b][4 + b] = layer_three & bus_read[b];
    end
    three_address = group_current ? three_current[group] : three_target[group];
  end

  // residual row of the segment, two words late in the run, from addresses settled long before
  assign residual_read = layer_three & issue_tap & (issue_window == 4'd8) & (issue_sub >= 3'd4);

  always_ff @(posedge clk) begin
    residual_start <= 9'(22 * 32'(segment) + 69);
    residual_base <= input_base(3'((32'(input_slot) + 4) % 6));
    residual_address <= residual_base + 8'(residual_start[8:4]);
    residual_offset <= residual_start[3:0];
    residual_second <= residual_address + 8'd1;
  end

  // window or segment start
  assign copy = issue_tap & (layer_one ? ((issue_run == 2'd0) & (issue_cycle == 6'd0)) : (issue_sub == 3'd0));

  // memory ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_read <= 1'b0;
      l2_read <= '0;
      l3_read <= '0;
    end else begin
      in_read <= row_read | residual_read;
      l2_read <= l2_read_next;
      l3_read <= l3_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_address <= '0;
      for (int m = 0; m < 4; m++) begin
        two_address[m] <= '0;
      end
      three_read_address <= '0;
    end else begin
      if (residual_read) begin
        in_address <= issue_sub[0] ? residual_second : residual_address;
      end else begin
        in_address <= read_address;
      end
      for (int m = 0; m < 4; m++) begin
        two_address[m] <= l2_address_next[m];
      end
      three_read_address <= three_address;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_two_port
    assign l2_address[m] = two_address[m];
  end

  for (genvar b = 0; b < 3; b++) begin : g_bus_port
    assign l3_address[b] = three_read_address;
    assign bus_select[b] = landing_bus_select[b];
  end

  // load commands and the tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_row_load <= 1'b0;
      issued_row <= '0;
      issued_word <= '0;
      issued_offset <= '0;
      issued_group_load <= 1'b0;
      issued_group_direct <= 1'b0;
      issued_group <= '0;
      for (int b = 0; b < 3; b++) begin
        issued_bus_select[b] <= '0;
      end
      issued_residual_load <= 1'b0;
      issued_residual_word <= 1'b0;
      issued_residual_offset <= '0;
      issued_copy <= 1'b0;
      issued_amount <= '0;
      issued_tap <= 1'b0;
      issued_first <= 1'b0;
      issued_last <= 1'b0;
      issued_layer <= '0;
      issued_shift <= '0;
      issued_cycle <= '0;
      issued_sub <= '0;
      issued_x <= '0;
    end else begin
      issued_row_load <= row_read;
      issued_row <= row;
      issued_word <= row_word;
      issued_offset <= row_offset[row_dy];
      issued_group_load <= group_read;
      issued_group_direct <= group_direct;
      issued_group <= group;
      for (int b = 0; b < 3; b++) begin
        issued_bus_select[b] <= bus_select_next[b];
      end
      issued_residual_load <= residual_read;
      issued_residual_word <= issue_sub[0];
      issued_residual_offset <= residual_offset;
      issued_copy <= copy;
      issued_amount <= residual_read ? residual_offset : row_offset[row_dy] - {row[1:0], 2'b00};
      issued_tap <= issue_tap;
      issued_first <= issue_first;
      issued_last <= issue_last;
      issued_layer <= issue_layer;
      issued_shift <= issue_shift;
      issued_cycle <= issue_cycle[2:0];
      issued_sub <= issue_sub;
      issued_x <= segment_x;
    end
  end

  // read data arrives in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_row_load <= 1'b0;
      landing_row <= '0;
      landing_word <= '0;
      landing_offset <= '0;
      landing_group_load <= 1'b0;
      landing_group_direct <= 1'b0;
      landing_group <= '0;
      for (int b = 0; b < 3; b++) begin
        landing_bus_select[b] <= '0;
      end
      landing_residual_load <= 1'b0;
      landing_residual_word <= 1'b0;
      landing_residual_offset <= '0;
      landing_copy <= 1'b0;
      landing_amount <= '0;
      landing_tap <= 1'b0;
      landing_first <= 1'b0;
      landing_last <= 1'b0;
      landing_layer <= '0;
      landing_shift <= '0;
      landing_cycle <= '0;
      landing_sub <= '0;
      landing_x <= '0;
    end else begin
      landing_row_load <= issued_row_load;
      landing_row <= issued_row;
      landing_word <= issued_word;
      landing_offset <= issued_offset;
      landing_group_load <= issued_group_load;
      landing_group_direct <= issued_group_direct;
      landing_group <= issued_group;
      for (int b = 0; b < 3; b++) begin
        landing_bus_select[b] <= issued_bus_select[b];
      end
      landing_residual_load <= issued_residual_load;
      landing_residual_word <= issued_residual_word;
      landing_residual_offset <= issued_residual_offset;
      landing_copy <= issued_copy;
      landing_amount <= issued_amount;
      landing_tap <= issued_tap;
      landing_first <= issued_first;
      landing_last <= issued_last;
      landing_layer <= issued_layer;
      landing_shift <= issued_shift;
      landing_cycle <= issued_cycle;
      landing_sub <= issued_sub;
      landing_x <= issued_x;
    end
  end

  // input-ring words turned so that each voxel lands in its field
  assign rotate_1 = landing_amount[0] ? {in_read_data[15:0], in_read_data[255:16]} : in_read_data;
  assign rotate_2 = landing_amount[1] ? {rotate_1[31:0], rotate_1[255:32]} : rotate_1;
  assign rotate_4 = landing_amount[2] ? {rotate_2[63:0], rotate_2[255:64]} : rotate_2;
  assign aligned_data = landing_amount[3] ? {rotate_4[127:0], rotate_4[255:128]} : rotate_4;

  for (genvar b = 0; b < 3; b++) begin : g_merge
    assign merged[b] = landing_row_load ? aligned_data : bus_data[b];
  end

  // fields of the row that the word covers
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      head_reach[n] = 5'(landing_offset) + 5'((n - 4 * int'(landing_row[1:0])) & 15);
      case (landing_word)
        2'd0: head_mask[n] = ~head_reach[n][4];
        2'd1: head_mask[n] = head_reach[n][4];
        default: head_mask[n] = 1'b0;
      endcase
    end
    for (int i = 0; i < 4; i++) begin
      tail_reach[i] = 5'(landing_offset) + 5'(i);
      case (landing_word)
        2'd1: tail_mask[i] = ~tail_reach[i][4];
        2'd2: tail_mask[i] = tail_reach[i][4];
        default: tail_mask[i] = 1'b0;
      endcase
    end
    for (int x = 0; x < 16; x++) begin
      residual_reach[x] = 5'(landing_residual_offset) + 5'(x);
      residual_enable[x] = landing_residual_load & (residual_reach[x][4] == landing_residual_word);
    end
  end

  // next window enables
  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      next_enable[f] = landing_group_load & ~landing_group_direct & (field_slot(f) <= 9) &
                       (32'(landing_group) == group_of_slot(field_slot(f)));
    end
    for (int r = 0; r < 9; r++) begin
      for (int n = 0; n < 16; n++) begin
        if (32'(landing_row) == r) begin
          next_enable[16 * r + n] = next_enable[16 * r + n] | (landing_row_load & head_mask[n]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (32'(landing_row) == r) begin
          next_enable[row_field(r, 16 + i)] = next_enable[row_field(r, 16 + i)] | (landing_row_load & tail_mask[i]);
        end
      end
    end
  end

  // current window enables, copied from the next window or loaded from the buses
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      current_direct[s] = landing_group_load & landing_group_direct & (s <= 8) & (32'(landing_group) == s / 3);
      current_enable[s] = landing_copy | current_direct[s];
    end
  end

  for (genvar f = 0; f < FIELDS; f++) begin : g_next
    logic gated_clk;

    dne_clock_gate u_gate (
      .clk(clk),
      .enable(next_enable[f]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [15:0] stored;

    // row tails past slot 9 take only row words
    if (field_slot(f) <= 9) begin : g_merged
      always_ff @(posedge gated_clk) begin
        stored <= merged[field_slot(f) % 3][16 * (f % 16) +: 16];
      end
    end else begin : g_row
      always_ff @(posedge gated_clk) begin
        stored <= aligned_data[16 * (f % 16) +: 16];
      end
    end

    assign next_field[f] = stored;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_current
    localparam int FIRST = 16 * s;
    localparam int COUNT = (s == SLOTS - 1) ? FIELDS - 16 * s : 16;
    logic gated_clk;

    dne_clock_gate u_gate (
      .clk(clk),
      .enable(current_enable[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [16*COUNT-1:0] stored;

    // direct loads happen only in layer three, so they take the buses and never the input ring
    if (s <= 8) begin : g_direct
      always_ff @(posedge gated_clk) begin
        for (int n = 0; n < COUNT; n++) begin
          stored[16 * n +: 16] <= current_direct[s] ? bus_data[s % 3][16 * n +: 16] : next_field[FIRST + n];
        end
      end
    end else begin : g_copy
      always_ff @(posedge gated_clk) begin
        for (int n = 0; n < COUNT; n++) begin
          stored[16 * n +: 16] <= next_field[FIRST + n];
        end
      end
    end

    for (genvar n = 0; n < COUNT; n++) begin : g_field
      assign current_field[FIRST + n] = stored[16 * n +: 16];
    end
  end

  // select of the coming tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_one <= '0;
      select_feature <= '0;
      wrap <= '0;
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_layer <= '0;
      tap_shift <= '0;
    end else begin
      for (int c = 0; c < 7; c++) begin
        select_one[c] <= landing_tap & (landing_layer == 2'd1) & (32'(landing_cycle) == c);
      end
      for (int m = 0; m < 6; m++) begin
        select_feature[m] <= landing_tap & (landing_layer != 2'd1) & (32'(landing_sub) == m);
      end
      for (int t = 0; t < TILES; t++) begin
        case (landing_layer)
          2'd1: wrap[t] <= landing_tap & (t + 32'(landing_x) >= 20);
          2'd2: wrap[t] <= landing_tap & (t + 32'(landing_x) >= 18);
          default: wrap[t] <= landing_tap & (t + 32'(landing_x) >= 16);
        endcase
      end
      tap_valid <= landing_tap;
      tap_first <= landing_first;
      tap_last <= landing_last;
      tap_layer <= landing_layer;
      tap_shift <= landing_shift;
    end
  end

  // element select: four taps of the row set in layer one, one voxel and group otherwise
  always_comb begin
    for (int q = 0; q < POSITIONS; q++) begin
      gathered[q] = '0;
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 7; c++) begin
          if (4 * c + j < 27) begin
            gathered[q][16 * j +: 16] = gathered[q][16 * j +: 16] |
                ({16{select_one[c]}} & current_field[row_field((4 * c + j) / 3, q + (4 * c + j) % 3)]);
          end
        end
        for (int m = 0; m < 6; m++) begin
          gathered[q][16 * j +: 16] = gathered[q][16 * j +: 16] |
              ({16{select_feature[m]}} & current_field[8 * (q + m / 2) + 4 * (m % 2) + j]);
        end
      end
    end
  end

  // tiles past the end of the segment's first row take their voxels two further on
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign act_data[64 * t +: 64] = wrap[t] ? gathered[t + 2] : gathered[t];
  end

endmodule
