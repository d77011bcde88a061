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

  logic        one;
  logic        two;
  logic        three;

  // layer one reads, one segment ahead
  logic [4:0]  read_index;
  logic [3:0]  row;
  logic [1:0]  row_word;
  logic [1:0]  row_dz;
  logic [1:0]  row_dy;
  logic [9:0]  row_start;
  logic [2:0]  row_slot;
  logic        row_read;

  // window targets of layers two and three
  logic        target_valid;
  logic [3:0]  target_window;
  logic [8:0]  target_base;
  logic [4:0]  target_segment;
  logic        group_read;
  logic        group_to_x;
  logic [1:0]  group;
  logic [3:0]  group_window;
  logic [8:0]  group_base;
  logic [4:0]  group_segment;
  logic [1:0]  group_dz;
  logic [1:0]  group_dy;
  logic [7:0]  first_word;
  logic [7:0]  bus_word [3];
  logic [2:0]  bus_read;
  logic [1:0]  two_slot;
  logic [1:0]  three_slot;
  logic [7:0]  three_address;
  logic [3:0]  l2_read_next;
  logic [7:0]  l2_address_next [4];
  logic [2:0]  l3_read_next;
  logic [6:0]  bus_select_next [3];

  // residual reads
  logic        residual_read;
  logic [8:0]  residual_start;
  logic [2:0]  residual_slot;
  logic        copy;

  // stage one
  logic        s1_row_load;
  logic [3:0]  s1_row;
  logic [1:0]  s1_word;
  logic [3:0]  s1_offset;
  logic        s1_group_load;
  logic        s1_group_to_x;
  logic [1:0]  s1_group;
  logic [6:0]  s1_bus_select [3];
  logic [6:0]  s2_bus_select [3];
  logic [7:0]  l2_address_unpacked [4];
  logic [7:0]  l3_address_common;
  logic        s1_residual_load;
  logic        s1_residual_word;
  logic [3:0]  s1_residual_offset;
  logic        s1_copy;
  logic        s1_tap;
  logic        s1_first;
  logic        s1_last;
  logic [1:0]  s1_layer;
  logic [4:0]  s1_shift;
  logic [2:0]  s1_cycle;
  logic [2:0]  s1_sub;
  logic [4:0]  s1_x;

  // stage two
  logic        s2_row_load;
  logic [3:0]  s2_row;
  logic [1:0]  s2_word;
  logic [3:0]  s2_offset;
  logic        s2_group_load;
  logic        s2_group_to_x;
  logic [1:0]  s2_group;
  logic        s2_residual_load;
  logic        s2_residual_word;
  logic [3:0]  s2_residual_offset;
  logic        s2_copy;
  logic        s2_tap;
  logic        s2_first;
  logic        s2_last;
  logic [1:0]  s2_layer;
  logic [4:0]  s2_shift;
  logic [2:0]  s2_cycle;
  logic [2:0]  s2_sub;
  logic [4:0]  s2_x;

  // stage three, the select
  logic [6:0]  select_one;
  logic [5:0]  select_feature;
  logic [TILES-1:0] wrap;

  logic [3:0]  amount;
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

  assign one = issue_layer == 2'd1;
  assign two = issue_layer == 2'd2;
  assign three = issue_layer == 2'd3;

  // layer-one row words: three read slots a row, rows in order
  always_comb begin
    read_index = issue_index - 5'd1;
    row = 4'(read_index / 5'd3);
    row_word = 2'(read_index % 5'd3);
    row_dz = 2'(row / 4'd3);
    row_dy = 2'(row % 4'd3);
    row_start = 10'(next_base) + 10'(22 * 32'(row_dy));
    row_slot = 3'((32'(input_slot) + 32'(row_dz)) % 6);
    row_read = one & ((issue_tap & next_valid) | issue_prefetch) & (issue_index != 5'd0);
    row_read = row_read & ((row_word != 2'd2) | (row_start[3:0] >= 4'd13));
  end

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
    group_to_x = 1'b0;
    group = '0;
    group_window = target_window;
    group_base = target_base;
    group_segment = target_segment;
    if (two & (issue_tap | issue_prefetch) & (issue_sub >= 3'd2)) begin
      group_read = target_valid;
      group = 2'(issue_sub - 3'd2);
    end
    if (three & issue_prefetch & (issue_sub >= 3'd3)) begin
      group_read = 1'b1;
      group = 2'(issue_sub - 3'd3);
    end
    if (three & issue_tap) begin
      if (issue_window != 4'd8) begin
        if (issue_sub >= 3'd3) begin
          group_read = 1'b1;
          group = 2'(issue_sub - 3'd3);
        end
        // the last group of a run's first window goes straight to the current register
        if ((issue_window == 4'd0) & (issue_sub == 3'd0) & (segment != 5'd0)) begin
          group_read = 1'b1;
          group_to_x = 1'b1;
          group = 2'd2;
          group_window = '0;
          group_base = segment_base;
          group_segment = segment;
        end
      end else if ((issue_sub >= 3'd1) & (issue_sub <= 3'd3)) begin
        // second read of the last window, for the latency bound
        group_read = 1'b1;
        group_to_x = 1'b1;
        group = 2'(issue_sub - 3'd1);
        group_window = 4'd8;
        group_base = segment_base;
        group_segment = segment;
      end else if (issue_sub >= 3'd4) begin
        group_read = target_valid;
        group = 2'(issue_sub - 3'd4);
      end
    end
    group_dz = 2'(group_window / 4'd3);
    group_dy = 2'(group_window % 4'd3);
  end

  // ring addresses of the group
  always_comb begin
    two_slot = 2'(layer_two_slot + 2'd1 + group_dz);
    three_slot = 2'((32'(layer_three_slot) + 1 + 32'(group_dz)) % 3);
    first_word = 8'((32'(group_base) + 20 * 32'(group_dy) + 6 * 32'(group)) / 2);
    three_address = layer_three_base(three_slot) + 8'(3 * (32'(group_segment) + 32'(group_dy))) + 8'(group);
    for (int b = 0; b < 3; b++) begin
      bus_word[b] = first_word + 8'(b);
      bus_read[b] = group_read & ((group != 2'd3) | (b == 0));
      bus_select_next[b] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      l2_read_next[m] = 1'b0;
      l2_address_next[m] = '0;
      for (int b = 0; b < 3; b++) begin
        if (two & bus_read[b] & (32'(bus_word[b][1:0]) == m)) begin
          l2_read_next[m] = 1'b1;
          l2_address_next[m] = layer_two_base(two_slot) + 8'(bus_word[b][7:2]);
          bus_select_next[b][m] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 3; b++) begin
      l3_read_next[b] = three & bus_read[b];
      bus_select_next[b][4 + b] = three & bus_read[b];
    end
  end

  // residual row of the segment, two words late in the run
  assign residual_read = three & issue_tap & (issue_window == 4'd8) & (issue_sub >= 3'd4);
  assign residual_start = 9'(22 * 32'(segment) + 69);
  assign residual_slot = 3'((32'(input_slot) + 4) % 6);

  // window or segment start
  assign copy = issue_tap & (one ? ((issue_run == 2'd0) & (issue_cycle == 6'd0)) : (issue_sub == 3'd0));

  // stage one: memory ports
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
    if (residual_read) begin
      in_address <= input_base(residual_slot) + 8'(residual_start[8:4]) + 8'(issue_sub[0]);
    end else begin
      in_address <= input_base(row_slot) + 8'(row_start[9:4]) + 8'(row_word);
    end
    for (int m = 0; m < 4; m++) begin
      l2_address_unpacked[m] <= l2_address_next[m];
    end
    l3_address_common <= three_address;
  end

  for (genvar m = 0; m < 4; m++) begin : g_two_port
    assign l2_address[m] = l2_address_unpacked[m];
  end

  for (genvar b = 0; b < 3; b++) begin : g_bus_port
    assign l3_address[b] = l3_address_common;
    assign bus_select[b] = s2_bus_select[b];
  end

  // stage one: load commands and the tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_row_load <= 1'b0;
      s1_row <= '0;
      s1_word <= '0;
      s1_offset <= '0;
      s1_group_load <= 1'b0;
      s1_group_to_x <= 1'b0;
      s1_group <= '0;
      for (int b = 0; b < 3; b++) begin
        s1_bus_select[b] <= '0;
      end
      s1_residual_load <= 1'b0;
      s1_residual_word <= 1'b0;
      s1_residual_offset <= '0;
      s1_copy <= 1'b0;
      s1_tap <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_layer <= '0;
      s1_shift <= '0;
      s1_cycle <= '0;
      s1_sub <= '0;
      s1_x <= '0;
    end else begin
      s1_row_load <= row_read;
      s1_row <= row;
      s1_word <= row_word;
      s1_offset <= row_start[3:0];
      s1_group_load <= group_read;
      s1_group_to_x <= group_to_x;
      s1_group <= group;
      for (int b = 0; b < 3; b++) begin
        s1_bus_select[b] <= bus_select_next[b];
      end
      s1_residual_load <= residual_read;
      s1_residual_word <= issue_sub[0];
      s1_residual_offset <= residual_start[3:0];
      s1_copy <= copy;
      s1_tap <= issue_tap;
      s1_first <= issue_first;
      s1_last <= issue_last;
      s1_layer <= issue_layer;
      s1_shift <= issue_shift;
      s1_cycle <= issue_cycle[2:0];
      s1_sub <= issue_sub;
      s1_x <= segment_x;
    end
  end

  // stage two: read data arrives in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_row_load <= 1'b0;
      s2_row <= '0;
      s2_word <= '0;
      s2_offset <= '0;
      s2_group_load <= 1'b0;
      s2_group_to_x <= 1'b0;
      s2_group <= '0;
      for (int b = 0; b < 3; b++) begin
        s2_bus_select[b] <= '0;
      end
      s2_residual_load <= 1'b0;
      s2_residual_word <= 1'b0;
      s2_residual_offset <= '0;
      s2_copy <= 1'b0;
      s2_tap <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_layer <= '0;
      s2_shift <= '0;
      s2_cycle <= '0;
      s2_sub <= '0;
      s2_x <= '0;
    end else begin
      s2_row_load <= s1_row_load;
      s2_row <= s1_row;
      s2_word <= s1_word;
      s2_offset <= s1_offset;
      s2_group_load <= s1_group_load;
      s2_group_to_x <= s1_group_to_x;
      s2_group <= s1_group;
      for (int b = 0; b < 3; b++) begin
        s2_bus_select[b] <= s1_bus_select[b];
      end
      s2_residual_load <= s1_residual_load;
      s2_residual_word <= s1_residual_word;
      s2_residual_offset <= s1_residual_offset;
      s2_copy <= s1_copy;
      s2_tap <= s1_tap;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_layer <= s1_layer;
      s2_shift <= s1_shift;
      s2_cycle <= s1_cycle;
      s2_sub <= s1_sub;
      s2_x <= s1_x;
    end
  end

  // input-ring words turned so that each voxel lands in its field
  assign amount = s2_row_load ? (s2_offset - {s2_row[1:0], 2'b00}) : s2_residual_offset;
  assign rotate_1 = amount[0] ? {in_read_data[15:0], in_read_data[255:16]} : in_read_data;
  assign rotate_2 = amount[1] ? {rotate_1[31:0], rotate_1[255:32]} : rotate_1;
  assign rotate_4 = amount[2] ? {rotate_2[63:0], rotate_2[255:64]} : rotate_2;
  assign aligned_data = amount[3] ? {rotate_4[127:0], rotate_4[255:128]} : rotate_4;

  for (genvar b = 0; b < 3; b++) begin : g_merge
    assign merged[b] = s2_row_load ? aligned_data : bus_data[b];
  end

  // fields of the row that the word covers
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      head_reach[n] = 5'(s2_offset) + 5'((n - 4 * int'(s2_row[1:0])) & 15);
      case (s2_word)
        2'd0: head_mask[n] = ~head_reach[n][4];
        2'd1: head_mask[n] = head_reach[n][4];
        default: head_mask[n] = 1'b0;
      endcase
    end
    for (int i = 0; i < 4; i++) begin
      tail_reach[i] = 5'(s2_offset) + 5'(i);
      case (s2_word)
        2'd1: tail_mask[i] = ~tail_reach[i][4];
        2'd2: tail_mask[i] = tail_reach[i][4];
        default: tail_mask[i] = 1'b0;
      endcase
    end
    for (int x = 0; x < 16; x++) begin
      residual_reach[x] = 5'(s2_residual_offset) + 5'(x);
      residual_enable[x] = s2_residual_load & (residual_reach[x][4] == s2_residual_word);
    end
  end

  // next window enables
  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      next_enable[f] = s2_group_load & ~s2_group_to_x & (field_slot(f) <= 9) & (32'(s2_group) == group_of_slot(field_slot(f)));
    end
    for (int r = 0; r < 9; r++) begin
      for (int n = 0; n < 16; n++) begin
        if (32'(s2_row) == r) begin
          next_enable[16 * r + n] = next_enable[16 * r + n] | (s2_row_load & head_mask[n]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (32'(s2_row) == r) begin
          next_enable[row_field(r, 16 + i)] = next_enable[row_field(r, 16 + i)] | (s2_row_load & tail_mask[i]);
        end
      end
    end
  end

  // current window enables, copied from the next window or loaded from the buses
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      current_direct[s] = s2_group_load & s2_group_to_x & (s <= 8) & (32'(s2_group) == s / 3);
      current_enable[s] = s2_copy | current_direct[s];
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

    always_ff @(posedge gated_clk) begin
      stored <= merged[field_slot(f) % 3][16 * (f % 16) +: 16];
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

    if (s <= 8) begin : g_direct
      always_ff @(posedge gated_clk) begin
        for (int n = 0; n < COUNT; n++) begin
          stored[16 * n +: 16] <= current_direct[s] ? merged[s % 3][16 * n +: 16] : next_field[FIRST + n];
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

  // stage three: select of the coming tap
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
        select_one[c] <= s2_tap & (s2_layer == 2'd1) & (32'(s2_cycle) == c);
      end
      for (int m = 0; m < 6; m++) begin
        select_feature[m] <= s2_tap & (s2_layer != 2'd1) & (32'(s2_sub) == m);
      end
      for (int t = 0; t < TILES; t++) begin
        case (s2_layer)
          2'd1: wrap[t] <= s2_tap & (t + 32'(s2_x) >= 20);
          2'd2: wrap[t] <= s2_tap & (t + 32'(s2_x) >= 18);
          default: wrap[t] <= s2_tap & (t + 32'(s2_x) >= 16);
        endcase
      end
      tap_valid <= s2_tap;
      tap_first <= s2_first;
      tap_last <= s2_last;
      tap_layer <= s2_layer;
      tap_shift <= s2_shift;
    end
  end

  // element select: four taps of a row set in layer one, one voxel and group otherwise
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
