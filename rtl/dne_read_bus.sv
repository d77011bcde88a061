module dne_read_bus (
  input  logic [6:0]       select,
  input  logic [3:0][255:0] layer_two_data,
  input  logic [2:0][255:0] layer_three_data,
  output logic [255:0]     bus_data
);

  // one-hot, so that a macro that was not read adds nothing
  assign bus_data = ({256{select[0]}} & layer_two_data[0]) |
                    ({256{select[1]}} & layer_two_data[1]) |
                    ({256{select[2]}} & layer_two_data[2]) |
                    ({256{select[3]}} & layer_two_data[3]) |
                    ({256{select[4]}} & layer_three_data[0]) |
                    ({256{select[5]}} & layer_three_data[1]) |
                    ({256{select[6]}} & layer_three_data[2]);

endmodule
