"""Marjoram-TBN reference model"""

import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import (fp_abs, fp_div, fp_fma, fp_ftz, fp_is_finite, fp_le,
                  fp_lt, fp_mul, fp_neg, fp_rcp, fp_sub, fp_to_fixed)

REGISTER_OFFSETS = {
    "VP_SCALE_X": 0x14,
    "VP_SCALE_Y": 0x18,
    "VP_OFFSET_X": 0x1C,
    "VP_OFFSET_Y": 0x20,
    "GB_X": 0x24,
    "GB_Y": 0x28,
    "NEAR_W": 0x2C,
    "GRID": 0x30,
    "CULL": 0x34,
    "BLOCK_ENTRIES": 0x38,
    "LIST_BASE": 0x3C,
    "HEAP_LIMIT": 0x40,
    "CLIP_BASE": 0x44,
    "CLIP_LIMIT": 0x48,
}

# Writes to these take no part in the lists, so config.txt may hold them.
IGNORED_OFFSETS = (0x0C, 0x10)

COUNTER_NAMES = (
    "PRIM_COUNT",
    "TRI_COUNT",
    "CLIP_COUNT",
    "REJECT_COUNT",
    "NONFINITE_COUNT",
    "DROP_COUNT",
    "CULL_COUNT",
    "ENTRY_COUNT",
    "HEAP_NEXT",
    "SATURATED",
    "HEAP_STOPS",
    "CLIP_STOPS",
)

# clip planes in the order the clipper applies them
NEAR = 0
LEFT = 1
RIGHT = 2
BOTTOM = 3
TOP = 4
PLANES = (NEAR, LEFT, RIGHT, BOTTOM, TOP)

# viewport outcodes
OUT_X_POS = 1
OUT_X_NEG = 2
OUT_Y_POS = 4
OUT_Y_NEG = 8

# classifier outcomes
ACCEPT = "accept"
CLIP = "clip"
REJECT = "reject"
NONFINITE = "nonfinite"

# list entry kinds, bits 31:30
ENTRY_END = 0
ENTRY_TRIANGLE = 1
ENTRY_FAN = 2
ENTRY_LINK = 3
NULL_ENTRY = 0x20000000

LANE_COUNTS = (2, 4, 8)
DEFAULT_LANES = 2

# The start search halves a square of 32 by 32 quads five times.
SEARCH_QUADS = 32
SEARCH_SPLITS = 5
SEARCH_ORDER = ((0, 0), (1, 0), (0, 1), (1, 1))

# walker units, the edge function divided by 2^11
WALKER_FRACTION_BITS = 11

MAX_POLYGON = 8
CLIP_RECORD_BYTES = 256


class ModelError(Exception):
    pass


class WalkerEdge:
    """One edge in the walker's units: the value at the most inside corner of the
    first tile of the box's first quad, the steps of one tile and the offsets of
    the box's last column and row."""

    __slots__ = ("value", "step_x", "step_y", "far_x", "far_y")

    def __init__(self, value, step_x, step_y, far_x, far_y):
        self.value = value
        self.step_x = step_x
        self.step_y = step_y
        self.far_x = far_x
        self.far_y = far_y


class SearchResult:
    """Outcome of the corner search, with the quad counted from the box's first quad.

    fallbacks counts the levels after the first at which no quadrant passed and
    the lower right one was taken. tests holds each test in order as (kind, qx,
    qy, passed, corners), with each edge's corner as (column, row, test value,
    clamped column, clamped row) and the tile counted from the first tile of
    the box's first quad.
    """

    def __init__(self, levels, found, quad, value_start, upper_untouched, fallbacks, tests):
        self.levels = levels
        self.found = found
        self.quad = quad
        self.value_start = value_start
        self.upper_untouched = upper_untouched
        self.fallbacks = fallbacks
        self.tests = tests


