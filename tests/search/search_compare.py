#!/usr/bin/env python3
"""Corner search against the exact search"""

import argparse
import math
import multiprocessing
import os
import random
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import tbn_model as model  # noqa: E402

ONE = 0x3F800000
COORDINATE_LIMIT = (1 << 23) - 1
TILE_CODES = (0, 1, 2, 3)
JITTERS = (0, 1, 2, 4, 8, 16, 32, 64, 128, 256)
SHAPES = ("spread", "far", "sliver", "small", "corner", "touch", "axis")
CHECKS = ("found", "start quad", "upper pair", "walk", "start value", "count")
WORKERS = 4


class Grid:
    def __init__(self, width, height, code):
        self.width = width
        self.height = height
        self.code = code
        self.shift = 11 + code
        self.size = 1 << self.shift
        self.span_x = width * self.size
        self.span_y = height * self.size
        registers = dict.fromkeys(model.REGISTER_OFFSETS, 0)
        registers.update(GB_X=ONE, GB_Y=ONE, NEAR_W=ONE, BLOCK_ENTRIES=8, HEAP_LIMIT=0x03FFFFFF,
                         GRID=(width - 1) | (height - 1) << 8 | code << 16)
        self.config = model.Config(registers)

    def holds(self, point):
        x, y = point
        return 0 <= x >> self.shift < self.width and 0 <= y >> self.shift < self.height


def limit(value):
    return max(-COORDINATE_LIMIT, min(COORDINATE_LIMIT, value))


def point(x, y):
    return (limit(int(x)), limit(int(y)))


# triangle shapes, each with no vertex in the grid

def shape_spread(rng, grid):
    """Vertices anywhere within a few grid sizes around the grid."""
    reach = rng.choice((0.1, 0.5, 2.0, 8.0))
    return [point(rng.uniform(-reach, 1 + reach) * grid.span_x, rng.uniform(-reach, 1 + reach) * grid.span_y)
            for _ in range(3)]


def shape_far(rng, grid):
    """Vertices near the limit of the 24-bit coordinates around a point of the grid, for the largest steps."""
    centre_x, centre_y = rng.uniform(0, grid.span_x), rng.uniform(0, grid.span_y)
    turn = rng.uniform(0, 6.2832)
    vertices = []
    for index in range(3):
        angle = turn + index * 2.0944 + rng.uniform(-0.8, 0.8)
        radius = rng.uniform(0.3, 1.0) * COORDINATE_LIMIT
        vertices.append(point(centre_x + radius * math.cos(angle), centre_y + radius * math.sin(angle)))
    return vertices


def shape_sliver(rng, grid):
    """A thin triangle along a line through the grid, one step large and one small when the line is near an axis."""
    x, y = rng.uniform(0, grid.span_x), rng.uniform(0, grid.span_y)
    angle = rng.choice((0.0, 1.5708, rng.uniform(0, 3.1416))) + rng.uniform(-0.02, 0.02)
    length = rng.choice((2.0, 8.0, 64.0)) * max(grid.span_x, grid.span_y)
    ax, ay = x - length * math.cos(angle), y - length * math.sin(angle)
    bx, by = x + length * math.cos(angle), y + length * math.sin(angle)
    share = rng.random()
    width = rng.choice((1, 16, 256, grid.size))
    return [point(ax, ay), point(bx, by),
            point(ax + share * (bx - ax) + rng.uniform(-width, width), ay + share * (by - ay) + rng.uniform(-width, width))]


def shape_small(rng, grid):
    """A small triangle across a corner or an edge of the grid, for the smallest steps."""
    x = rng.choice((0, grid.span_x, rng.uniform(0, grid.span_x)))
    y = rng.choice((0, grid.span_y)) if 0 < x < grid.span_x else rng.choice((0, grid.span_y, rng.uniform(0, grid.span_y)))
    reach = rng.choice((1, 2, 4)) * grid.size
    return [point(x + rng.uniform(-reach, reach), y + rng.uniform(-reach, reach)) for _ in range(3)]


