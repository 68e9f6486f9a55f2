#!/usr/bin/env python3
"""Start search unit bench vectors"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "search"))

import tbn_model as model  # noqa: E402
import search_compare  # noqa: E402

VALUE_BITS = 41
STEP_BITS = 28


def field(value, bits):
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise SystemExit("make_vectors: %d does not fit %d bits" % (value, bits))
    return "%x" % (value & ((1 << bits) - 1))


def vector_line(setup, result, rng):
    """One triangle: timing, search inputs and the corner search's result, all in hex."""
    left, top, right, bottom = setup.clamped_box
    edges = setup.walker_edges()

    # gap before start, cycles done waits for take, and whether the next triangle starts in the take cycle
    gap = rng.choice((0, 0, 1, 2, 5))
    delay = rng.choice((0, 0, 0, 1, 3))
    chained = int(rng.random() < 0.4)
    words = [result.levels, (right >> 1) - (left >> 1), (bottom >> 1) - (top >> 1), top & 1, gap, delay, chained]
    line = ["%x" % word for word in words]
    line += [field(edge.value, VALUE_BITS) for edge in edges]
    line += [field(edge.far_x, VALUE_BITS) for edge in edges]
    line += [field(edge.far_y, VALUE_BITS) for edge in edges]
    line += [field(edge.step_x, STEP_BITS) for edge in edges]
    line += [field(edge.step_y, STEP_BITS) for edge in edges]
    line += ["%x" % int(result.found), "%x" % result.quad[0], "%x" % result.quad[1], "%x" % int(result.upper_untouched)]
    line += [field(value, VALUE_BITS) for value in result.value_start]
    return " ".join(line)


def main():
    parser = argparse.ArgumentParser(description="write the start search bench's vectors")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed + 1)
    lines = []
    found = levels = 0
    for shape, (width, height, code), screen in search_compare.triangles(arguments.count, arguments.seed):
        setup = model.Setup(search_compare.Grid(width, height, code).config, screen)
        result = setup.corner_search()
        lines.append(vector_line(setup, result, rng))
        found += result.found
        levels += result.levels
    with open(arguments.out, "w") as handle:
        handle.write("%x\n" % len(lines))
        handle.write("\n".join(lines) + "\n")
    print("make_vectors: %d triangles, %d found, %.2f levels on average, in %s"
          % (len(lines), found, levels / max(1, len(lines)), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
