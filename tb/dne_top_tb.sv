module dne_top_tb;

  localparam int TILES = 16;
  localparam int RUN_CYCLES = 54;
  localparam int LAYER_ONE_CYCLES = (20 * 20 + TILES - 1) / TILES * 4 * 7;
  localparam int LAYER_TWO_SEGMENTS = (18 * 18 + TILES - 1) / TILES;
  localparam int LAYER_TWO_CYCLES = LAYER_TWO_SEGMENTS * 4 * RUN_CYCLES;
  localparam int LAYER_THREE_CYCLES = (16 * 16 + TILES - 1) / TILES * RUN_CYCLES;
  localparam int GAP_CYCLES = 24 + 24 + 32;
  localparam int STEP_CYCLES = LAYER_ONE_CYCLES + LAYER_TWO_CYCLES + LAYER_THREE_CYCLES + GAP_CYCLES;
  localparam int SEGMENT_CYCLES = 4 * RUN_CYCLES;

  localparam int RESET_CYCLES = 8;
  localparam int STALL_LIMIT = 40000;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int TAIL_CYCLES = 100;
  localparam int MAX_REPORTS = 8;

  // Bounds of the holds at the header. The first step of a brick ends its
  // wait at the fourth edge after plane 2's last beat is accepted, loads its
  // first window in 28 slots and runs layer one before it releases plane 0.
  // The weight memory takes the address of a brick's last tap 17 edges before
  // the brick's last result beat is loaded with SPINE_STAGES = 1.
  localparam int RING_RELEASE_LEAD = 4 + 28 + LAYER_ONE_CYCLES;
  localparam int WEIGHT_READ_LEAD = 17;

  // A packet other than a plane writes no stream word, so the stream buffer
  // can stay full only until the first input-ring cycle that the window and
  // residual reads leave free, which comes within two layer-one segments
  // because layer one reads in at most 27 of every 28 cycles and layer three
  // in 2 of 54. The buffer count and the tready register add two edges.
  localparam int BUFFER_DRAIN_LIMIT = 2 * 28 + 2;
  localparam logic [15:0] SYNC = 16'hA5C3;
  localparam logic [3:0] PLANE_TYPE = 4'd3;

  typedef enum {BEAT, IDLE, RESET, DRAIN, WAIT, TEST} stim_kind_t;
  typedef enum {RESULT, STATUS, DRAIN_MARK, RESET_MARK, FIGURE_MARK, RELEASE_MARK} exp_kind_t;
  typedef enum {NO_HOLD, RING_HOLD, WEIGHTS_HOLD, REPLY_HOLD} hold_kind_t;

  typedef struct {
    stim_kind_t kind;
    bit         last;
    bit [63:0]  data;
    int         count;
    hold_kind_t hold;
    bit         request;
    bit         anchor;
  } stim_item_t;

  typedef struct {
    exp_kind_t  kind;
    bit         last;
    bit [63:0]  data;
    bit [63:0]  mask;
  } exp_item_t;

  typedef struct {
    int        cycle;
    int        epoch;
    bit        baseline;
    bit [63:0] data;
  } event_t;

  typedef struct {
    int accepted_at;
    bit late;
  } request_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic [15:0] scan_out;

  dne_top dut (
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
    .test_mode(test_mode),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  real        period_ns = 0.943;
  int         period_ps;
  realtime    low_time;
  realtime    high_time;
  string      test_name;
  stim_item_t stim[$];
  exp_item_t  expected[$];
  string      figure_names[$];
  int         drain_marks[$];
  int         reset_marks[$];

  int         errors = 0;
  int         cycle = 0;
  bit [2:0]   reset_low = '0;
  bit         accept_next = 1'b0;
  int         expect_index = 0;
  int         outputs_seen = 0;
  int         beats_accepted = 0;
  int         epoch = 0;
  int         jump_at = -1;
  int         stalled = 0;
  bit [31:0]  filler = 32'h1;
  event_t     plane_ends[$];
  event_t     replies[$];

  // holds at the header and status requests
  bit         track_replies = 1'b0;
  request_t   requests[$];
  int         reply_left = -1;
  int         reply_request = -1;
  int         last_result = -1;
  int         anchor_edge = -1;
  int         hold_index = -1;
  int         hold_first = -1;
  int         weights_ready[$];
  int         releases_seen = 0;
  int         release_marks = 0;

  // tready inside packets without stream words
  bit         offered_last = 1'b0;
  bit [63:0]  offered_data = '0;
  bit         header_due = 1'b1;
  int         payload_header = -1;
  bit         payload_reported = 1'b0;
  int         payload_packets = 0;
  int         payload_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("mismatch cycle %0d: %s", cycle, message);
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

  function automatic void split_words(input string line, output string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (start >= 0)
          words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // case files
  task automatic read_stim(input string path);
    int         file;
    string      line;
    string      word;
    stim_item_t item;
    int         last;
    int         fields;
    int         mark;
    string      marks[$];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      item = '{kind: IDLE, last: 1'b0, data: '0, count: 0, hold: NO_HOLD, request: 1'b0, anchor: 1'b0};
      void'($sscanf(line, "%s", word));
      fields = 0;
      if (word == "beat") begin
        item.kind = BEAT;
        fields = $sscanf(line, "%s %d %h", word, last, item.data) == 3 && (last == 0 || last == 1);
        item.last = last[0];
        split_words(line, marks);
        mark = 3;
        while (fields != 0 && mark < marks.size()) begin
          if (marks[mark] == "request") begin
            item.request = 1'b1;
          end else if (marks[mark] == "anchor") begin
            item.anchor = 1'b1;
          end else if (marks[mark] == "hold" && mark + 1 < marks.size()) begin
            mark++;
            if (marks[mark] == "ring")
              item.hold = RING_HOLD;
            else if (marks[mark] == "weights")
              item.hold = WEIGHTS_HOLD;
            else if (marks[mark] == "reply")
              item.hold = REPLY_HOLD;
            else
              fields = 0;
          end else begin
            fields = 0;
          end
          mark++;
        end
      end else if (word == "idle" || word == "wait" || word == "reset") begin
        item.kind = word == "idle" ? IDLE : word == "wait" ? WAIT : RESET;
        fields = $sscanf(line, "%s %d", word, item.count) == 2 && item.count >= 0;
        if (item.kind == RESET && item.count < 1)
          fields = 0;
      end else if (word == "drain") begin
        item.kind = DRAIN;
        fields = 1;
      end else if (word == "test") begin
        item.kind = TEST;
        fields = $sscanf(line, "%s %d", word, item.count) == 2 && (item.count == 0 || item.count == 1);
      end
      if (fields == 0) begin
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
    string     name;
    exp_item_t item;
    int        last;
    int        fields;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      item = '{kind: DRAIN_MARK, last: 1'b0, data: '0, mask: '0};
      void'($sscanf(line, "%s", word));
      fields = 0;
      if (word == "result") begin
        item.kind = RESULT;
        fields = $sscanf(line, "%s %d %h", word, last, item.data) == 3 && (last == 0 || last == 1);
        item.last = last[0];
      end else if (word == "status") begin
        item.kind = STATUS;
        item.last = 1'b1;
        fields = $sscanf(line, "%s %h %h", word, item.mask, item.data) == 3;
      end else if (word == "drain") begin
        drain_marks.push_back(expected.size());
        fields = 1;
      end else if (word == "reset") begin
        item.kind = RESET_MARK;
        reset_marks.push_back(expected.size());
        fields = 1;
      end else if (word == "release") begin
        item.kind = RELEASE_MARK;
        release_marks++;
        fields = 1;
      end else if (word == "figure") begin
        item.kind = FIGURE_MARK;
        fields = $sscanf(line, "%s %s", word, name) == 2;
        if (fields != 0)
          figure_names.push_back(name);
      end
      if (fields == 0) begin
        $display("bad line in %s: %s", path, trim(line));
        errors++;
        continue;
      end
      expected.push_back(item);
    end
    $fclose(file);
  endtask

  function automatic int count_stim(input stim_kind_t kind);
    int total = 0;
    foreach (stim[i])
      if (stim[i].kind == kind)
        total++;
    return total;
  endfunction

  function automatic int count_holds(input hold_kind_t hold);
    int total = 0;
    foreach (stim[i])
      if (stim[i].kind == BEAT && stim[i].hold == hold)
        total++;
    return total;
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_time = (period_ps / 2) / 1000.0;
    high_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // figures
  task automatic report_figures();
    int        intervals[$];
    int        plane_cycles = -1;
    int        row_cycles = -1;
    int        first = -1;
    int        last = -1;
    int        base = -1;
    int        idle = -1;
    int        planes = 0;
    bit [31:0] cycle_delta;
    bit [15:0] segment_delta;
    bit        workload;
    bit        plane_wanted;
    bit        row_wanted;
    string     listing;

    workload = test_name == "workload";
    plane_wanted = workload;
    row_wanted = workload;
    foreach (figure_names[i]) begin
      if (figure_names[i] == "plane_cycles")
        plane_wanted = 1'b1;
      else if (figure_names[i] == "row_cycles")
        row_wanted = 1'b1;
      else
        $display("FIGURE %s unmeasured", figure_names[i]);
    end

    // The first interval of a brick can include its warm-up, and the last
    // step of a brick has no layer one, so the figure is the interval before
    // the last.
    for (int i = 1; i < plane_ends.size(); i++)
      if (plane_ends[i].epoch == plane_ends[i - 1].epoch)
        intervals.push_back(plane_ends[i].cycle - plane_ends[i - 1].cycle);
    if (intervals.size() >= 2)
      plane_cycles = intervals[intervals.size() - 2];
    if (plane_wanted) begin
      listing = "";
      foreach (intervals[i])
        listing = {listing, $sformatf(" %0d", intervals[i])};
      $display("plane intervals:%s", listing);
      $display("FIGURE plane_cycles %0d", plane_cycles);
    end

    // segment time from the first and last replies since the last reset
    foreach (replies[i]) begin
      if (replies[i].epoch != epoch)
        continue;
      if (replies[i].baseline) begin
        base = i;
        continue;
      end
      if (first < 0)
        first = i;
      else if (replies[i].data[31:16] != replies[first].data[31:16])
        last = i;
      if (!replies[i].data[3])
        idle = i;
    end
    if (last >= 0) begin
      cycle_delta = replies[last].data[63:32] - replies[first].data[63:32];
      segment_delta = replies[last].data[31:16] - replies[first].data[31:16];
      row_cycles = (cycle_delta + segment_delta / 2) / segment_delta;
      $display("layer two: %0d cycles in %0d segments between replies at cycles %0d and %0d", cycle_delta,
               segment_delta, replies[first].cycle, replies[last].cycle);
    end
    if (row_wanted)
      $display("FIGURE row_cycles %0d", row_cycles);
    if (!workload)
      return;

    if (plane_cycles != STEP_CYCLES)
      fail($sformatf("plane_cycles %0d, expected %0d", plane_cycles, STEP_CYCLES));
    for (int i = 1; i < intervals.size() - 1; i++)
      if (intervals[i] != STEP_CYCLES)
        fail($sformatf("plane interval %0d is %0d cycles, expected %0d", i, intervals[i], STEP_CYCLES));
    if (row_cycles != SEGMENT_CYCLES)
      fail($sformatf("row_cycles %0d, expected %0d", row_cycles, SEGMENT_CYCLES));
    if (plane_cycles - LAYER_TWO_SEGMENTS * row_cycles != STEP_CYCLES - LAYER_TWO_CYCLES)
      fail($sformatf("plane interval %0d does not hold %0d segments of %0d cycles and the other layers",
                     plane_cycles, LAYER_TWO_SEGMENTS, row_cycles));

    // The counters start from zero at reset, so the reset and the last idle
    // reply bracket whole bricks, each with two layer-two planes more than
    // its output planes.
    if (base < 0 || idle < 0) begin
      fail("no idle status reply after a reset to check the layer-two counters");
      return;
    end
    foreach (plane_ends[i])
      if (plane_ends[i].epoch == epoch && plane_ends[i].cycle < replies[idle].cycle)
        planes++;
    cycle_delta = replies[idle].data[63:32];
    segment_delta = replies[idle].data[31:16];
    $display("layer two: %0d cycles in %0d segments from reset to the idle reply at cycle %0d, %0d planes out",
             cycle_delta, segment_delta, replies[idle].cycle, planes);
    if (cycle_delta != SEGMENT_CYCLES * segment_delta)
      fail($sformatf("%0d layer-two cycles are not %0d segments of %0d", cycle_delta, segment_delta, SEGMENT_CYCLES));
    if (segment_delta % LAYER_TWO_SEGMENTS != 0 || segment_delta / LAYER_TWO_SEGMENTS < planes + 2)
      fail($sformatf("%0d layer-two segments do not make whole planes for %0d output planes", segment_delta, planes));
  endtask

  task automatic finish_run();
    if (payload_packets == 0)
      fail("no packet without stream words had its tready checked");
    else
      $display("tready checked in %0d packets without stream words, %0d cycles past the drain bound", payload_packets,
               payload_cycles);
    if (requests.size() != 0)
      fail($sformatf("no status reply for the request accepted at edge %0d", requests[0].accepted_at));
    if (releases_seen != weights_ready.size())
      fail($sformatf("%0d held configuration or weights headers, %0d brick ends seen", weights_ready.size(),
                     releases_seen));
    report_figures();
    $display("FIGURE cycles %0d", cycle);
    $display("outputs %0d, expected items left %0d, beats accepted %0d", outputs_seen,
             expected.size() - expect_index, beats_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever
      @(posedge clk);
  endtask

  // The mark follows the last result beat of the brick that a held
  // configuration or weights header waits for.
  task automatic check_release();
    int read_edge;
    read_edge = last_result - WEIGHT_READ_LEAD;
    $display("last weight read of a brick at edge %0d, from its last result beat at edge %0d", read_edge,
             last_result);
    if (releases_seen >= weights_ready.size())
      fail($sformatf("last result of a brick at cycle %0d before the header held for it was offered", last_result));
    else if (weights_ready[releases_seen] >= 0 && weights_ready[releases_seen] < read_edge)
      fail({$sformatf("s_axis_tready high at cycle %0d on a held configuration or weights header, ",
                      weights_ready[releases_seen]),
            $sformatf("before the last weight read of the brick at edge %0d", read_edge)});
    releases_seen++;
  endtask

  // expected outputs
  task automatic skip_marks();
    while (expect_index < expected.size() &&
           (expected[expect_index].kind == DRAIN_MARK || expected[expect_index].kind == FIGURE_MARK ||
            expected[expect_index].kind == RELEASE_MARK)) begin
      if (expected[expect_index].kind == RELEASE_MARK)
        check_release();
      expect_index++;
    end
  endtask

  // A reset ends the outputs that were due before it. Any prefix of them may
  // have left, and the rest are skipped.
  task automatic jump_past_reset(input int index);
    int mark;
    int skipped = 0;
    mark = reset_marks[index];
    if (expect_index > mark)
      fail($sformatf("outputs after reset %0d were seen before it", index));
    for (int i = expect_index; i < mark; i++)
      if (expected[i].kind == RESULT || expected[i].kind == STATUS)
        skipped++;
    if (skipped > 0)
      $display("reset %0d at cycle %0d: %0d outputs due before it did not leave", index, cycle, skipped);
    expect_index = mark + 1;
    skip_marks();
    epoch++;
    replies.push_back('{cycle: cycle, epoch: epoch, baseline: 1'b1, data: '0});
  endtask

  task automatic check_output();
    exp_item_t item;
    string     seen;

    outputs_seen++;
    stalled = 0;
    seen = $sformatf("user %b last %b data %h", m_axis_tuser, m_axis_tlast, m_axis_tdata);
    if (m_axis_tuser === 1'b0)
      last_result = cycle;
    if (m_axis_tuser === 1'b0 && m_axis_tlast === 1'b1)
      plane_ends.push_back('{cycle: cycle, epoch: epoch, baseline: 1'b0, data: m_axis_tdata});
    if (m_axis_tuser === 1'b1)
      replies.push_back('{cycle: cycle, epoch: epoch, baseline: 1'b0, data: m_axis_tdata});

    if (expect_index >= expected.size()) begin
      fail({"extra beat, ", seen});
      return;
    end
    item = expected[expect_index];
    if (item.kind == RESET_MARK) begin
      fail({"beat before the reset that the case expects, ", seen});
      return;
    end
    if (item.kind == RESULT) begin
      if (m_axis_tuser !== 1'b0 || m_axis_tlast !== item.last || m_axis_tdata !== item.data)
        fail($sformatf("output %0d is %s, expected result last %b data %h", expect_index, seen, item.last,
                       item.data));
    end else begin
      if (m_axis_tuser !== 1'b1 || m_axis_tlast !== 1'b1 || (m_axis_tdata & item.mask) !== (item.data & item.mask))
        fail($sformatf("output %0d is %s, expected status %h under mask %h", expect_index, seen, item.data,
                       item.mask));
    end
    expect_index++;
    skip_marks();
  endtask

  // reset rules, counted from the first edge n that samples rst_n low and
  // the first edge m that samples it high again
  task automatic count_edge();
    cycle++;
    reset_low = {reset_low[1:0], !rst_n};
  endtask

  task automatic check_cycle(input bit accepted);
    if (reset_low[1:0] != 2'b00 && s_axis_tready !== 1'b0)
      fail("s_axis_tready high between edges n and m + 1 of a reset");
    if (accepted && reset_low != 3'b000)
      fail("beat accepted in reset");
    if (reset_low[2:1] != 2'b00 && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high between edges n + 1 and m + 1 of a reset");
    if (cycle >= 2 && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
      fail("m_axis_tvalid unknown");
  endtask

  // A reply is loaded at the second edge after its request is accepted, or at
  // the first later edge without a result beat.
  task automatic track_reply();
    bit reply;
    bit result;
    if (!track_replies)
      return;
    reply = m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1;
    result = m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b0;
    if (reply) begin
      if (requests.size() == 0) begin
        fail("status reply with no request waiting");
        return;
      end
      $display("status reply at edge %0d for the request accepted at edge %0d", cycle, requests[0].accepted_at);
      if (cycle < requests[0].accepted_at + 2)
        fail($sformatf("status reply at edge %0d, before the second edge after its request at edge %0d", cycle,
                       requests[0].accepted_at));
      reply_left = cycle;
      reply_request = requests[0].accepted_at;
      void'(requests.pop_front());
    end else if (requests.size() != 0 && !requests[0].late && cycle >= requests[0].accepted_at + 2 && !result) begin
      fail($sformatf("no status reply and no result beat at edge %0d for the request accepted at edge %0d", cycle,
                     requests[0].accepted_at));
      requests[0].late = 1'b1;
    end
  endtask

  task automatic note_accepted(input stim_item_t item);
    if (item.hold != NO_HOLD)
      $display("held header of type %0d offered from cycle %0d, accepted at edge %0d", item.data[47:44], hold_first,
               cycle);
    if (item.anchor)
      anchor_edge = cycle;
    if (item.hold == RING_HOLD)
      anchor_edge = -1;
    if (!item.request)
      return;
    if (requests.size() != 0)
      fail($sformatf("status request accepted at edge %0d while the reply to the request of edge %0d waits", cycle,
                     requests[0].accepted_at));
    else if (reply_left == cycle)
      fail($sformatf("status request accepted at edge %0d, which loads the reply to the request of edge %0d", cycle,
                     reply_request));
    requests.push_back('{accepted_at: cycle, late: 1'b0});
  endtask

  // s_axis_tready in the cycles in which a held header is offered
  task automatic check_hold(input int index);
    stim_item_t item;
    bit         first;
    bit         ready;
    item = stim[index];
    first = index != hold_index;
    hold_index = index;
    if (first)
      hold_first = cycle;
    ready = s_axis_tready === 1'b1;
    case (item.hold)
      RING_HOLD: begin
        if (first && (anchor_edge < 0 || cycle >= anchor_edge + RING_RELEASE_LEAD))
          fail($sformatf("plane header offered at cycle %0d with no ring hold left to test", cycle));
        else if (ready && cycle < anchor_edge + RING_RELEASE_LEAD)
          fail({$sformatf("s_axis_tready high at cycle %0d on a plane header held for a full ring, ", cycle),
                $sformatf("%0d cycles before plane 0 of the brick can be released",
                          anchor_edge + RING_RELEASE_LEAD - cycle)});
      end
      WEIGHTS_HOLD: begin
        if (first)
          weights_ready.push_back(-1);
        if (ready && weights_ready[$] < 0)
          weights_ready[$] = cycle;
      end
      REPLY_HOLD: begin
        if (first && requests.size() == 0)
          fail($sformatf("status request offered at cycle %0d with no reply waiting", cycle));
        else if (ready && requests.size() != 0)
          fail({$sformatf("s_axis_tready high at cycle %0d on a status request while the reply to ", cycle),
                $sformatf("the request of edge %0d waits", requests[0].accepted_at)});
      end
      default: ;
    endcase
  endtask

  // Every beat after a reset or a tlast is a header. A header that is not a
  // plane header opens a packet whose beats are all weights or dropped.
  task automatic check_payload_ready(input bit accepted);
    bit plane;
    if (reset_low != 3'b000) begin
      header_due = 1'b1;
      payload_header = -1;
      return;
    end
    if (accepted) begin
      plane = offered_data[63:48] == SYNC && offered_data[47:44] == PLANE_TYPE;
      if (offered_last) begin
        payload_header = -1;
      end else if (header_due && !plane) begin
        payload_header = cycle;
        payload_reported = 1'b0;
        payload_packets++;
      end
      header_due = offered_last;
    end
    if (payload_header < 0 || cycle < payload_header + BUFFER_DRAIN_LIMIT)
      return;
    payload_cycles++;
    if (s_axis_tready !== 1'b1 && !payload_reported) begin
      fail({$sformatf("s_axis_tready low at cycle %0d, %0d cycles after the header taken at edge %0d ", cycle,
                      cycle - payload_header, payload_header),
            "of a packet without stream words"});
      payload_reported = 1'b1;
    end
  endtask

  task automatic drive_stream(input bit valid, input bit last, input bit [63:0] data);
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    s_axis_tvalid = valid;
    s_axis_tlast = valid ? last : filler[3];
    s_axis_tdata = valid ? data : {filler, ~filler};
  endtask

  initial begin
    string name;
    int    stim_index = 0;
    bit    started = 1'b0;
    int    remaining = 0;
    int    resets_done = 0;
    int    drains_done = 0;
    int    tail = 0;
    bit    accepted;
    bit    stepping;

    if (!$value$plusargs("test=%s", name)) begin
      $display("no +test=NAME given");
      errors++;
      finish_run();
    end
    test_name = name;
    read_stim({"tests/cases/", name, ".stim"});
    read_expected({"tests/cases/", name, ".exp"});
    if (count_stim(DRAIN) != drain_marks.size() || count_stim(RESET) != reset_marks.size()) begin
      $display("drain or reset markers of %s.stim and %s.exp differ", name, name);
      errors++;
    end
    if (count_holds(WEIGHTS_HOLD) != release_marks) begin
      $display("held configuration or weights headers of %s.stim and brick ends of %s.exp differ", name, name);
      errors++;
    end
    foreach (stim[i])
      if (stim[i].kind == BEAT && stim[i].request)
        track_replies = 1'b1;
    if (errors != 0 || stim.size() == 0) begin
      $display("case %s not usable", name);
      errors++;
      finish_run();
    end
    skip_marks();

    // initial reset, with nothing offered
    drive_stream(1'b0, 1'b0, '0);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      count_edge();
      check_cycle(1'b0);
    end
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      count_edge();
      accepted = accept_next;
      if (accepted)
        beats_accepted++;
      check_cycle(accepted);
      check_payload_ready(accepted);
      if (cycle == jump_at)
        jump_past_reset(resets_done - 1);
      if (m_axis_tvalid === 1'b1)
        check_output();
      track_reply();

      stalled++;
      if (stalled > STALL_LIMIT) begin
        if (stim_index >= stim.size())
          $display("watchdog: %0d expected outputs missing after the last item", expected.size() - expect_index);
        else
          $display("watchdog: no progress for %0d cycles at stimulus item %0d, expected item %0d", STALL_LIMIT,
                   stim_index, expect_index);
        errors++;
        finish_run();
      end
      if (cycle > CYCLE_LIMIT) begin
        $display("watchdog: %0d cycles", CYCLE_LIMIT);
        errors++;
        finish_run();
      end

      // stimulus, several items may end in one cycle
      stepping = 1'b1;
      while (stepping) begin
        if (stim_index >= stim.size()) begin
          drive_stream(1'b0, 1'b0, '0);
          if (expect_index >= expected.size()) begin
            tail++;
            stalled = 0;
            if (tail > TAIL_CYCLES)
              finish_run();
          end
          stepping = 1'b0;
        end else begin
          case (stim[stim_index].kind)
            BEAT: begin
              if (started && accepted) begin
                note_accepted(stim[stim_index]);
                stalled = 0;
                started = 1'b0;
                stim_index++;
              end else begin
                drive_stream(1'b1, stim[stim_index].last, stim[stim_index].data);
                started = 1'b1;
                stepping = 1'b0;
              end
            end
            IDLE, WAIT: begin
              if (!started) begin
                remaining = stim[stim_index].count;
                started = 1'b1;
              end
              if (remaining == 0) begin
                started = 1'b0;
                stim_index++;
              end else begin
                drive_stream(1'b0, 1'b0, '0);
                remaining--;
                stalled = 0;
                stepping = 1'b0;
              end
            end
            RESET: begin
              // The next beat is offered from the second cycle of the reset,
              // where s_axis_tready must already be low. A beat taken at the
              // first edge of a reset would be lost without a trace.
              if (!started) begin
                remaining = stim[stim_index].count;
                started = 1'b1;
                rst_n = 1'b0;
                jump_at = cycle + 2;
                resets_done++;
                requests.delete();
                anchor_edge = -1;
                drive_stream(1'b0, 1'b0, '0);
              end else if (stim_index + 1 < stim.size() && stim[stim_index + 1].kind == BEAT) begin
                drive_stream(1'b1, stim[stim_index + 1].last, stim[stim_index + 1].data);
              end else begin
                drive_stream(1'b0, 1'b0, '0);
              end
              remaining--;
              stalled = 0;
              if (remaining < 0) begin
                rst_n = 1'b1;
                started = 1'b0;
                stim_index++;
              end else begin
                stepping = 1'b0;
              end
            end
            TEST: begin
              test_mode = stim[stim_index].count[0];
              stim_index++;
            end
            DRAIN: begin
              if (expect_index > drain_marks[drains_done]) begin
                started = 1'b0;
                drains_done++;
                stim_index++;
              end else begin
                drive_stream(1'b0, 1'b0, '0);
                stepping = 1'b0;
              end
            end
          endcase
        end
      end

      if (stim_index < stim.size() && stim[stim_index].kind == BEAT && started)
        check_hold(stim_index);
      accept_next = s_axis_tvalid && s_axis_tready === 1'b1;
      offered_last = s_axis_tlast;
      offered_data = s_axis_tdata;
    end
  end

endmodule