def shape_corner(rng, grid):
    """An edge through a quad corner of the grid, moved by a few units."""
    corner_x = 2 * rng.randint(0, grid.width // 2) * grid.size
    corner_y = 2 * rng.randint(0, grid.height // 2) * grid.size
    scale = rng.choice((1, 8, 64, 512, 4096))
    direction_x, direction_y = rng.randint(-scale, scale), rng.randint(-scale, scale)
    if direction_x == 0 and direction_y == 0:
        direction_x = 1
    reach = max(grid.span_x, grid.span_y) * rng.choice((1, 2, 8))
    steps = max(1, reach // max(abs(direction_x), abs(direction_y)))
    first = rng.randint(1, steps)
    second = rng.randint(1, steps)
    a = (corner_x - first * direction_x, corner_y - first * direction_y)
    b = (corner_x + second * direction_x, corner_y + second * direction_y)
    far = rng.uniform(-2, 3)
    c = (rng.uniform(-1, 2) * grid.span_x if rng.random() < 0.5 else far * grid.span_x,
         far * grid.span_y if rng.random() < 0.5 else rng.uniform(-1, 2) * grid.span_y)
    move = rng.choice(JITTERS)
    shift_x, shift_y = rng.randint(-move, move), rng.randint(-move, move)
    return [point(vertex[0] + shift_x, vertex[1] + shift_y) for vertex in (a, b, c)]


def shape_touch(rng, grid):
    """A triangle outside the grid that touches, or nearly touches, a far corner of the grid.

    A vertex on the grid's right or bottom edge lies in the tile past it, so the
    triangle has no vertex in the grid and covers at most the corner tile.
    """
    far = max(grid.span_x, grid.span_y) * rng.choice((1, 4, 16, 64))
    away = rng.choice(JITTERS)
    corner = rng.choice(("top right", "bottom right", "bottom left"))
    if corner == "top right":
        a = (grid.span_x + rng.randint(0, away), -rng.randint(0, away))
        b = (rng.uniform(-far, grid.span_x - 1), rng.uniform(-far, -1))
        c = (rng.uniform(grid.span_x + 1, grid.span_x + far), rng.uniform(-far, 0))
    elif corner == "bottom left":
        a = (-rng.randint(0, away), grid.span_y + rng.randint(0, away))
        b = (rng.uniform(-far, -1), rng.uniform(-far, grid.span_y - 1))
        c = (rng.uniform(-far, 0), rng.uniform(grid.span_y + 1, grid.span_y + far))
    else:
        a = (grid.span_x + rng.randint(0, away), grid.span_y + rng.randint(0, away))
        b = (rng.uniform(grid.span_x + 1, grid.span_x + far), rng.uniform(-far, grid.span_y - 1))
        c = (rng.uniform(-far, grid.span_x - 1), rng.uniform(grid.span_y + 1, grid.span_y + far))
    return [point(*a), point(*b), point(*c)]


def shape_axis(rng, grid):
    """A horizontal and a vertical edge through the grid, for steps of zero, the third vertex far off."""
    x = rng.choice((rng.uniform(0, grid.span_x), 2 * rng.randint(0, grid.width // 2) * grid.size))
    y = rng.choice((rng.uniform(0, grid.span_y), 2 * rng.randint(0, grid.height // 2) * grid.size))
    far = max(grid.span_x, grid.span_y) * rng.choice((1, 2, 16))
    side_x = rng.choice((-1, 1))
    side_y = rng.choice((-1, 1))
    corner = (x - side_x * rng.uniform(1.0, 2.0) * far, y - side_y * rng.uniform(1.0, 2.0) * far)
    return [point(*corner), point(corner[0], y + side_y * far), point(x + side_x * far, corner[1])]


MAKERS = {name: globals()["shape_" + name] for name in SHAPES}


def triangles(count, seed):
    """Searched triangles: no vertex in the grid and a box of more than one quad."""
    rng = random.Random(seed)
    made = 0
    while made < count:
        grid = Grid(rng.randint(2, 64), rng.randint(2, 64), rng.choice(TILE_CODES))
        shape = SHAPES[made % len(SHAPES)]
        for _ in range(200):
            screen = MAKERS[shape](rng, grid)
            if any(grid.holds(vertex) for vertex in screen):
                continue
            setup = model.Setup(grid.config, screen)
            if setup.culled or not setup.searched or setup.one_quad:
                continue
            made += 1
            yield shape, (grid.width, grid.height, grid.code), screen
            break


# broken corner searches, each caught by the check named with it

class StrictClamp(model.Setup):
    """The box clamp only for a quadrant that reaches past the box's last quad."""

    @staticmethod
    def clamps(rising, last_quad, box_last_quad):
        return rising and last_quad > box_last_quad


class FallingClamp(model.Setup):
    """The box clamp also where the edge falls."""

    @staticmethod
    def clamps(rising, last_quad, box_last_quad):
        return last_quad >= box_last_quad


class StartValueStep(model.Setup):
    """A start value one step off in x when the last level takes a right quadrant."""

    def corner_search(self):
        result = super().corner_search()
        if result.quad[0] & 1:
            result.value_start = [value + edge.step_x for value, edge in zip(result.value_start, self.walker_edges())]
        return result


VARIANTS = {
    "design": (model.Setup, None),
    "strict_clamp": (StrictClamp, "start quad"),
    "falling_clamp": (FallingClamp, "found"),
    "start_value_step": (StartValueStep, "start value"),
}


class CornerWalk(model.Setup):
    """The model's walk from the corner search's start quad and upper-pair decision."""

    def __init__(self, config, screen, start, upper_untouched):
        super().__init__(config, screen)
        self.corner_start = start
        self.corner_upper_untouched = upper_untouched

    @property
    def start_quad(self):
        return self.corner_start

    @property
    def skips_upper_pair(self):
        return self.corner_start is not None and self.corner_upper_untouched


def covered_tiles(setup):
    left, top, right, bottom = setup.clamped_box
    return {tile for tile in setup.box_tiles((left, right), (top, bottom)) if setup.covers(tile)}


def compare(job):
    """Compare the two searches on one triangle: the failed checks with their text, and the counts."""
    number, shape, (width, height, code), screen, variant = job
    grid = Grid(width, height, code)
    kind = VARIANTS[variant][0]
    setup = kind(grid.config, screen)
    label = "triangle %d (%s, grid %d x %d, tile code %d, %r)" % (number, shape, width, height, code, screen)
    failures = []
    counts = {}

    def count(name, amount=1):
        counts[name] = counts.get(name, 0) + amount

    # exact search
    left, top, right, bottom = setup.clamped_box
    covered = covered_tiles(setup)
    exact = setup.search()
    exact_upper = exact is not None and (bool(top & 1 and exact[1] == top >> 1) or setup.skips_upper_pair)

    # corner search
    result = setup.corner_search()
    start = ((left >> 1) + result.quad[0], (top >> 1) + result.quad[1]) if result.found else None

    # population
    count("triangles")
    count("shape " + shape)
    count("tile code %d" % code)
    count("levels %d" % result.levels)
    count("last column " + ("even" if right % 2 == 0 else "odd"))
    count("last row " + ("even" if bottom % 2 == 0 else "odd"))
    count("found" if exact is not None else "not found")
    edges = setup.walker_edges()
    steps = [abs(step) for edge in edges for step in (edge.step_x, edge.step_y)]
    if 0 in steps:
        count("a step of zero")
    if max(steps) >= 1 << 26:
        count("a step of 2^26 or more")
    if any(0 < step < 1 << 8 for step in steps):
        count("a step below 2^8")
    count("tests", len(result.tests))
    count("tests at the box's last column", sum(corner[3] for test in result.tests for corner in test[4]))
    count("tests at the box's last row", sum(corner[4] for test in result.tests for corner in test[4]))
    if result.found and any(corner[3] or corner[4] for test in result.tests[-5:] for corner in test[4]):
        count("found, a last-level or upper-pair test at the last column or row")
    if exact_upper:
        count("upper pair skipped")

    # found, start quad and upper pair
    if result.found != (exact is not None):
        failures.append(("found", "%s: corner search found %s, exact search %r, %d covered tiles"
                         % (label, result.found, exact, len(covered))))
    elif exact is not None:
        if start != exact:
            failures.append(("start quad", "%s: corner search starts at %r, exact search at %r" % (label, start, exact)))
        elif result.upper_untouched != exact_upper:
            failures.append(("upper pair", "%s: corner search skips the upper pair %s, exact search %s"
                             % (label, result.upper_untouched, exact_upper)))

    # walk from the found quad
    walk = CornerWalk(grid.config, screen, start, result.upper_untouched)
    for lanes in model.LANE_COUNTS:
        seen = [tile for pairs in walk.steps(lanes) for pair in pairs for tile in walk.pair_tiles(pair)
                if tile in covered]
        if len(seen) != len(set(seen)) or set(seen) != covered:
            failures.append(("walk", "%s: the walk of %d lanes from quad %r covers %d of %d tiles, %d repeated"
                             % (label, lanes, start, len(set(seen) & covered), len(covered),
                                len(seen) - len(set(seen)))))

    # start value
    for index, (value, edge) in enumerate(zip(result.value_start, edges)):
        expected = edge.value + 2 * result.quad[0] * edge.step_x + 2 * result.quad[1] * edge.step_y
        if value != expected:
            failures.append(("start value", "%s: edge %d start value %d, V + 2 qx SX + 2 qy SY is %d"
                             % (label, index, value, expected)))
    return failures, counts


def main():
    parser = argparse.ArgumentParser(description="compare the corner search with the exact search")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="design")
    parser.add_argument("--workers", type=int, default=WORKERS)
    arguments = parser.parse_args()

    print("search_compare: %d triangles, seed %d, %s corner search, %d workers"
          % (arguments.count, arguments.seed, arguments.variant, arguments.workers))
    sys.stdout.flush()
    started = time.time()
    jobs = ((number, shape, grid, screen, arguments.variant)
            for number, (shape, grid, screen) in enumerate(triangles(arguments.count, arguments.seed)))
    counts = {}
    failures = {check: [] for check in CHECKS}
    done = 0
    with multiprocessing.Pool(arguments.workers) as pool:
        for triangle_failures, triangle_counts in pool.imap(compare, jobs, chunksize=50):
            for name, amount in triangle_counts.items():
                counts[name] = counts.get(name, 0) + amount
            for check, text in triangle_failures:
                failures[check].append(text)
            done += 1
            if done % 2000 == 0:
                failed = sum(len(texts) for texts in failures.values())
                print("search_compare: %d triangles, %d failures, %.0f s" % (done, failed, time.time() - started))
                sys.stdout.flush()
    if counts.get("triangles", 0) != arguments.count:
        failures["count"].append("%d of %d triangles compared" % (counts.get("triangles", 0), arguments.count))

    # report
    print("search_compare: population")
    for name in sorted(counts):
        print("  %-40s %d" % (name, counts[name]))
    passed = failed = 0
    for check in CHECKS:
        texts = failures[check]
        if texts:
            failed += 1
            print("FAIL %s: %d" % (check, len(texts)))
            for text in texts[:3]:
                print("  " + text)
        else:
            passed += 1
            print("PASS %s" % check)
    print("search_compare: %.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
