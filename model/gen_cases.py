#!/usr/bin/env python3
"""Test case generator"""

import argparse
import math
import os
import random
import sys

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)

import case_files
import tbn_model as model
from fp32 import SIGN, fp_fma, fp_mul, fp_neg, fp_rcp, from_float, to_float

DEFAULT_OUTPUT = os.path.join(os.path.dirname(MODEL_DIRECTORY), "tests", "cases")

BATCH_SLOTS = 256
NO_HEAP_LIMIT = 0x03FFFFFF
NO_CLIP_LIMIT = 0x00FFFFFF
QUIET_NAN = 0x7FC00000
NONFINITE_PATTERNS = (0x7FC00000, 0xFFC00001, 0x7F800001, 0x7F800000, 0xFF800000)

# lanes of the block that the cases are written for, set by --lanes
lanes = model.DEFAULT_LANES


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


class View:
    def __init__(self, scale, offset):
        self.scale = scale
        self.offset = offset

    def position(self, px, py, w=1.0, depth=0.5):
        """Clip-space vertex that lands near pixel (px, py)."""
        x = (px - self.offset[0]) / self.scale[0] * w
        y = (py - self.offset[1]) / self.scale[1] * w
        return (from_float(x), from_float(y), from_float(depth * w), from_float(w))


class Stimulus:
    def __init__(self, seed, first_id=0):
        self.random = random.Random(seed)
        self.registers = {}
        self.vertex_records = []
        self.prim_records = []
        self.limit_records = []
        self.batch = []
        self.batch_prims = []
        self.next_id = first_id
        self.view = None
        self.config = None

    def configure(self, width, height, tile_code, block_entries, list_base, clip_base, cull,
                  scale, offset, guard, near_w=1.0, heap_limit=NO_HEAP_LIMIT,
                  clip_limit=NO_CLIP_LIMIT):
        self.registers = {
            "VP_SCALE_X": from_float(scale[0]),
            "VP_SCALE_Y": from_float(scale[1]),
            "VP_OFFSET_X": from_float(offset[0]),
            "VP_OFFSET_Y": from_float(offset[1]),
            "GB_X": from_float(guard[0]),
            "GB_Y": from_float(guard[1]),
            "NEAR_W": from_float(near_w),
            "GRID": (width - 1) | ((height - 1) << 8) | (tile_code << 16),
            "CULL": cull,
            "BLOCK_ENTRIES": block_entries,
            "LIST_BASE": list_base,
            "HEAP_LIMIT": heap_limit,
            "CLIP_BASE": clip_base,
            "CLIP_LIMIT": clip_limit,
        }
        self.view = View(scale, offset)
        self.config = model.Config(self.registers)
        return self.config

    def config_writes(self):
        return sorted((model.REGISTER_OFFSETS[name], value) for name, value in self.registers.items())

    # batches

    def vertex(self, vertex):
        require(len(self.batch) < BATCH_SLOTS, "batch overflow")
        self.batch.append(tuple(vertex))
        return len(self.batch) - 1

    def prim(self, slots, prim_id=None):
        if prim_id is None:
            prim_id = self.next_id
            self.next_id += 1
        self.batch_prims.append((prim_id & 0xFFFFFF,) + tuple(slots))

    def triangle(self, vertices, prim_id=None):
        if len(self.batch) + len(vertices) > BATCH_SLOTS:
            self.end_batch()
        self.prim([self.vertex(vertex) for vertex in vertices], prim_id)

    def end_batch(self, shuffle=False, rewrites=0):
        if not self.batch_prims:
            return
        order = list(range(len(self.batch)))
        if shuffle:
            self.random.shuffle(order)
        records = [(slot,) + self.batch[slot] for slot in order]

        # write a few slots twice, first with a NaN vertex that the batch must not keep
        for _ in range(rewrites):
            position = self.random.randrange(len(records))
            slot = records[position][0]
            records.insert(self.random.randrange(position + 1), (slot,) + (QUIET_NAN,) * 4)

        for index, record in enumerate(records):
            self.vertex_records.append(record + (int(index == len(records) - 1),))
        for index, prim in enumerate(self.batch_prims):
            self.prim_records.append(prim + (int(index == len(self.batch_prims) - 1),))
        self.batch = []
        self.batch_prims = []

    def records(self):
        self.end_batch()
        return (self.config_writes(), self.vertex_records, self.prim_records, self.limit_records)


def simulate(stimulus):
    return model.run(*stimulus.records(), lanes=lanes)


def setup_of(config, vertices):
    screen = [model.project(config, model.flush_vertex(vertex))[:2] for vertex in vertices]
    return model.Setup(config, screen)


def one_quad(setup):
    left, top, right, bottom = setup.clamped_box
    return left >> 1 == right >> 1 and top >> 1 == bottom >> 1


def settle_limits(stimulus, kind, values):
    """Keep the limit values that the frame takes, and no more."""
    stimulus.limit_records = [(kind, value) for value in values]
    used = simulate(stimulus).counters[kind.upper() + "_STOPS"]
    require(used < len(values), "%s limits run out" % kind)
    stimulus.limit_records = stimulus.limit_records[:used]
    return simulate(stimulus)


# binary32 neighbours

def number_line(bits):
    """Place of a binary32 value among all values, with both zeros at 0."""
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits & SIGN else magnitude


def step(bits, count):
    """The binary32 value count places above bits."""
    place = number_line(bits) + count
    return place if place >= 0 else -place | SIGN


def normals_beside(target, scale, offset, side):
    """Normalized coordinates whose screen value is closest to target, at or above it for side 1, below for -1."""
    def above(place):
        return number_line(fp_fma(step(0, place), scale, offset)) >= number_line(target)

    # bisect for the place where the screen value passes the target
    rising = not scale & SIGN
    low = number_line(from_float((to_float(target) - to_float(offset)) / to_float(scale))) - (1 << 24)
    high = low + (1 << 25)
    require(above(low) != rising and above(high) == rising, "target %08x out of reach" % target)
    while high - low > 1:
        middle = (low + high) // 2
        if above(middle) == rising:
            high = middle
        else:
            low = middle

    # the places on the asked side, nearest first
    if (side > 0) == rising:
        return [step(0, high + count) for count in range(64)]
    return [step(0, low - count) for count in range(64)]