class Config:
    def __init__(self, registers):
        missing = [name for name in REGISTER_OFFSETS if name not in registers]
        if missing:
            raise ModelError("configuration has no value for " + ", ".join(missing))
        self.registers = dict(registers)

        self.vp_scale_x = registers["VP_SCALE_X"]
        self.vp_scale_y = registers["VP_SCALE_Y"]
        self.vp_offset_x = registers["VP_OFFSET_X"]
        self.vp_offset_y = registers["VP_OFFSET_Y"]
        self.gb_x = registers["GB_X"]
        self.gb_y = registers["GB_Y"]
        self.near_w = registers["NEAR_W"]

        grid = registers["GRID"]
        self.grid_width = (grid & 0x3F) + 1
        self.grid_height = ((grid >> 8) & 0x3F) + 1
        self.tile_code = (grid >> 16) & 0x3
        self.tile_shift = 11 + self.tile_code

        self.cull = registers["CULL"] & 0x3
        self.block_entries = registers["BLOCK_ENTRIES"] & 0x7E
        self.list_base = registers["LIST_BASE"] & 0xFFFFFFF8
        self.heap_limit = registers["HEAP_LIMIT"] & 0x03FFFFFF
        self.clip_base = registers["CLIP_BASE"] & 0xFFFFFF00
        self.clip_limit = registers["CLIP_LIMIT"] & 0x00FFFFFF

        # Values outside the stated ranges give unspecified lists, so refuse them.
        if not 8 <= self.block_entries <= 64:
            raise ModelError("BLOCK_ENTRIES %d is outside 8 to 64" % self.block_entries)
        if not fp_lt(0, self.near_w):
            raise ModelError("NEAR_W 0x%08x is not above zero" % self.near_w)
        for name in ("GB_X", "GB_Y"):
            if not fp_le(0x3F800000, registers[name]):
                raise ModelError("%s 0x%08x is below 1.0" % (name, registers[name]))

    @classmethod
    def from_writes(cls, writes):
        names = {offset: name for name, offset in REGISTER_OFFSETS.items()}
        registers = {}
        for offset, value in writes:
            if offset in IGNORED_OFFSETS:
                continue
            if offset not in names:
                raise ModelError("register write to offset 0x%02x is not a configuration register" % offset)
            registers[names[offset]] = value & 0xFFFFFFFF
        return cls(registers)

    # A grid of odd width still has a pair in its last column, whose odd tile lies past the grid.
    @property
    def pairs_per_row(self):
        return (self.grid_width + 1) // 2

    @property
    def block_size(self):
        return 2 * self.block_entries

    @property
    def heap_start(self):
        return self.pairs_per_row * self.grid_height * self.block_size

    def pairs(self):
        return [(px, ty) for ty in range(self.grid_height) for px in range(self.pairs_per_row)]

    def first_block(self, pair):
        px, ty = pair
        return (ty * self.pairs_per_row + px) * self.block_size

    def first_place(self, pair):
        """Place s of a pair's first block, where its list starts."""
        px, ty = pair
        return (px ^ ty) % 4

    def first_index(self, pair):
        """Entry index of the first word of a pair's list."""
        return self.first_block(pair) + 2 * self.first_place(pair)


# vertex tests

def flush_vertex(vertex):
    return tuple(fp_ftz(component) for component in vertex)


def is_finite(vertex):
    return all(fp_is_finite(component) for component in vertex)


def inside(config, plane, vertex):
    x, y, z, w = vertex
    if plane == NEAR:
        return fp_le(config.near_w, w)
    if plane == LEFT:
        return fp_le(fp_neg(fp_mul(config.gb_x, w)), x)
    if plane == RIGHT:
        return fp_le(x, fp_mul(config.gb_x, w))
    if plane == BOTTOM:
        return fp_le(fp_neg(fp_mul(config.gb_y, w)), y)
    return fp_le(y, fp_mul(config.gb_y, w))


def outcode(vertex):
    x, y, z, w = vertex
    code = 0
    if fp_lt(w, x):
        code |= OUT_X_POS
    if fp_lt(x, fp_neg(w)):
        code |= OUT_X_NEG
    if fp_lt(w, y):
        code |= OUT_Y_POS
    if fp_lt(y, fp_neg(w)):
        code |= OUT_Y_NEG
    return code


def classify(config, triangle):
    """Return (outcome, planes) for a triangle of flushed vertices.

    planes is a bit mask of the clip planes that at least one vertex fails.
    """
    if not all(is_finite(vertex) for vertex in triangle):
        return NONFINITE, 0

    common = OUT_X_POS | OUT_X_NEG | OUT_Y_POS | OUT_Y_NEG
    for vertex in triangle:
        common &= outcode(vertex)
    if common:
        return REJECT, 0

    planes = 0
    for plane in PLANES:
        if not all(inside(config, plane, vertex) for vertex in triangle):
            planes |= 1 << plane
    if not any(inside(config, NEAR, vertex) for vertex in triangle):
        return REJECT, planes
    if planes == 0:
        return ACCEPT, 0
    return CLIP, planes


# clipper

def plane_distance(config, plane, vertex):
    x, y, z, w = vertex
    if plane == NEAR:
        return fp_sub(w, config.near_w)
    if plane == LEFT:
        return fp_fma(config.gb_x, w, x)
    if plane == RIGHT:
        return fp_fma(config.gb_x, w, fp_neg(x))
    if plane == BOTTOM:
        return fp_fma(config.gb_y, w, y)
    return fp_fma(config.gb_y, w, fp_neg(y))


