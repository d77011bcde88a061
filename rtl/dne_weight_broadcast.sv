module dne_weight_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_tap,
  input  logic [1:0]   issue_layer,
  input  logic [1:0]   issue_run,
  input  logic [5:0]   issue_cycle,
  input  logic [4:0]   issue_index,
  output logic         wgt_read,
  output logic [7:0]   wgt_address,
  input  logic [255:0] wgt_read_data,
  output logic [255:0] weights
);

  logic         read_next;
  logic [7:0]   address_next;
  logic [1:0]   part_next;
  logic [1:0]   s1_layer;
  logic [1:0]   s1_part;
  logic         s2_read;
  logic [1:0]   s2_layer;
  logic [1:0]   s2_part;
  logic [1:0]   held_layer;
  logic [1:0]   held_part;
  logic         hold_clk;
  logic [255:0] held;

  // word of the tap and the part of it that the cycle uses
  always_comb begin
    case (issue_layer)
      2'd1: begin
        read_next = issue_tap & (~issue_index[0] | (issue_cycle == 6'd0));
        address_next = 8'(issue_index[4:1]);
        part_next = {1'b0, issue_index[0]};
      end
      2'd2: begin
        read_next = issue_tap;
        address_next = 8'd14 + 8'(54 * 32'(issue_run)) + 8'(issue_cycle);
        part_next = '0;
      end
      default: begin
        read_next = issue_tap & (issue_cycle[1:0] == 2'd0);
        address_next = 8'd230 + 8'(issue_cycle[5:2]);
        part_next = issue_cycle[1:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_read <= 1'b0;
      wgt_address <= '0;
      s1_layer <= '0;
      s1_part <= '0;
      s2_read <= 1'b0;
      s2_layer <= '0;
      s2_part <= '0;
      held_layer <= '0;
      held_part <= '0;
    end else begin
      wgt_read <= read_next;
      wgt_address <= address_next;
      s1_layer <= issue_layer;
      s1_part <= part_next;
      s2_read <= wgt_read;
      s2_layer <= s1_layer;
      s2_part <= s1_part;
      held_layer <= s2_layer;
      held_part <= s2_part;
    end
  end

  // a word serves two cycles in layer one and four in layer three
  dne_clock_gate u_hold_gate (
    .clk(clk),
    .enable(s2_read),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= wgt_read_data;
  end

  // multiplier m of lane l
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int m = 0; m < 8; m++) begin
        case (held_layer)
          2'd1: weights[64 * l + 8 * m +: 8] = held[128 * held_part[0] + 32 * l + 8 * (m / 2) +: 8];
          2'd2: weights[64 * l + 8 * m +: 8] = held[64 * l + 8 * m +: 8];
          default: weights[64 * l + 8 * m +: 8] = (l == 0) ? held[64 * held_part + 8 * m +: 8] : 8'd0;
        endcase
      end
    end
  end

endmodule