def clip_coordinate(normal, w):
    """Clip-space coordinate that gives exactly this normalized coordinate with w, or None."""
    reciprocal = fp_rcp(w)
    guess = from_float(to_float(normal) * to_float(w))
    for count in (0, 1, -1, 2, -2, 3, -3):
        coordinate = step(guess, count)
        if fp_mul(coordinate, reciprocal) == normal:
            return coordinate
    return None


def edge_coordinate(pixel, side, scale, offset, w):
    """Clip-space coordinate that rounds onto the tile edge at pixel (side 1) or one step before it (side -1).

    The screen value lies as close as it can to the rounding point, so that an
    error in any low bit of the scale or offset moves the vertex to the other tile.
    """
    target = from_float(pixel - 1.0 / 512.0)
    for normal in normals_beside(target, scale, offset, side):
        coordinate = clip_coordinate(normal, w)
        if coordinate is not None:
            return coordinate
    raise CaseError("no coordinate lands beside pixel %g" % pixel)


def tie_significands(factor):
    """Significands of w whose exact product with factor lies at or next to a rounding tie.

    Returns (significand, rounds_up) pairs. The products lie 1 to 31 units
    from a tie, exactly on a tie that rounds down to even, or one set bit
    above such a tie. factor must have an odd significand.
    """
    significand = (factor & 0x7FFFFF) | 0x800000
    found = []
    for field, high in ((23, False), (24, True)):
        tie = 1 << (field - 1)
        targets = [(tie + distance, None) for distance in range(-31, 32) if distance != 0]
        targets += [(tie, 0)] + [(tie + (1 << bit), 0) for bit in range(field - 1)]
        for rounding, parity in targets:
            width = field if parity is None else field + 1
            value = rounding if parity is None else rounding | parity << field
            modulus = 1 << width
            first = value * pow(significand, -1, modulus) % modulus
            for candidate in range(first, 1 << 24, modulus):
                if candidate >= 1 << 23 and (significand * candidate >= 1 << 47) == high:
                    found.append((candidate, rounding > tie))
    return found


# cases

def make_workload():
    stimulus = Stimulus(seed=11, first_id=0x001000)
    config = stimulus.configure(width=16, height=16, tile_code=1, block_entries=16,
                                list_base=0x00400000, clip_base=0x00100000, cull=2,
                                scale=(128.0, -128.0), offset=(128.0, 128.0), guard=(2.0, 2.0))
    rng = stimulus.random
    lattice = (3.0, 12.0, 20.0, 29.0)

    # a 4 x 4 jittered mesh in every quad, 16 quads a batch
    for batch in range(4):
        for index in range(16):
            quad = batch * 16 + index
            qx, qy = quad % 8, quad // 8
            slots = []
            vertices = []
            for row in lattice:
                for column in lattice:
                    px = qx * 32 + column + rng.uniform(-2.0, 2.0)
                    py = qy * 32 + row + rng.uniform(-2.0, 2.0)
                    vertex = stimulus.view.position(px, py, rng.uniform(1.0, 3.0), rng.uniform(0.1, 0.9))
                    vertices.append(vertex)
                    slots.append(stimulus.vertex(vertex))

            # keep the cells' triangles that fit one quad and cover one to three tiles
            for row in range(3):
                for column in range(3):
                    a = row * 4 + column
                    b, c, d = a + 1, a + 5, a + 4
                    if rng.random() < 0.5:
                        pairs = ((a, b, c), (a, c, d))
                    else:
                        pairs = ((a, b, d), (b, c, d))
                    for corners in pairs:
                        setup = setup_of(config, [vertices[i] for i in corners])
                        if setup.area2 < 0:
                            corners = (corners[0], corners[2], corners[1])
                            setup = setup_of(config, [vertices[i] for i in corners])
                        if setup.culled or not one_quad(setup):
                            continue
                        if 1 <= len(setup.covered_tiles()) <= 3:
                            stimulus.prim([slots[i] for i in corners])
        stimulus.end_batch()

    result = simulate(stimulus)
    require(result.counters["CULL_COUNT"] == 0, "workload has culled triangles")
    return stimulus, result