def place_on_plane(config, plane, vertex):
    x, y, z, w = vertex
    # w takes the NEAR_W bits as written, without a flush.
    if plane == NEAR:
        return (x, y, z, config.near_w)
    if plane == LEFT:
        return (fp_neg(fp_mul(config.gb_x, w)), y, z, w)
    if plane == RIGHT:
        return (fp_mul(config.gb_x, w), y, z, w)
    if plane == BOTTOM:
        return (x, fp_neg(fp_mul(config.gb_y, w)), z, w)
    return (x, fp_mul(config.gb_y, w), z, w)


def intersect(config, plane, a, b):
    distance_a = plane_distance(config, plane, a)
    distance_b = plane_distance(config, plane, b)

    # A NaN distance compares false, so the interpolation then starts from a.
    if fp_lt(fp_abs(distance_b), fp_abs(distance_a)):
        near_end, far_end, distance_p, distance_q = b, a, distance_b, distance_a
    else:
        near_end, far_end, distance_p, distance_q = a, b, distance_a, distance_b

    t = fp_div(distance_p, fp_sub(distance_p, distance_q))
    mixed = tuple(fp_fma(t, fp_sub(q, p), p) for p, q in zip(near_end, far_end))
    return place_on_plane(config, plane, mixed)


def clip_polygon(config, triangle, planes):
    """Clip a triangle on the marked planes.

    Returns the polygon as a list of vertices, or None when it would grow
    past MAX_POLYGON vertices.
    """
    polygon = list(triangle)
    for plane in PLANES:
        if not planes & (1 << plane):
            continue
        output = []
        count = len(polygon)
        for index in range(count):
            a = polygon[index]
            b = polygon[(index + 1) % count]
            a_inside = inside(config, plane, a)
            b_inside = inside(config, plane, b)
            if a_inside:
                output.append(a)
            if a_inside != b_inside:
                output.append(intersect(config, plane, a, b))
            # The clipper holds eight vertices per store, so a polygon that
            # overflows is dropped at once and later planes are not run.
            if len(output) > MAX_POLYGON:
                return None
        polygon = output
    return polygon


# projection

def project(config, vertex):
    """Return (X, Y, saturated) in 16.8 fixed point."""
    x, y, z, w = vertex
    r = fp_rcp(w)
    screen_x = fp_fma(fp_mul(x, r), config.vp_scale_x, config.vp_offset_x)
    screen_y = fp_fma(fp_mul(y, r), config.vp_scale_y, config.vp_offset_y)

    # fp_to_fixed flags a NaN as saturated as well as an out-of-range value,
    # and the model takes its flag as it is.
    fixed_x, saturated_x = fp_to_fixed(screen_x)
    fixed_y, saturated_y = fp_to_fixed(screen_y)
    return fixed_x, fixed_y, bool(saturated_x or saturated_y)


# setup, tile test and walk

