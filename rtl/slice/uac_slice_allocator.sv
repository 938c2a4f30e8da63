// Greedy width allocator of one group, by threshold search.
// The greedy rule spends one bit at a time on the highest priority L + offset - 2 * width. Every
// component's priorities fall by 2 per bit, so the bits it spends are exactly the first ones in
// the order of falling priority, lowest index first on a tie, until Bg is reached. We find the
// threshold T, the priority of the last bit spent, by a binary search on the sum of the widths
// that each threshold gives, set every component to its width above T, and hand the bits left
// at T out in index order: the step-by-step rule's result, 61 cycles after the last parameter word.
module uac_slice_allocator
  import uac_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // group header and parameters, in this order
  input  logic             header_valid,
  input  logic [8:0]       budget,
  input  logic [7:0]       present_prbs,
  input  logic             parameters_valid,
  input  logic             parameters_high,
  input  logic [127:0]     parameters,

  // estimates, taken with the parameters
  input  logic [31:0][5:0] power,
  input  logic [31:0][3:0] peak_length,

  output logic             idle,
  output logic             done,
  input  logic             take,
  output logic [31:0][3:0] width,
  output logic [31:0][3:0] peak,
  output logic [7:0]       payload_words,
  output logic             over_budget
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FLOORS,
    SEARCH,
    TIES,
    WALK,
    DONE
  } state_t;

  state_t state;

  // Each component keeps reach = L + offset + 33, or 0 when absent. At threshold u (priority
  // u - 32) its width is (reach - u) / 2 rounded down, held between its floor and 15: exactly the
  // widths whose bits have a priority above u - 32.
  logic [31:0][6:0] reach;
  logic [31:0][3:0] floor_reg;
  logic [31:0][3:0] count;
  logic [31:0]      tied;
  logic [7:0]       present_reg;
  logic [6:0]       threshold;
  logic [31:0][3:0] width_at;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [8:0] difference;
      logic [7:0] half;
      difference = {2'd0, reach[j]} - {2'd0, threshold};
      half = difference[8:1];
      if (difference[8] || half[7:4] == 4'd0 && half[3:0] < floor_reg[j]) begin
        width_at[j] = floor_reg[j];
      end else if (half[7:4] != 4'd0) begin
        width_at[j] = 4'd15;
      end else begin
        width_at[j] = half[3:0];
      end
    end
  end

  // sum of the widths, over two cycles
  // Each partial sum is a carry-save tree of 3:2 compressors (8, 6, 4 and 3 rows) and one
  // adder. Written as a plain sum, synthesis turns it into a shape that the equivalence
  // proof against the RTL does not finish.
  // rows at each level, a nibble a level from level 0 up
  localparam logic [15:0] SUM_ROWS = 16'h3468;

  function automatic logic [1:0][6:0] carry_save(input logic [7:0][3:0] widths);
    logic [7:0][6:0] rows;
    logic [7:0][6:0] next;
    for (int i = 0; i < 8; i++)
      rows[i] = 7'(widths[i]);
    for (int level = 0; level < 4; level++) begin
      next = '0;
      for (int g = 0; g < SUM_ROWS[4*level +: 4] / 3; g++) begin
        next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        next[2*g+1] = (rows[3*g] & rows[3*g+1] | rows[3*g] & rows[3*g+2] | rows[3*g+1] & rows[3*g+2]) << 1;
      end
      for (int r = 3 * (SUM_ROWS[4*level +: 4] / 3); r < SUM_ROWS[4*level +: 4]; r++)
        next[r - SUM_ROWS[4*level +: 4] / 3] = rows[r];
      rows = next;
    end
    return {rows[1], rows[0]};
  endfunction

  logic [3:0][6:0] partial;
  logic [8:0]      total;
  logic [127:0]    count_bits;

  assign count_bits = count;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0][6:0] rows;
      rows = carry_save(count_bits[32*k +: 32]);
      partial[k] <= rows[0] + rows[1];
    end
  end

  assign total = 9'(partial[0]) + 9'(partial[1]) + 9'(partial[2]) + 9'(partial[3]);

  // one parameter half, through one set of adders
  logic [15:0][6:0] reach_half;
  logic [15:0][3:0] floor_half;
  logic [15:0][3:0] peak_half;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [5:0] power_one;
      logic       present_one;
      power_one = parameters_high ? power[k + 16] : power[k];
      present_one = present_reg[(parameters_high ? k + 16 : k) / 4];
      peak_half[k] = parameters_high ? peak_length[k + 16] : peak_length[k];
      reach_half[k] = present_one ? 7'(power_one) + 7'(parameters[8*k+7 -: 4]) + 7'd33 : 7'd0;
      floor_half[k] = present_one ? parameters[8*k+3 -: 4] : 4'd0;
    end
  end

  logic loading;

  assign loading = parameters_valid & (state == LOAD);

  // sequence
  logic [1:0]  phase;
  logic [2:0]  bit_index;
  logic [6:0]  found;
  logic [8:0]  budget_reg;
  logic [8:0]  left;
  logic [8:0]  floors_sum;
  logic        over;
  logic [31:0] walk;
  logic        walk_grant;
  logic [3:0]  walk_width;

  always_comb begin
    walk_width = '0;
    for (int j = 0; j < 32; j++) begin
      walk_width = walk_width | (count[j] & {4{walk[j]}});
    end
  end

  assign walk_grant = ((walk & tied) != '0) & (left != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      over_budget <= 1'b0;
    end else begin
      over_budget <= 1'b0;
      case (state)
        IDLE: begin
          if (header_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (loading && parameters_high) begin
            state <= FLOORS;
          end
        end

        // the floors alone, at the highest threshold
        FLOORS: begin
          if (phase == 2'd2) begin
            if (total > budget_reg) begin
              state <= DONE;
            end else begin
              state <= SEARCH;
            end
            over_budget <= total > budget_reg;
          end
        end

        // one threshold bit in three cycles: widths, partial sums, compare
        SEARCH: begin
          if (phase == 2'd2 && bit_index == 3'd0) begin
            state <= TIES;
          end
        end

        // widths one below the threshold and at it, then the bits left at the threshold
        TIES: begin
          if (phase == 2'd3) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk[31]) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      LOAD: begin
        phase <= '0;
        bit_index <= 3'd6;
        found <= '0;
      end
      FLOORS: begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) begin
          floors_sum <= total;
          over <= total > budget_reg;
        end
      end
      SEARCH: begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) begin
          bit_index <= bit_index - 3'd1;
          if (total > budget_reg) begin
            found <= found + (7'd1 << bit_index);
          end
        end
      end
      TIES: begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          left <= budget_reg - total;
          walk <= 32'd1;
        end
      end
      WALK: begin
        walk <= {walk[30:0], 1'b0};
        if (walk_grant) begin
          left <= left - 9'd1;
        end
      end
      default: begin
        phase <= '0;
      end
    endcase
  end

  // The threshold is a register, set in the cycle before the widths are taken. The floors are
  // the widths at the highest threshold, 127. After each compare the next trial threshold is
  // chosen between the two prepared for either outcome.
  logic [6:0] next_if_above;
  logic [6:0] next_if_within;

  always_comb begin
    if (state == FLOORS) begin
      next_if_above = 7'd63;
      next_if_within = 7'd63;
    end else if (bit_index == 3'd0) begin
      next_if_above = found;
      next_if_within = (found == 7'd0) ? 7'd0 : found - 7'd1;
    end else begin
      next_if_above = found + (7'd1 << bit_index) + (7'd1 << (bit_index - 3'd1)) - 7'd1;
      next_if_within = found + (7'd1 << (bit_index - 3'd1)) - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      threshold <= 7'd127;
    end else if ((state == FLOORS || state == SEARCH) && phase == 2'd2) begin
      threshold <= (total > budget_reg) ? next_if_above : next_if_within;
    end else if (state == TIES && phase == 2'd0) begin
      threshold <= found;
    end
  end

  // per component
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    uac_clock_gate u_gate (
      .clk        (clk),
      .enable     (loading && parameters_high == h[0]),
      .test_enable(scan_en),
      .gated_clk  (half_clk)
    );

    logic [15:0][6:0] reach_held;
    logic [15:0][3:0] floor_held;
    logic [15:0][3:0] peak_held;

    always_ff @(posedge half_clk) begin
      reach_held <= reach_half;
      floor_held <= floor_half;
      peak_held <= peak_half;
    end

    assign reach[16*h +: 16] = reach_held;
    assign floor_reg[16*h +: 16] = floor_held;
    assign peak[16*h +: 16] = peak_held;
  end

  always_ff @(posedge clk) begin
    if (header_valid && state == IDLE) begin
      budget_reg <= budget;
      present_reg <= present_prbs;
    end
    for (int j = 0; j < 32; j++) begin
      if (state == TIES && phase == 2'd1) begin
        tied[j] <= width_at[j] != count[j];
      end
      if (state == FLOORS && phase == 2'd0 || state == SEARCH && phase == 2'd0 || state == TIES && phase <= 2'd1) begin
        count[j] <= width_at[j];
      end else if (state == WALK && walk[j] && walk_grant) begin
        count[j] <= walk_width + 4'd1;
      end
    end
  end

  // result
  logic [8:0]  spent;
  logic [10:0] payload_bits;

  assign width = count;
  assign spent = over ? floors_sum : budget_reg - left;
  assign payload_bits = {spent, 1'b0} + {2'd0, spent} + 11'd7;
  assign payload_words = payload_bits[10:3];

  assign idle = state == IDLE;
  assign done = state == DONE;

endmodule