def make_four_tile():
    stimulus = Stimulus(seed=22, first_id=0x020000)
    config = stimulus.configure(width=16, height=16, tile_code=0, block_entries=8,
                                list_base=0x01000008, clip_base=0x03000000, cull=1,
                                scale=(64.0, -64.0), offset=(64.0, 64.0), guard=(2.0, 2.0))
    rng = stimulus.random

    # Four vertices around the centre of a quad give two triangles that hold the centre and so
    # cover all four tiles. Sharing them keeps the vertex port at two vertices a triangle, below
    # the front end's rate, so that the figure measures the binner and the list port.
    def quad_triangles(qx, qy):
        while True:
            vertices = []
            for corner in range(4):
                angle = math.pi / 4 + corner * math.pi / 2 + rng.uniform(-0.5, 0.5)
                radius = rng.uniform(3.0, 7.0)
                vertex = stimulus.view.position(qx * 16 + 8 + radius * math.cos(angle), qy * 16 + 8 + radius * math.sin(angle),
                                                rng.uniform(1.0, 4.0), rng.random())
                vertices.append(vertex)
            kept = []
            for left_out in range(4):
                corners = [index for index in range(4) if index != left_out]
                setup = setup_of(config, [vertices[index] for index in corners])
                if setup.area2 > 0:
                    corners = [corners[0], corners[2], corners[1]]
                    setup = setup_of(config, [vertices[index] for index in corners])
                if not setup.culled and one_quad(setup) and len(setup.covered_tiles()) == 4:
                    kept.append(corners)
            if len(kept) >= 2:
                slots = [stimulus.vertex(vertex) for vertex in vertices]
                return [[slots[index] for index in corners] for corners in kept[:2]]

    # Step through the 64 quads so that no two successive triangles share one. Each batch sends the
    # first triangle of every quad and then the second one.
    sent = 0
    while sent < 600:
        pending = [quad_triangles(quad % 8, quad // 8) for quad in (index * 37 % 64 for index in range(64))]
        for choice in (0, 1):
            for triangles in pending:
                if sent < 600:
                    stimulus.prim(triangles[choice])
                    sent += 1
        stimulus.end_batch()

    result = simulate(stimulus)
    require(result.counters["ENTRY_COUNT"] == 4 * 600, "four_tile triangles miss tiles")
    return stimulus, result


def make_slivers():
    stimulus = Stimulus(seed=33, first_id=0x030000)
    config = stimulus.configure(width=16, height=16, tile_code=1, block_entries=32,
                                list_base=0x02000000, clip_base=0x00200000, cull=0,
                                scale=(128.0, -128.0), offset=(128.0, 128.0), guard=(2.0, 2.0))
    rng = stimulus.random

    # Each sliver is a thin diagonal, so its box spans many quads while it covers
    # fewer tiles than the box has quads, and the port can carry the walk.
    for index in range(300):
        while True:
            length = rng.uniform(120.0, 240.0)
            slope = rng.uniform(0.6, 1.6) * rng.choice((-1.0, 1.0))
            start_x = rng.uniform(4.0, 252.0 - length)
            start_y = rng.uniform(4.0, 252.0)
            end_x = start_x + length
            end_y = start_y + slope * length
            if not (4.0 <= end_y <= 252.0):
                continue
            thickness = rng.uniform(0.75, 2.0)
            points = [(start_x, start_y), (end_x, end_y), (start_x + thickness, start_y)]
            vertices = [stimulus.view.position(px, py, rng.uniform(1.0, 2.0), rng.random())
                        for px, py in points]
            setup = setup_of(config, vertices)
            if setup.culled:
                continue
            left, top, right, bottom = setup.clamped_box
            quads = ((right >> 1) - (left >> 1) + 1) * ((bottom >> 1) - (top >> 1) + 1)
            if quads >= 16 and len(setup.covered_tiles()) <= 0.75 * quads:
                break
        stimulus.triangle(vertices)

    result = simulate(stimulus)
    require(result.counters["TRI_COUNT"] == 300, "slivers culled")
    return stimulus, result


def make_dense():
    stimulus = Stimulus(seed=44, first_id=0x040000)
    config = stimulus.configure(width=12, height=10, tile_code=2, block_entries=64,
                                list_base=0x00080000, clip_base=0x00040000, cull=0,
                                scale=(192.0, -160.0), offset=(192.0, 160.0), guard=(4.0, 4.0))
    rng = stimulus.random

    # Large triangles, kept when they cover 24 tiles or more and 60% of their clamped box, so
    # that each one needs more walk steps and list words than the front end's three cycles.
    for index in range(130):
        while True:
            vertices = [stimulus.view.position(rng.uniform(-200.0, 584.0), rng.uniform(-200.0, 520.0),
                                               rng.uniform(1.0, 4.0), rng.random())
                        for _ in range(3)]
            setup = setup_of(config, vertices)
            if setup.culled:
                continue
            left, top, right, bottom = setup.clamped_box
            box_tiles = (right - left + 1) * (bottom - top + 1)
            covered = len(setup.covered_tiles())
            if covered >= 24 and covered >= 0.6 * box_tiles:
                break
        stimulus.triangle(vertices)

    result = simulate(stimulus)
    require(result.counters["TRI_COUNT"] == 130, "dense triangles culled")
    require(any(value >> 30 == model.ENTRY_LINK for value in result.memory.values()), "dense has no link")
    return stimulus, result


def make_latency_small():
    stimulus = Stimulus(seed=55, first_id=0x050000)
    stimulus.configure(width=16, height=16, tile_code=1, block_entries=8,
                       list_base=0x00010000, clip_base=0x00008000, cull=0,
                       scale=(128.0, -128.0), offset=(128.0, 128.0), guard=(2.0, 2.0))
    stimulus.triangle([stimulus.view.position(36.0, 36.0),
                       stimulus.view.position(44.0, 37.0),
                       stimulus.view.position(39.0, 44.0)])
    result = simulate(stimulus)
    require(result.counters["ENTRY_COUNT"] == 1, "latency_small covers more than one tile")
    return stimulus, result


def make_latency_large():
    stimulus = Stimulus(seed=66, first_id=0x060000)
    config = stimulus.configure(width=64, height=64, tile_code=0, block_entries=8,
                                list_base=0x00100000, clip_base=0x00080000, cull=0,
                                scale=(255.75, -255.75), offset=(255.75, 255.75), guard=(2.0, 2.0))

    # Clip x and y of 1 land on pixel 511.5, so every corner lies in the grid.
    corners = [(-1.0, 1.0), (1.0, 1.0), (1.0, -1.0), (-1.0, -1.0)]
    slots = [stimulus.vertex((from_float(x), from_float(y), from_float(0.5), from_float(1.0)))
             for x, y in corners]
    stimulus.prim([slots[0], slots[1], slots[3]])
    stimulus.prim([slots[1], slots[2], slots[3]])

    second = setup_of(config, [stimulus.batch[slots[i]] for i in (1, 2, 3)])
    require(second.start_tile == (63, 0) and second.clamped_box[:2] == (0, 0),
            "second triangle does not start far from its box origin")
    return stimulus, simulate(stimulus)


def make_clip():
    stimulus = Stimulus(seed=77, first_id=0x070000)
    config = stimulus.configure(width=16, height=16, tile_code=1, block_entries=10,
                                list_base=0x02000008, clip_base=0x00300000, cull=2,
                                scale=(128.0, -128.0), offset=(128.0, 128.0), guard=(2.0, 2.0),
                                near_w=1.0)
    rng = stimulus.random

    def vertex(x, y, z, w):
        return (from_float(x), from_float(y), from_float(z), from_float(w))

    # cancellation on the near plane, in both windings
    cancel_0 = vertex(5e7, 0.0, 0.0, 1e8)
    cancel_1 = vertex(0.0, 0.0, 0.0, -1.0)
    cancel_2 = vertex(0.0, 5e7, 0.0, 1e8)
    stimulus.triangle([cancel_0, cancel_1, cancel_2])
    stimulus.triangle([cancel_1, cancel_0, cancel_2])
    stimulus.triangle([cancel_0, cancel_1, vertex(-3e7, -4e7, 5e7, 1e8)])

    # z overflows to infinity on the near-plane edge, so the polygon is dropped
    stimulus.triangle([vertex(0.0, 0.0, 3e38, -1.0), vertex(0.0, 0.0, -3e38, 2.0), vertex(1.0, 0.5, 0.0, 2.0)])

    # the part in front of the near plane lies left of the guard band
    stimulus.triangle([vertex(5.0, 0.0, 0.0, -1.0), vertex(-10.0, 0.0, 0.0, 2.0), vertex(-10.0, 1.0, 0.0, 2.0)])

    # a triangle over the whole guard band with one vertex behind the eye
    stimulus.triangle([vertex(-6.0, -6.0, 0.0, 1.5), vertex(6.0, -5.0, 0.0, 1.5), vertex(0.5, 9.0, 0.0, -0.5)])
    stimulus.triangle([vertex(-6.0, -6.0, 0.0, 1.5), vertex(0.5, 9.0, 0.0, -0.5), vertex(6.0, -5.0, 0.0, 1.5)])
    stimulus.end_batch()

    # random clip-heavy batches over shared vertices
    for batch in range(4):
        slots = []
        flushed = []
        for index in range(150):
            w = rng.uniform(-1.5, 3.5)
            size = abs(w) if abs(w) > 0.2 else 1.0
            vertex_bits = vertex(rng.uniform(-4.0, 4.0) * size, rng.uniform(-4.0, 4.0) * size,
                                 rng.uniform(-1.0, 1.0) * size, w)
            slots.append(stimulus.vertex(vertex_bits))
            flushed.append(model.flush_vertex(vertex_bits))
        for index in range(100):
            while True:
                chosen = rng.sample(range(150), 3)
                outcome, planes = model.classify(config, [flushed[i] for i in chosen])
                if outcome == model.CLIP or rng.random() < 0.2:
                    break
            stimulus.prim([slots[i] for i in chosen])
        stimulus.end_batch(shuffle=batch % 2 == 1)

    result = simulate(stimulus)
    outcomes = result.outcomes
    require(outcomes.get("drop", 0) >= 1, "clip has no dropped polygon")
    require(outcomes.get("empty", 0) >= 1, "clip has no polygon clipped to nothing")
    require(max(result.polygon_sizes) >= 6, "clip has no long fan")
    return stimulus, result


def random_triangle(stimulus, kind):
    """Three vertices of one kind for the random case."""
    rng = stimulus.random
    view = stimulus.view

    def screen(px, py, w=None):
        if w is None:
            w = rng.uniform(0.3, 5.0)
        return view.position(px, py, w, rng.uniform(-0.5, 1.0))

    def clip_space(x, y, w):
        return (from_float(x * abs(w)), from_float(y * abs(w)), from_float(rng.uniform(-1.0, 1.0)), from_float(w))

    if kind == "small":
        cx, cy = rng.uniform(0.0, 256.0), rng.uniform(0.0, 192.0)
        return [screen(cx + rng.uniform(-24.0, 24.0), cy + rng.uniform(-24.0, 24.0)) for _ in range(3)]
    if kind == "large":
        return [screen(rng.uniform(-40.0, 300.0), rng.uniform(-40.0, 230.0)) for _ in range(3)]
    if kind == "reject_out":
        axis, sign = rng.randrange(2), rng.choice((-1.0, 1.0))
        vertices = []
        for _ in range(3):
            w = rng.uniform(0.5, 3.0)
            inner = rng.uniform(-0.9, 0.9) * w
            outer = sign * rng.uniform(1.05, 2.5) * w
            x, y = (outer, inner) if axis == 0 else (inner, outer)
            vertices.append((from_float(x), from_float(y), from_float(0.5), from_float(w)))
        return vertices
    if kind == "reject_near":
        return [clip_space(rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0), rng.uniform(-3.0, 0.2))
                for _ in range(3)]
    if kind == "clip_near":
        behind = rng.randint(1, 2)
        return [clip_space(rng.uniform(-1.2, 1.2), rng.uniform(-1.2, 1.2),
                           rng.uniform(-2.0, 0.2) if index < behind else rng.uniform(0.5, 3.0))
                for index in range(3)]
    if kind == "clip_guard":
        return [clip_space(rng.uniform(-1.0, 1.0),
                           rng.choice((-1.0, 1.0)) * rng.uniform(3.5, 8.0) if index == 0 else rng.uniform(-1.0, 1.0),
                           rng.uniform(0.5, 2.0))
                for index in range(3)]
    if kind == "zero_area":
        if rng.random() < 0.5:
            first = screen(rng.uniform(0.0, 256.0), rng.uniform(0.0, 192.0))
            return [first, first, screen(rng.uniform(0.0, 256.0), rng.uniform(0.0, 192.0))]
        row = rng.uniform(0.0, 192.0)
        return [screen(rng.uniform(0.0, 256.0), row, 1.0) for _ in range(3)]
    if kind == "off_grid":
        side = rng.randrange(4)
        vertices = []
        for _ in range(3):
            if side == 0:
                px, py = rng.uniform(-60.0, -5.0), rng.uniform(0.0, 192.0)
            elif side == 1:
                px, py = rng.uniform(262.0, 318.0), rng.uniform(0.0, 192.0)
            elif side == 2:
                px, py = rng.uniform(0.0, 256.0), rng.uniform(-45.0, -5.0)
            else:
                px, py = rng.uniform(0.0, 256.0), rng.uniform(197.0, 238.0)
            vertices.append(screen(px, py))
        return vertices
    if kind == "nonfinite":
        vertices = random_triangle(stimulus, "small")
        index, component = rng.randrange(3), rng.randrange(4)
        damaged = list(vertices[index])
        damaged[component] = rng.choice(NONFINITE_PATTERNS)
        vertices[index] = tuple(damaged)
        return vertices
    if kind == "subnormal":
        vertices = random_triangle(stimulus, "small")
        for _ in range(rng.randint(1, 3)):
            index, component = rng.randrange(3), rng.randrange(4)
            damaged = list(vertices[index])
            damaged[component] = rng.randrange(1, 0x800000) | (rng.randrange(2) << 31)
            vertices[index] = tuple(damaged)
        return vertices
    if kind == "saturate":
        vertices = random_triangle(stimulus, "small")
        w = rng.uniform(0.5, 2.0)
        x = rng.choice((-1.0, 1.0)) * rng.uniform(180.0, 250.0) * w
        vertices[0] = (from_float(x), from_float(rng.uniform(-0.5, 0.5) * w), from_float(0.5), from_float(w))
        return vertices
    raise CaseError("unknown kind " + kind)


def make_random():
    stimulus = Stimulus(seed=88)
    stimulus.configure(width=16, height=12, tile_code=1, block_entries=12,
                       list_base=0x80001000, clip_base=0x7FF00000, cull=1,
                       scale=(192.0, -144.0), offset=(128.0, 96.0), guard=(256.0, 3.0),
                       near_w=0.25)
    rng = stimulus.random
    kinds = (("small", 30), ("large", 8), ("reject_out", 6), ("reject_near", 4),
             ("clip_near", 10), ("clip_guard", 8), ("zero_area", 5), ("off_grid", 6),
             ("nonfinite", 6), ("subnormal", 6), ("saturate", 2), ("shared", 9))
    names = [name for name, weight in kinds for _ in range(weight)]

    prims = 0
    batch = 0
    while prims < 1200:
        # batches of varied length, one of them a single primitive
        length = 1 if batch == 3 else rng.randint(20, 85)
        for _ in range(length):
            kind = rng.choice(names)
            prim_id = rng.choice((0x000000, 0xFFFFFF)) if rng.random() < 0.01 else rng.randrange(1 << 24)
            if kind == "shared" and len(stimulus.batch) >= 3:
                stimulus.prim(rng.sample(range(len(stimulus.batch)), 3), prim_id)
            else:
                stimulus.triangle(random_triangle(stimulus, "small" if kind == "shared" else kind), prim_id)
        prims += length
        stimulus.end_batch(shuffle=batch % 3 != 0, rewrites=2 if batch % 4 == 1 else 0)
        batch += 1

    result = simulate(stimulus)
    counters = result.counters
    for name in ("TRI_COUNT", "CLIP_COUNT", "REJECT_COUNT", "NONFINITE_COUNT", "CULL_COUNT", "SATURATED"):
        require(counters[name] > 0, "random has no %s" % name)
    return stimulus, result


def make_heap():
    stimulus = Stimulus(seed=99, first_id=0x090000)
    config = stimulus.configure(width=8, height=8, tile_code=1, block_entries=8,
                                list_base=0x00C00000, clip_base=0x00A00000, cull=0,
                                scale=(64.0, -64.0), offset=(64.0, 64.0), guard=(2.0, 2.0),
                                heap_limit=8 * 8 * 8 + 16 * 8)
    rng = stimulus.random

    for index in range(250):
        cx, cy = rng.uniform(0.0, 128.0), rng.uniform(0.0, 128.0)
        radius = rng.uniform(15.0, 50.0)
        stimulus.triangle([stimulus.view.position(cx + rng.uniform(-radius, radius),
                                                  cy + rng.uniform(-radius, radius),
                                                  rng.uniform(1.0, 3.0), rng.random())
                           for _ in range(3)])

    # raise the limit in uneven steps, some too small to pass the stop
    values = []
    limit = config.heap_limit
    steps = (320, 0, 8, 320, 160, 0, 480)
    while limit < config.heap_start + 100000:
        limit += steps[len(values) % len(steps)]
        values.append(limit)
    result = settle_limits(stimulus, "heap", values)
    require(result.counters["HEAP_STOPS"] >= 5, "heap stops too seldom")
    return stimulus, result


def make_clip_limit():
    stimulus = Stimulus(seed=111, first_id=0x0B0000)
    stimulus.configure(width=8, height=8, tile_code=3, block_entries=16,
                       list_base=0x00600000, clip_base=0x00E00000, cull=0,
                       scale=(256.0, -256.0), offset=(256.0, 256.0), guard=(1.5, 1.5),
                       near_w=0.5, clip_limit=2)
    rng = stimulus.random

    def clip_space(x, y, w):
        return (from_float(x * abs(w)), from_float(y * abs(w)), from_float(0.25), from_float(w))

    for index in range(300):
        choice = index % 3
        vertices = [clip_space(rng.uniform(-0.9, 0.9), rng.uniform(-0.9, 0.9), rng.uniform(0.8, 3.0))
                    for _ in range(3)]
        if choice == 1:
            vertices[rng.randrange(3)] = clip_space(rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0),
                                                    rng.uniform(-2.0, 0.3))
        elif choice == 2:
            vertices[rng.randrange(3)] = clip_space(rng.choice((-1.0, 1.0)) * rng.uniform(1.7, 4.0),
                                                    rng.uniform(-1.0, 1.0), rng.uniform(0.8, 3.0))
        stimulus.triangle(vertices)

    # raise the limit in growing steps, repeating some values
    values = [3, 3, 4, 6, 6, 9, 14, 22, 22, 35, 56, 90, 145, 235, 400]
    result = settle_limits(stimulus, "clip", values)
    require(result.counters["CLIP_STOPS"] >= 10, "clip_limit stops too seldom")
    return stimulus, result


