module dne_packet_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [63:0]  in_data,
  output logic         cfg_valid,
  output logic [7:0]   cfg_depth,
  output logic [4:0]   cfg_shift1,
  output logic [4:0]   cfg_shift2,
  output logic [4:0]   cfg_shift3,
  output logic         weights_valid,
  output logic         wmem_write,
  output logic [7:0]   wmem_address,
  output logic [255:0] wmem_data,
  output logic         ring_write_request,
  output logic [7:0]   ring_write_address,
  output logic [255:0] ring_write_data,
  input  logic         ring_write_grant,
  output logic         plane_written,
  input  logic         plane_released,
  input  logic         brick_weights_done,
  output logic         input_open,
  output logic [7:0]   error_count,
  output logic         status_request,
  input  logic         status_sent,
  input  logic         offer_valid,
  input  logic         offer_last,
  input  logic [63:44] offer_header,
  output logic         header_hold
);

  localparam logic [15:0] SYNC = 16'hA5C3;
  localparam logic [9:0] WEIGHTS_LAST_BEAT = 10'd975;
  localparam logic [9:0] PLANE_LAST_BEAT = 10'd120;
  localparam logic [7:0] LAST_SLOT_BASE = 8'd155;
  localparam logic [2:0] RING_SLOTS = 3'd6;

  typedef enum logic [1:0] {
    HEADER,
    DROP,
    WEIGHTS,
    PLANE
  } state_t;

  state_t       state;
  logic [9:0]   beat;
  logic [191:0] assembly;
  logic [7:0]   slot_base;
  logic [2:0]   slots_used;
  logic [2:0]   bricks_pending;
  logic [8:0]   planes_left;

  logic [255:0] buffer_data [4];
  logic [7:0]   buffer_address [4];
  logic [3:0]   buffer_plane_end;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   buffer_count;
  logic         buffer_full;

  logic         accept;
  logic         payload_ready;
  logic         in_header;
  logic         in_payload;
  logic         sync_ok;
  logic [3:0]   packet_type;
  logic         is_config;
  logic         is_weights;
  logic         is_plane;
  logic         is_status;
  logic         offer_sync;
  logic [3:0]   offer_type;
  logic         config_hold;
  logic         plane_hold;
  logic         config_error;
  logic         weights_error;
  logic         plane_error;
  logic         status_error;
  logic         header_error;
  logic         last_beat;
  logic         payload_error;
  logic         packet_error;
  logic         error_pending;
  logic         config_apply;
  logic         weights_start;
  logic         weights_complete;
  logic         plane_start;
  logic         plane_fail;
  logic         plane_done;
  logic         brick_open;
  logic         word_push;
  logic [255:0] word;
  logic         buffer_pop;

  // header decode
  assign sync_ok = in_data[63:48] == SYNC;
  assign packet_type = in_data[47:44];
  assign is_config = sync_ok & (packet_type == 4'd1);
  assign is_weights = sync_ok & (packet_type == 4'd2);
  assign is_plane = sync_ok & (packet_type == 4'd3);
  assign is_status = sync_ok & (packet_type == 4'd4);

  // holds at the header, judged on the beat offered at the west port once every earlier beat has been taken
  // an open brick turns these packets into errors, because holding them would also hold the planes that close it
  assign config_hold = ~input_open & (bricks_pending != 3'd0);
  assign plane_hold = cfg_valid & weights_valid & (slots_used == RING_SLOTS);
  assign offer_sync = offer_header[63:48] == SYNC;
  assign offer_type = offer_header[47:44];

  always_comb begin
    if (!offer_valid) begin
      header_hold = config_hold | plane_hold | status_request;
    end else if (!offer_sync) begin
      header_hold = 1'b0;
    end else begin
      case (offer_type)
        4'd1, 4'd2: header_hold = config_hold;
        4'd3: header_hold = plane_hold & ~offer_last;
        4'd4: header_hold = status_request;
        default: header_hold = 1'b0;
      endcase
    end
  end

  // Payload beats are taken without the header decode and the reset, which keeps both out of the enables of the
  // word registers. Every control register that a payload beat moves has its own reset.
  assign buffer_full = buffer_count[2];
  assign payload_ready = ~buffer_full;
  assign in_ready = rst_n & payload_ready;
  assign accept = in_valid & in_ready;
  assign in_header = accept & (state == HEADER);
  assign in_payload = in_valid & payload_ready & ((state == WEIGHTS) | (state == PLANE));

  // header checks
  assign config_error = is_config & (~in_last | input_open | (in_data[7:0] == 8'd0));
  assign weights_error = is_weights & (in_last | input_open);
  assign plane_error = is_plane & (in_last | ~cfg_valid | ~weights_valid);
  assign status_error = is_status & ~in_last;
  assign header_error = ~(is_config | is_weights | is_plane | is_status) | config_error | weights_error | plane_error | status_error;

  // payload checks
  assign last_beat = (state == WEIGHTS) ? (beat == WEIGHTS_LAST_BEAT) : (beat == PLANE_LAST_BEAT);
  assign payload_error = last_beat ^ in_last;
  assign packet_error = (in_header & header_error) | (in_payload & payload_error);

  assign config_apply = in_header & is_config & ~config_error;
  assign weights_start = in_header & is_weights & ~input_open;
  assign weights_complete = in_payload & (state == WEIGHTS) & last_beat & in_last;
  assign plane_start = in_header & is_plane & ~plane_error;
  assign plane_fail = in_payload & (state == PLANE) & payload_error;
  assign plane_done = in_payload & (state == PLANE) & last_beat & in_last;
  assign brick_open = plane_done & (planes_left == 9'd0);

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      beat <= '0;
    end else if (accept) begin
      case (state)
        HEADER: begin
          beat <= '0;
          if (header_error) begin
            if (!in_last) begin
              state <= DROP;
            end
          end else if (is_weights) begin
            state <= WEIGHTS;
          end else if (is_plane) begin
            state <= PLANE;
          end
        end
        DROP: begin
          if (in_last) begin
            state <= HEADER;
          end
        end
        default: begin
          beat <= beat + 10'd1;
          if (in_last) begin
            state <= HEADER;
          end else if (last_beat) begin
            state <= DROP;
          end
        end
      endcase
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_depth <= '0;
      cfg_shift1 <= '0;
      cfg_shift2 <= '0;
      cfg_shift3 <= '0;
    end else if (config_apply) begin
      cfg_valid <= 1'b1;
      cfg_depth <= in_data[7:0];
      cfg_shift1 <= in_data[12:8];
      cfg_shift2 <= in_data[20:16];
      cfg_shift3 <= in_data[28:24];
    end
  end

  // weights
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_valid <= 1'b0;
    end else if (weights_start) begin
      weights_valid <= 1'b0;
    end else if (weights_complete) begin
      weights_valid <= 1'b1;
    end
  end

  // word assembly, beat 120 of a plane fills word 30 alone
  always_ff @(posedge clk) begin
    if (in_payload) begin
      case (beat[1:0])
        2'd0: assembly[63:0] <= in_data;
        2'd1: assembly[127:64] <= in_data;
        2'd2: assembly[191:128] <= in_data;
        default: ;
      endcase
    end
  end

  assign word = ((state == PLANE) & last_beat) ? {192'd0, in_data} : {in_data, assembly};

  // weight memory write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wmem_write <= 1'b0;
    end else begin
      wmem_write <= in_payload & (state == WEIGHTS) & (beat[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (in_payload & (state == WEIGHTS) & (beat[1:0] == 2'd3)) begin
      wmem_address <= beat[9:2];
      wmem_data <= {in_data, assembly};
    end
  end

  // ring slot and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_base <= '0;
      slots_used <= '0;
    end else begin
      if (plane_done) begin
        slot_base <= (slot_base == LAST_SLOT_BASE) ? 8'd0 : slot_base + 8'd31;
      end
      slots_used <= slots_used + 3'(plane_start) - 3'(plane_fail) - 3'(plane_released);
    end
  end

  // bricks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planes_left <= '0;
      bricks_pending <= '0;
    end else begin
      if (brick_open) begin
        planes_left <= 9'(cfg_depth) + 9'd5;
      end else if (plane_done) begin
        planes_left <= planes_left - 9'd1;
      end
      bricks_pending <= bricks_pending + 3'(brick_open) - 3'(brick_weights_done);
    end
  end

  assign input_open = planes_left != 9'd0;

  // status request and errors
  // An error is counted one cycle after its beat. A status reply samples the count no earlier than two cycles
  // after the beat before its header, so every reply still sees every earlier error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      error_pending <= 1'b0;
      error_count <= '0;
    end else begin
      if (status_sent) begin
        status_request <= 1'b0;
      end else if (in_header & is_status & ~status_error) begin
        status_request <= 1'b1;
      end
      error_pending <= packet_error;
      if (error_pending & (error_count != 8'd255)) begin
        error_count <= error_count + 8'd1;
      end
    end
  end

  // stream buffer
  assign word_push = in_payload & (state == PLANE) & ((beat[1:0] == 2'd3) | last_beat);
  assign buffer_pop = ring_write_request & ring_write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (word_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(word_push) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      buffer_data[write_pointer] <= word;
      buffer_address[write_pointer] <= slot_base + 8'(beat[6:2]);
      buffer_plane_end[write_pointer] <= last_beat & in_last;
    end
  end

  assign ring_write_request = buffer_count != 3'd0;
  assign ring_write_address = buffer_address[read_pointer];
  assign ring_write_data = buffer_data[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_written <= 1'b0;
    end else begin
      plane_written <= buffer_pop & buffer_plane_end[read_pointer];
    end
  end

endmodule