class Setup:
    def __init__(self, config, screen):
        self.config = config
        self.screen = [(x, y) for x, y in screen]
        (x0, y0), (x1, y1), (x2, y2) = self.screen

        self.area2 = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
        self.facing = 1 if self.area2 < 0 else 0
        self.culled_by_area = (
            self.area2 == 0
            or (self.area2 > 0 and config.cull & 1)
            or (self.area2 < 0 and config.cull & 2))

        # tile box
        shift = config.tile_shift
        self.vertex_tiles = [(x >> shift, y >> shift) for x, y in self.screen]
        columns = [tile[0] for tile in self.vertex_tiles]
        rows = [tile[1] for tile in self.vertex_tiles]
        self.box = (min(columns), min(rows), max(columns), max(rows))
        left, top, right, bottom = self.box
        self.culled_by_box = (
            right < 0 or left >= config.grid_width
            or bottom < 0 or top >= config.grid_height)
        self.clamped_box = (
            max(left, 0), max(top, 0),
            min(right, config.grid_width - 1), min(bottom, config.grid_height - 1))
        self.culled = bool(self.culled_by_area or self.culled_by_box)

        # A vertex lies in the grid when its own tile does. A vertex exactly
        # on the right or bottom grid edge belongs to the tile past the edge.
        self.start_tile = None
        candidates = []
        for index, ((x, y), (tx, ty)) in enumerate(zip(self.screen, self.vertex_tiles)):
            if 0 <= tx < config.grid_width and 0 <= ty < config.grid_height:
                candidates.append((y, x, index, (tx, ty)))
        if candidates:
            self.start_tile = min(candidates)[3]

        # edge functions, negated for a negative area
        sign = -1 if self.area2 < 0 else 1
        self.edges = []
        for i in range(3):
            j = (i + 1) % 3
            xi, yi = self.screen[i]
            xj, yj = self.screen[j]
            self.edges.append((sign, xj - xi, yj - yi, xi, yi))

    def edge_value(self, edge, px, py):
        sign, dx, dy, xi, yi = edge
        return sign * (dx * (py - yi) - dy * (px - xi))

    def covers(self, tile):
        tx, ty = tile
        size = 1 << self.config.tile_shift
        for edge in self.edges:
            sign, dx, dy, xi, yi = edge
            px = (tx + 1) * size if -sign * dy > 0 else tx * size
            py = (ty + 1) * size if sign * dx > 0 else ty * size
            if self.edge_value(edge, px, py) < 0:
                return False
        return True

    def box_tiles(self, columns, rows):
        """Tiles of a rectangle, given as inclusive column and row ranges, that lie in the clamped box."""
        left, top, right, bottom = self.clamped_box
        first_column, last_column = max(columns[0], left), min(columns[1], right)
        first_row, last_row = max(rows[0], top), min(rows[1], bottom)
        return [(tx, ty) for ty in range(first_row, last_row + 1) for tx in range(first_column, last_column + 1)]

    def touches(self, columns, rows):
        return any(self.covers(tile) for tile in self.box_tiles(columns, rows))

    def exact_search(self):
        """Start quad of the exact search, the first touched quad in the order of the quadrants, or None when no tile is touched."""
        left, top, right, bottom = self.clamped_box
        qx, qy = left >> 1, top >> 1
        size = SEARCH_QUADS
        for _ in range(SEARCH_SPLITS):
            size //= 2
            for dx, dy in SEARCH_ORDER:
                x, y = qx + dx * size, qy + dy * size
                if self.touches((2 * x, 2 * (x + size) - 1), (2 * y, 2 * (y + size) - 1)):
                    qx, qy = x, y
                    break
            else:
                return None
        return (qx, qy)

    @property
    def search_levels(self):
        """Levels of the start search, from the larger side of the box in quads."""
        left, top, right, bottom = self.clamped_box
        return max((right >> 1) - (left >> 1), (bottom >> 1) - (top >> 1)).bit_length()

    def walker_edges(self):
        """The three edges in the walker's units, the edge function divided by 2^11 with floor."""
        left, top, right, bottom = self.clamped_box
        column, row = left & ~1, top & ~1
        size = 1 << self.config.tile_shift
        edges = []
        for edge in self.edges:
            sign, dx, dy, xi, yi = edge
            step_x = -sign * dy << self.config.tile_code
            step_y = sign * dx << self.config.tile_code
            corner_x = (column + (step_x > 0)) * size
            corner_y = (row + (step_y > 0)) * size
            value = self.edge_value(edge, corner_x, corner_y) >> WALKER_FRACTION_BITS
            edges.append(WalkerEdge(value, step_x, step_y, step_x * (right - column), step_y * (bottom - row)))
        return edges

    @staticmethod
    def clamps(rising, last_quad, box_last_quad):
        """Whether a test moves to the box's last column or row: where the edge rises and the
        quadrant holds the box's last quad or reaches past it."""
        return rising and last_quad >= box_last_quad

    def corner_search(self):
        """The start search of the RTL in exact arithmetic.

        Each quadrant is tested, per edge, at its most inside tile corner in
        walker units, and the first one that passes in the order of the
        quadrants is the next square, or the lower right one when none passes.
        """
        levels = self.search_levels
        left, top, right, bottom = self.clamped_box
        last_qx, last_qy = (right >> 1) - (left >> 1), (bottom >> 1) - (top >> 1)
        last_column, last_row = right - (left & ~1), bottom - (top & ~1)
        edges = self.walker_edges()
        tests = []

        # Test a rectangle of quads at each edge's most inside corner. The
        # upper pair is one row of one quad, tested at its own row.
        def passes(kind, qx, qy, width, height):
            if qx > last_qx or qy > last_qy:
                return False
            result = True
            corners = []
            for edge in edges:
                rising_x, rising_y = edge.step_x > 0, edge.step_y > 0
                clamped_x = self.clamps(rising_x, qx + width - 1, last_qx)
                clamped_y = kind == "quadrant" and self.clamps(rising_y, qy + height - 1, last_qy)
                if clamped_x:
                    column = last_column
                    x = edge.value + edge.far_x
                else:
                    column = 2 * (qx + width) - 1 if rising_x else 2 * qx
                    x = edge.value + column * edge.step_x
                if clamped_y:
                    row = last_row
                    y = edge.far_y
                else:
                    row = 2 * (qy + height) - 1 if rising_y and kind == "quadrant" else 2 * qy
                    y = row * edge.step_y
                result = result and x + y >= 0
                corners.append((column, row, x + y, clamped_x, clamped_y))
            tests.append((kind, qx, qy, result, corners))
            return result

        # choose a quadrant at each level, and move the start value with it
        qx = qy = 0
        found = False
        fallbacks = 0
        value_start = [edge.value for edge in edges]
        for level in range(levels):
            quads = 1 << (levels - level - 1)
            passing = [order for order in SEARCH_ORDER
                       if passes("quadrant", qx + order[0] * quads, qy + order[1] * quads, quads, quads)]
            if level == 0:
                found = bool(passing)
            elif not passing:
                fallbacks += 1
            choice = passing[0] if passing else (1, 1)
            qx += choice[0] * quads
            qy += choice[1] * quads
            value_start = [value + 2 * quads * (choice[0] * edge.step_x + choice[1] * edge.step_y)
                           for value, edge in zip(value_start, edges)]

        # test the upper pair of the found quad
        upper_untouched = bool(top & 1 and qy == 0) or not passes("upper", qx, qy, 1, 1)
        return SearchResult(levels, found, (qx, qy), value_start, upper_untouched, fallbacks, tests)

    def search(self):
        """Start quad of a triangle with no vertex in the grid, or None when it touches no tile."""
        return self.exact_search()

    @property
    def searched(self):
        return self.start_tile is None

    @property
    def one_quad(self):
        left, top, right, bottom = self.clamped_box
        return left >> 1 == right >> 1 and top >> 1 == bottom >> 1

    # A box of one quad is walked without a search, even when it touches no tile,
    # so its steps still make their heap checks.
    @functools.cached_property
    def start_quad(self):
        if self.start_tile is not None:
            return (self.start_tile[0] >> 1, self.start_tile[1] >> 1)
        if self.one_quad:
            left, top, right, bottom = self.clamped_box
            return (left >> 1, top >> 1)
        return self.search()

    def walk(self):
        """Quads of the clamped box in the walk order of two and four lanes, none when the triangle is not walked."""
        start = self.start_quad
        if start is None:
            return
        yield start
        left, top, right, bottom = self.clamped_box
        for qy in range(top >> 1, (bottom >> 1) + 1):
            for qx in range(left >> 1, (right >> 1) + 1):
                if (qx, qy) != start:
                    yield (qx, qy)

    # Two lanes start a searched triangle at the lower pair of its start quad
    # when the upper pair is not touched, so the upper pair takes no step.
    @property
    def skips_upper_pair(self):
        if not self.searched or self.one_quad or self.start_quad is None:
            return False
        qx, qy = self.start_quad
        return not any(self.covers(tile) for tile in self.pair_tiles((qx, 2 * qy)))

    @property
    def stacked(self):
        """Eight lanes stack the two quads of a step when the box is one quad wide."""
        left, top, right, bottom = self.clamped_box
        return left >> 1 == right >> 1

    def double_steps(self):
        """Steps of eight lanes in walk order, each (first quad, second quad).

        The second quad of a step can lie past the box, and then has no tile in it.
        """
        start = self.start_quad
        if start is None:
            return
        left, top, right, bottom = self.clamped_box
        first_x, first_y, last_x, last_y = left >> 1, top >> 1, right >> 1, bottom >> 1
        if self.stacked:
            firsts = [(first_x, qy) for qy in range(first_y, last_y + 1, 2)]
            start_first = (first_x, first_y + ((start[1] - first_y) & ~1))
        else:
            firsts = [(qx, qy) for qy in range(first_y, last_y + 1) for qx in range(first_x, last_x + 1, 2)]
            start_first = (first_x + ((start[0] - first_x) & ~1), start[1])
        for quad in [start_first] + [quad for quad in firsts if quad != start_first]:
            second = (quad[0], quad[1] + 1) if self.stacked else (quad[0] + 1, quad[1])
            yield quad, second

    def quad_touched(self, quad):
        return any(self.covers(tile) for tile in self.quad_tiles(quad))

    def update_quads(self):
        """Quads of the table cycles of eight lanes in order.

        A step takes its first quad, or its second when the first has no covered
        tile, and then its second when both have covered tiles.
        """
        for first, second in self.double_steps():
            if self.quad_touched(first):
                yield first
                if self.quad_touched(second):
                    yield second
            else:
                yield second

    def quad_pairs(self, quad):
        """Pairs of a quad with a tile inside the box, the upper pair first."""
        qx, qy = quad
        return [pair for pair in ((qx, 2 * qy), (qx, 2 * qy + 1)) if self.pair_tiles(pair)]

    def pair_tiles(self, pair):
        """Tiles of a pair inside the clamped box, the even tile first."""
        px, ty = pair
        return self.box_tiles((2 * px, 2 * px + 1), (ty, ty))

    def quad_tiles(self, quad):
        """Tiles of a quad inside the clamped box, in lane order."""
        qx, qy = quad
        return self.pair_tiles((qx, 2 * qy)) + self.pair_tiles((qx, 2 * qy + 1))

    def steps(self, lanes):
        """Heap checks of the walk in order, each the list of its pairs that have a tile inside the box.

        With two and four lanes a check comes before each walk step, and with two
        lanes every quad takes two steps, so a step whose row lies outside the box
        holds no pair, except a searched start quad that skips its upper pair.
        With eight lanes a check comes before each table cycle.
        """
        if lanes not in LANE_COUNTS:
            raise ModelError("LANES %r is not one of %s" % (lanes, LANE_COUNTS))
        if lanes == 8:
            for quad in self.update_quads():
                yield self.quad_pairs(quad)
            return
        for number, (qx, qy) in enumerate(self.walk()):
            pairs = [(qx, 2 * qy), (qx, 2 * qy + 1)]
            inside = [pair for pair in pairs if self.pair_tiles(pair)]
            if lanes == 4:
                yield inside
                continue
            if number == 0 and self.skips_upper_pair:
                pairs = pairs[1:]
            for pair in pairs:
                yield [pair] if pair in inside else []

    def covered_tiles(self):
        """Covered tiles in walk order."""
        return [tile for quad in self.walk() for tile in self.quad_tiles(quad) if self.covers(tile)]


