module dne_tile_tb;

  localparam int RESULT_EDGES = 7;
  localparam int RESET_CYCLES = 8;
  localparam int TRAIL_CYCLES = 32;
  localparam int MAX_REPORTS = 8;

  typedef struct {
    bit          is_reset;
    int          count;
    bit          valid;
    bit          first;
    bit          last;
    bit [1:0]    layer;
    bit [4:0]    shift;
    bit [63:0]   act;
    bit [255:0]  wgt;
  } tap_item_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  act_data = '0;
  logic [255:0] wgt_data = '0;
  logic         ctl_valid = 1'b0;
  logic         ctl_first = 1'b0;
  logic         ctl_last = 1'b0;
  logic [1:0]   ctl_layer = '0;
  logic [4:0]   ctl_shift = '0;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [3:0]   scan_out;

  dne_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .act_data(act_data),
    .wgt_data(wgt_data),
    .ctl_valid(ctl_valid),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .ctl_layer(ctl_layer),
    .ctl_shift(ctl_shift),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  real         period_ns = 0.943;
  int          period_ps;
  tap_item_t   stim[$];
  bit [31:0]   expected[$];
  int          errors = 0;
  int          expect_index = 0;
  int          results_seen = 0;
  int          cycle = 0;
  int          capture_for[int];
  bit          reset_at_edge[int];

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("mismatch cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("results %0d of %0d", results_seen, expected.size());
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever
      @(posedge clk);
  endtask

  function automatic string trim(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " "))
      last--;
    return line.substr(0, last);
  endfunction

  function automatic bit skip_line(input string line);
    string word;
    if ($sscanf(line, "%s", word) != 1)
      return 1;
    return word.len() == 0 || word[0] == "#";
  endfunction

  // case files
  task automatic read_stim(input string path);
    int        file;
    string     line;
    string     word;
    tap_item_t item;
    int        fields;
    int        layer;
    int        shift;
    int        valid;
    int        first;
    int        last;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      item = '{default: '0};
      void'($sscanf(line, "%s", word));
      if (word == "tap") begin
        fields = $sscanf(line, "%s %d %d %d %d %d %h %h", word, valid, first, last, layer, shift, item.act, item.wgt);
        if (fields != 8 || layer < 1 || layer > 3 || shift < 0 || shift > 31) begin
          $display("bad line in %s: %s", path, trim(line));
          errors++;
          continue;
        end
        item.valid = valid[0];
        item.first = first[0];
        item.last = last[0];
        item.layer = layer[1:0];
        item.shift = shift[4:0];
      end else if (word == "reset") begin
        fields = $sscanf(line, "%s %d", word, item.count);
        if (fields != 2 || item.count < 1) begin
          $display("bad line in %s: %s", path, trim(line));
          errors++;
          continue;
        end
        item.is_reset = 1'b1;
      end else begin
        $display("bad line in %s: %s", path, trim(line));
        errors++;
        continue;
      end
      stim.push_back(item);
    end
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int        file;
    string     line;
    string     word;
    bit [31:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%s %h", word, value) != 2 || word != "res") begin
        $display("bad line in %s: %s", path, trim(line));
        errors++;
        continue;
      end
      expected.push_back(value);
    end
    $fclose(file);
  endtask

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // reset as seen at each edge
  always @(posedge clk)
    reset_at_edge[cycle + 1] = !rst_n;

  // The tile registers rst_n once more, so its logic is reset at the edge
  // after each low sample. A run whose taps or result fall in that window
  // may or may not produce its result.
  function automatic bit reset_near(input int capture_edge);
    for (int edge_index = capture_edge - 1; edge_index <= capture_edge + RESULT_EDGES; edge_index++)
      if (reset_at_edge.exists(edge_index) && reset_at_edge[edge_index])
        return 1;
    return 0;
  endfunction

  // A reset that reaches the tile logic while a result is inside the
  // pipeline must remove it (the tile logic is reset one edge after each
  // low sample of rst_n).
  function automatic bit reset_inside(input int capture_edge);
    for (int edge_index = capture_edge + 1; edge_index <= capture_edge + RESULT_EDGES - 3; edge_index++)
      if (reset_at_edge.exists(edge_index) && reset_at_edge[edge_index])
        return 1;
    return 0;
  endfunction

  task automatic observe();
    bit allowed;
    bit required;

    allowed = capture_for.exists(cycle);
    required = allowed && !reset_near(capture_for[cycle]);
    if (res_valid === 1'b1) begin
      if (!allowed)
        fail("res_valid without a last tap captured 7 edges before");
      else if (reset_inside(capture_for[cycle]))
        fail("result of a run that a reset cut inside the pipeline");
      if (expect_index >= expected.size())
        fail($sformatf("extra result %h", res_data));
      else if (res_data !== expected[expect_index])
        fail($sformatf("result %0d is %h, expected %h", expect_index, res_data, expected[expect_index]));
      expect_index++;
      results_seen++;
    end else if (res_valid !== 1'b0) begin
      fail("res_valid unknown");
    end else if (required) begin
      fail("no res_valid 7 edges after the last tap");
    end
  endtask

  task automatic drive_idle();
    ctl_valid = 1'b0;
    ctl_first = 1'b0;
    ctl_last = 1'b0;
    ctl_layer = '0;
    ctl_shift = '0;
    act_data = '0;
    wgt_data = '0;
  endtask

  task automatic next_cycle(input bit check);
    @(negedge clk);
    cycle++;
    if (check)
      observe();
  endtask

  // The tap driven after negedge k is captured by the tile input register
  // at edge k + 1, and its result is seen after edge k + 8.
  task automatic drive_tap(input tap_item_t item);
    int capture_edge;

    capture_edge = cycle + 1;
    ctl_valid = item.valid;
    ctl_first = item.first;
    ctl_last = item.last;
    ctl_layer = item.layer;
    ctl_shift = item.shift;
    act_data = item.act;
    wgt_data = item.wgt;
    if (item.valid && item.last)
      capture_for[capture_edge + RESULT_EDGES] = capture_edge;
  endtask

  // One idle cycle follows every reset, because the tile logic stays in
  // reset for the edge after rst_n is first sampled high again.
  task automatic drive_reset(input int count, input bit check);
    rst_n = 1'b0;
    drive_idle();
    repeat (count)
      next_cycle(check);
    rst_n = 1'b1;
    next_cycle(check);
  endtask

  task automatic watchdog(input int limit_cycles);
    repeat (limit_cycles)
      @(posedge clk);
    $display("watchdog: no end after %0d cycles", limit_cycles);
    errors++;
    finish_run();
  endtask

  initial begin
    string name;
    int    limit_cycles;

    if (!$value$plusargs("test=%s", name)) begin
      $display("no +test=NAME given");
      errors++;
      finish_run();
    end
    read_stim({"tests/cases/tile_", name, ".stim"});
    read_expected({"tests/cases/tile_", name, ".exp"});
    if (errors != 0 || stim.size() == 0) begin
      $display("case tile_%s not usable", name);
      errors++;
      finish_run();
    end

    limit_cycles = stim.size() + 4 * RESET_CYCLES + 4 * TRAIL_CYCLES;
    foreach (stim[i])
      if (stim[i].is_reset)
        limit_cycles += stim[i].count + 1;
    fork
      watchdog(limit_cycles);
    join_none

    drive_idle();
    next_cycle(1'b0);
    drive_reset(RESET_CYCLES, 1'b0);

    foreach (stim[i]) begin
      if (stim[i].is_reset) begin
        drive_reset(stim[i].count, 1'b1);
      end else begin
        drive_tap(stim[i]);
        next_cycle(1'b1);
      end
    end

    drive_idle();
    repeat (TRAIL_CYCLES)
      next_cycle(1'b1);
    if (expect_index < expected.size())
      fail($sformatf("%0d of %0d results missing", expected.size() - expect_index, expected.size()));
    finish_run();
  end

endmodule
