module dne_four_state_tb #(
  parameter int SPINE_STAGES = 1
);

  localparam int TILES = 16;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int STALL_LIMIT = 40000;
  localparam int MAX_REPORTS = 8;

  localparam int BEAT = 0;
  localparam int WAIT = 1;
  localparam int RESET = 2;
  localparam int DRAIN = 3;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             s_axis_tvalid;
  logic             s_axis_tready;
  logic             s_axis_tlast;
  logic [63:0]      s_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tuser;
  logic [63:0]      m_axis_tdata;
  logic [TILES-1:0] scan_out;

  dne_top #(
    .SPINE_STAGES(SPINE_STAGES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({TILES{1'b0}}),
    .scan_out(scan_out)
  );

  always #1 clk = ~clk;

  int         stim_kind[$];
  bit         stim_last[$];
  bit [63:0]  stim_data[$];
  int         stim_count[$];
  int         edge_count = 0;
  int         reset_edge = -1;
  int         release_edge = -1;
  int         errors = 0;
  int         results = 0;
  int         replies = 0;
  int         drain_results[$];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("edge %0d: %s", edge_count, message);
  endtask

  // The first reset is sampled low from edge n (reset_edge) and high again
  // from edge m (release_edge). A value seen at a falling edge was loaded by
  // the rising edge before it.
  always @(negedge clk) begin
    if (reset_edge >= 0 && edge_count >= reset_edge && $isunknown(s_axis_tready))
      fail($sformatf("s_axis_tready is %b", s_axis_tready));
    if (reset_edge >= 0 && edge_count >= reset_edge + 1 && $isunknown(m_axis_tvalid))
      fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    if (release_edge >= 0 && edge_count >= release_edge) begin
      if ($isunknown({m_axis_tlast, m_axis_tuser}))
        fail($sformatf("m_axis_tlast is %b, m_axis_tuser is %b", m_axis_tlast, m_axis_tuser));
      if ($isunknown(dut.tile_res_valid))
        fail($sformatf("tile res_valid is %b", dut.tile_res_valid));
      if ($isunknown(dut.res_valid))
        fail($sformatf("res_valid at the collector is %b", dut.res_valid));
    end

    if (rst_n === 1'b0) begin
      results = 0;
      replies = 0;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b0)
      results++;
    if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1)
      replies++;
  end

  // results due after the last reset mark and before each drain mark
  task automatic read_expected(input string path);
    int    file;
    int    count;
    string line;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", word) != 1)
        continue;
      if (word == "result")
        count++;
      else if (word == "reset")
        count = 0;
      else if (word == "drain")
        drain_results.push_back(count);
    end
    $fclose(file);
  endtask

  task automatic read_stim(input string path);
    int         file;
    int         last;
    int         count;
    string      line;
    string      word;
    int         kind;
    bit [63:0]  data;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#")
        continue;
      last = 0;
      data = '0;
      count = 0;
      if (word == "beat") begin
        kind = BEAT;
        void'($sscanf(line, "%s %d %h", word, last, data));
      end else if (word == "idle" || word == "wait" || word == "reset") begin
        kind = word == "reset" ? RESET : WAIT;
        void'($sscanf(line, "%s %d", word, count));
      end else if (word == "drain") begin
        kind = DRAIN;
      end else begin
        fail({"unknown stimulus line: ", line});
      end
      stim_kind.push_back(kind);
      stim_last.push_back(last[0]);
      stim_data.push_back(data);
      stim_count.push_back(count);
    end
    $fclose(file);
  endtask

  task automatic offer(input bit last, input bit [63:0] data);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tdata = data;
  endtask

  task automatic withdraw();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // s_axis_tready changes only at a rising edge, so its value at the falling
  // edge decides the transfer at the next one
  task automatic send(input bit last, input bit [63:0] data);
    bit taken;
    int waited;
    offer(last, data);
    waited = 0;
    do begin
      taken = s_axis_tready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!taken && waited < STALL_LIMIT);
    if (!taken)
      fail("beat not accepted");
    withdraw();
  endtask

  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (results < count && waited < STALL_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (results < count)
      fail($sformatf("%0d of %0d result beats after %0d cycles", results, count, STALL_LIMIT));
  endtask

  initial begin
    string case_path;
    int    drains;

    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no +case=PATH given");
      $finish;
    end
    read_expected({case_path, ".exp"});
    read_stim({case_path, ".stim"});
    if (errors != 0 || stim_kind.size() == 0 || stim_kind[0] != RESET || stim_count[0] != RESET_CYCLES) begin
      fail($sformatf("the case must start with a reset of %0d cycles", RESET_CYCLES));
      $finish;
    end

    // unknown start, inputs included
    rst_n = 1'bx;
    s_axis_tvalid = 1'bx;
    s_axis_tlast = 1'bx;
    s_axis_tdata = 'x;
    repeat (UNKNOWN_CYCLES)
      @(negedge clk);
    withdraw();

    // Every reset of the case is held for its stated cycles, and the beat
    // that follows it is offered from its second cycle, where it must wait.
    drains = 0;
    foreach (stim_kind[i]) begin
      case (stim_kind[i])
        BEAT: send(stim_last[i], stim_data[i]);
        WAIT: repeat (stim_count[i]) @(negedge clk);
        DRAIN: begin
          wait_results(drain_results[drains]);
          drains++;
        end
        RESET: begin
          if (reset_edge < 0)
            reset_edge = edge_count + 1;
          rst_n = 1'b0;
          @(negedge clk);
          if (i + 1 < stim_kind.size() && stim_kind[i + 1] == BEAT)
            offer(stim_last[i + 1], stim_data[i + 1]);
          repeat (stim_count[i] - 1)
            @(negedge clk);
          rst_n = 1'b1;
          if (release_edge < 0)
            release_edge = edge_count + 1;
        end
      endcase
      if (errors != 0)
        break;
    end
    repeat (100)
      @(negedge clk);

    $display("edges %0d, reset sampled low from edge %0d and high from edge %0d", edge_count, reset_edge,
             release_edge);
    $display("after the last reset: %0d result beats, %0d status replies", results, replies);
    $display("errors %0d", errors);
    $finish;
  end

endmodule
