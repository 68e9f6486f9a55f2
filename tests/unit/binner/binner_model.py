#!/usr/bin/env python3
"""Binner and list writer unit bench model"""

import os
import random
import sys

# keep the model folder free of bytecode files
sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import tbn_model as model  # noqa: E402

USAGE = """usage: binner_model.py cases
       binner_model.py generate CASE DIR
       binner_model.py check CASE DIR LANES
       binner_model.py selftest"""

CLIP_BASE = 0x4000_0000
ONE = 0x3F80_0000
HEAP_MAX = 0x3FF_FFFF
LANE_COUNTS = model.LANE_COUNTS

# Budget of the binner and the list writer in the design plan's latency
# table, from the accepted triangle to its first queue write and port write.
# An empty list queue passes a word on in the cycle it arrives, and a start
# search of L levels adds L + 2 cycles.
LATENCY = (7, 8)

# walk rate slack
RATE_FACTOR = 1.03
RATE_CYCLES = 24


def make_config(width, height, code, block_entries, list_base, heap_limit):
    registers = dict.fromkeys(model.REGISTER_OFFSETS, 0)
    registers.update(GB_X=ONE, GB_Y=ONE, NEAR_W=ONE,
                     GRID=(width - 1) | (height - 1) << 8 | code << 16,
                     BLOCK_ENTRIES=block_entries, LIST_BASE=list_base, HEAP_LIMIT=heap_limit)
    return model.Config(registers)


class Frame:
    def __init__(self, width, height, code, block_entries, list_base, heap_limit):
        self.config = make_config(width, height, code, block_entries, list_base, heap_limit)
        self.heap_limit = heap_limit
        self.limits = []
        self.records = []
        self.triangles = []

    @property
    def width(self):
        return self.config.grid_width

    @property
    def height(self):
        return self.config.grid_height

    @property
    def list_base(self):
        return self.config.list_base

    @property
    def shift(self):
        return self.config.tile_shift

    @property
    def heap_base(self):
        return self.config.heap_start


class Triangle:
    def __init__(self, setup, fan, fan_position, tag):
        self.setup = setup
        self.vertices = setup.screen
        self.facing = setup.facing
        self.fan = fan
        self.fan_position = fan_position
        self.tag = tag
        if fan:
            self.entry = model.fan_entry(tag, fan_position, setup.facing)
        else:
            self.entry = model.triangle_entry(tag, setup.facing)
        left, top, right, bottom = setup.clamped_box
        self.box = (left, right, top, bottom)
        self.has_start = not setup.searched
        self.start_field = setup.start_quad if self.has_start else (0, 0)
        self.covered = {(tile_x, tile_y) for tile_y in range(top, bottom + 1) for tile_x in range(left, right + 1)
                        if setup.covers((tile_x, tile_y))}

    def quads(self):
        return list(self.setup.walk())


def table_word(pair):
    """Tile-table word of a pair, shared with the pair two columns over."""
    pair_x, tile_y = pair
    return tile_y, pair_x & ~2


# reference lists

class Owner:
    __slots__ = ("pair", "position", "kind", "triangle")

    def __init__(self, pair, position, kind, triangle):
        self.pair = pair
        self.position = position
        self.kind = kind
        self.triangle = triangle


def search_levels(setup):
    """Levels of the start search, from the larger side of the box in quads."""
    left, top, right, bottom = setup.clamped_box
    side = max((right >> 1) - (left >> 1), (bottom >> 1) - (top >> 1)) + 1
    return (side - 1).bit_length()


# The plan's latency grows by one cycle when the first covered tile is in the
# lower pair with two lanes, and by L + 2 for a search of L levels. A start
# quad found by the search skips an upper pair that it does not touch.
def latency_extra(setup, lanes):
    levels = search_levels(setup) if setup.searched and not setup.one_quad else 0
    quad_x, quad_y = setup.start_quad
    upper = [tile for tile in setup.pair_tiles((quad_x, 2 * quad_y)) if setup.covers(tile)]
    lower_first = lanes == 2 and not upper and not levels
    return int(lower_first) + (levels + 2 if levels else 0)


class ListFrame(model.Frame):
    """The reference model's binner, keeping the owner of every word and the words of each heap check."""

    def __init__(self, frame, lanes):
        super().__init__(frame.config, heap_limits=frame.limits, lanes=lanes)
        self.heap_limit = frame.heap_limit
        self.owner = {}
        self.positions = {}
        self.step_words = []
        self.triangle_number = None

    def reserve_heap(self, pairs):
        super().reserve_heap(pairs)
        self.step_words.append((self.triangle_number, []))

    def append(self, pair, covered, entry):
        index, _ = self.lists[pair]
        position = self.positions.get(pair, 0)
        self.positions[pair] = position + 1
        links = self.links
        super().append(pair, covered, entry)
        self.owner[index] = Owner(pair, position, "word", self.triangle_number)
        self.step_words[-1][1].append(index)
        if self.links != links:
            self.owner[index + 2] = Owner(pair, position, "link", self.triangle_number)
            self.step_words[-1][1].append(index + 2)

    def flush(self):
        for pair in self.config.pairs():
            index, _ = self.lists[pair]
            self.owner[index] = Owner(pair, self.positions.get(pair, 0), "end", None)
        return super().flush()