# list entries

def triangle_entry(prim_id, facing):
    return (ENTRY_TRIANGLE << 30) | (facing << 29) | (prim_id & 0xFFFFFF)


def fan_entry(record, position, facing):
    return (ENTRY_FAN << 30) | (facing << 29) | (position << 26) | (record & 0xFFFFFF)


def link_entry(index):
    return (ENTRY_LINK << 30) | (index & 0x03FFFFFF)


class Result:
    def __init__(self, memory, counters, info, outcomes, polygon_sizes, stops):
        self.memory = memory
        self.counters = counters
        self.info = info
        self.outcomes = outcomes
        self.polygon_sizes = polygon_sizes
        self.stops = stops


class Frame:
    """One frame from START to DONE."""

    def __init__(self, config, heap_limits=(), clip_limits=(), lanes=DEFAULT_LANES):
        if lanes not in LANE_COUNTS:
            raise ModelError("LANES %r is not one of %s" % (lanes, LANE_COUNTS))
        self.config = config
        self.lanes = lanes
        self.memory = {}
        self.counts = dict.fromkeys(COUNTER_NAMES, 0)
        self.saturated = False
        self.heap_next = config.heap_start
        self.heap_limit = config.heap_limit
        self.clip_limit = config.clip_limit
        self.limits = {"heap": list(heap_limits), "clip": list(clip_limits)}
        self.stops = {"heap": 0, "clip": 0}
        self.stop_points = []
        self.lists = {pair: (config.first_index(pair), config.first_place(pair)) for pair in config.pairs()}
        self.quads = 0
        self.steps = 0
        self.words = 0
        self.links = 0
        self.searched = 0
        self.unwalked = 0
        self.longest_walk = 0
        self.outcomes = {}
        self.polygon_sizes = []
        self.flushed = False

    # memory and counters

    def count(self, name, amount=1):
        self.counts[name] = (self.counts[name] + amount) & 0xFFFFFFFF

    # The addresses are not wrapped at 2^32, and a place written twice has no
    # defined final value because the order of writes is free. Both are
    # refused as configuration faults.
    def write(self, address, value):
        if address % 4 or not 0 <= address <= 0xFFFFFFFC:
            raise ModelError("write outside the 32-bit address space at 0x%x" % address)
        if address in self.memory:
            raise ModelError("place 0x%08x is written twice, the lists and clip records overlap" % address)
        self.memory[address] = value & 0xFFFFFFFF

    def write_entry(self, index, value):
        self.write(self.config.list_base + 4 * index, value)

    # Each kind of stop takes its own limit values in order. A RESUME given for
    # one kind is assumed not to raise a pending stop of the other kind a
    # second time, so the cases never let both kinds be pending together.
    # Running out of values is an error, since the testbench would wait for ever.
    # Each stop notes HEAP_NEXT or CLIP_COUNT, which hold still while the block waits.
    def next_limit(self, kind):
        self.stops[kind] += 1
        self.stop_points.append((kind, self.heap_next if kind == "heap" else self.counts["CLIP_COUNT"]))
        pending = self.limits[kind]
        if not pending:
            raise ModelError("stop %d on %s needs a further %s value in limits.txt"
                             % (self.stops[kind], kind.upper() + "_LIMIT", kind))
        return pending.pop(0) & (0x03FFFFFF if kind == "heap" else 0x00FFFFFF)

    # primitives

    def primitive(self, prim_id, vertices):
        if self.flushed:
            raise ModelError("primitive after FLUSH")
        outcome = self.classify_and_bin(prim_id, vertices)
        self.outcomes[outcome] = self.outcomes.get(outcome, 0) + 1
        return outcome

    def classify_and_bin(self, prim_id, vertices):
        self.count("PRIM_COUNT")
        triangle = [flush_vertex(vertex) for vertex in vertices]
        outcome, planes = classify(self.config, triangle)

        # A non-finite triangle counts in NONFINITE_COUNT only, not in REJECT_COUNT.
        if outcome == NONFINITE:
            self.count("NONFINITE_COUNT")
            return outcome
        if outcome == REJECT:
            self.count("REJECT_COUNT")
            return outcome
        if outcome == ACCEPT:
            screen = self.project_all(triangle)
            self.bin(screen, lambda facing: triangle_entry(prim_id, facing))
            return outcome
        return self.clip(prim_id, triangle, planes)

    def clip(self, prim_id, triangle, planes):
        polygon = clip_polygon(self.config, triangle, planes)
        if polygon is None:
            self.count("DROP_COUNT")
            return "drop"

        # An empty result is counted as a reject before the drop tests run.
        if len(polygon) < 3:
            self.count("REJECT_COUNT")
            return "empty"
        for vertex in polygon:
            if not is_finite(vertex) or fp_lt(vertex[3], self.config.near_w):
                self.count("DROP_COUNT")
                return "drop"

        self.polygon_sizes.append(len(polygon))
        record = self.take_clip_record()
        self.write_clip_record(record, prim_id, polygon)
        screen = self.project_all(polygon)
        for position in range(len(polygon) - 2):
            fan = [screen[0], screen[position + 1], screen[position + 2]]
            self.bin(fan, lambda facing: fan_entry(record, position, facing))
        return "emit"

    def take_clip_record(self):
        record = self.counts["CLIP_COUNT"]
        while record >= self.clip_limit:
            self.clip_limit = self.next_limit("clip")
        self.count("CLIP_COUNT")
        return record

    def write_clip_record(self, record, prim_id, polygon):
        base = self.config.clip_base + CLIP_RECORD_BYTES * record

        # The record holds the flushed vertices, as the clipper works on them.
        self.write(base, (prim_id & 0xFFFFFF) | (len(polygon) << 24))
        self.write(base + 4, 0)
        for k, vertex in enumerate(polygon):
            for c, component in enumerate(vertex):
                self.write(base + 16 + 16 * k + 4 * c, component)

    def project_all(self, vertices):
        # Every vertex of an accepted triangle or emitted polygon is used,
        # even when setup culls its triangles later.
        screen = []
        for vertex in vertices:
            x, y, saturated = project(self.config, vertex)
            self.saturated = self.saturated or saturated
            screen.append((x, y))
        return screen

    # binner

    def bin(self, screen, make_entry):
        setup = Setup(self.config, screen)
        if setup.culled:
            self.count("CULL_COUNT")
            return
        self.count("TRI_COUNT")
        entry = make_entry(setup.facing)
        self.searched += setup.searched and not setup.one_quad
        if setup.start_quad is None:
            self.unwalked += 1
            return
        self.quads += sum(1 for _ in setup.walk())
        steps = 0
        for pairs in setup.steps(self.lanes):
            self.reserve_heap(len(pairs))
            steps += 1
            for pair in pairs:
                covered = [tile for tile in setup.pair_tiles(pair) if setup.covers(tile)]
                if covered:
                    self.append(pair, covered, entry)
        self.steps += steps
        self.longest_walk = max(self.longest_walk, steps)

    # A step that holds no pair stops only when HEAP_LIMIT lies below HEAP_NEXT. Whether
    # the walk takes such a step at all is not settled, so the model refuses that case.
    def reserve_heap(self, pairs):
        while self.heap_next + pairs * self.config.block_size > self.heap_limit:
            if pairs == 0:
                raise ModelError("HEAP_LIMIT %08x lies below HEAP_NEXT %08x at a step with no pair in the box"
                                 % (self.heap_limit, self.heap_next))
            self.heap_limit = self.next_limit("heap")

    def write_word(self, index, low, high):
        self.write_entry(index, low)
        self.write_entry(index + 1, high)

    def append(self, pair, covered, entry):
        block_entries = self.config.block_entries
        px, ty = pair
        index, place = self.lists[pair]
        low = entry if (2 * px, ty) in covered else NULL_ENTRY
        high = entry if (2 * px + 1, ty) in covered else NULL_ENTRY
        self.write_word(index, low, high)
        self.words += 1
        self.count("ENTRY_COUNT", len(covered))

        # the word on the last place but one also links the block to a new one
        if place == block_entries - 2:
            block = self.heap_next
            self.heap_next += self.config.block_size
            if self.heap_next > 1 << 26:
                raise ModelError("heap passes the 26-bit entry index")
            self.write_word(index + 2, link_entry(block), link_entry(block + 1))
            self.links += 1
            index, place = block, 0
        else:
            index, place = index + 2, place + 1
        self.lists[pair] = (index, place)

    # end of frame

    def flush(self):
        self.flushed = True
        for pair in self.config.pairs():
            index, place = self.lists[pair]
            self.write_word(index, ENTRY_END, ENTRY_END)
        return self.result()

    def result(self):
        counters = dict(self.counts)
        counters["HEAP_NEXT"] = self.heap_next
        counters["SATURATED"] = int(self.saturated)
        counters["HEAP_STOPS"] = self.stops["heap"]
        counters["CLIP_STOPS"] = self.stops["clip"]
        info = {
            "primitives": self.counts["PRIM_COUNT"],
            "binned": self.counts["TRI_COUNT"],
            "quads": self.quads,
            "steps": self.steps,
            "words": self.words,
            "links": self.links,
            "entries": self.counts["ENTRY_COUNT"],
            "searched": self.searched,
            "unwalked": self.unwalked,
            "longest_walk": self.longest_walk,
            "grid_width": self.config.grid_width,
            "grid_height": self.config.grid_height,
            "tile_code": self.config.tile_code,
            "lanes": self.lanes,
        }
        return Result(dict(sorted(self.memory.items())), counters, info,
                      dict(self.outcomes), list(self.polygon_sizes), list(self.stop_points))