def make_top_walk():
    stimulus = Stimulus(seed=122, first_id=0x0C0000)
    config = stimulus.configure(width=16, height=16, tile_code=1, block_entries=8,
                                list_base=0x00020000, clip_base=0x00010000, cull=0,
                                scale=(128.0, 128.0), offset=(128.0, 128.0), guard=(2.0, 2.0))
    vertices = [stimulus.view.position(100.0, -50.0),
                stimulus.view.position(20.0, 190.0),
                stimulus.view.position(180.0, 200.0)]
    stimulus.triangle(vertices)

    setup = setup_of(config, vertices)
    require(setup.start_quad == (0, 5) and setup.clamped_box[1] == 0,
            "top_walk does not start below the top of its box")
    return stimulus, simulate(stimulus)


def make_off_grid():
    stimulus = Stimulus(seed=133, first_id=0x0D0000)
    config = stimulus.configure(width=64, height=64, tile_code=1, block_entries=8,
                                list_base=0x00200000, clip_base=0x00100000, cull=0,
                                scale=(512.0, 512.0), offset=(512.0, 512.0), guard=(4.0, 4.0))

    # the review triangle, then the same shape moved so that its clamped box is the whole grid
    shapes = ([(2000.0, 40.0), (40.0, 2000.0), (2000.0, 2000.0)],
              [(2000.0, -40.0), (-40.0, 2000.0), (2000.0, 2000.0)])
    for points in shapes:
        vertices = [stimulus.view.position(px, py) for px, py in points]
        stimulus.triangle(vertices)
        setup = setup_of(config, vertices)
        require(setup.start_tile is None, "off_grid has a vertex in the grid")
        require(setup.start_quad is not None, "off_grid triangle touches no tile")

    require(setup.clamped_box == (0, 0, 63, 63), "second off_grid box %r is not the whole grid" % (setup.clamped_box,))
    return stimulus, simulate(stimulus)


