module dne_sram_tb;

  logic         clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data;
  int           errors = 0;

  dne_sram dut (
    .clk(clk),
    .test_mode(test_mode),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  always #5 clk = ~clk;

  task automatic access(input bit do_enable, input bit do_write, input bit [7:0] word, input bit [255:0] data);
    @(negedge clk);
    enable = do_enable;
    write = do_write;
    address = word;
    write_data = data;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  // read in one cycle, data checked in the next
  task automatic expect_word(input bit [7:0] word, input bit [255:0] data, input string what);
    @(negedge clk);
    enable = 1'b1;
    write = 1'b0;
    address = word;
    @(negedge clk);
    enable = 1'b0;
    if (read_data !== data) begin
      $display("%s: word %0d reads %h, expected %h", what, word, read_data, data);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string what);
    if (read_data !== {256{1'bx}}) begin
      $display("%s: read data is %h, expected all x", what, read_data);
      errors++;
    end
  endtask

  initial begin
    bit [255:0] pattern;

    // plain write over a full word
    access(1'b1, 1'b1, 8'd5, {256{1'b1}});
    access(1'b1, 1'b1, 8'd5, '0);
    expect_word(8'd5, '0, "0x00 written over 0xff");

    // plain write over a mixed word, and its neighbours untouched
    pattern = {32{8'hc3}};
    access(1'b1, 1'b1, 8'd200, pattern);
    access(1'b1, 1'b1, 8'd201, ~pattern);
    access(1'b1, 1'b1, 8'd200, {128{2'b01}});
    expect_word(8'd200, {128{2'b01}}, "0x55 written over 0xc3");
    expect_word(8'd201, ~pattern, "neighbour");
    expect_word(8'd5, '0, "first word");

    // stale read data
    expect_word(8'd201, ~pattern, "read before idle");
    @(negedge clk);
    expect_unknown("after a cycle without a read");
    access(1'b1, 1'b1, 8'd9, pattern);
    expect_unknown("after a write cycle");

    // test mode holds the enables low
    test_mode = 1'b1;
    access(1'b1, 1'b1, 8'd201, '0);
    expect_unknown("after an access in test mode");
    test_mode = 1'b0;
    expect_word(8'd201, ~pattern, "after a write in test mode");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