def run(config_writes, vertex_records, prim_records, limit_records, lanes=DEFAULT_LANES):
    """Run one frame from the records of a test case.

    vertex_records hold (slot, x, y, z, w, last), prim_records
    (id, slot0, slot1, slot2, last) and limit_records (kind, value).
    """
    config = Config.from_writes(config_writes)
    heap_limits = [value for kind, value in limit_records if kind == "heap"]
    clip_limits = [value for kind, value in limit_records if kind == "clip"]
    for kind, value in limit_records:
        if kind not in ("heap", "clip"):
            raise ModelError("unknown limit kind %r" % kind)
    frame = Frame(config, heap_limits, clip_limits, lanes)

    # A slot that was never written reads an undefined position, and a batch
    # left open or never freed stalls the ports, so all three are refused.
    batches = []
    filling = {}
    for slot, x, y, z, w, last in vertex_records:
        if not 0 <= slot <= 0xFF:
            raise ModelError("vertex slot 0x%x is wider than 8 bits" % slot)
        filling[slot] = (x, y, z, w)
        if last:
            batches.append(filling)
            filling = {}
    if filling:
        raise ModelError("the last batch of vertices is never closed")

    # bin primitives, batch by batch
    batch_index = 0
    for prim_id, slot0, slot1, slot2, last in prim_records:
        if batch_index >= len(batches):
            raise ModelError("primitive 0x%06x has no closed batch" % prim_id)
        batch = batches[batch_index]
        vertices = []
        for slot in (slot0, slot1, slot2):
            if slot not in batch:
                raise ModelError("primitive 0x%06x reads slot 0x%02x, which batch %d never wrote"
                                 % (prim_id, slot, batch_index))
            vertices.append(batch[slot])
        frame.primitive(prim_id, vertices)
        if last:
            batch_index += 1
    if batch_index != len(batches):
        raise ModelError("%d batches are never freed by a primitive with last set"
                         % (len(batches) - batch_index))

    return frame.flush()