def make_off_grid_random():
    stimulus = Stimulus(seed=166, first_id=0x100000)
    config = stimulus.configure(width=37, height=29, tile_code=0, block_entries=8,
                                list_base=0x00900000, clip_base=0x00800000, cull=0,
                                scale=(148.0, -116.0), offset=(148.0, 116.0), guard=(6.0, 6.0))
    rng = stimulus.random
    width, height = 37 * 8, 29 * 8

    def outside():
        """A pixel whose tile lies outside the grid, at most a grid size beyond it."""
        while True:
            px = rng.uniform(-1.0 * width, 2.0 * width)
            py = rng.uniform(-1.0 * height, 2.0 * height)
            if not (0.0 <= px < width and 0.0 <= py < height):
                return px, py

    def on_far_edge():
        """A vertex exactly on the right or bottom edge of the grid, which belongs to the tile past it."""
        if rng.random() < 0.5:
            return (from_float(1.0), from_float(rng.uniform(-1.0, 1.0)), from_float(0.5), from_float(1.0))
        return (from_float(rng.uniform(-1.0, 1.0)), from_float(-1.0), from_float(0.5), from_float(1.0))

    # Triangles with no vertex in the grid, by the tiles they cover: none, a few, many,
    # and boxes that span the whole grid.
    wanted = {"none": 14, "few": 22, "many": 14, "whole": 6}
    found = dict.fromkeys(wanted, 0)
    while found != wanted:
        w = rng.uniform(1.0, 3.0)
        vertices = [stimulus.view.position(*outside(), w=w, depth=rng.random()) for _ in range(3)]
        if rng.random() < 0.15:
            vertices[rng.randrange(3)] = on_far_edge()
        triangle = [model.flush_vertex(vertex) for vertex in vertices]
        if model.classify(config, triangle)[0] != model.ACCEPT:
            continue
        setup = setup_of(config, vertices)
        if setup.culled or setup.start_tile is not None:
            continue
        covered = len(setup.covered_tiles())
        if setup.clamped_box == (0, 0, 36, 28) and covered > 0:
            kind = "whole"
        elif covered == 0:
            kind = "none"
        elif covered <= 8:
            kind = "few"
        else:
            kind = "many"
        if found[kind] < wanted[kind]:
            found[kind] += 1
            stimulus.triangle(vertices)

    result = simulate(stimulus)
    require(result.info["searched"] == sum(wanted.values()), "off_grid_random has a vertex in the grid")
    require(result.info["unwalked"] == wanted["none"], "off_grid_random walks a triangle that touches no tile")
    return stimulus, result