class Reference:
    def __init__(self, frame, lanes):
        binner = ListFrame(frame, lanes)
        for number, triangle in enumerate(frame.triangles):
            binner.triangle_number = number
            binner.bin(triangle.vertices, lambda facing, entry=triangle.entry: entry)
        result = binner.flush()
        self.memory = {(address - frame.list_base) // 4: value for address, value in result.memory.items()}
        self.owner = binner.owner
        self.stops = [value for kind, value in binner.stop_points if kind == "heap"]
        self.steps = binner.step_words
        self.heap_next = binner.heap_next
        self.entries = result.counters["ENTRY_COUNT"]
        self.links = binner.links
        self.quads = binner.quads


def tile_lists(frame):
    """Entries of every tile in draw order, straight from the tile test."""
    lists = {(tile_x, tile_y): [] for tile_y in range(frame.height) for tile_x in range(frame.width)}
    for triangle in frame.triangles:
        for tile in sorted(triangle.covered):
            lists[tile].append(triangle.entry)
    return lists


def read_lists(frame, image):
    """Read every tile's list through its links, and number the words of each pair."""
    lists = {}
    owner = {}
    problems = []
    for tile_y in range(frame.height):
        for tile_x in range(frame.width):
            pair = (tile_x >> 1, tile_y)
            index = frame.config.first_index(pair) + (tile_x & 1)
            entries = []
            position = 0
            for _ in range(len(image) + 2):
                value = image.get(index)
                if value is None:
                    problems.append(f"tile ({tile_x}, {tile_y}) reads index {index:x}, which is not written")
                    break
                link = value >> 30 == model.ENTRY_LINK
                if tile_x & 1 == 0:
                    kind = "link" if link else ("end" if value == model.ENTRY_END else "word")
                    owner[index] = Owner(pair, position - link, kind, None)
                if link:
                    if value & 0x3C00_0000 or (value & 1) != (tile_x & 1):
                        problems.append(f"tile ({tile_x}, {tile_y}) has a bad link {value:08x} at {index:x}")
                        break
                    index = value & 0x3FF_FFFF
                    continue
                if value == model.ENTRY_END:
                    break
                if value != model.NULL_ENTRY:
                    entries.append(value)
                index += 2
                position += 1
            else:
                problems.append(f"tile ({tile_x}, {tile_y}) list does not end")
            lists[(tile_x, tile_y)] = entries
    return lists, owner, problems


# stimulus

def random_vertex(rng, frame, spread):
    limit = 1 << 23
    size_x = frame.width << frame.shift
    size_y = frame.height << frame.shift
    if rng.random() < spread:
        return rng.randrange(-limit, limit), rng.randrange(-limit, limit)
    margin = 1 << frame.shift
    return rng.randrange(-margin, size_x + margin), rng.randrange(-margin, size_y + margin)


def off_grid_vertex(rng, frame, reach):
    """A vertex outside the grid, within reach grid sizes of it."""
    size_x = frame.width << frame.shift
    size_y = frame.height << frame.shift
    while True:
        x = rng.randrange(-reach * size_x, (reach + 1) * size_x)
        y = rng.randrange(-reach * size_y, (reach + 1) * size_y)
        if not (0 <= x < size_x and 0 <= y < size_y):
            return x, y


def small_triangle(rng, frame, size_tiles):
    size = size_tiles << frame.shift
    size_x = frame.width << frame.shift
    size_y = frame.height << frame.shift
    base_x = rng.randrange(0, size_x)
    base_y = rng.randrange(0, size_y)
    return [(base_x + rng.randrange(-size, size + 1), base_y + rng.randrange(-size, size + 1)) for _ in range(3)]


def add_triangle(frame, vertices, rng=None, tag=None):
    fan = False
    fan_position = 0
    if rng is not None and rng.random() < 0.3:
        fan = True
        fan_position = rng.randrange(0, 6)
    if tag is None:
        tag = (len(frame.triangles) * 7919 + 12345) & 0xFFFFFF
    setup = model.Setup(frame.config, vertices)
    if setup.culled:
        return None
    triangle = Triangle(setup, fan, fan_position, tag)
    frame.triangles.append(triangle)
    return triangle


def add_records(frame, rng, count):
    for _ in range(count):
        address = CLIP_BASE + 8 * len(frame.records)
        frame.records.append((address, rng.getrandbits(64)))


def quad_triangle(frame, tile_x0, tile_x1, tile_y0, tile_y1):
    """A triangle whose box is the given tiles and which covers the upper left half."""
    tile = 1 << frame.shift
    left = tile_x0 * tile + 16
    right = (tile_x1 + 1) * tile - 16
    top = tile_y0 * tile + 16
    bottom = (tile_y1 + 1) * tile - 16
    return [(left, top), (right, top), (left, bottom)]


def four_tile_triangle(frame, quad_x, quad_y):
    """A triangle inside one quad that covers all four of its tiles."""
    tile = 1 << frame.shift
    left = 2 * quad_x * tile + 4
    top = 2 * quad_y * tile + 4
    # The long edge passes exactly through the quad's centre, which the
    # closed tile test counts as covering the lower right tile.
    return [(left, top), (left + 2 * tile - 8, top), (left, top + 2 * tile - 8)]


def band_sliver(frame, tile_y, start_quad, quads):
    """A flat sliver across one tile row of quads 0 to quads - 1, topmost vertex in the start quad."""
    tile = 1 << frame.shift
    top = tile_y * tile + 16
    apex = 2 * start_quad * tile + tile
    return [(apex, top), (16, top + 24), (2 * quads * tile - 16, top + 24)]


def case_frames(name):
    """Frames of a case and its settings."""
    rng = random.Random(name)
    settings = {"gap": 3, "credit_min": 1, "credit_max": 4}
    frames = []

    if name == "single":
        settings.update(latency={0})
        frame = Frame(8, 8, 0, 16, 0x1000_0000, HEAP_MAX)
        add_triangle(frame, quad_triangle(frame, 2, 3, 2, 3))
        frames.append(frame)

    elif name == "stream":
        # one-tile triangles back to back, within one quad each
        settings.update(gap=0, credit_min=1, credit_max=1, triangle_cycles=3.0)
        frame = Frame(32, 32, 0, 32, 0x0900_0000, HEAP_MAX)
        tile = 1 << frame.shift
        for _ in range(200):
            tile_x = rng.randrange(0, 32)
            tile_y = rng.randrange(0, 32)
            left = tile_x * tile + 32
            top = tile_y * tile + 32
            add_triangle(frame, [(left, top), (left + tile // 2, top), (left, top + tile // 2)])
        frames.append(frame)

    elif name == "four_tile":
        # one-quad triangles on all four tiles, bound by the three edge setups
        settings.update(gap=0, credit_min=1, credit_max=1, triangle_cycles=3.0)
        frame = Frame(32, 32, 0, 32, 0x0E00_0000, HEAP_MAX)
        for _ in range(200):
            add_triangle(frame, four_tile_triangle(frame, rng.randrange(0, 16), rng.randrange(0, 16)))
        frames.append(frame)

    elif name == "sliver":
        # a long diagonal sliver, about one covered tile per quad
        settings.update(gap=0, credit_min=1, credit_max=1)
        frame = Frame(64, 64, 0, 64, 0x0A00_0000, HEAP_MAX)
        tile = 1 << frame.shift
        add_triangle(frame, [(100, 100), (64 * tile - 100, 32 * tile - 100), (64 * tile - 100, 32 * tile - 60)])
        add_triangle(frame, [(100, 100), (32 * tile - 100, 64 * tile - 100), (32 * tile - 60, 64 * tile - 100)])
        frames.append(frame)

    elif name == "r1_wide":
        # boxes three or more quads wide from tx = 0
        settings.update(gap=0, credit_min=1, credit_max=1, hazards="distance")
        frame = Frame(16, 8, 0, 8, 0x2000_0000, HEAP_MAX)
        tile = 1 << frame.shift
        for width in (6, 8, 12, 16):
            for row in (0, 2):
                vertices = [(8, row * tile + 8), (width * tile - 8, row * tile + 8), (8, (row + 2) * tile - 8)]
                add_triangle(frame, vertices)
                add_triangle(frame, [(8, row * tile + 8), (width * tile - 8, (row + 2) * tile - 8),
                                     (8, (row + 2) * tile - 8)])
        frames.append(frame)

    elif name == "r1_two_apart":
        # One word hit by short triangles in a row, and by the start and
        # origin quads of one triangle.
        settings.update(gap=0, credit_min=1, credit_max=1, hazards="distance")
        frame = Frame(8, 4, 1, 8, 0x0800_0000, HEAP_MAX)
        tile = 1 << frame.shift
        for _ in range(4):
            for row in (0, 2):
                top = row * tile
                add_triangle(frame, quad_triangle(frame, 0, 3, row, row + 1))
                add_triangle(frame, quad_triangle(frame, 4, 5, row, row + 1))
                add_triangle(frame, quad_triangle(frame, 0, 1, row, row + 1))
                add_triangle(frame, quad_triangle(frame, 0, 1, row, row + 1))
                add_triangle(frame, [(4 * tile + tile // 2, top + 20), (20, top + 2 * tile - 20),
                                     (6 * tile - 20, top + 2 * tile - 20)])
                add_triangle(frame, [(5 * tile + tile // 2, top + 20), (20, top + 2 * tile - 20),
                                     (6 * tile - 20, top + tile)])
        frames.append(frame)

    elif name == "r1_back_to_back":
        # Three-quad triangles that follow each other with no idle cycle. The
        # first quad of each hits the word of the last quad of the one before
        # (tiles 4 and 0, or tile 4 twice), or the second quad hits it.
        settings.update(gap=0, credit_min=1, credit_max=1, hazards="distance")
        frame = Frame(8, 4, 1, 8, 0x0B00_0000, HEAP_MAX)
        tile = 1 << frame.shift
        for _ in range(4):
            for row in (0, 2):
                top = row * tile
                add_triangle(frame, quad_triangle(frame, 0, 5, row, row + 1))
                add_triangle(frame, quad_triangle(frame, 0, 5, row, row + 1))
                add_triangle(frame, [(2 * tile + tile // 2, top + 16), (16, top + tile // 2),
                                     (6 * tile - 16, top + 2 * tile - 16)])
                add_triangle(frame, [(4 * tile + tile // 2, top + 20), (20, top + 2 * tile - 20),
                                     (6 * tile - 20, top + 2 * tile - 20)])
        frames.append(frame)

    elif name == "pair_one_two":
        # Slivers along one tile row, whose start quad is the last quad of
        # the sliver before, or the one before that. With 2 lanes the steps
        # alternate between the upper and lower banks, so one pair is hit
        # two cycles apart at the least.
        settings.update(gap=0, credit_min=1, credit_max=1, hazards="across")
        frame = Frame(16, 4, 0, 64, 0x0F00_0000, HEAP_MAX)
        for _ in range(96):
            tile_y = rng.choice([0, 1, 1, 2, 3])
            quads = rng.choice([3, 4, 4])
            add_triangle(frame, band_sliver(frame, tile_y, rng.randrange(0, quads), quads))
        frames.append(frame)

    elif name == "fill_both":
        # Both pairs of one quad reach the end of their blocks in the same
        # step. The limits leave room for one block where the quad step
        # needs two.
        settings.update(gap=1, credit_min=1, credit_max=3)
        frame = Frame(4, 4, 0, 8, 0x0300_0000, 0)
        base = frame.heap_base
        frame.heap_limit = base + frame.config.block_size
        frame.limits = [base + frame.config.block_size * count for count in (3, 5, 6, 8, 11, 14, 20)] + [HEAP_MAX]
        for number in range(40):
            quad = (0, 0) if number % 5 else (1, 1)
            add_triangle(frame, four_tile_triangle(frame, *quad), rng)
        frames.append(frame)

    elif name == "back_to_back":
        # thin diagonals of 4 to 49 quads, so the walk never waits for setup
        settings.update(gap=0, credit_min=1, credit_max=1, rate=True)
        frame = Frame(48, 48, 0, 32, 0x0C00_0000, HEAP_MAX)
        tile = 1 << frame.shift
        for _ in range(120):
            width = rng.randrange(4, 13) * tile
            height = rng.randrange(4, 13) * tile
            left = rng.randrange(0, 48 * tile - width)
            top = rng.randrange(0, 48 * tile - height)
            thickness = rng.randrange(8, 48)
            if rng.random() < 0.5:
                vertices = [(left, top), (left + width, top + height), (left + width, top + height - thickness)]
            else:
                vertices = [(left + width, top), (left, top + height), (left + thickness, top + height)]
            add_triangle(frame, vertices, rng)
        frames.append(frame)

    elif name == "rate_thin":
        # thin diagonals across boxes of 16 to 32 quads a side
        settings.update(gap=0, credit_min=1, credit_max=1, rate=True)
        frame = Frame(64, 64, 0, 64, 0x0D00_0000, HEAP_MAX)
        tile = 1 << frame.shift
        for _ in range(40):
            width = rng.randrange(32, 65) * tile - 64
            height = rng.randrange(32, 65) * tile - 64
            left = rng.randrange(0, 64 * tile - width)
            top = rng.randrange(0, 64 * tile - height)
            thickness = rng.randrange(8, 48)
            add_triangle(frame, [(left, top), (left + width, top + height), (left + width, top + height - thickness)],
                         rng)
        frames.append(frame)

    elif name == "rate_dense":
        # triangles that cover every tile of the grid, two words a quad and
        # a link every seven words of a pair
        settings.update(gap=0, credit_min=1, credit_max=1, rate=True)
        frame = Frame(32, 32, 0, 8, 0x1100_0000, HEAP_MAX)
        size = 32 << frame.shift
        for _ in range(24):
            corner_x = rng.randrange(8, 1 << frame.shift)
            corner_y = rng.randrange(8, 1 << frame.shift)
            add_triangle(frame, [(corner_x, corner_y), (3 * size, corner_y), (corner_x, 3 * size)], rng)
        frames.append(frame)

    elif name == "same_tile":
        # a stream on a few tiles with short blocks, so links come often
        settings.update(gap=0, credit_min=1, credit_max=2)
        frame = Frame(4, 2, 0, 8, 0x0000_1000, HEAP_MAX)
        for _ in range(120):
            tile_x = rng.randrange(0, 4)
            tile_y = rng.randrange(0, 2)
            add_triangle(frame, quad_triangle(frame, tile_x, tile_x, tile_y, tile_y), rng)
        frames.append(frame)

    elif name == "random_small":
        settings.update(gap=2, credit_min=1, credit_max=6)
        frame = Frame(20, 12, 0, 10, 0x3000_0000, HEAP_MAX)
        add_records(frame, rng, 12)
        for _ in range(300):
            add_triangle(frame, small_triangle(rng, frame, rng.choice([1, 1, 2, 3])), rng)
        frames.append(frame)

    elif name == "random_large":
        settings.update(gap=1, credit_min=1, credit_max=3)
        frame = Frame(33, 17, 1, 12, 0x0400_0000, HEAP_MAX)
        add_records(frame, rng, 6)
        for _ in range(60):
            add_triangle(frame, [random_vertex(rng, frame, 0.15) for _ in range(3)], rng)
        frames.append(frame)

    elif name == "far_vertices":
        settings.update(gap=0, credit_min=1, credit_max=2)
        frame = Frame(64, 64, 3, 64, 0x0100_0000, HEAP_MAX)
        for _ in range(25):
            add_triangle(frame, [random_vertex(rng, frame, 0.9) for _ in range(3)], rng)
        frames.append(frame)

    elif name == "search_full":
        # Off-grid triangles on a 64 by 64 grid of 16-pixel tiles: the one
        # whose only tile is the last one, one that holds the whole grid, a
        # diagonal and an anti-diagonal sliver, and corner touches.
        settings.update(gap=1, credit_min=1, credit_max=2, latency={0})
        pixel = 256
        first = Frame(64, 64, 1, 16, 0x1200_0000, HEAP_MAX)
        add_triangle(first, [(2000 * pixel, 40 * pixel), (40 * pixel, 2000 * pixel), (2000 * pixel, 2000 * pixel)])
        frames.append(first)
        second = Frame(64, 64, 1, 16, 0x1300_0000, HEAP_MAX)
        shapes = [
            [(-3000, -3000), (9000, -3000), (-3000, 9000)],
            [(-100, -90), (1100, 1110), (1100, 1080)],
            [(1100, -100), (-100, 1100), (-100, 1080)],
            [(1010, -10), (1200, -10), (1200, 300)],
            [(-10, 1010), (-10, 1200), (300, 1200)],
            [(2000, 40), (40, 2000), (2000, 2000)],
            [(-50, 30), (30, -50), (-50, -50)],
        ]
        for shape in shapes:
            add_triangle(second, [(x * pixel, y * pixel) for x, y in shape])
        frames.append(second)

    elif name == "search_stream":
        # off-grid triangles with boxes of up to 4 by 4 quads, whose search
        # overlaps the walk of the triangle before
        settings.update(gap=0, credit_min=1, credit_max=1, front_rate=True)
        frame = Frame(16, 16, 0, 32, 0x1800_0000, HEAP_MAX)
        tile = 1 << frame.shift
        size = 16 * tile
        while len(frame.triangles) < 120:
            corner_x, corner_y = rng.choice([(0, 0), (size, 0), (0, size), (size, size)])
            vertices = [(corner_x + rng.randrange(-4 * tile, 4 * tile), corner_y + rng.randrange(-4 * tile, 4 * tile))
                        for _ in range(3)]
            if any(0 <= x < size and 0 <= y < size for x, y in vertices):
                continue
            setup = model.Setup(frame.config, vertices)
            if setup.culled or setup.start_quad is None:
                continue
            if search_levels(setup) <= 2:
                add_triangle(frame, vertices, rng)
        frames.append(frame)

    elif name == "search_random":
        settings.update(gap=1, credit_min=1, credit_max=3)
        for width, height, code, reach in ((32, 32, 0, 1), (64, 64, 0, 2), (23, 9, 2, 1)):
            frame = Frame(width, height, code, 12, 0x1400_0000 + 0x0040_0000 * len(frames), HEAP_MAX)
            while len(frame.triangles) < 50:
                add_triangle(frame, [off_grid_vertex(rng, frame, reach) for _ in range(3)], rng)
            frames.append(frame)

    elif name == "no_cover":
        # Triangles with a box in the grid that cover none of its tiles. The
        # first frame has no heap room at all, so a walk of any of them
        # would stop.
        settings.update(gap=0, credit_min=1, credit_max=2)
        pixel = 256
        first = Frame(16, 16, 0, 8, 0x1500_0000, 0)
        first.heap_limit = first.heap_base
        shapes = [
            [(-50, 30), (30, -50), (-50, -50)],
            [(120, -40), (200, -40), (200, 40)],
            [(-40, 60), (-40, 200), (10, 200)],
            [(150, 110), (150, 150), (110, 150)],
        ]
        for shape in shapes * 4:
            add_triangle(first, [(x * pixel, y * pixel) for x, y in shape])
        frames.append(first)
        second = Frame(16, 16, 0, 8, 0x1600_0000, HEAP_MAX)
        for number in range(60):
            if number % 3:
                add_triangle(second, [(x * pixel, y * pixel) for x, y in rng.choice(shapes)])
            else:
                add_triangle(second, small_triangle(rng, second, 2), rng)
        frames.append(second)

        # An off-grid box of one quad is walked without a search, so with no
        # heap room it stops once.
        third = Frame(16, 16, 0, 8, 0x1680_0000, 0)
        third.heap_limit = third.heap_base
        third.limits = [HEAP_MAX]
        add_triangle(third, [(x * pixel, y * pixel) for x, y in shapes[1]])
        add_triangle(third, [(x * pixel, y * pixel) for x, y in [(-50, 10), (10, -50), (-50, -50)]])
        add_triangle(third, [(x * pixel, y * pixel) for x, y in shapes[3]])
        frames.append(third)

    elif name == "odd_width":
        # widths of 1, 3, 7 and 33 tiles, and one list ending on the link place
        settings.update(gap=1, credit_min=1, credit_max=3)
        for width, height, code in ((1, 1, 0), (1, 5, 0), (3, 4, 1), (7, 6, 0), (33, 3, 0)):
            frame = Frame(width, height, code, 8, 0x1700_0000 + 0x0010_0000 * len(frames), HEAP_MAX)
            if width == 1 and height == 1:
                for _ in range(6):
                    add_triangle(frame, quad_triangle(frame, 0, 0, 0, 0), rng)
            else:
                while len(frame.triangles) < 40:
                    add_triangle(frame, small_triangle(rng, frame, rng.choice([1, 2, 4])), rng)
            frames.append(frame)

    elif name == "slow_credits":
        # queues back up behind the credits
        settings.update(gap=0, credit_min=6, credit_max=14)
        frame = Frame(6, 6, 0, 8, 0x0000_0000, HEAP_MAX)
        add_records(frame, rng, 8)
        for _ in range(150):
            add_triangle(frame, small_triangle(rng, frame, rng.choice([1, 2])), rng)
        frames.append(frame)

    elif name == "heap_stop":
        settings.update(gap=1, credit_min=1, credit_max=3)
        frame = Frame(6, 4, 0, 8, 0x0200_0000, 0)
        base = frame.heap_base
        frame.heap_limit = base
        frame.limits = [base + step for step in (8, 16, 24, 31, 32, 48, 64, 96, 160, 320, 640)] + [HEAP_MAX]
        for _ in range(200):
            add_triangle(frame, small_triangle(rng, frame, rng.choice([1, 2, 3])), rng)
        frames.append(frame)

    elif name == "two_frames":
        settings.update(gap=1, credit_min=1, credit_max=5)
        first = Frame(10, 10, 2, 14, 0x0500_0000, HEAP_MAX)
        for _ in range(80):
            add_triangle(first, [random_vertex(rng, first, 0.05) for _ in range(3)], rng)
        second = Frame(7, 9, 0, 8, 0x0600_0000, HEAP_MAX)
        for _ in range(80):
            add_triangle(second, small_triangle(rng, second, 2), rng)
        frames.extend([first, second])

    elif name == "end_only":
        frame = Frame(64, 64, 0, 8, 0x0700_0000, HEAP_MAX)
        frames.append(frame)

    else:
        raise SystemExit(f"unknown case {name}")
    return frames, settings


CASES = ["single", "stream", "four_tile", "sliver", "r1_wide", "r1_two_apart", "r1_back_to_back", "pair_one_two",
         "fill_both", "back_to_back", "rate_thin", "rate_dense", "same_tile", "random_small", "random_large",
         "far_vertices", "search_full", "search_stream", "search_random", "no_cover", "odd_width", "slow_credits",
         "heap_stop", "two_frames", "end_only"]


def signed24(value):
    return value & 0xFFFFFF


def stimulus_lines(frames, settings):
    lines = [f"settings {settings['gap']} {settings['credit_min']} {settings['credit_max']}"]
    for frame in frames:
        lines.append(f"frame {frame.width - 1} {frame.height - 1} {frame.config.tile_code} "
                     f"{frame.config.block_entries} {frame.list_base:x} {frame.heap_limit:x}")
        for limit in frame.limits:
            lines.append(f"limit {limit:x}")
        for address, data in frame.records:
            lines.append(f"record {address:x} {data:x}")
        for triangle in frame.triangles:
            (x0, y0), (x1, y1), (x2, y2) = triangle.vertices
            left, right, top, bottom = triangle.box
            fields = [signed24(x0), signed24(y0), signed24(x1), signed24(y1), signed24(x2), signed24(y2),
                      triangle.facing, int(triangle.fan), triangle.fan_position, triangle.tag,
                      left, right, top, bottom, int(triangle.has_start),
                      triangle.start_field[0], triangle.start_field[1]]
            lines.append("triangle " + " ".join(f"{value:x}" for value in fields))
        lines.append("run")
    lines.append("finish")
    return lines


def generate(name, directory):
    frames, settings = case_frames(name)
    with open(f"{directory}/stimulus.txt", "w") as handle:
        handle.write("\n".join(stimulus_lines(frames, settings)) + "\n")
    triangles = sum(len(frame.triangles) for frame in frames)
    searched = sum(not triangle.has_start for frame in frames for triangle in frame.triangles)
    print(f"{name}: {len(frames)} frame(s), {triangles} triangles, {searched} without a vertex in the grid")


# bench log

def parse_log(lines):
    """Split the log into frames of parsed events, and collect the errors."""
    errors = []
    blocks = [[]]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "error":
            errors.append(line.strip())
            continue
        blocks[-1].append(words)
        if words[0] == "frame_done":
            blocks.append([])
    return blocks[:-1], blocks[-1], errors


def hazard_counts(pushes, owner):
    """Updates of one tile-table word one or two cycles after the one before, within and across triangles."""
    counts = {(1, False): 0, (1, True): 0, (2, False): 0, (2, True): 0}
    last = {}
    for cycle, index in pushes:
        info = owner.get(index)
        if info is None or info.kind != "word":
            continue
        key = table_word(info.pair)
        if key in last:
            previous_cycle, previous_triangle = last[key]
            distance = cycle - previous_cycle
            if distance in (1, 2):
                counts[(distance, previous_triangle != info.triangle)] += 1
        last[key] = (cycle, info.triangle)
    return counts


def format_hazards(counts):
    return (f"one cycle {counts[(1, False)]} within, {counts[(1, True)]} across; "
            f"two cycles {counts[(2, False)]} within, {counts[(2, True)]} across")


def hazard_minimums(settings, ideal):
    """At least one hazard of each kind that back-to-back steps would give."""
    kind = settings.get("hazards")
    minimums = {}
    if kind is None:
        return minimums
    for distance in (1, 2):
        if kind == "across":
            for across in (False, True):
                if ideal[(distance, across)]:
                    minimums[(distance, across)] = 1
        elif ideal[(distance, False)] + ideal[(distance, True)]:
            minimums[distance] = 1
    return minimums


def ideal_log(frame, result):
    """Bench log of a binner that walks one step a cycle with no stall, and a port that takes every word."""
    lines = []
    accepts = [10 + 3 * index for index in range(len(frame.triangles))]
    for cycle in accepts:
        lines.append(f"accept {cycle}")
    pushes = []
    steps_of = {}
    for triangle_number, words in result.steps:
        steps_of.setdefault(triangle_number, []).append(words)
    previous_end = 0
    for triangle_number, accept in enumerate(accepts):
        steps = steps_of.get(triangle_number, [])
        if not steps:
            continue
        load = max(accept + 4, previous_end + 1)
        for offset, words in enumerate(steps):
            for index in words:
                pushes.append((load + offset + 2, index))
        previous_end = load + len(steps) - 1
    idle = max(previous_end, accepts[-1] if accepts else 0) + 4
    lines.append(f"idle {idle}")
    end_walk = idle + 4
    lines.append(f"end_walk {end_walk}")
    ends = sorted((index for index, info in result.owner.items() if info.kind == "end"),
                  key=lambda index: result.owner[index].pair[::-1])
    pushes += [(end_walk + 2 + offset, index) for offset, index in enumerate(ends)]
    for cycle, index in pushes:
        kind = result.owner[index].kind
        payload = result.memory[index] & 0x3FFF_FFFF
        lines.append(f"push {cycle} 0 {index >> 1:07x} {int(kind == 'link')} 1 1 {payload:08x}")
    cycle = 1
    for address, data in frame.records:
        lines.append(f"write {cycle} {address:08x} {data:016x} ff")
        cycle += 1
    for push_cycle, index in pushes:
        cycle = max(cycle + 1, push_cycle + 2)
        data = result.memory[index] | result.memory[index + 1] << 32
        lines.append(f"write {cycle} {frame.list_base + 4 * index:08x} {data:016x} ff")
    for stop in result.stops:
        lines.append(f"stop {stop:07x}")
    lines.append(f"frame_done {result.heap_next:07x} {result.entries}")
    return lines


def ideal_pushes(frame, result):
    events = [line.split() for line in ideal_log(frame, result)]
    end_walk = next(int(words[1]) for words in events if words[0] == "end_walk")
    return [(int(words[1]), 2 * int(words[3], 16)) for words in events if words[0] == "push"
            and int(words[1]) < end_walk]


# checks

def check_frame(number, frame, lanes, settings, events, result):
    failures = []
    notes = []

    written = {}
    accepts = []
    pushes = []
    writes = []
    stops = []
    done = None
    idle = None
    end_walk = None
    for words in events:
        try:
            if words[0] == "write":
                writes.append((int(words[1]), int(words[2], 16), int(words[3], 16), int(words[4], 16)))
            elif words[0] == "push":
                pushes.append((int(words[1]), 2 * int(words[3], 16)))
            elif words[0] == "accept":
                accepts.append(int(words[1]))
            elif words[0] == "stop":
                stops.append(int(words[1], 16))
            elif words[0] == "idle":
                idle = int(words[1])
            elif words[0] == "end_walk":
                end_walk = int(words[1])
            elif words[0] == "frame_done":
                done = (int(words[1], 16), int(words[2]))
            else:
                failures.append(f"frame {number}: unknown log line {' '.join(words)}")
        except (ValueError, IndexError):
            failures.append(f"frame {number}: unreadable log line {' '.join(words)}")

    # memory image
    records = dict(frame.records)
    record_seen = set()
    image = {}
    list_writes = []
    for cycle, address, data, strobe in writes:
        if strobe != 0xFF or address % 8:
            failures.append(f"frame {number}: write at {address:x} with strobes {strobe:02x}")
            continue
        if address in records:
            if address in record_seen:
                failures.append(f"frame {number}: clip record word {address:x} written twice")
            elif data != records[address]:
                failures.append(f"frame {number}: clip record word {address:x} is {data:x}")
            record_seen.add(address)
            continue
        index = (address - frame.list_base) // 4
        if address < frame.list_base or index + 1 >= 1 << 26:
            failures.append(f"frame {number}: write at {address:x} outside the lists")
            continue
        if index in image:
            failures.append(f"frame {number}: list word at index {index:x} written twice")
            continue
        image[index] = data & 0xFFFF_FFFF
        image[index + 1] = data >> 32
        written[index] = data
        list_writes.append((cycle, index))
    if len(record_seen) != len(records):
        failures.append(f"frame {number}: {len(records) - len(record_seen)} clip record words not written")

    owner = result.owner
    missing = [index for index in result.owner if index not in written]
    extra = [index for index in written if index not in result.owner]
    wrong = [index for index in result.owner if index in written
             and written[index] != result.memory[index] | result.memory[index + 1] << 32]
    if missing:
        failures.append(f"frame {number}: {len(missing)} list words not written, first at index {min(missing):x}")
    if extra:
        failures.append(f"frame {number}: {len(extra)} words written outside the lists, first at index "
                        f"{min(extra):x}")
    if wrong:
        first = min(wrong)
        failures.append(f"frame {number}: {len(wrong)} list words differ, first at index {first:x} is "
                        f"{written[first]:016x} not {result.memory[first] | result.memory[first + 1] << 32:016x}")
    lists, _, problems = read_lists(frame, image)
    failures += [f"frame {number}: {problem}" for problem in problems[:5]]
    expected = tile_lists(frame)
    differ = [tile for tile in expected if lists.get(tile) != expected[tile]]
    if differ:
        failures.append(f"frame {number}: {len(differ)} tile lists read through the links differ from the tile "
                        f"test, first {min(differ)}")

    # order of the words of each pair
    last_position = {}
    ended = set()
    for cycle, index in list_writes:
        info = owner.get(index)
        if info is None or info.kind == "link":
            continue
        if info.pair in ended:
            failures.append(f"frame {number}: pair {info.pair} written after its end word")
        if info.position <= last_position.get(info.pair, -1):
            failures.append(f"frame {number}: pair {info.pair} word {info.position} out of order")
        last_position[info.pair] = info.position
        if info.kind == "end":
            ended.add(info.pair)

    # heap stops and totals
    if stops != result.stops:
        failures.append(f"frame {number}: heap stops at {[hex(stop) for stop in stops]}, "
                        f"model {[hex(stop) for stop in result.stops]}")
    if done is None:
        failures.append(f"frame {number}: no frame_done line")
    elif done != (result.heap_next, result.entries):
        failures.append(f"frame {number}: HEAP_NEXT and entries {done[0]:x} {done[1]}, "
                        f"model {result.heap_next:x} {result.entries}")
    if len(accepts) != len(frame.triangles):
        failures.append(f"frame {number}: {len(accepts)} triangles accepted of {len(frame.triangles)}")

    # tile-table hazards
    walk_pushes = [push for push in pushes if end_walk is None or push[0] < end_walk]
    counts = hazard_counts(walk_pushes, owner)
    ideal = hazard_counts(ideal_pushes(frame, result), result.owner)
    notes.append(f"frame {number}: {len(frame.triangles)} triangles, {result.entries} entries, "
                 f"{len(result.stops)} stops, {result.links} links, heap_next {result.heap_next:x}")
    notes.append(f"frame {number}: same-word updates {format_hazards(counts)} (model with no stall: "
                 f"{format_hazards(ideal)})")
    for key, least in hazard_minimums(settings, ideal).items():
        if isinstance(key, int):
            found = counts[(key, False)] + counts[(key, True)]
            label = f"{key} cycle(s) apart"
        else:
            found = counts[key]
            label = f"{key[0]} cycle(s) apart {'across' if key[1] else 'within'} triangles"
        if found < least:
            failures.append(f"frame {number}: {found} same-word updates {label}, at least {least} expected")

    # latency of the first triangle
    list_cycles = [cycle for cycle, _ in list_writes]
    if accepts and walk_pushes and list_cycles:
        to_queue = walk_pushes[0][0] - accepts[0]
        to_port = list_cycles[0] - accepts[0]
        notes.append(f"frame {number}: first triangle to queue {to_queue} cycles, to port {to_port} cycles")
        if number in settings.get("latency", ()):
            extra = latency_extra(frame.triangles[0].setup, lanes)
            limit = (LATENCY[0] + extra, LATENCY[1] + extra)
            if to_queue > limit[0] or to_port > limit[1]:
                failures.append(f"frame {number}: latency {to_queue}, {to_port}, at most {limit}")

    # triangle rate
    if len(accepts) > 1:
        triangle_cycles = (accepts[-1] - accepts[0]) / (len(accepts) - 1)
        notes.append(f"frame {number}: {triangle_cycles:.3f} cycles a triangle")
        if triangle_cycles > settings.get("triangle_cycles", triangle_cycles):
            failures.append(f"frame {number}: {triangle_cycles:.3f} cycles a triangle, "
                            f"limit {settings['triangle_cycles']}")

    # walk rate
    if settings.get("rate") and accepts:
        quads = result.quads
        bound = sum(max(1, len(words)) for _, words in result.steps)
        if idle is None:
            failures.append(f"frame {number}: no idle line for the walk rate")
        elif quads:
            span = idle - accepts[0]
            rate = f"rate {lanes} lanes: {span / quads:.3f} cycles a quad over {quads} quads"
            limit = RATE_FACTOR * bound + RATE_CYCLES
            notes.append(f"{rate}, model {bound / quads:.3f} from one step a cycle and one word a cycle")
            if span > limit:
                failures.append(f"frame {number}: walk took {span} cycles for {quads} quads, limit {limit:.0f}")

    # front-end rate, three cycles a triangle unless its walk or the next
    # triangle's start search (L + 2 cycles for L levels, in the
    # specification's rates) takes longer
    if settings.get("front_rate") and accepts and idle is not None:
        walks = {}
        for triangle_number, words in result.steps:
            walks[triangle_number] = walks.get(triangle_number, 0) + max(1, len(words))
        searches = [search_levels(triangle.setup) + 2
                    if triangle.setup.searched and not triangle.setup.one_quad else 0
                    for triangle in frame.triangles]
        # A triangle's search starts when the triangle before it starts its
        # walk, so each walk overlaps the next triangle's search.
        count = len(frame.triangles)
        bound = sum(max(3, walks.get(index, 0), searches[index + 1] if index + 1 < count else 0)
                    for index in range(count)) + (searches[0] if count else 0)
        span = idle - accepts[0]
        notes.append(f"frame {number}: {span} cycles for {len(frame.triangles)} triangles, model {bound}")
        if span > RATE_FACTOR * bound + RATE_CYCLES:
            failures.append(f"frame {number}: {span} cycles for {len(frame.triangles)} triangles, limit "
                            f"{RATE_FACTOR * bound + RATE_CYCLES:.0f}")
    return failures, notes


def check_log(name, lanes, lines, frames=None, settings=None, results=None):
    if frames is None:
        frames, settings = case_frames(name)
    if results is None:
        results = [Reference(frame, lanes) for frame in frames]
    blocks, trailing, errors = parse_log(lines)
    failures = list(errors)
    notes = []
    if len(blocks) != len(frames):
        failures.append(f"bench finished {len(blocks)} of {len(frames)} frames")
    if any(words[0] != "error" for words in trailing):
        failures.append(f"{len(trailing)} log lines after the last frame")
    for number, (frame, events, result) in enumerate(zip(frames, blocks, results)):
        frame_failures, frame_notes = check_frame(number, frame, lanes, settings, events, result)
        failures += frame_failures
        notes += frame_notes
    return failures, notes


def check(name, directory, lanes):
    try:
        with open(f"{directory}/bench.log") as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"  no bench log: {error}")
        return False
    failures, notes = check_log(name, lanes, lines)
    for note in notes:
        print("  " + note)
    for failure in failures[:10]:
        print("  " + failure)
    if len(failures) > 10:
        print(f"  and {len(failures) - 10} more failures")
    return not failures


# self-test

def quadrant_order(triangle, quad):
    """Place of a quad in the search order, the upper left, upper right, lower left and lower right halves first."""
    left, _, top, _ = triangle.box
    offset_x, offset_y = quad[0] - (left >> 1), quad[1] - (top >> 1)
    order = 0
    for level in reversed(range(5)):
        order = order << 2 | (offset_y >> level & 1) << 1 | (offset_x >> level & 1)
    return order


class CornerSetup(model.Setup):
    """The design plan's search test, each edge at the most inside corner of the rectangle within the box."""

    def touches(self, columns, rows):
        tiles = self.box_tiles(columns, rows)
        if not tiles:
            return False
        (x_min, y_min), (x_max, y_max) = tiles[0], tiles[-1]
        tile = 1 << self.config.tile_shift
        for edge in self.edges:
            sign, delta_x, delta_y, _, _ = edge
            corner_x = (x_max + 1) * tile if -sign * delta_y > 0 else x_min * tile
            corner_y = (y_max + 1) * tile if sign * delta_x > 0 else y_min * tile
            if self.edge_value(edge, corner_x, corner_y) < 0:
                return False
        return True


def mutants(lines, frame, settings, result):
    """Broken copies of a passing log, each of which the check must fail."""
    writes = [number for number, line in enumerate(lines) if line.startswith("write")]
    stops = [number for number, line in enumerate(lines) if line.startswith("stop")]
    done = [number for number, line in enumerate(lines) if line.startswith("frame_done")]

    def replace(number, text):
        copy = list(lines)
        copy[number] = text
        return copy

    def retime(scale, kinds):
        copy = []
        for line in lines:
            words = line.split()
            if words[0] in kinds:
                words[1] = str(int(words[1]) * scale)
            copy.append(" ".join(words))
        return copy

    result_lines = {}
    middle = writes[len(writes) // 2]
    words = lines[middle].split()
    result_lines["dropped write"] = lines[:middle] + lines[middle + 1:]
    result_lines["repeated write"] = lines[:middle + 1] + [lines[middle]] + lines[middle + 1:]
    result_lines["flipped bit"] = replace(middle, " ".join(words[:3] + [f"{int(words[3], 16) ^ 1 << 40:016x}"] +
                                                           words[4:]))
    result_lines["half strobe"] = replace(middle, " ".join(words[:4] + ["0f"]))

    # swap two words of one pair
    by_pair = {}
    for number in writes:
        info = result.owner.get((int(lines[number].split()[2], 16) - frame.list_base) // 4)
        if info is not None and info.kind == "word":
            by_pair.setdefault(info.pair, []).append(number)
    pair_lines = next((numbers for numbers in by_pair.values() if len(numbers) > 1), None)
    if pair_lines:
        swapped = list(lines)
        swapped[pair_lines[0]], swapped[pair_lines[1]] = lines[pair_lines[1]], lines[pair_lines[0]]
        result_lines["swapped words"] = swapped
    if stops:
        result_lines["missed stop"] = lines[:stops[0]] + lines[stops[0] + 1:]
    else:
        result_lines["extra stop"] = lines[:done[0]] + ["stop 0000010"] + lines[done[0]:]
    words = lines[done[0]].split()
    result_lines["wrong heap_next"] = replace(done[0], f"frame_done {int(words[1], 16) + 2:07x} {words[2]}")
    result_lines["error line"] = lines + ["error 5 bank 0 macro 0 read and written at one word"]
    if settings.get("latency") or settings.get("triangle_cycles") or settings.get("rate"):
        result_lines["slow"] = retime(3, ("write", "push", "accept", "idle", "end_walk"))
    if settings.get("hazards"):
        result_lines["spread pushes"] = retime(5, ("push",))
    return result_lines


def selftest():
    failures = []
    checked = 0
    mutant_cases = {"single", "stream", "r1_two_apart", "pair_one_two", "fill_both", "rate_thin", "heap_stop",
                    "search_full", "odd_width"}
    for name in CASES:
        frames, settings = case_frames(name)
        results = {lanes: [Reference(frame, lanes) for frame in frames] for lanes in LANE_COUNTS}
        for number, frame in enumerate(frames):
            label = f"{name} frame {number}"
            expected = tile_lists(frame)
            for lanes in LANE_COUNTS:
                result = results[lanes][number]
                lists, owner, problems = read_lists(frame, result.memory)
                failures += [f"{label} at {lanes} lanes: {problem}" for problem in problems[:3]]
                if lists != expected:
                    failures.append(f"{label} at {lanes} lanes: lists read through the links differ from the tile "
                                    f"test")
                if {index: (info.pair, info.position, info.kind) for index, info in owner.items()} != \
                        {index: (info.pair, info.position, info.kind) for index, info in result.owner.items()}:
                    failures.append(f"{label} at {lanes} lanes: words read through the links differ from the "
                                    f"words written")
                if result.heap_next != frame.heap_base + result.links * frame.config.block_size:
                    failures.append(f"{label} at {lanes} lanes: HEAP_NEXT does not match the links")
                if result.entries != sum(len(entries) for entries in expected.values()):
                    failures.append(f"{label} at {lanes} lanes: entry count differs from the tile test")
                words = {}
                links = {}
                for info in result.owner.values():
                    counts = links if info.kind == "link" else words
                    counts[info.pair] = counts.get(info.pair, 0) + 1
                block_entries = frame.config.block_entries
                for pair, count in words.items():
                    blocks = links.get(pair, 0)
                    if blocks != (count - 1 + frame.config.first_place(pair)) // (block_entries - 1) or \
                            blocks > (count + 3) // (block_entries - 1):
                        failures.append(f"{label} at {lanes} lanes: pair {pair} takes {blocks} heap blocks for "
                                        f"{count} words")
                        break
            two, four = results[2][number], results[4][number]
            if two.memory != four.memory:
                failures.append(f"{label}: the layout differs between 2 and 4 lanes")
            for triangle in frame.triangles:
                quads = triangle.quads()
                walked = {tile for quad in quads for tile in triangle.covered if (tile[0] >> 1, tile[1] >> 1) == quad}
                if len(set(quads)) != len(quads) or walked != triangle.covered:
                    failures.append(f"{label}: the walk misses a covered tile or repeats a quad")
                if triangle.covered and quads and not any((tile[0] >> 1, tile[1] >> 1) == quads[0]
                                                          for tile in triangle.covered):
                    failures.append(f"{label}: a start quad holds no covered tile")
                if not triangle.has_start and \
                        CornerSetup(frame.config, triangle.vertices).search() != triangle.setup.search():
                    failures.append(f"{label}: the corner test of the search differs from the tile test")
                if not triangle.has_start and triangle.covered:
                    first = min(((tile[0] >> 1, tile[1] >> 1) for tile in triangle.covered),
                                key=lambda quad: quadrant_order(triangle, quad))
                    if quads[:1] != [first]:
                        failures.append(f"{label}: the search starts at {quads[:1]}, not at {first}")
            for lanes in LANE_COUNTS:
                log = ideal_log(frame, results[lanes][number])
                frame_failures, _ = check_frame(number, frame, lanes, settings,
                                                [line.split() for line in log], results[lanes][number])
                failures += [f"{label} at {lanes} lanes, model log: {failure}" for failure in frame_failures[:3]]
                checked += 1
            if name in mutant_cases and number == 0:
                for lanes in LANE_COUNTS:
                    log = ideal_log(frame, results[lanes][number])
                    for kind, broken in mutants(log, frame, settings, results[lanes][number]).items():
                        frame_failures, _ = check_frame(number, frame, lanes, settings,
                                                        [line.split() for line in broken], results[lanes][number])
                        errors = [line for line in broken if line.startswith("error")]
                        if not frame_failures and not errors:
                            failures.append(f"{label} at {lanes} lanes: the check passes a log with a {kind}")
                        checked += 1
        stops = ", ".join(f"{[len(result.stops) for result in results[lanes]]} at {lanes} lanes"
                          for lanes in LANE_COUNTS)
        print(f"selftest {name}: {len(frames)} frame(s), heap stops {stops}")
    for failure in failures[:20]:
        print("  " + failure)
    print(f"selftest: {checked} logs checked, {len(failures)} problems")
    return not failures


def main():
    arguments = sys.argv[1:]
    if arguments == ["cases"]:
        print(" ".join(CASES))
        return 0
    if arguments == ["selftest"]:
        return 0 if selftest() else 1
    if len(arguments) == 3 and arguments[0] == "generate":
        generate(arguments[1], arguments[2])
        return 0
    if len(arguments) == 4 and arguments[0] == "check" and arguments[3] in [str(lanes) for lanes in LANE_COUNTS]:
        return 0 if check(arguments[1], arguments[2], int(arguments[3])) else 1
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main())
