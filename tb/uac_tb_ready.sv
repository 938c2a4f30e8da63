// out_ready patterns of the UAC testbench
`timescale 1ns/1ps

module uac_tb_ready (
  input logic clk,
  input logic rst_n,
  input int cycle,
  input logic out_valid,
  output logic out_ready
);

  localparam int HIGH_RUN = 0;
  localparam int DIP = 1;
  localparam int BURST = 2;
  localparam int STALL = 3;

  // one group at the line rate
  localparam int WINDOW = 1046;

  string mode;
  int seed;
  int stall_max;
  int low_max;
  int low_phase;
  int hold_cycles;

  int episode;
  int remaining;
  bit hold_started;
  logic [31:0] random_state;

  int low_cycles;
  int stalls;
  int longest_low;
  int low_run;
  int dips_with_valid;
  int rises_with_valid;
  int capped_cycles;
  logic [1:0] ready_history;
  logic [1:0] valid_history;

  // low cycles among the last WINDOW values driven
  bit low_history [WINDOW];
  int history_at;
  int window_lows;
  int window_lows_most;

  // windows around resets, which override the mode
  int window_first [$];
  int window_last [$];
  int window_rise [$];

  task automatic add_window(input int first, input int last, input int rise);
    window_first.push_back(first);
    window_last.push_back(last);
    window_rise.push_back(rise);
  endtask

  // Low in every third cycle counted back from the rise, so the window holds 1, 0, 1 and
  // 0, 1 and is high in the rise cycle itself.
  function automatic bit window_ready(input int at, output logic ready);
    int phase;
    foreach (window_first[k])
      if (at >= window_first[k] && at <= window_last[k]) begin
        phase = (window_rise[k] - at) % 3;
        if (phase < 0)
          phase += 3;
        ready = phase != 2;
        return 1;
      end
    return 0;
  endfunction

  initial begin
    mode = "always";
    seed = 1;
    stall_max = 340;
    low_max = 360;
    low_phase = 0;
    hold_cycles = 6000;
    void'($value$plusargs("ready=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("low_max=%d", low_max));
    void'($value$plusargs("phase=%d", low_phase));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    if (!(mode inside {"always", "random", "hold", "choppy", "low", "periodic"})) begin
      $display("ERROR: unknown +ready=%s, taken as always", mode);
      mode = "always";
    end
    void'($urandom(seed));
    random_state = 32'(seed) * 32'h9E3779B9 ^ 32'h2545F491;
    if (random_state == '0)
      random_state = 32'h2545F491;
    episode = HIGH_RUN;
    remaining = 0;
    hold_started = 0;
    low_cycles = 0;
    stalls = 0;
    longest_low = 0;
    low_run = 0;
    dips_with_valid = 0;
    rises_with_valid = 0;
    capped_cycles = 0;
    foreach (low_history[k])
      low_history[k] = 0;
    history_at = 0;
    window_lows = 0;
    window_lows_most = 0;
    ready_history = 2'b11;
    valid_history = 2'b00;
    out_ready = 1'b1;
  end

  // Random mode draws from the bench's own xorshift generator, seeded by +seed, because
  // $urandom gives other sequences under other Verilator releases.
  function automatic int draw(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  // Random mode mixes high runs, single-cycle dips, bursts of random ready and stalls, so
  // the ready patterns 1, 0, 1 and 0, 1 meet a valid beat many times. Ready is high about 80%
  // of the cycles, because the line rate with B = 384 already takes 57% of the two lanes.
  function automatic logic random_ready();
    int pick;
    if (remaining == 0) begin
      pick = draw(100);
      if (pick < 60) begin
        episode = HIGH_RUN;
        remaining = 1 + draw(48);
      end else if (pick < 85) begin
        episode = DIP;
        remaining = 1;
      end else if (pick < 98) begin
        episode = BURST;
        remaining = 8 + draw(48);
      end else begin
        episode = STALL;
        remaining = 20 + draw(stall_max > 20 ? stall_max - 19 : 1);
        stalls++;
      end
    end
    remaining--;
    case (episode)
      DIP, STALL: return 1'b0;
      BURST: return logic'(draw(4) != 0);
      default: return 1'b1;
    endcase
  endfunction

  // Periodic mode is low for low_max cycles from cycle +phase of every WINDOW, the densest
  // pattern that the random mode's cap allows, to find the margin of the rule.
  function automatic logic periodic_ready(input int at);
    return ((at - low_phase) % WINDOW + WINDOW) % WINDOW >= low_max;
  endfunction

  // Choppy mode holds ready low for 8 to 120 cycles at a time, with 1 to 40 cycles high
  // between, so the egress keeps filling and draining its buffers.
  function automatic logic choppy_ready();
    if (remaining == 0) begin
      episode = episode == STALL ? HIGH_RUN : STALL;
      remaining = episode == STALL ? 8 + int'($urandom % 113) : 1 + int'($urandom % 40);
      if (episode == STALL)
        stalls++;
    end
    remaining--;
    return episode != STALL;
  endfunction

  always @(posedge clk) begin
    // R2 patterns seen with a valid beat waiting
    if (rst_n === 1'b1) begin
      if ({ready_history, out_ready} == 3'b101 && {valid_history, out_valid} === 3'b111)
        dips_with_valid++;
      if ({ready_history[0], out_ready} == 2'b01 && {valid_history[0], out_valid} === 2'b11)
        rises_with_valid++;
      if (out_ready == 1'b0) begin
        low_cycles++;
        low_run++;
        if (low_run > longest_low)
          longest_low = low_run;
      end else
        low_run = 0;
    end
    ready_history = {ready_history[0], out_ready};
    valid_history = {valid_history[0], out_valid === 1'b1};

    // next cycle's ready
    begin
      logic ready;
      logic next;
      case (mode)
        "random": next = random_ready();
        "choppy": next = choppy_ready();
        "low": next = 1'b0;
        "periodic": next = periodic_ready(cycle + 1);
        "hold": begin
          if (!hold_started && rst_n === 1'b1 && out_valid === 1'b1) begin
            hold_started = 1;
            remaining = hold_cycles;
            stalls++;
          end
          next = remaining == 0;
          if (remaining > 0)
            remaining--;
        end
        default: next = 1'b1;
      endcase

      // The random pattern keeps at most low_max low cycles in any WINDOW cycles, the
      // bench's rule for an egress that loses no group. A low cycle past that is driven
      // high, and a stall that meets the cap ends there.
      if (mode == "random" && next == 1'b0 && window_lows - int'(low_history[history_at]) >= low_max) begin
        next = 1'b1;
        capped_cycles++;
        if (episode == STALL)
          remaining = 0;
      end
      if (window_ready(cycle + 1, ready))
        next = ready;
      out_ready <= next;

      window_lows += int'(!next) - int'(low_history[history_at]);
      low_history[history_at] = !next;
      history_at = history_at == WINDOW - 1 ? 0 : history_at + 1;
      if (window_lows > window_lows_most)
        window_lows_most = window_lows;
    end
  end

endmodule