def make_off_grid_corners():
    stimulus = Stimulus(seed=177, first_id=0x110000)
    config = stimulus.configure(width=64, height=64, tile_code=3, block_entries=8,
                                list_base=0x01400000, clip_base=0x01200000, cull=0,
                                scale=(2048.0, -2048.0), offset=(2048.0, 2048.0), guard=(6.0, 6.0))
    rng = stimulus.random
    size = 64 * 64

    # A long edge cuts the corner at u and v pixels from it. Its ends lie beyond the two
    # sides of the grid and the third vertex beyond the corner, so no vertex is in the
    # grid. The edge's gradient and the box width vary widely, so the edge function's
    # change across the box spans many magnitudes, far above those of smaller tiles.
    def corner_cut(corner_x, corner_y):
        inward_x = 1.0 if corner_x == 0.0 else -1.0
        inward_y = 1.0 if corner_y == 0.0 else -1.0
        while True:
            u, v = rng.uniform(20.0, 500.0), rng.uniform(20.0, 500.0)
            beyond_y, beyond_x = rng.uniform(100.0, 8000.0), rng.uniform(100.0, 8000.0)
            points = [(u * (1.0 + beyond_y / v), -beyond_y),
                      (-beyond_x, v * (1.0 + beyond_x / u)),
                      (-rng.uniform(20.0, 400.0), -rng.uniform(20.0, 400.0))]
            pixels = [(corner_x + inward_x * x, corner_y + inward_y * y) for x, y in points]

            # keep every vertex inside the guard band, so that no triangle is clipped
            if any(abs(coordinate - size / 2) > 5.5 * size / 2 for pixel in pixels for coordinate in pixel):
                continue
            vertices = [stimulus.view.position(px, py, rng.uniform(1.0, 3.0), rng.random()) for px, py in pixels]
            setup = setup_of(config, vertices)
            left, top, right, bottom = setup.clamped_box
            if setup.culled or setup.start_tile is not None or right - left < 8:
                continue
            if 1 <= len(setup.covered_tiles()) <= 40:
                return vertices

    for _ in range(12):
        for corner in ((0.0, 0.0), (size, 0.0), (0.0, size), (size, size)):
            stimulus.triangle(corner_cut(*corner))

    result = simulate(stimulus)
    require(result.outcomes.get(model.ACCEPT, 0) == 48, "off_grid_corners outcomes %r" % result.outcomes)
    require(result.info["searched"] == 48 and result.info["unwalked"] == 0, "off_grid_corners info %r" % result.info)
    return stimulus, result


