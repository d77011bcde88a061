module dne_latency_probe #(
  parameter int SPINE_STAGES = 1
);

  localparam int TILES = 16;
  localparam int WIDTH = 16;
  localparam int RING_WIDTH = WIDTH + 2;
  localparam int SLOT_WORDS = 54;
  localparam int PLANE_BEATS = WIDTH * WIDTH / 4;
  localparam int STALL_LIMIT = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic [15:0] scan_out;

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
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // layer-three ring pins
  logic [2:0]      ring_enable;
  logic [2:0]      ring_write;
  logic [2:0][7:0] ring_address;

  assign ring_enable[0] = dut.u_sram_l3_0.u_macro.ce_in;
  assign ring_write[0] = dut.u_sram_l3_0.u_macro.we_in;
  assign ring_address[0] = dut.u_sram_l3_0.u_macro.addr_in;
  assign ring_enable[1] = dut.u_sram_l3_1.u_macro.ce_in;
  assign ring_write[1] = dut.u_sram_l3_1.u_macro.we_in;
  assign ring_address[1] = dut.u_sram_l3_1.u_macro.addr_in;
  assign ring_enable[2] = dut.u_sram_l3_2.u_macro.ce_in;
  assign ring_write[2] = dut.u_sram_l3_2.u_macro.we_in;
  assign ring_address[2] = dut.u_sram_l3_2.u_macro.addr_in;

  int   edge_count = 0;
  int   errors = 0;
  int   results_seen = 0;
  int   plane_beat = 0;
  int   written_slot = -1;
  int   segments = 0;
  int   voxels = 0;
  int   read_count[3][256];
  int   last_read[3][256];
  int   beat_worst[4] = '{default: -1};
  int   tile_worst[TILES] = '{default: -1};
  int   drain_results[$];

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 8)
      $display("probe error at edge %0d: %s", edge_count, message);
  endtask

  // The last tap of tile t is element t + 2u + 2 of tap row (2, 2), and word
  // j of the plane holds elements 2j and 2j + 1.
  task automatic measure(input int voxel);
    int segment;
    int first;
    int row;
    int column;
    int tile;
    int past_row;
    int element;
    int word;
    int macro;
    int address;
    int latency;

    segment = voxel / TILES;
    first = segment * TILES;
    row = first / WIDTH;
    column = first % WIDTH;
    tile = voxel - first;
    past_row = (column + tile >= WIDTH) ? 1 : 0;
    element = first + 2 * row + 2 * RING_WIDTH + tile + 2 * past_row + 2;
    word = element / 2;
    macro = word % 3;
    address = SLOT_WORDS * written_slot + word / 3;

    if (written_slot < 0) begin
      fail($sformatf("voxel %0d left before any layer-three ring write", voxel));
      return;
    end
    if (read_count[macro][address] == 0) begin
      fail($sformatf("voxel %0d: word %0d (macro %0d address %0d) not read since written", voxel, word, macro,
                     address));
      return;
    end
    // A last-row word is read for its own segment and again only for the
    // windows of later segments, long after. A third read before the beat
    // would leave the read that fed the tap unknown.
    if (read_count[macro][address] > 2) begin
      fail($sformatf("voxel %0d: word %0d read %0d times before its beat", voxel, word,
                     read_count[macro][address]));
      return;
    end

    latency = edge_count - last_read[macro][address];
    if (latency > beat_worst[(voxel % WIDTH) / 4])
      beat_worst[(voxel % WIDTH) / 4] = latency;
    if (latency > tile_worst[tile])
      tile_worst[tile] = latency;
    voxels++;
  endtask

  // Pins seen at a falling edge are taken by the next rising edge, and a port
  // value seen there was loaded by the last one.
  always @(negedge clk) begin
    if (rst_n === 1'b0)
      plane_beat = 0;

    if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b0) begin
      if (m_axis_tlast !== (plane_beat == PLANE_BEATS - 1))
        fail($sformatf("tlast %b on beat %0d of a plane", m_axis_tlast, plane_beat));
      for (int i = 0; i < 4; i++)
        measure(4 * plane_beat + i);
      if (plane_beat % (TILES / 4) == TILES / 4 - 1)
        segments++;
      plane_beat = (plane_beat + 1) % PLANE_BEATS;
      results_seen++;
    end

    for (int m = 0; m < 3; m++) begin
      if (ring_enable[m] === 1'b1 && ring_write[m] === 1'b1) begin
        read_count[m][ring_address[m]] = 0;
        written_slot = int'(ring_address[m]) / SLOT_WORDS;
      end else if (ring_enable[m] === 1'b1 && ring_write[m] === 1'b0) begin
        read_count[m][ring_address[m]]++;
        last_read[m][ring_address[m]] = edge_count + 1;
      end else if (ring_enable[m] !== 1'b0) begin
        fail($sformatf("macro %0d control unknown", m));
      end
    end
  end

  task automatic report();
    string tiles;
    int    worst;
    worst = -1;
    tiles = "";
    for (int b = 0; b < 4; b++)
      if (beat_worst[b] > worst)
        worst = beat_worst[b];
    foreach (tile_worst[t])
      tiles = {tiles, $sformatf(" %0d", tile_worst[t])};
    $display("spine stages %0d: %0d layer-three segments, %0d voxels, %0d result beats", SPINE_STAGES, segments,
             voxels, results_seen);
    $display("latency per tile%s", tiles);
    $display("latency beat0 %0d beat1 %0d beat2 %0d beat3 %0d worst %0d", beat_worst[0], beat_worst[1],
             beat_worst[2], beat_worst[3], worst);
    $display("probe errors %0d", errors);
    $finish;
  endtask

  // outputs due before each drain mark of the expected file
  task automatic read_drains(input string path);
    int    file;
    int    results;
    string line;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    results = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", word) != 1)
        continue;
      if (word == "result")
        results++;
      else if (word == "drain")
        drain_results.push_back(results);
    end
    drain_results.push_back(results);
    $fclose(file);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_results(input int count);
    int idle;
    idle = 0;
    while (results_seen < count && idle < STALL_LIMIT) begin
      @(negedge clk);
      idle++;
    end
    if (results_seen < count)
      fail($sformatf("%0d of %0d result beats after %0d idle cycles", results_seen, count, STALL_LIMIT));
  endtask

  // s_axis_tready changes only at a rising edge, so its value at the falling
  // edge decides the transfer at the next rising edge
  task automatic send(input bit last, input bit [63:0] data);
    bit taken;
    int idle;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tdata = data;
    idle = 0;
    do begin
      taken = s_axis_tready === 1'b1;
      @(negedge clk);
      idle++;
    end while (!taken && idle < STALL_LIMIT);
    if (!taken)
      fail("beat not accepted");
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    string case_path;
    string line;
    string word;
    int    file;
    int    last;
    int    count;
    int    drains;
    bit [63:0] data;

    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no +case=PATH given");
      report();
    end
    read_drains({case_path, ".exp"});
    file = $fopen({case_path, ".stim"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.stim", case_path));
      report();
    end

    wait_cycles(8);
    rst_n = 1'b1;
    drains = 0;
    while (errors == 0 && $fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#")
        continue;
      if (word == "beat") begin
        void'($sscanf(line, "%s %d %h", word, last, data));
        send(last[0], data);
      end else if (word == "idle" || word == "wait") begin
        void'($sscanf(line, "%s %d", word, count));
        wait_cycles(count);
      end else if (word == "reset") begin
        void'($sscanf(line, "%s %d", word, count));
        rst_n = 1'b0;
        wait_cycles(count);
        rst_n = 1'b1;
      end else if (word == "drain") begin
        wait_results(drain_results[drains]);
        drains++;
      end else begin
        fail({"unknown stimulus line: ", line});
      end
    end
    $fclose(file);
    wait_results(drain_results[$]);
    wait_cycles(100);
    if (voxels != 4 * drain_results[$])
      fail($sformatf("%0d voxels measured, %0d expected", voxels, 4 * drain_results[$]));
    report();
  end

endmodule
