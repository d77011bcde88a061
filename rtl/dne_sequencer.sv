module dne_sequencer #(
  parameter int TILES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_depth,
  input  logic [4:0]  cfg_shift1,
  input  logic [4:0]  cfg_shift2,
  input  logic [4:0]  cfg_shift3,
  input  logic        plane_written,
  output logic        plane_released,
  output logic        brick_weights_done,
  output logic        busy,
  output logic [31:0] layer_two_cycles,
  output logic [15:0] layer_two_segments,
  output logic        issue_tap,
  output logic        issue_prefetch,
  output logic [1:0]  issue_layer,
  output logic [1:0]  issue_run,
  output logic [5:0]  issue_cycle,
  output logic [3:0]  issue_window,
  output logic [2:0]  issue_sub,
  output logic [4:0]  issue_index,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_run_last,
  output logic        issue_segment_last,
  output logic [4:0]  issue_shift,
  output logic [4:0]  segment,
  output logic [4:0]  segment_x,
  output logic [8:0]  segment_base,
  output logic        next_valid,
  output logic [4:0]  next_segment,
  output logic [8:0]  next_base,
  output logic [2:0]  input_slot,
  output logic [1:0]  layer_two_slot,
  output logic [1:0]  layer_three_slot
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PREFETCH,
    TAPS
  } state_t;

  // idle slots before a prefetch, one less than the count
  localparam logic [4:0] LAYER_IDLE = 5'd17;
  localparam logic [4:0] STEP_IDLE = 5'd3;
  localparam logic [4:0] STEP_IDLE_NO_ONE = 5'd25;

  state_t      state;
  logic [1:0]  layer;
  logic [8:0]  step;
  logic [7:0]  depth;
  logic [4:0]  shift1;
  logic [4:0]  shift2;
  logic [4:0]  shift3;
  logic [4:0]  gap;
  logic [1:0]  run;
  logic [5:0]  cycle;
  logic [3:0]  window;
  logic [2:0]  sub;
  logic [4:0]  index;
  logic [4:0]  next_x;
  logic [2:0]  release_slot;
  logic [3:0]  ring_count;
  logic [8:0]  released;
  logic [8:0]  release_target;
  logic        weights_done_pending;

  logic [4:0]  width;
  logic [4:0]  segments;
  logic [5:0]  run_cycles;
  logic [1:0]  runs;
  logic [4:0]  prefetch_slots;
  logic        run_end;
  logic        segment_end;
  logic        layer_end;
  logic        has_one;
  logic        has_two;
  logic        has_three;
  logic        last_step;
  logic        next_has_one;
  logic [8:0]  step_target;
  logic [8:0]  planes_needed;
  logic        planes_ready;
  logic        release_now;
  logic        brick_start;
  logic [5:0]  advanced_x;
  logic        wraps;
  logic        cycle_count;
  logic        segment_count;
  logic [3:0][7:0] cycle_bytes;
  logic [1:0][7:0] segment_bytes;
  logic [3:0]  cycles_step;
  logic [2:0]  cycles_full;
  logic        segments_full;

  // layer geometry
  always_comb begin
    case (layer)
      2'd1: begin
        width = 5'd20;
        run_cycles = 6'd6;
        runs = 2'd3;
        prefetch_slots = 5'd27;
      end
      2'd2: begin
        width = 5'd18;
        run_cycles = 6'd53;
        runs = 2'd3;
        prefetch_slots = 5'd5;
      end
      default: begin
        width = 5'd16;
        run_cycles = 6'd53;
        runs = 2'd0;
        prefetch_slots = 5'd5;
      end
    endcase
    segments = 5'((32'(width) * 32'(width) + TILES - 1) / TILES - 1);
  end

  assign run_end = cycle == run_cycles;
  assign segment_end = run_end & (run == runs);
  assign layer_end = segment_end & (segment == segments);

  // layers of the current step, step = s + 2
  assign has_one = step <= 9'(depth) + 9'd3;
  assign has_two = step >= 9'd3;
  assign has_three = step >= 9'd5;
  assign last_step = step == 9'(depth) + 9'd4;
  assign next_has_one = step < 9'(depth) + 9'd3;

  // released planes of the brick once this step ends
  always_comb begin
    if (last_step) begin
      step_target = 9'(depth) + 9'd6;
    end else if (step <= 9'd2) begin
      step_target = step + 9'd1;
    end else if (step <= 9'd4) begin
      step_target = 9'd3;
    end else begin
      step_target = step - 9'd1;
    end
  end

  // planes of the brick that the step needs in the ring
  assign planes_needed = (step + 9'd3 < 9'(depth) + 9'd6) ? step + 9'd3 : 9'(depth) + 9'd6;
  assign planes_ready = 9'(ring_count) + released >= planes_needed;
  assign release_now = released != release_target;
  assign brick_start = (state == IDLE) & (gap == 5'd0) & ~release_now & (ring_count >= 4'd3);

  // next segment in raster order
  assign advanced_x = 6'(next_x) + 6'(TILES);
  assign wraps = advanced_x >= 6'(width);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      layer <= 2'd1;
      step <= '0;
      depth <= '0;
      shift1 <= '0;
      shift2 <= '0;
      shift3 <= '0;
      gap <= '0;
      run <= '0;
      cycle <= '0;
      window <= '0;
      sub <= '0;
      index <= '0;
      segment <= '0;
      segment_x <= '0;
      segment_base <= '0;
      next_segment <= '0;
      next_x <= '0;
      next_base <= '0;
      input_slot <= '0;
      layer_two_slot <= '0;
      layer_three_slot <= '0;
      release_target <= '0;
      weights_done_pending <= 1'b0;
    end else begin
      weights_done_pending <= 1'b0;
      case (state)
        IDLE: begin
          if (gap != 5'd0) begin
            gap <= gap - 5'd1;
          end
          if (brick_start) begin
            state <= PREFETCH;
            layer <= 2'd1;
            step <= '0;
            depth <= cfg_depth;
            shift1 <= cfg_shift1;
            shift2 <= cfg_shift2;
            shift3 <= cfg_shift3;
            input_slot <= release_slot;
            release_target <= '0;
            index <= '0;
            sub <= '0;
            next_segment <= '0;
            next_x <= '0;
            next_base <= '0;
          end
        end

        WAIT: begin
          if (gap != 5'd0) begin
            gap <= gap - 5'd1;
          end else if (planes_ready) begin
            state <= PREFETCH;
            index <= '0;
            sub <= '0;
            next_segment <= '0;
            next_x <= '0;
            next_base <= '0;
          end
        end

        PREFETCH: begin
          index <= index + 5'd1;
          sub <= sub + 3'd1;
          if (index == prefetch_slots) begin
            state <= TAPS;
            run <= '0;
            cycle <= '0;
            window <= '0;
            sub <= '0;
            index <= '0;
            segment <= next_segment;
            segment_x <= next_x;
            segment_base <= next_base;
            next_segment <= next_segment + 5'd1;
            next_x <= wraps ? 5'(advanced_x - 6'(width)) : 5'(advanced_x);
            next_base <= next_base + 9'(TILES) + (wraps ? 9'd2 : 9'd0);
          end
        end

        TAPS: begin
          // cycle, window and run counters
          cycle <= run_end ? 6'd0 : cycle + 6'd1;
          sub <= (sub == 3'd5 || run_end) ? 3'd0 : sub + 3'd1;
          if (run_end) begin
            window <= '0;
          end else if (sub == 3'd5) begin
            window <= window + 4'd1;
          end
          index <= (segment_end || layer != 2'd1) ? 5'd0 : index + 5'd1;
          if (segment_end) begin
            run <= '0;
          end else if (run_end) begin
            run <= run + 2'd1;
          end

          // segment advance
          if (segment_end) begin
            segment <= next_segment;
            segment_x <= next_x;
            segment_base <= next_base;
            next_segment <= next_segment + 5'd1;
            next_x <= wraps ? 5'(advanced_x - 6'(width)) : 5'(advanced_x);
            next_base <= next_base + 9'(TILES) + (wraps ? 9'd2 : 9'd0);
          end

          // layer and step changes
          if (layer_end) begin
            if (layer == 2'd1 && has_two) begin
              state <= WAIT;
              layer <= 2'd2;
              gap <= LAYER_IDLE;
            end else if (layer == 2'd2 && has_three) begin
              state <= WAIT;
              layer <= 2'd3;
              gap <= LAYER_IDLE;
            end else begin
              release_target <= step_target;
              input_slot <= (input_slot == 3'd5) ? 3'd0 : input_slot + 3'd1;
              if (has_one) begin
                layer_two_slot <= layer_two_slot + 2'd1;
              end
              if (has_two) begin
                layer_three_slot <= (layer_three_slot == 2'd2) ? 2'd0 : layer_three_slot + 2'd1;
              end
              step <= step + 9'd1;
              layer <= next_has_one ? 2'd1 : 2'd2;
              gap <= next_has_one ? STEP_IDLE : STEP_IDLE_NO_ONE;
              if (last_step) begin
                state <= IDLE;
                layer <= 2'd1;
                gap <= STEP_IDLE;
                weights_done_pending <= 1'b1;
              end else begin
                state <= WAIT;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // plane releases, one a cycle, and the ring count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_released <= 1'b0;
      released <= '0;
      release_slot <= '0;
      ring_count <= '0;
      brick_weights_done <= 1'b0;
    end else begin
      plane_released <= release_now;
      brick_weights_done <= weights_done_pending;
      ring_count <= ring_count + 4'(plane_written) - 4'(release_now);
      if (brick_start) begin
        released <= '0;
      end else if (release_now) begin
        released <= released + 9'd1;
        release_slot <= (release_slot == 3'd5) ? 3'd0 : release_slot + 3'd1;
      end
    end
  end

  // Layer-two counters for the status reply, counted by bytes. A byte steps when every byte below it is full,
  // and each byte keeps a flag of being full, so that no carry runs through more than one byte in a cycle.
  assign cycle_count = (state == TAPS) & (layer == 2'd2);
  assign segment_count = cycle_count & segment_end;

  assign cycles_step[0] = cycle_count;
  assign cycles_step[1] = cycle_count & cycles_full[0];
  assign cycles_step[2] = cycle_count & cycles_full[0] & cycles_full[1];
  assign cycles_step[3] = cycle_count & cycles_full[0] & cycles_full[1] & cycles_full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_bytes <= '0;
      cycles_full <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (cycles_step[k]) begin
          cycle_bytes[k] <= cycle_bytes[k] + 8'd1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (cycles_step[k]) begin
          cycles_full[k] <= cycle_bytes[k] == 8'hfe;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_bytes <= '0;
      segments_full <= 1'b0;
    end else if (segment_count) begin
      segment_bytes[0] <= segment_bytes[0] + 8'd1;
      segments_full <= segment_bytes[0] == 8'hfe;
      if (segments_full) begin
        segment_bytes[1] <= segment_bytes[1] + 8'd1;
      end
    end
  end

  assign layer_two_cycles = cycle_bytes;
  assign layer_two_segments = segment_bytes;

  assign busy = state != IDLE;
  assign issue_tap = state == TAPS;
  assign issue_prefetch = state == PREFETCH;
  assign issue_layer = layer;
  assign issue_run = run;
  assign issue_cycle = cycle;
  assign issue_window = window;
  assign issue_sub = sub;
  assign issue_index = index;
  assign issue_first = cycle == 6'd0;
  assign issue_last = run_end;
  assign issue_run_last = run == runs;
  assign issue_segment_last = segment == segments;
  assign next_valid = next_segment <= segments;

  always_comb begin
    case (layer)
      2'd1: issue_shift = shift1;
      2'd2: issue_shift = shift2;
      default: issue_shift = shift3;
    endcase
  end

endmodule
