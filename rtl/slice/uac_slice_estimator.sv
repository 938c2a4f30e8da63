// Power and peak estimator. It reads the four components of each rotated word in
// four cycles, sums I*I + Q*Q of each component over the 12 subcarriers of a PRB,
// keeps the peak magnitude, and reports the bit length and peak of all four at the
// end of each PRB. A zero word, used to fill a group after an input overflow, takes
// one cycle because it adds nothing.
module uac_slice_estimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              word_valid,
  input  logic              word_zero,
  input  logic [127:0]      word_data,
  input  logic              word_first,
  input  logic              word_last,
  input  logic [2:0]        word_p0,
  output logic              ready,
  output logic              estimate_valid,
  output logic              estimate_last,
  output logic [2:0]        estimate_prb,
  output logic [3:0][5:0]   estimate_power,
  output logic [3:0][14:0]  estimate_peak
);

  // word position
  logic [3:0] subcarrier;
  logic [2:0] prb;
  logic [3:0] word_subcarrier;
  logic [2:0] word_prb;
  logic       word_first_subcarrier;
  logic       word_last_subcarrier;

  assign word_subcarrier = word_first ? 4'd0 : subcarrier;
  assign word_prb = word_first ? word_p0 : prb;
  assign word_first_subcarrier = word_subcarrier == 4'd0;
  assign word_last_subcarrier = word_subcarrier == 4'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subcarrier <= '0;
      prb <= '0;
    end else if (word_valid) begin
      subcarrier <= word_last_subcarrier ? 4'd0 : word_subcarrier + 4'd1;
      prb <= word_last_subcarrier ? word_prb + 3'd1 : word_prb;
    end
  end

  // component sequencer; the word stays in the rotator's output register meanwhile
  logic [1:0] next_component;
  logic       sequencing;
  logic       held_first;
  logic       held_last_subcarrier;
  logic       held_last;
  logic [2:0] held_prb;

  assign ready = !sequencing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      next_component <= '0;
    end else if (word_valid && !word_zero) begin
      sequencing <= 1'b1;
      next_component <= 2'd1;
    end else if (sequencing) begin
      next_component <= next_component + 2'd1;
      if (next_component == 2'd3)
        sequencing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      held_first <= word_first_subcarrier;
      held_last_subcarrier <= word_last_subcarrier;
      held_last <= word_last;
      held_prb <= word_prb;
    end
  end

  // stage 1: one component as magnitude and sign
  logic        valid_1;
  logic        zero_1;
  logic        first_1;
  logic        last_subcarrier_1;
  logic        last_1;
  logic [2:0]  prb_1;
  logic [1:0]  component_now;
  logic [31:0] component_data;
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;
  logic        sign_i;
  logic        sign_q;

  assign component_now = sequencing ? next_component : 2'd0;
  assign component_data = word_data[32 * component_now +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= word_valid || sequencing;
  end

  // -v - 1 of a negative v is its bit inverse, so |v| = magnitude + sign.
  always_ff @(posedge clk) begin
    zero_1 <= word_valid && word_zero;
    first_1 <= sequencing ? held_first : word_first_subcarrier;
    last_subcarrier_1 <= sequencing ? held_last_subcarrier : word_last_subcarrier;
    last_1 <= sequencing ? held_last : word_last;
    prb_1 <= sequencing ? held_prb : word_prb;
    sign_i <= component_data[31];
    sign_q <= component_data[15];
    magnitude_i <= component_data[30:16] ^ {15{component_data[31]}};
    magnitude_q <= component_data[14:0] ^ {15{component_data[15]}};
  end

  // stage 2: squares and peak
  // A square is the sum of fifteen rows, here a carry-save tree of 3:2 compressors (15, 10,
  // 7, 5, 4 and 3 rows) and one adder. Written as a plain sum, synthesis turns it into a
  // shape that the equivalence proof against the RTL does not finish.
  // rows at each level, a nibble a level from level 0 up
  localparam logic [23:0] SQUARE_ROWS = 24'h3457AF;

  function automatic logic [1:0][29:0] square_rows(input logic [14:0] value);
    logic [14:0][29:0] rows;
    logic [14:0][29:0] next;
    for (int i = 0; i < 15; i++)
      rows[i] = {30{value[i]}} & ((30'(value >> (i + 1)) << (2 * i + 2)) | (30'd1 << (2 * i)));
    for (int level = 0; level < 6; level++) begin
      next = '0;
      for (int g = 0; g < SQUARE_ROWS[4*level +: 4] / 3; g++) begin
        next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        next[2*g+1] = (rows[3*g] & rows[3*g+1] | rows[3*g] & rows[3*g+2] | rows[3*g+1] & rows[3*g+2]) << 1;
      end
      for (int r = 3 * (SQUARE_ROWS[4*level +: 4] / 3); r < SQUARE_ROWS[4*level +: 4]; r++)
        next[r - SQUARE_ROWS[4*level +: 4] / 3] = rows[r];
      rows = next;
    end
    return {rows[1], rows[0]};
  endfunction

  logic             valid_2;
  logic             zero_2;
  logic             first_2;
  logic             finish_2;
  logic             last_2;
  logic [2:0]       prb_2;
  logic [29:0]      square_i;
  logic [29:0]      square_q;
  logic [15:0]      correction_i;
  logic [15:0]      correction_q;
  logic [14:0]      magnitude;
  logic [3:0][14:0] peak;
  logic [1:0]       component_2;

  logic [1:0][29:0] rows_i;
  logic [1:0][29:0] rows_q;

  assign magnitude = magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
  assign rows_i = square_rows(magnitude_i);
  assign rows_q = square_rows(magnitude_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      component_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1 && !zero_1)
        component_2 <= component_2 + 2'd1;
    end
  end

  // (m + 1)^2 = m^2 + 2m + 1 for a negative value
  always_ff @(posedge clk) begin
    zero_2 <= zero_1;
    first_2 <= first_1;
    finish_2 <= last_subcarrier_1 && (zero_1 || component_2 == 2'd3);
    last_2 <= last_1;
    prb_2 <= prb_1;
    square_i <= rows_i[0] + rows_i[1];
    square_q <= rows_q[0] + rows_q[1];
    correction_i <= sign_i ? {magnitude_i, 1'b1} : 16'd0;
    correction_q <= sign_q ? {magnitude_q, 1'b1} : 16'd0;
  end

  // The peaks and sums of the four components turn once per component, so the
  // component in hand is always at index 0 and no multiplexer is needed.
  always_ff @(posedge clk) begin
    if (valid_1) begin
      if (zero_1) begin
        if (first_1)
          peak <= '0;
      end else begin
        peak <= {first_1 || magnitude > peak[0] ? magnitude : peak[0], peak[3:1]};
      end
    end
  end

  // stage 3: energy, and the peaks of a finished PRB
  logic        valid_3;
  logic        zero_3;
  logic        first_3;
  logic        finish_3;
  logic        last_3;
  logic [2:0]  prb_3;
  logic [31:0] energy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge clk) begin
    zero_3 <= zero_2;
    first_3 <= first_2;
    finish_3 <= finish_2;
    last_3 <= last_2;
    prb_3 <= prb_2;
    energy <= 32'(square_i) + 32'(square_q) + 32'(correction_i) + 32'(correction_q);
  end

  always_ff @(posedge clk) begin
    if (valid_2 && finish_2)
      estimate_peak <= peak;
  end

  // stage 4: PRB sums
  logic [3:0][34:0] power;
  logic             finish_4;
  logic             last_4;
  logic [2:0]       prb_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      if (zero_3) begin
        if (first_3)
          power <= '0;
      end else begin
        power <= {first_3 ? 35'(energy) : power[0] + 35'(energy), power[3:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_4 <= 1'b0;
    else
      finish_4 <= valid_3 && finish_3;
  end

  always_ff @(posedge clk) begin
    last_4 <= last_3;
    prb_4 <= prb_3;
  end

  // stage 5: bit lengths
  function automatic logic [5:0] bit_length(input logic [34:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 35; b++) begin
      if (value[b])
        length = 6'(b + 1);
    end
    return length;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      estimate_last <= 1'b0;
    end else begin
      estimate_valid <= finish_4;
      estimate_last <= finish_4 && last_4;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_4) begin
      estimate_prb <= prb_4;
      for (int k = 0; k < 4; k++)
        estimate_power[k] <= bit_length(power[k]);
    end
  end

endmodule
