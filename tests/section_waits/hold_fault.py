"""Copy of the rotator with a fault in its output word register: sign-off mutant 2 (toggle) or a late flip (late, low)."""

import sys

ALIGNED_WORD = """  if (ALIGNED) begin : g_aligned
    for (genvar r = 0; r < 4; r++) begin : g_word
      always_ff @(posedge clk) begin
        if (batch && head_hit[r])
          word_data[32 * r +: 32] <= head_value[r];
      end
"""

# The inverted output also feeds the flop's hold path, so the bit is inverted in the cycle
# after a load and flips in every cycle after that.
TOGGLE_WORD = """  if (ALIGNED) begin : g_aligned
    for (genvar r = 0; r < 4; r++) begin : g_word
      always_ff @(posedge clk) begin
        if (batch && head_hit[r])
          word_data[32 * r +: 32] <= head_value[r] ^ (r == 3 ? 32'd2 : 32'd0);
        else if (r == 3)
          word_data[97] <= !word_data[97];
      end
"""

# The bit is right for the first two cycles that the flop holds a word, and inverted from
# the third until the next load.
LATE_WORD = """  logic [1:0] held_cycles;

  always_ff @(posedge clk) begin
    if (batch && head_hit[3])
      held_cycles <= '0;
    else if (held_cycles != 2'd3)
      held_cycles <= held_cycles + 2'd1;
  end

  if (ALIGNED) begin : g_aligned
    for (genvar r = 0; r < 4; r++) begin : g_word
      always_ff @(posedge clk) begin
        if (batch && head_hit[r])
          word_data[32 * r +: 32] <= head_value[r];
        else if (r == 3 && held_cycles == 2'd1)
          word_data[97] <= !word_data[97];
      end
"""

# Bit 1 is loaded four cycles before word_valid, with components 0 and 1, and is inverted
# from the eighth cycle that its flop holds a word, the fourth after word_valid. The
# estimator has read component 0 by then, so only a ring write that waited two cycles
# takes the inverted bit.
LOW_WORD = """  logic [2:0] held_cycles;

  always_ff @(posedge clk) begin
    if (batch && head_hit[0])
      held_cycles <= '0;
    else if (held_cycles != 3'd7)
      held_cycles <= held_cycles + 3'd1;
  end

  if (ALIGNED) begin : g_aligned
    for (genvar r = 0; r < 4; r++) begin : g_word
      always_ff @(posedge clk) begin
        if (batch && head_hit[r])
          word_data[32 * r +: 32] <= head_value[r];
        else if (r == 0 && held_cycles == 3'd6)
          word_data[1] <= !word_data[1];
      end
"""

FAULTS = {"toggle": TOGGLE_WORD, "late": LATE_WORD, "low": LOW_WORD}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(FAULTS)} SOURCE TARGET")
    fault, source, target = sys.argv[1:]
    with open(source) as original:
        text = original.read()
    if text.count(ALIGNED_WORD) != 1:
        sys.exit(f"{source}: the output word register of the aligned rotator was not found once")
    with open(target, "w") as copy:
        copy.write(text.replace(ALIGNED_WORD, FAULTS[fault]))


if __name__ == "__main__":
    main()
