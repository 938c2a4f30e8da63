// Self-checking testbench of the UAC, one case of tests/cases for each run
`timescale 1ns/1ps

module uac_tb;

  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int INITIAL_RESET = 20;
  localparam int MINIMUM_RESET = 16;
  localparam int RESET_INSIDE_SECTION = 16;
  localparam int RESET_BEAT_FOLLOWS = 17;
  localparam int READY_LEAD = 24;
  localparam int READY_TRAIL = 12;
  localparam int EGRESS_RESET_DELAY = 4;
  localparam int IDLE_SETTLED = 64;
  localparam int IDLE_LIMIT = 4000;
  localparam int DRAIN_LIMIT = 100000;
  localparam int MAX_PACKETS = 4096;

  // clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns * 0.5) clk = ~clk;
  end

  // design
  logic rst_n;
  logic in_valid;
  logic [2:0] in_tag;
  logic [127:0] in_data;
  logic out_valid;
  logic [1:0] out_keep;
  logic [1:0] out_last;
  logic [127:0] out_data;
  logic out_ready;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  uac dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycle;

  uac_tb_ready ready_pattern (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  uac_tb_scoreboard #(
    .EXPECTED_DEPTH(EXPECTED_DEPTH),
    .EGRESS_RESET_DELAY(EGRESS_RESET_DELAY)
  ) scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .out_valid(out_valid),
    .out_keep(out_keep),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  // case files
  string case_name;
  bit loss;
  logic [167:0] stimulus [STIMULUS_DEPTH];
  int stimulus_lines;
  int end_cycle;
  int reset_at [$];
  int reset_length [$];
  bit reset_inside_section [$];
  bit reset_beat_follows [$];
  int errors;
  int print_limit;

  task automatic fail(input string message);
    errors++;
    if (errors <= print_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == print_limit + 1)
      $display("ERROR cycle %0d: further interface errors are counted but not printed", cycle);
  endtask

  // SYMBOL packets found in the stimulus, for subcarrier_cycles
  int packet_tag [MAX_PACKETS];
  int packet_symbol [MAX_PACKETS];
  int packet_prbs [MAX_PACKETS];
  int packet_beats [MAX_PACKETS];
  int packet_first [MAX_PACKETS];
  int packet_last [MAX_PACKETS];
  int packets;

  function automatic bit good_header(input logic [127:0] beat);
    logic [15:0] check;
    logic [3:0] kind;
    int length;
    int start;
    int count;
    check = '0;
    for (int h = 1; h < 8; h++)
      check ^= beat[16 * h +: 16];
    if (beat[111:96] != 16'hC35A || check != beat[15:0])
      return 0;
    kind = beat[127:124];
    length = int'(beat[123:112]);
    start = int'(beat[87:79]);
    count = int'(beat[78:70]);
    case (kind)
      4'd1: return count >= 1 && count <= 273 && start + count <= 273 && length == 12 * count;
      4'd2, 4'd3: return beat[95:90] <= 6'd34 && length == 2;
      4'd4, 4'd5, 4'd6: return length == 0;
      4'd7: return length == 1;
      default: return 1;
    endcase
  endfunction

  // A light parse of each tag's stream, as a locked parser would see it with no FIFO loss.
  task automatic find_packets();
    int remaining [8];
    int current [8];
    logic [127:0] beat;
    logic [7:0] flags;
    int tag;
    packets = 0;
    for (int t = 0; t < 8; t++) begin
      remaining[t] = 0;
      current[t] = -1;
    end
    for (int i = 0; i < stimulus_lines; i++) begin
      flags = stimulus[i][135:128];
      beat = stimulus[i][127:0];
      tag = int'(flags[2:0]);
      if (flags[7]) begin
        for (int t = 0; t < 8; t++)
          remaining[t] = 0;
      end else if (flags[6]) begin
        break;
      end else if (remaining[tag] > 0) begin
        remaining[tag]--;
        if (current[tag] >= 0) begin
          if (packet_beats[current[tag]] == 0)
            packet_first[current[tag]] = int'(stimulus[i][167:136]);
          packet_last[current[tag]] = int'(stimulus[i][167:136]);
          packet_beats[current[tag]]++;
        end
      end else if (good_header(beat)) begin
        remaining[tag] = int'(beat[123:112]);
        current[tag] = -1;
        if (beat[127:124] == 4'd1 && packets < MAX_PACKETS) begin
          current[tag] = packets;
          packet_tag[packets] = tag;
          packet_symbol[packets] = int'(beat[95:88]);
          packet_prbs[packets] = int'(beat[78:70]);
          packet_beats[packets] = 0;
          packets++;
        end
      end
    end
  endtask

  // Each reset of the stimulus gets an out_ready pattern that toggles from READY_LEAD cycles
  // before it to READY_TRAIL cycles after it and is high in the first cycle after it.
  task automatic note_reset(input int at, input int length, input bit in_section, input bit follows);
    reset_at.push_back(at);
    reset_length.push_back(length);
    reset_inside_section.push_back(in_section);
    reset_beat_follows.push_back(follows);
    ready_pattern.add_window(at - READY_LEAD, at + length + READY_TRAIL, at + length);
  endtask

  task automatic load_stimulus(input string path);
    logic [167:0] line;
    int previous;
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '1;
    $readmemh(path, stimulus);
    stimulus_lines = 0;
    end_cycle = -1;
    previous = -1;
    while (stimulus_lines < STIMULUS_DEPTH && end_cycle < 0) begin
      line = stimulus[stimulus_lines];
      if (line === '1 || $isunknown(line))
        break;
      if (int'(line[167:136]) <= previous)
        fail($sformatf("%s line %0d: cycle %0d does not follow %0d", path, stimulus_lines,
                       int'(line[167:136]), previous));
      if (line[135] && int'(line[15:0]) < MINIMUM_RESET)
        fail($sformatf("%s line %0d: reset of %0d cycles is shorter than %0d", path, stimulus_lines,
                       int'(line[15:0]), MINIMUM_RESET));
      if (line[135] && line[RESET_BEAT_FOLLOWS]
          && (int'(stimulus[stimulus_lines + 1][167:136]) != int'(line[167:136]) + int'(line[15:0])
              || stimulus[stimulus_lines + 1][135:134] != 2'b00))
        fail($sformatf("%s line %0d: no beat in the first cycle after the reset", path, stimulus_lines));
      previous = int'(line[167:136]);
      if (line[135])
        note_reset(previous, int'(line[15:0]), line[RESET_INSIDE_SECTION], line[RESET_BEAT_FOLLOWS]);
      if (line[134])
        end_cycle = previous;
      stimulus_lines++;
    end
    if (end_cycle < 0)
      fail($sformatf("%s has no end line", path));
    $display("stimulus: %0d lines from %s, end at cycle %0d", stimulus_lines, path, end_cycle);
  endtask

  // stimulus driver
  int next_line;
  int reset_remaining;
  bit stimulus_done;
  bit reset_junk;
  int beats;
  int resets;

  initial begin
    errors = 0;
    print_limit = 30;
    void'($value$plusargs("errors=%d", print_limit));
    case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    loss = $test$plusargs("loss");
    reset_junk = $test$plusargs("reset_junk");
    limits = case_name == "errors";
    limits_started = 0;
    load_stimulus({"tests/cases/", case_name, ".in.hex"});
    scoreboard.load({"tests/cases/", case_name, ".exp.hex"}, loss);
    find_packets();
  end

  int initial_reset;

  initial begin
    initial_reset = INITIAL_RESET;
    void'($value$plusargs("initial_reset=%d", initial_reset));
    if (initial_reset < MINIMUM_RESET) begin
      $error("+initial_reset=%0d is shorter than the minimum reset of %0d cycles", initial_reset, MINIMUM_RESET);
      initial_reset = MINIMUM_RESET;
    end
    cycle = -initial_reset;
    next_line = 0;
    reset_remaining = 0;
    stimulus_done = 0;
    beats = 0;
    resets = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_tag = '0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // With +reset_junk, beats on random tags are sent while rst_n is low, which the design must
  // ignore. Every fourth one is a good STATUS_REQ header, so a parser that wrongly takes it
  // sends a stray status section.
  task automatic drive_junk();
    logic [127:0] beat;
    logic [15:0] check;
    if (!reset_junk)
      return;
    beat = {$urandom, $urandom, $urandom, $urandom};
    if ($urandom % 4 == 0) begin
      beat[127:96] = {4'd6, 12'd0, 16'hC35A};
      beat[95:16] = '0;
      check = '0;
      for (int h = 1; h < 8; h++)
        check ^= beat[16 * h +: 16];
      beat[15:0] = check;
    end
    in_valid <= 1'b1;
    in_tag <= 3'($urandom);
    in_data <= beat;
  endtask

  // Inputs for cycle + 1 are set at the edge that samples cycle.
  always @(posedge clk) begin
    logic [167:0] line;
    int drive;
    drive = cycle + 1;
    in_valid <= 1'b0;
    in_tag <= '0;
    in_data <= '0;
    if (drive < 0) begin
      rst_n <= 1'b0;
      drive_junk();
    end else if (reset_remaining > 0) begin
      rst_n <= 1'b0;
      reset_remaining--;
      drive_junk();
      if (next_line < stimulus_lines && int'(stimulus[next_line][167:136]) == drive)
        fail($sformatf("stimulus line %0d falls inside a reset", next_line));
    end else
      rst_n <= 1'b1;
    if (drive >= 0 && reset_remaining == 0 && next_line < stimulus_lines
        && int'(stimulus[next_line][167:136]) == drive) begin
      line = stimulus[next_line];
      next_line++;
      if (line[135]) begin
        rst_n <= 1'b0;
        reset_remaining = int'(line[15:0]) - 1;
        resets++;
        drive_junk();
      end else if (line[134])
        stimulus_done = 1;
      else begin
        in_valid <= 1'b1;
        in_tag <= line[130:128];
        in_data <= line[127:0];
        beats++;
      end
    end
    cycle <= cycle + 1;
  end

  // With +random_start the run starts from Verilator's random initial state
  // (+verilator+rand+reset+2 with the bench built for unique initial values), which covers
  // every variable of the design that has no initializer, and the RTL has none. The egress
  // register bank at the north pins is then seen holding a random value before the first
  // edge.
  initial begin
    if ($test$plusargs("random_start")) begin
      #(period_ns * 0.25);
      $display("random start: out_valid %b, out_keep %b, out_last %b, out_data %032h", out_valid, out_keep,
               out_last, out_data);
      if ({out_valid, out_keep, out_last, out_data} === '0)
        $error("+random_start, but the egress register bank starts at zero");
    end
  end

  // the first cycle after a reset that asks for a beat in it
  int follow_index;

  initial
    follow_index = 0;

  always @(posedge clk) begin
    while (follow_index < reset_at.size()
           && (!reset_beat_follows[follow_index] || reset_at[follow_index] + reset_length[follow_index] < cycle))
      follow_index++;
    if (follow_index < reset_at.size() && reset_at[follow_index] + reset_length[follow_index] == cycle) begin
      if (rst_n !== 1'b1 || in_valid !== 1'b1 || out_ready !== 1'b1)
        fail($sformatf("first cycle after the reset at %0d: rst_n %b, in_valid %b, out_ready %b, all must be 1",
                       reset_at[follow_index], rst_n, in_valid, out_ready));
      follow_index++;
    end
  end

  // interface rules seen at the ports
  bit reset_acted;
  int reset_edges;
  logic previous_stalled;
  logic [132:0] previous_outputs;
  int last_on_idle_lane;

  initial begin
    reset_acted = 0;
    reset_edges = 0;
    previous_stalled = 1'b0;
    previous_outputs = '0;
    last_on_idle_lane = 0;
  end

  // The egress takes its reset through the spine's reset pipeline, so at the first
  // EGRESS_RESET_DELAY edges that sample rst_n low it still moves beats as usual, and it may
  // also be cleared there. From the next edge on it must be empty for the rest of the reset.
  // Nothing is judged before the first reset has reached the egress.
  always @(posedge clk) begin
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
    if (reset_edges > EGRESS_RESET_DELAY)
      reset_acted = 1;
    if (reset_acted) begin
      if ($isunknown({out_valid, out_keep, out_last}))
        fail($sformatf("unknown control output: out_valid %b out_keep %b out_last %b", out_valid, out_keep, out_last));
      else begin
        if (out_valid !== (out_keep[0] | out_keep[1]))
          fail($sformatf("out_valid %b with out_keep %b", out_valid, out_keep));
        for (int lane = 0; lane < 2; lane++) begin
          if (!out_keep[lane] && out_data[64 * lane +: 64] !== 64'd0)
            fail($sformatf("lane %0d word %016h without its keep bit", lane, out_data[64 * lane +: 64]));
          if (!out_keep[lane] && out_last[lane])
            last_on_idle_lane++;
        end
        if (reset_edges > EGRESS_RESET_DELAY && out_valid !== 1'b0)
          fail($sformatf("out_valid set at edge %0d of rst_n low, but the egress may move beats at the first %0d only",
                         reset_edges, EGRESS_RESET_DELAY));
        else if (previous_stalled && {out_valid, out_keep, out_last, out_data} !== previous_outputs
            && !(reset_edges > 1 && out_valid === 1'b0))
          fail($sformatf("outputs changed while stalled: %h became %h", previous_outputs,
                         {out_valid, out_keep, out_last, out_data}));
      end
    end
    previous_stalled = reset_edges <= EGRESS_RESET_DELAY && out_valid === 1'b1 && out_ready === 1'b0;
    previous_outputs = {out_valid, out_keep, out_last, out_data};
  end

  // Limits run, after the errors case: the bench resets the design and sends its own traffic,
  // mostly zero samples, so that every section follows from the configuration alone. It covers
  // the counters' stop at 65535, the 511 cap of a LOST run, loads sent back to back, small
  // sections that meet a stalled egress in every step of their build, and the exact count of
  // beats dropped by a full input FIFO.
  localparam int FLOOD_TAG = 5;
  localparam int FLOOD_BEATS = 65540;
  localparam int FAST_LOST_GROUPS = 530;
  localparam int COUNTER_MAX = 65535;

  bit limits;
  bit limits_started;

  logic [127:0] plan_beat [8][$];
  int plan_gap [8][$];
  int tag_last [8];
  int flood_left;
  int ready_cycle [$];
  string ready_mode [$];

  int floor_of [8][35][32];
  int offset_of [8][35][32];
  bit group_valid [8][35];
  int budget_of [8];
  logic [15:0] base_of [8];
  int unconfigured [8];
  int over_budget [8];
  int bad_headers [8];
  int hunt_beats [8];
  int symbol_next [8];

  function automatic logic [127:0] header_beat(input logic [3:0] kind, input int length, input logic [79:0] fields);
    logic [127:0] beat;
    logic [15:0] check;
    beat = {kind, 12'(length), 16'hC35A, fields, 16'd0};
    check = '0;
    for (int h = 1; h < 8; h++)
      check ^= beat[16 * h +: 16];
    beat[15:0] = check;
    return beat;
  endfunction

  function automatic logic [127:0] junk_beat();
    logic [127:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[111:96] = ~16'hC35A;
    return beat;
  endfunction

  task automatic add_line(input int at, input logic [7:0] flags, input logic [127:0] data);
    stimulus[stimulus_lines] = {32'(at), flags, data};
    stimulus_lines++;
  endtask

  task automatic plan(input int tag, input logic [127:0] beat, input int gap);
    plan_beat[tag].push_back(beat);
    plan_gap[tag].push_back(gap);
  endtask

  // Planned beats go out in order of their due cycles, and flood beats fill the free cycles.
  task automatic schedule(input int start, output int finish);
    int now;
    int due;
    int best;
    int best_due;
    now = start;
    forever begin
      best = -1;
      best_due = 0;
      for (int t = 0; t < 8; t++)
        if (plan_beat[t].size() != 0) begin
          due = tag_last[t] + plan_gap[t][0];
          if (due < start)
            due = start;
          if (best < 0 || due < best_due) begin
            best = t;
            best_due = due;
          end
        end
      if (best < 0)
        break;
      if (best_due <= now) begin
        add_line(now, 8'(best), plan_beat[best].pop_front());
        void'(plan_gap[best].pop_front());
        tag_last[best] = now;
      end else if (flood_left > 0) begin
        add_line(now, 8'(FLOOD_TAG), junk_beat());
        flood_left--;
      end else
        now = best_due - 1;
      now++;
    end
    finish = now;
  endtask

  task automatic flush_flood(input int start, output int finish);
    finish = start;
    while (flood_left > 0) begin
      add_line(finish, 8'(FLOOD_TAG), junk_beat());
      flood_left--;
      finish++;
    end
  endtask

  function automatic void count_up(inout int counter);
    if (counter < COUNTER_MAX)
      counter++;
  endfunction

  // configuration packets, with the bank state they leave behind
  task automatic plan_spine_config(input int tag, input logic [15:0] base, input int gap);
    plan(tag, header_beat(4'd7, 1, '0), gap);
    plan(tag, {base, 112'd0}, gap);
    base_of[tag] = base;
  endtask

  task automatic plan_budget(input int tag, input int budget, input int gap);
    plan(tag, header_beat(4'd4, 0, {9'(budget), 71'd0}), gap);
    plan(tag, header_beat(4'd5, 0, '0), gap);
    budget_of[tag] = budget > 384 ? 384 : budget;
  endtask

  task automatic plan_group_loads(input int tag, input int group, input int floor_low, input int offset_top, input int gap);
    logic [255:0] matrix;
    logic [255:0] parameters;
    for (int k = 0; k < 8; k++)
      matrix[32 * k +: 32] = $urandom;
    for (int j = 0; j < 32; j++) begin
      floor_of[tag][group][j] = floor_low == 0 ? 0 : floor_low + int'($urandom % 3);
      offset_of[tag][group][j] = int'($urandom % (offset_top + 1));
      parameters[8 * j +: 8] = {4'(offset_of[tag][group][j]), 4'(floor_of[tag][group][j])};
    end
    plan(tag, header_beat(4'd2, 2, {6'(group), 74'd0}), gap);
    plan(tag, matrix[127:0], gap);
    plan(tag, matrix[255:128], gap);
    plan(tag, header_beat(4'd3, 2, {6'(group), 74'd0}), gap);
    plan(tag, parameters[127:0], gap);
    plan(tag, parameters[255:128], gap);
    group_valid[tag][group] = 1;
  endtask

  // greedy widths of a group whose samples are all zero, so that every L is 0
  function automatic logic [63:0] data_header(input int tag, input int symbol, input int group, input int p0,
                                              input int prbs, output int width [32], output bit over);
    int budget;
    int floors;
    int total;
    int best;
    budget = budget_of[tag] * prbs / 8;
    floors = 0;
    for (int j = 0; j < 32; j++) begin
      width[j] = (j / 4 >= p0 && j / 4 < p0 + prbs) ? floor_of[tag][group][j] : 0;
      floors += width[j];
    end
    over = floors > budget;
    if (!over)
      for (int step = floors; step < budget; step++) begin
        best = -1;
        for (int j = 4 * p0; j < 4 * (p0 + prbs); j++)
          if (width[j] < 15 && (best < 0 || offset_of[tag][group][j] - 2 * width[j] > offset_of[tag][group][best] - 2 * width[best]))
            best = j;
        if (best < 0)
          break;
        width[best]++;
      end
    total = 0;
    for (int j = 0; j < 32; j++)
      total += width[j];
    return {4'd1, 12'(4 + (24 * total + 63) / 64), base_of[tag] + 16'(tag), 8'(symbol), 6'(group), 3'(p0),
            4'(prbs), 2'd0, 9'(budget)};
  endfunction

  // SYMBOL of zero samples and the DATA sections of its groups
  task automatic plan_symbol(input int tag, input int start, input int prbs, input int gap);
    logic [63:0] words [$];
    logic [63:0] header;
    int width [32];
    bit over;
    int symbol;
    int prb;
    int group;
    int count;
    symbol = symbol_next[tag] % 256;
    symbol_next[tag]++;
    plan(tag, header_beat(4'd1, 12 * prbs, {8'(symbol), 9'(start), 9'(prbs), 54'd0}), gap);
    for (int k = 0; k < 12 * prbs; k++)
      plan(tag, '0, gap);
    prb = start;
    while (prb < start + prbs) begin
      group = prb / 8;
      count = 8 - prb % 8;
      if (count > start + prbs - prb)
        count = start + prbs - prb;
      if (!group_valid[tag][group])
        count_up(unconfigured[tag]);
      else begin
        header = data_header(tag, symbol, group, prb % 8, count, width, over);
        if (over)
          count_up(over_budget[tag]);
        words.delete();
        words.push_back(header);
        for (int k = 0; k < 4; k++)
          words.push_back({8'(width[8 * k]), 8'(width[8 * k + 1]), 8'(width[8 * k + 2]), 8'(width[8 * k + 3]),
                           8'(width[8 * k + 4]), 8'(width[8 * k + 5]), 8'(width[8 * k + 6]), 8'(width[8 * k + 7])});
        for (int k = 4; k < int'(header[59:48]); k++)
          words.push_back('0);
        scoreboard.expect_section(tag, words, 0, words.size(), 0, 0);
      end
      prb += count;
    end
  endtask

  task automatic plan_status(input int tag, input bit settled, input bit at_least, input int gap);
    plan(tag, header_beat(4'd6, 0, '0), gap);
    expect_status(tag, settled, at_least);
  endtask

  // the status section of a request already planned, with the counters as they stand now
  task automatic expect_status(input int tag, input bit settled, input bit at_least);
    logic [63:0] words [$];
    // Emptied first, because Verilator 5.032 keeps the locals of a task called in a loop
    // from one call to the next.
    words.delete();
    words.push_back({4'd3, 12'd2, base_of[tag] + 16'(tag), 32'd0});
    words.push_back({16'(unconfigured[tag]), 16'(over_budget[tag]), 16'd0, 16'd0});
    words.push_back({16'(bad_headers[tag]), 16'(hunt_beats[tag]), 32'd0});
    status_section[tag] = scoreboard.section_first.size();
    scoreboard.expect_section(tag, words, !settled, 3, 0, at_least);
  endtask

  // Overflow accounting: every tag but the flood tag sends one whole group of samples, one
  // every 8 cycles as the rotation takes them, except that BURST_EXTRAS samples come one
  // cycle after the sample before them. Each extra sample adds one beat to what waits in the
  // slice, so the input FIFO overflows at one of the extra samples, and from there on each
  // further extra sample costs exactly one dropped beat. (If the drop falls in the cycle in
  // which the parser takes a beat, it is the next sample that is dropped, one window later.)
  // Floors of 15 and an identity matrix put every received sample into the payload as sent,
  // which shows the first dropped sample, so input_overflows follows from it, and the
  // remaining beats of the packet are hunted.
  localparam int BURST_GROUP = 6;
  localparam int BURST_SAMPLES = 96;
  localparam int BURST_FIRST_EXTRA = 9;
  localparam int BURST_EXTRAS = 12;
  localparam int BURST_LAST_EXTRA = BURST_FIRST_EXTRA + 2 * (BURST_EXTRAS - 1);
  localparam int BURST_DRAIN_WINDOWS = 7;

  int burst_section [8];
  int status_section [8];
  int burst_hunt_before [8];

  function automatic logic [15:0] burst_value(input int sample, input int antenna, input bit imaginary);
    return imaginary ? -16'(1 + (sample * 7 + antenna * 13) % 100) : 16'(1 + (sample * 5 + antenna * 31) % 120);
  endfunction

  task automatic plan_burst_loads(input int tag, input int gap);
    logic [255:0] matrix;
    matrix = '0;
    for (int r = 0; r < 4; r++)
      matrix[16 * (5 * r) +: 16] = {8'd64, 8'd0};
    for (int j = 0; j < 32; j++) begin
      floor_of[tag][BURST_GROUP][j] = 15;
      offset_of[tag][BURST_GROUP][j] = 0;
    end
    plan(tag, header_beat(4'd2, 2, {6'(BURST_GROUP), 74'd0}), gap);
    plan(tag, matrix[127:0], gap);
    plan(tag, matrix[255:128], gap);
    plan(tag, header_beat(4'd3, 2, {6'(BURST_GROUP), 74'd0}), gap);
    plan(tag, {16{8'h0F}}, gap);
    plan(tag, {16{8'h0F}}, gap);
    group_valid[tag][BURST_GROUP] = 1;
  endtask

  function automatic bit burst_extra(input int sample);
    return sample >= BURST_FIRST_EXTRA && sample <= BURST_LAST_EXTRA && (sample - BURST_FIRST_EXTRA) % 2 == 0;
  endfunction

  task automatic plan_burst(input int tag);
    logic [63:0] words [$];
    logic [127:0] beat;
    int width [32];
    bit over;
    int symbol;
    // emptied first for Verilator 5.032, as in expect_status
    words.delete();
    symbol = symbol_next[tag] % 256;
    symbol_next[tag]++;
    plan(tag, header_beat(4'd1, BURST_SAMPLES, {8'(symbol), 9'(8 * BURST_GROUP), 9'd8, 54'd0}), 8);
    for (int k = 0; k < BURST_SAMPLES; k++) begin
      for (int a = 0; a < 4; a++)
        beat[32 * a +: 32] = {burst_value(k, a, 0), burst_value(k, a, 1)};
      plan(tag, beat, burst_extra(k) ? 1 : (k > 0 && burst_extra(k - 1) ? 7 : 8));
    end
    words.push_back(data_header(tag, symbol, BURST_GROUP, 0, 8, width, over));
    for (int k = 0; k < 4; k++)
      words.push_back({8{8'h0F}});
    for (int k = 4; k < int'(words[0][59:48]); k++)
      words.push_back('0);
    count_up(over_budget[tag]);
    burst_section[tag] = scoreboard.section_first.size();
    burst_hunt_before[tag] = hunt_beats[tag];
    scoreboard.expect_section(tag, words, 0, 5, 1, 0);
  endtask

  // 15-bit payload field, counted from the first bit of the payload
  function automatic int payload_field(input int first, input int index);
    logic [14:0] field;
    int bit_index;
    for (int b = 0; b < 15; b++) begin
      bit_index = 15 * index + b;
      field[14 - b] = scoreboard.kept_words[first + 5 + bit_index / 64][63 - bit_index % 64];
    end
    return int'(signed'(field));
  endfunction

  task automatic check_bursts();
    int first;
    int received;
    int drops;
    int hunted;
    int overflowed;
    int extra;
    int expected_drops;
    bit zero;
    overflowed = 0;
    for (int t = 0; t < 8; t++) begin
      if (t == FLOOD_TAG)
        continue;
      first = -1;
      foreach (scoreboard.kept_id[i])
        if (scoreboard.kept_id[i] == burst_section[t])
          first = scoreboard.kept_first[i];
      if (first < 0 || scoreboard.section_state[status_section[t]] != 1) begin
        fail($sformatf("limits: slice %0d burst section or status section not seen", t));
        continue;
      end

      // the received samples come first, then zeros
      received = 0;
      zero = 0;
      for (int k = 0; k < BURST_SAMPLES; k++)
        for (int a = 0; a < 4; a++)
          for (int q = 0; q < 2; q++)
            if (payload_field(first, 8 * k + 2 * a + q) == 0)
              zero = 1;
            else if (zero || payload_field(first, 8 * k + 2 * a + q) != int'(signed'(burst_value(k, a, q))))
              fail($sformatf("limits: slice %0d burst sample %0d antenna %0d is %0d", t, k, a,
                             payload_field(first, 8 * k + 2 * a + q)));
            else if (a == 0 && q == 0)
              received++;

      // The first dropped sample is an extra one, or the one after it. Enough extra
      // samples must follow it to show the count, and few enough that they all come while
      // the beats before the drop still fill the FIFO.
      drops = int'(scoreboard.status_word0[status_section[t]][31:16]);
      hunted = int'(scoreboard.status_word1[status_section[t]][47:32]) - burst_hunt_before[t];
      extra = burst_extra(received) ? received : received - 1;
      expected_drops = (BURST_LAST_EXTRA - extra) / 2 + 1;
      if (drops > 0)
        overflowed++;
      $display("limits: slice %0d kept %0d of %0d burst samples, %0d beats dropped and %0d hunted (%0d and %0d expected)",
               t, received, BURST_SAMPLES, drops, hunted, expected_drops, BURST_SAMPLES - received - expected_drops);
      if (!burst_extra(extra) || expected_drops < 2 || expected_drops > BURST_DRAIN_WINDOWS)
        fail($sformatf("limits: slice %0d dropped first at burst sample %0d, which is not at the extra samples %0d to %0d with 2 to %0d after it",
                       t, received, BURST_FIRST_EXTRA, BURST_LAST_EXTRA, BURST_DRAIN_WINDOWS));
      else if (drops != expected_drops || hunted != BURST_SAMPLES - received - expected_drops)
        fail($sformatf("limits: slice %0d kept %0d of %0d burst samples, so %0d dropped and %0d hunted beats, but counts %0d and %0d",
                       t, received, BURST_SAMPLES, expected_drops, BURST_SAMPLES - received - expected_drops, drops, hunted));
    end
    $display("limits: %0d of 7 bursts overflowed the input FIFO", overflowed);
    if (overflowed != 7)
      fail($sformatf("limits: only %0d of 7 bursts overflowed the input FIFO", overflowed));
  endtask

  // While the egress stops for the section builder's waits, both lanes must stay inside the
  // sections of slices 1 and 2, so no other slice gets a lane. The lanes are looked at a few
  // cycles after the stop and just before the restart.
  localparam int WAIT_SLICES [5] = '{0, 3, 4, 6, 7};
  localparam int HEAD_SLICES [2] = '{3, 7};
  localparam int CLEARED_SLICES [3] = '{3, 6, 7};
  localparam int WAIT_JUNK = 3;

  int waits_from;
  int waits_until;
  int lost_before_stop;
  logic [63:0] lane_header [2][2];
  int lane_length [2][2];

  initial begin
    waits_from = -1;
    waits_until = -1;
  end

  always @(posedge clk) begin
    if (cycle == waits_from + 4 || cycle == waits_until - 1)
      for (int lane = 0; lane < 2; lane++) begin
        lane_length[cycle == waits_from + 4 ? 0 : 1][lane] = scoreboard.lane_words[lane].size();
        lane_header[cycle == waits_from + 4 ? 0 : 1][lane] = scoreboard.lane_words[lane].size() == 0 ? '0
                                                             : scoreboard.lane_words[lane][0];
      end
    if (cycle == waits_from)
      lost_before_stop = scoreboard.lost_section_slice.size();
  end

  task automatic ready_at(input int at, input string mode);
    ready_cycle.push_back(at);
    ready_mode.push_back(mode);
  endtask

  task automatic start_limits(input int start);
    int now;
    int finish;
    int head_requests;
    limits_started = 1;
    stimulus_done = 0;
    idle_cycles = 0;
    drain_cycles = 0;
    flood_left = 0;
    for (int t = 0; t < 8; t++) begin
      tag_last[t] = start;
      budget_of[t] = 0;
      base_of[t] = '0;
      unconfigured[t] = 0;
      over_budget[t] = 0;
      bad_headers[t] = 0;
      hunt_beats[t] = 0;
      symbol_next[t] = 0;
      for (int g = 0; g < 35; g++)
        group_valid[t][g] = 0;
    end
    add_line(start, 8'h80, 128'(INITIAL_RESET));
    note_reset(start, INITIAL_RESET, 0, 0);
    scoreboard.planned_epoch = reset_at.size();
    scoreboard.allow_loss();
    now = start + INITIAL_RESET + 8;

    // Each tag is configured alone with its beats back to back, so every PRM_LOAD header
    // follows the last beat of a ROT_LOAD at once. A bad header then makes each parser hunt.
    for (int t = 0; t < 8; t++) begin
      plan_spine_config(t, t == 7 ? 16'hFFFE : 16'h0C00 + 16'(16 * t), 1);
      for (int g = 0; g < 5; g++)
        plan_group_loads(t, g, g == 4 ? 2 : 0, g == 4 ? 0 : 15, 1);
      plan_budget(t, 128, 1);
      if (t != FLOOD_TAG)
        plan(t, junk_beat(), 1);
      bad_headers[t] = 1;
      hunt_beats[t] = 1;
      schedule(now, finish);
      now = finish + 4;
    end

    // hunt_beats stops at 65535 on the flood tag
    flood_left = FLOOD_BEATS;
    hunt_beats[FLOOD_TAG] = COUNTER_MAX;

    // small sections of every size under a choppy egress, with status requests between
    ready_at(now, "choppy");
    for (int t = 0; t < 8; t++) begin
      if (t == FLOOD_TAG)
        continue;
      for (int k = 0; k < 30; k++) begin
        int group;
        int first;
        int prbs;
        if ($urandom % 2 == 0)
          plan_budget(t, 8 * int'($urandom % 13), 8);
        group = int'($urandom % 4);
        first = int'($urandom % 8);
        prbs = $urandom % 4 == 0 && group < 3 ? 2 : 1;
        plan_symbol(t, 8 * group + first, prbs, 8);
        if ($urandom % 8 == 0)
          plan_status(t, 0, 0, 8);
      end
    end
    schedule(now, finish);
    ready_at(finish + 200, "always");
    now = finish + 2000;

    // A long egress stall on one tag: the first groups fill the slice, and the rest are lost
    // in one run longer than the LOST count can hold.
    ready_at(now, "low");
    plan_budget(0, 16, 8);
    for (int k = 0; k < 24 + FAST_LOST_GROUPS; k++)
      plan_symbol(0, 8 * ((k / 256) % 4) + k % 8, 1, k < 24 ? 8 : 2);
    schedule(now, finish);
    ready_at(finish + 50, "always");

    // Section builder waits. Tags 1 and 2 take both lanes with sections of 149 words, and
    // the egress stops in their middle. Every other slice then has no lane, so of its words
    // only the first descriptor leaves, and three status sections fill its eight-word output
    // FIFO. The next section then waits at its first word: the LOST word of the run that the
    // long stall left on tag 0, the DATA header on tags 3 and 7, and a fourth status section on
    // tag 4. Two status sections on tag 6 leave room for three words of its next section, which
    // waits at its third side-information word. Tags 3, 6 and 7 first send one group while the
    // egress still runs, because a group lost in the choppy egress puts a lost run on the next
    // group, which would then wait at its LOST word instead. Junk beats after tag 4's fourth
    // request show that its status section was built only after the restart, since it counts
    // them. With +waits_without_head, tags 3 and 7 send two status requests, not three, and
    // wait at a side-information word, a bad input for the test that looks for each wait.
    now = finish + 400;
    for (int t = 1; t <= 2; t++) begin
      plan_budget(t, 384, 8);
      plan_symbol(t, 0, 8, 8);
    end
    foreach (WAIT_SLICES[k])
      plan_spine_config(WAIT_SLICES[k], 16'h0D00 + 16'(16 * WAIT_SLICES[k]), 8);
    foreach (CLEARED_SLICES[k])
      plan_symbol(CLEARED_SLICES[k], 8, 1, 8);
    schedule(now, finish);
    ready_at(finish + 150, "low");
    waits_from = finish + 150;
    now = finish + 170;
    for (int k = 0; k < 3; k++)
      plan_status(4, 1, 0, 16);
    plan(4, header_beat(4'd6, 0, '0), 16);
    for (int k = 0; k < WAIT_JUNK; k++)
      plan(4, junk_beat(), 16);
    count_up(bad_headers[4]);
    for (int k = 0; k < WAIT_JUNK; k++)
      count_up(hunt_beats[4]);
    expect_status(4, 1, 0);
    for (int k = 0; k < 3; k++)
      plan_status(0, 1, 0, 16);
    head_requests = $test$plusargs("waits_without_head") ? 2 : 3;
    foreach (HEAD_SLICES[h])
      for (int k = 0; k < head_requests; k++)
        plan_status(HEAD_SLICES[h], 1, 0, 16);
    for (int k = 0; k < 2; k++)
      plan_status(6, 1, 0, 16);
    plan_symbol(0, 24, 1, 8);
    plan_symbol(3, 8, 1, 8);
    plan_symbol(6, 8, 1, 8);
    plan_symbol(7, 8, 1, 8);
    schedule(now, finish);
    ready_at(finish + 200, "always");
    waits_until = finish + 200;
    now = finish + 1500;
    plan_symbol(0, 25, 1, 8);
    schedule(now, finish);

    // floors over the budget, an unconfigured group and whole groups, with the egress free
    flush_flood(finish + 2000, now);
    now += 100;
    for (int t = 0; t < 8; t++) begin
      plan_burst_loads(t, 8);
      plan_budget(t, 40, 8);
      plan_symbol(t, 32 + t % 8, 1, 8);
      plan_symbol(t, 160, 2, 8);
      plan_budget(t, 384, 8);
      plan_symbol(t, 8, 8, 8);
    end
    schedule(now, finish);

    for (int t = 0; t < 8; t++)
      if (t != FLOOD_TAG) begin
        plan_burst(t);
        schedule(finish + 600, finish);
      end

    // settled counters
    for (int t = 0; t < 8; t++)
      plan_status(t, 1, t != FLOOD_TAG, 8);
    schedule(finish + 3000, finish);
    add_line(finish + 1000, 8'h40, '0);
    end_cycle = finish + 1000;
    $display("limits: %0d stimulus lines in all, end at cycle %0d", stimulus_lines, end_cycle);
  endtask

  // ready patterns of the limits run
  always @(posedge clk)
    while (ready_cycle.size() != 0 && ready_cycle[0] <= cycle) begin
      ready_pattern.mode = ready_mode.pop_front();
      void'(ready_cycle.pop_front());
    end

  // end of run
  int idle_cycles;
  int drain_cycles;

  initial begin
    idle_cycles = 0;
    drain_cycles = 0;
  end

  // idle counts from the last valid beat or the end of the stimulus, whichever is later
  always @(posedge clk) begin
    if (out_valid === 1'b1 || !stimulus_done)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (stimulus_done) begin
      drain_cycles++;
      if (idle_cycles >= IDLE_LIMIT || (idle_cycles >= IDLE_SETTLED && scoreboard.required_done())) begin
        if (limits && !limits_started)
          start_limits(cycle + 2);
        else
          finish_run(0);
      end
      else if (drain_cycles >= DRAIN_LIMIT)
        finish_run(1);
    end else if (end_cycle < 0 || cycle > end_cycle + DRAIN_LIMIT)
      finish_run(1);
  end

  // beat spacing of the fastest SYMBOL packets of each tag over the share of their PRBs coded
  function automatic real subcarrier_cycles();
    real fastest [8];
    real spacing;
    real spacing_sum;
    int tags;
    int span [8];
    int steps [8];
    int total;
    int coded;
    int prbs [8][256];
    for (int t = 0; t < 8; t++) begin
      fastest[t] = 1.0e9;
      span[t] = 0;
      steps[t] = 0;
      for (int k = 0; k < 256; k++)
        prbs[t][k] = 0;
    end
    for (int p = 0; p < packets; p++)
      if (packet_beats[p] > 1) begin
        spacing = real'(packet_last[p] - packet_first[p]) / real'(packet_beats[p] - 1);
        if (spacing < fastest[packet_tag[p]])
          fastest[packet_tag[p]] = spacing;
      end
    total = 0;
    for (int p = 0; p < packets; p++)
      if (packet_beats[p] > 1) begin
        spacing = real'(packet_last[p] - packet_first[p]) / real'(packet_beats[p] - 1);
        if (spacing <= fastest[packet_tag[p]] * 1.02) begin
          span[packet_tag[p]] += packet_last[p] - packet_first[p];
          steps[packet_tag[p]] += packet_beats[p] - 1;
          prbs[packet_tag[p]][packet_symbol[p]] += packet_prbs[p];
          total += 12 * packet_prbs[p];
        end
      end
    spacing_sum = 0.0;
    tags = 0;
    coded = 0;
    for (int t = 0; t < 8; t++) begin
      if (steps[t] > 0) begin
        spacing_sum += real'(span[t]) / real'(steps[t]);
        tags++;
      end
      for (int k = 0; k < 256; k++)
        coded += 12 * (scoreboard.coded_prbs[t][k] < prbs[t][k] ? scoreboard.coded_prbs[t][k] : prbs[t][k]);
    end
    if (tags == 0 || coded == 0)
      return 9999.0;
    return (spacing_sum / real'(tags)) / (real'(coded) / real'(total));
  endfunction

  task automatic check_waits();
    logic [15:0] held [2];
    bit lost_after [8];
    held[0] = base_of[1] + 16'd1;
    held[1] = base_of[2] + 16'd2;
    for (int lane = 0; lane < 2; lane++)
      $display("limits: egress stop from cycle %0d to %0d, lane %0d inside eAxC %0d with %0d words, then eAxC %0d with %0d words",
               waits_from, waits_until, lane, lane_header[0][lane][47:32], lane_length[0][lane],
               lane_header[1][lane][47:32], lane_length[1][lane]);
    for (int lane = 0; lane < 2; lane++)
      if (lane_length[0][lane] == 0 || lane_header[0][lane] !== lane_header[1][lane]
          || (lane_header[0][lane][47:32] != held[0] && lane_header[0][lane][47:32] != held[1])
          || lane_header[0][0][47:32] == lane_header[0][1][47:32]
          || lane_length[1][lane] == 149)
        fail($sformatf("limits: lane %0d was not held inside a section of slice 1 or 2 while the egress stopped", lane));

    // Tag 0 reports its lost run after the stop, and tags 3 and 7 have none left to report.
    for (int s = 0; s < 8; s++)
      lost_after[s] = 0;
    for (int r = lost_before_stop; r < scoreboard.lost_section_slice.size(); r++)
      lost_after[scoreboard.lost_section_slice[r]] = 1;
    if (!lost_after[0])
      fail("limits: slice 0 sent no LOST section after the egress stop");
    foreach (HEAD_SLICES[h])
      if (lost_after[HEAD_SLICES[h]])
        fail($sformatf("limits: slice %0d sent a LOST section after the egress stop, so it did not wait at a DATA header",
                       HEAD_SLICES[h]));
  endtask

  // every reset that the stimulus marks must find the egress inside a section
  task automatic check_resets();
    foreach (reset_at[k])
      if (reset_inside_section[k]) begin
        if (k >= scoreboard.reset_inside.size() || !scoreboard.reset_inside[k])
          fail($sformatf("the reset at cycle %0d did not find the egress inside a section", reset_at[k]));
      end
  endtask

  task automatic finish_run(input bit timed_out);
    int missing;
    int lost_groups;
    if (timed_out)
      fail($sformatf("watchdog: the egress did not settle within %0d cycles", DRAIN_LIMIT));
    if (!stimulus_done)
      fail($sformatf("stimulus stopped at line %0d of %0d", next_line, stimulus_lines));
    scoreboard.finish(missing);
    check_resets();
    if (limits_started) begin
      check_bursts();
      check_waits();
    end

    if (ready_pattern.mode == "random" && (ready_pattern.dips_with_valid == 0 || ready_pattern.rises_with_valid == 0))
      fail($sformatf("random out_ready met a waiting beat with 1, 0, 1 %0d times and 0, 1 %0d times",
                     ready_pattern.dips_with_valid, ready_pattern.rises_with_valid));
    lost_groups = 0;
    for (int s = 0; s < 8; s++)
      lost_groups += scoreboard.slice_lost_groups[s];

    $display("ready: %s, %0d low cycles, %0d stalls, longest %0d, 1-0-1 with a waiting beat %0d, 0-1 %0d",
             ready_pattern.mode, ready_pattern.low_cycles, ready_pattern.stalls, ready_pattern.longest_low,
             ready_pattern.dips_with_valid, ready_pattern.rises_with_valid);
    if (ready_pattern.mode inside {"random", "periodic"})
      $display("ready: at most %0d low cycles in any %0d, %0d low cycles driven high by the cap of %0d",
               ready_pattern.window_lows_most, ready_pattern.WINDOW, ready_pattern.capped_cycles, ready_pattern.low_max);
    if (last_on_idle_lane != 0)
      $display("note: out_last set on a lane without its keep bit in %0d cycles", last_on_idle_lane);
    $display("SUMMARY case %s: %0d cycles, %0d beats, %0d resets, %0d words, %0d sections seen (%0d cut, %0d LOST), %0d expected, %0d missing, %0d status, errors %0d",
             case_name, cycle, beats, resets, scoreboard.words_seen, scoreboard.sections_seen,
             scoreboard.sections_cut, scoreboard.lost_sections_seen, scoreboard.section_first.size(),
             missing, scoreboard.status_seen, errors + scoreboard.errors);
    $display("FIGURE cycles %0d", cycle);
    if (case_name == "workload") begin
      $display("FIGURE subcarrier_cycles %0.2f", subcarrier_cycles());
      $display("FIGURE alloc_cycles %0d", scoreboard.alloc_cycles_max);
      $display("FIGURE lost_groups %0d", lost_groups);
    end
    if (errors + scoreboard.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("case %s failed with %0d errors", case_name, errors + scoreboard.errors);
    end
    $finish;
  endtask

endmodule