def make_boundary():
    stimulus = Stimulus(seed=144, first_id=0x0E0000)
    config = stimulus.configure(width=16, height=16, tile_code=0, block_entries=8,
                                list_base=0x00500000, clip_base=0x00700000, cull=0,
                                scale=(to_float(0x42805A5B), to_float(0xC280A5A5)),
                                offset=(to_float(0x42803C3D), to_float(0x4280C3C3)),
                                guard=(to_float(0x400BA353), to_float(0x3F866667)),
                                near_w=to_float(0x3F005A5B))
    rng = stimulus.random
    view = stimulus.view

    def inner():
        w = rng.uniform(0.6, 3.0)
        return view.position(rng.uniform(24.0, 104.0), rng.uniform(24.0, 104.0), w, rng.random())

    def clip_space(x, y, w):
        return (from_float(x * w), from_float(y * w), from_float(rng.random() * abs(w)), from_float(w))

    # a corner on a tile edge in x and y, with the other two vertices beyond it
    edges = [(pixel, side) for pixel in range(8, 128, 8) for side in (1, -1)]
    for _ in range(2):
        rows = list(edges)
        rng.shuffle(rows)
        for (column, column_side), (row, row_side) in zip(edges, rows):
            w = from_float(rng.uniform(0.6, 3.0))
            corner = (edge_coordinate(column, column_side, config.vp_scale_x, config.vp_offset_x, w),
                      edge_coordinate(row, row_side, config.vp_scale_y, config.vp_offset_y, w),
                      from_float(rng.random() * to_float(w)), w)
            toward_x = 1 if column < 40 else -1 if column > 88 else rng.choice((1, -1))
            toward_y = 1 if row < 40 else -1 if row > 88 else rng.choice((1, -1))
            others = [view.position(column + toward_x * rng.uniform(3.0, 20.0), row + toward_y * rng.uniform(3.0, 20.0),
                                    rng.uniform(0.6, 3.0), rng.random())
                      for _ in range(2)]
            stimulus.triangle([corner] + others)

    # Guard-band vertices whose gx or gy product lies next to a rounding tie. A vertex lies on
    # the band when its product rounds up and one place outside it when it rounds down, so a
    # multiplier error that moves the band across the vertex changes the outcome.
    for axis, factor in ((0, config.gb_x), (1, config.gb_y)):
        for index, (significand, rounds_up) in enumerate(tie_significands(factor)):
            w = (127 + index % 2) << 23 | (significand & 0x7FFFFF)
            limit = fp_mul(factor, w)
            edge = limit if rounds_up else step(limit, 1)
            sign = SIGN if index % 4 >= 2 else 0
            other = from_float(rng.uniform(-0.6, 0.6) * to_float(w))
            x, y = (edge | sign, other) if axis == 0 else (other, edge | sign)
            stimulus.triangle([(x, y, from_float(0.5 * to_float(w)), w), inner(), inner()])

    # w on NEAR_W and one place below it
    for w in (config.near_w, step(config.near_w, -1)) * 4:
        vertex = (from_float(rng.uniform(-0.8, 0.8) * to_float(w)), from_float(rng.uniform(-0.8, 0.8) * to_float(w)),
                  from_float(0.25), w)
        stimulus.triangle([vertex, inner(), inner()])

    # clipped edges that start exactly on the near or the left plane, so t is zero
    for _ in range(4):
        on_near = clip_space(rng.uniform(-0.8, 0.8), rng.uniform(-0.8, 0.8), to_float(config.near_w))
        behind = clip_space(rng.uniform(-0.8, 0.8), rng.uniform(-0.8, 0.8), rng.uniform(-2.0, -0.5))
        stimulus.triangle([on_near, behind, inner()])
        w = from_float(rng.uniform(0.8, 2.5))
        on_left = (fp_neg(fp_mul(config.gb_x, w)), from_float(rng.uniform(-0.8, 0.8) * to_float(w)), from_float(0.5), w)
        far_left = clip_space(rng.uniform(-6.0, -3.0), rng.uniform(-0.8, 0.8), to_float(w))
        stimulus.triangle([inner(), on_left, far_left])

    # three vertices at or beyond x = w, x = -w, y = w or y = -w, rejected only when none is on the line
    for axis in (0, 1):
        for sign in (0, SIGN):
            for beyond in (0, 1):
                vertices = []
                for index in range(3):
                    w = rng.uniform(0.8, 2.5)
                    line = step(from_float(w), beyond if index == 0 else rng.randint(1, 40000))
                    other = from_float(rng.uniform(-0.8, 0.8) * w)
                    x, y = (line | sign, other) if axis == 0 else (other, line | sign)
                    vertices.append((x, y, from_float(0.5), from_float(w)))
                stimulus.triangle(vertices)

    result = simulate(stimulus)
    outcomes = result.outcomes
    require(outcomes.get(model.ACCEPT, 0) >= 80 and outcomes.get("emit", 0) >= 20, "boundary outcomes %r" % outcomes)
    require(result.counters["REJECT_COUNT"] >= 4, "boundary rejects too few")
    return stimulus, result


def make_fan_queue():
    stimulus = Stimulus(seed=155, first_id=0x0F0000)
    config = stimulus.configure(width=64, height=64, tile_code=0, block_entries=16,
                                list_base=0x01000000, clip_base=0x02000000, cull=0,
                                scale=(256.0, -256.0), offset=(256.0, 256.0), guard=(1.0, 1.0))
    rng = stimulus.random
    view = stimulus.view

    def corner_cut():
        """A small triangle over a corner of the screen, clipped by two planes to a fan of three binned triangles."""
        while True:
            corner_x, corner_y = rng.choice((0.0, 512.0)), rng.choice((0.0, 512.0))
            toward_x = 1.0 if corner_x == 0.0 else -1.0
            toward_y = 1.0 if corner_y == 0.0 else -1.0
            points = [(corner_x - toward_x * rng.uniform(4.0, 20.0), corner_y + toward_y * rng.uniform(2.0, 16.0)),
                      (corner_x + toward_x * rng.uniform(2.0, 16.0), corner_y - toward_y * rng.uniform(4.0, 20.0)),
                      (corner_x + toward_x * rng.uniform(16.0, 40.0), corner_y + toward_y * rng.uniform(16.0, 40.0))]
            vertices = [view.position(px, py, rng.uniform(1.0, 3.0), rng.random()) for px, py in points]
            triangle = [model.flush_vertex(vertex) for vertex in vertices]
            outcome, planes = model.classify(config, triangle)
            polygon = model.clip_polygon(config, triangle, planes) if outcome == model.CLIP else None
            if polygon is None or len(polygon) < 5:
                continue
            screen = [model.project(config, vertex)[:2] for vertex in polygon]
            fans = [model.Setup(config, [screen[0], screen[k + 1], screen[k + 2]]) for k in range(len(polygon) - 2)]
            if all(not fan.culled for fan in fans):
                return vertices

    # Two long slivers hold the binner for about 2000 cycles, a small triangle
    # fills the reorder output queue, and the fans behind it must be stored.
    for group in range(4):
        for start, end in (((2.0, 2.0), (510.0, 510.0)), ((510.0, 2.0), (2.0, 510.0))):
            thickness = rng.uniform(1.0, 2.0)
            points = [start, end, (start[0] + thickness, start[1])]
            stimulus.triangle([view.position(px, py, rng.uniform(1.0, 2.0), rng.random()) for px, py in points])
        for _ in range(2):
            cx, cy = rng.uniform(64.0, 448.0), rng.uniform(64.0, 448.0)
            stimulus.triangle([view.position(cx + rng.uniform(-6.0, 6.0), cy + rng.uniform(-6.0, 6.0)) for _ in range(3)])
        for _ in range(4):
            stimulus.triangle(corner_cut())
        stimulus.end_batch(shuffle=group % 2 == 1)

    result = simulate(stimulus)
    require(result.counters["CLIP_COUNT"] == 16 and result.counters["CULL_COUNT"] == 0, "fan_queue counters %r" % result.counters)
    return stimulus, result


