"""Widths case with every full-scale sample at the even 16-cycle spacing, so no ring write waits."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import gen_cases  # noqa: E402


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    spacing = gen_cases.FULL_SCALE_RATE
    gen_cases.FULL_SCALE_TAIL = spacing
    gen_cases.FULL_SCALE_GAPS = (spacing // 10,)
    written = gen_cases.write_case("widths", folder)
    print(f"even gaps: {written['beats']} beats to cycle {written['cycles']}, {written['sections']} sections")


if __name__ == "__main__":
    main()
