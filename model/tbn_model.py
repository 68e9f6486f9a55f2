"""Marjoram-TBN reference model"""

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

MAX_POLYGON = 8
CLIP_RECORD_BYTES = 256


class ModelError(Exception):
    pass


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

    @property
    def tile_count(self):
        return self.grid_width * self.grid_height

    @property
    def heap_start(self):
        return self.tile_count * self.block_entries

    def first_block(self, tile):
        tx, ty = tile
        return (ty * self.grid_width + tx) * self.block_entries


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

    @property
    def start_quad(self):
        if self.start_tile is None:
            return None
        return (self.start_tile[0] >> 1, self.start_tile[1] >> 1)

    def walk(self):
        """Quads of the clamped box in walk order."""
        left, top, right, bottom = self.clamped_box
        start = self.start_quad
        if start is not None:
            yield start
        for qy in range(top >> 1, (bottom >> 1) + 1):
            for qx in range(left >> 1, (right >> 1) + 1):
                if (qx, qy) != start:
                    yield (qx, qy)

    def quad_tiles(self, quad):
        """Tiles of a quad inside the clamped box, in lane order."""
        left, top, right, bottom = self.clamped_box
        qx, qy = quad
        tiles = []
        for dy in (0, 1):
            for dx in (0, 1):
                tx = 2 * qx + dx
                ty = 2 * qy + dy
                if left <= tx <= right and top <= ty <= bottom:
                    tiles.append((tx, ty))
        return tiles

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
    def __init__(self, memory, counters, info, outcomes, polygon_sizes):
        self.memory = memory
        self.counters = counters
        self.info = info
        self.outcomes = outcomes
        self.polygon_sizes = polygon_sizes


class Frame:
    """One frame from START to DONE."""

    def __init__(self, config, heap_limits=(), clip_limits=()):
        self.config = config
        self.memory = {}
        self.counts = dict.fromkeys(COUNTER_NAMES, 0)
        self.saturated = False
        self.heap_next = config.heap_start
        self.heap_limit = config.heap_limit
        self.clip_limit = config.clip_limit
        self.limits = {"heap": list(heap_limits), "clip": list(clip_limits)}
        self.stops = {"heap": 0, "clip": 0}
        self.tiles = {}
        self.quads = 0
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
    def next_limit(self, kind):
        self.stops[kind] += 1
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
        for quad in setup.walk():
            tiles = setup.quad_tiles(quad)
            self.reserve_heap(len(tiles))
            self.quads += 1
            for tile in tiles:
                if setup.covers(tile):
                    self.append(tile, entry)

    def reserve_heap(self, tiles):
        while self.heap_next + tiles * self.config.block_entries > self.heap_limit:
            self.heap_limit = self.next_limit("heap")

    def append(self, tile, entry):
        block_entries = self.config.block_entries
        place, fill = self.tiles.get(tile, (self.config.first_block(tile), 0))
        self.write_entry(place, entry)
        self.count("ENTRY_COUNT")
        if fill == block_entries - 2:
            block = self.heap_next
            self.heap_next += block_entries
            if self.heap_next > 1 << 26:
                raise ModelError("heap passes the 26-bit entry index")
            self.write_entry(place + 1, link_entry(block))
            place, fill = block, 0
        else:
            place, fill = place + 1, fill + 1
        self.tiles[tile] = (place, fill)

    # end of frame

    def flush(self):
        self.flushed = True
        for ty in range(self.config.grid_height):
            for tx in range(self.config.grid_width):
                place, fill = self.tiles.get((tx, ty), (self.config.first_block((tx, ty)), 0))
                self.write_entry(place, ENTRY_END)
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
            "entries": self.counts["ENTRY_COUNT"],
            "grid_width": self.config.grid_width,
            "grid_height": self.config.grid_height,
            "tile_code": self.config.tile_code,
        }
        return Result(dict(sorted(self.memory.items())), counters, info,
                      dict(self.outcomes), list(self.polygon_sizes))


def run(config_writes, vertex_records, prim_records, limit_records):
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
    frame = Frame(config, heap_limits, clip_limits)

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

    stimulus = case_files.read_stimulus(folder)
    result = run(*stimulus)
    memory, counters, info = case_files.read_expected(folder)

    problems = []
    for name in COUNTER_NAMES:
        if counters.get(name) != result.counters[name]:
            problems.append("%s: expected %s, model %x" % (name, _hex(counters.get(name)), result.counters[name]))
    for key, value in result.info.items():
        if info.get(key) != value:
            problems.append("info %s: expected %s, model %x" % (key, _hex(info.get(key)), value))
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