def wrapped_upper_test_fails(setup):
    """Whether the upper pair test of the corner search fails when a saturated V loses its flag.

    Without its flag the search tests V in its low 35 bits as a signed value.
    """
    edges = setup.walker_edges()
    result = setup.corner_search()
    kind, qx, qy, passed, corners = result.tests[-1]
    require(kind == "upper", "corner search has no upper pair test")
    for edge, corner in zip(edges, corners):
        if -(1 << 34) <= edge.value < 1 << 34:
            continue
        wrapped = (edge.value + (1 << 34)) % (1 << 35) - (1 << 34)
        if wrapped + corner[2] - edge.value < 0:
            return True
    return False


def make_search_wait():
    stimulus = Stimulus(seed=188, first_id=0x120000)
    config = stimulus.configure(width=16, height=16, tile_code=1, block_entries=8,
                                list_base=0x00040000, clip_base=0x00030000, cull=0,
                                scale=(128.0, 128.0), offset=(128.0, 128.0), guard=(200.0, 200.0))
    view = stimulus.view

    # The walk of the first triangle covers the grid in 128 steps. The second
    # has no vertex in the grid and an edge whose V lies between 2^34 and 2^35
    # at the box's first tile, and waits with its start found while the third,
    # a small searched triangle at the top left corner, asks for the search.
    long_walk = [(4.0, 4.0), (600.0, 10.0), (10.0, 600.0)]
    saturated = [(-25000.0, -12000.0), (25000.0, -12000.0), (128.0, 20000.0)]
    corner = [(-10.0, 40.0), (40.0, -10.0), (-10.0, -10.0)]

    # rotate the vertices, so that each edge of the search holds the large V once
    for group in range(3):
        shapes = [long_walk, saturated[group:] + saturated[:group], corner]
        triangles = [[view.position(px, py) for px, py in points] for points in shapes]
        setups = [setup_of(config, vertices) for vertices in triangles]
        first, waiting, behind = setups
        require(first.start_tile is not None and len(list(first.steps(lanes))) >= 128,
                "search_wait first triangle has no long walk")
        require(waiting.searched and not waiting.one_quad and not waiting.skips_upper_pair,
                "search_wait second triangle does not search or has no covered tile in its upper pair")
        require(not (-(1 << 34) <= waiting.walker_edges()[(3 - group) % 3].value < 1 << 34),
                "search_wait second triangle has no saturated edge %d" % ((3 - group) % 3))
        require(wrapped_upper_test_fails(waiting), "search_wait upper pair test passes without the flag")
        require(behind.searched and not behind.one_quad, "search_wait third triangle does not search")
        require(all(-(1 << 34) <= edge.value < 1 << 34 for edge in behind.walker_edges()),
                "search_wait third triangle has a saturated edge")
        for vertices in triangles:
            stimulus.triangle(vertices)
        stimulus.end_batch()

    return stimulus, simulate(stimulus)


CASES = (
    ("workload", make_workload),
    ("four_tile", make_four_tile),
    ("slivers", make_slivers),
    ("dense", make_dense),
    ("latency_small", make_latency_small),
    ("latency_large", make_latency_large),
    ("clip", make_clip),
    ("random", make_random),
    ("heap", make_heap),
    ("clip_limit", make_clip_limit),
    ("top_walk", make_top_walk),
    ("off_grid", make_off_grid),
    ("off_grid_random", make_off_grid_random),
    ("off_grid_corners", make_off_grid_corners),
    ("boundary", make_boundary),
    ("fan_queue", make_fan_queue),
    # the random run loads a case by the name random from its own cases folder
    ("search_wait/random", make_search_wait),
)


def main(argv):
    parser = argparse.ArgumentParser(description="Write the test cases and their expected results.")
    parser.add_argument("--out", default=DEFAULT_OUTPUT, help="folder that receives one folder per case")
    parser.add_argument("--lanes", type=int, choices=model.LANE_COUNTS, default=model.DEFAULT_LANES,
                        help="lanes of the block, which set the stop counts (default: %(default)s)")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(argv)

    global lanes
    lanes = arguments.lanes

    known = dict(CASES)
    for name in arguments.cases:
        if name not in known:
            parser.error("unknown case %s (known: %s)" % (name, ", ".join(known)))
    selected = [(name, make) for name, make in CASES if not arguments.cases or name in arguments.cases]

    print("cases for %d lanes" % lanes)
    print("%-16s %6s %6s %6s %6s %6s %6s %6s %7s %5s %5s" % ("case", "prims", "binned", "quads", "steps", "words",
                                                           "links", "entries", "places", "heap", "clip"))
    for name, make in selected:
        try:
            stimulus, result = make()
        except (CaseError, model.ModelError) as error:
            print("%s: FAIL, %s" % (name, error))
            return 1
        case_files.write_case(os.path.join(arguments.out, name), stimulus.records(), result, model.COUNTER_NAMES)
        info = result.info
        print("%-16s %6d %6d %6d %6d %6d %6d %6d %7d %5d %5d" % (
            name, info["primitives"], info["binned"], info["quads"], info["steps"], info["words"], info["links"],
            info["entries"], len(result.memory), result.counters["HEAP_STOPS"], result.counters["CLIP_STOPS"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