def check_case(folder):
    """Run a case folder and compare with its expected files; return the differences."""
    import case_files

    # The stop counts depend on the lanes that the case was written for.
    stimulus = case_files.read_stimulus(folder)
    memory, counters, info = case_files.read_expected(folder)
    if "lanes" not in info:
        return ["info.txt gives no lanes"]
    result = run(*stimulus, lanes=info["lanes"])

    problems = []
    for name in COUNTER_NAMES:
        if counters.get(name) != result.counters[name]:
            problems.append("%s: expected %s, model %x" % (name, _hex(counters.get(name)), result.counters[name]))
    for key, value in result.info.items():
        if info.get(key) != value:
            problems.append("info %s: expected %s, model %x" % (key, _hex(info.get(key)), value))
    stops = case_files.read_expected_stops(folder)
    if stops != result.stops:
        problems.append("stops: expected %r, model %r" % (stops[:4], result.stops[:4]))
    for address in sorted(set(memory) | set(result.memory)):
        if memory.get(address) != result.memory.get(address):
            problems.append("place %08x: expected %s, model %s"
                            % (address, _hex(memory.get(address)), _hex(result.memory.get(address))))
    return problems


def _hex(value):
    return "none" if value is None else "%08x" % value


def main(argv):
    if not argv:
        print("usage: tbn_model.py CASE_FOLDER ...")
        return 2
    failures = 0
    for folder in argv:
        name = os.path.basename(os.path.normpath(folder))
        try:
            problems = check_case(folder)
        except (ModelError, OSError, ValueError) as error:
            problems = [str(error)]
        if problems:
            failures += 1
            print("%s: FAIL, %d differences" % (name, len(problems)))
            for line in problems[:20]:
                print("  " + line)
        else:
            print("%s: pass" % name)
    print("%d passed, %d failed" % (len(argv) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
