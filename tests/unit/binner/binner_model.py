#!/usr/bin/env python3
"""Binner and list writer unit bench: stimulus, reference lists and checks.

cases              lists the cases
generate CASE DIR  writes DIR/stimulus.txt for the bench
check CASE DIR     compares DIR/bench.log with the reference lists
"""

import random
import sys

LANE_ORDER = [(0, 0), (1, 0), (0, 1), (1, 1)]
CLIP_BASE = 0x4000_0000


class Frame:
    def __init__(self, width, height, code, block_entries, list_base, heap_limit):
        self.width = width
        self.height = height
        self.code = code
        self.block_entries = block_entries
        self.list_base = list_base
        self.heap_limit = heap_limit
        self.limits = []
        self.records = []
        self.triangles = []

    @property
    def shift(self):
        return 11 + self.code


def setup_triangle(frame, vertices, fan=False, fan_position=0, tag=0):
    """Return the triangle fields that setup would send, or None when culled."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area == 0:
        return None
    shift = frame.shift
    tiles = [(x >> shift, y >> shift) for x, y in vertices]
    box_x_min = min(t[0] for t in tiles)
    box_x_max = max(t[0] for t in tiles)
    box_y_min = min(t[1] for t in tiles)
    box_y_max = max(t[1] for t in tiles)
    if box_x_max < 0 or box_y_max < 0 or box_x_min >= frame.width or box_y_min >= frame.height:
        return None
    box_x_min = max(box_x_min, 0)
    box_y_min = max(box_y_min, 0)
    box_x_max = min(box_x_max, frame.width - 1)
    box_y_max = min(box_y_max, frame.height - 1)
    in_grid = [i for i, (tx, ty) in enumerate(tiles) if 0 <= tx < frame.width and 0 <= ty < frame.height]
    has_start = bool(in_grid)
    start_x = start_y = 0
    if has_start:
        top = min(in_grid, key=lambda i: (vertices[i][1], vertices[i][0], i))
        start_x = tiles[top][0] >> 1
        start_y = tiles[top][1] >> 1
    return {
        "vertices": vertices,
        "facing": 1 if area < 0 else 0,
        "fan": 1 if fan else 0,
        "fan_position": fan_position,
        "tag": tag,
        "box": (box_x_min, box_x_max, box_y_min, box_y_max),
        "has_start": has_start,
        "start": (start_x, start_y),
    }


def covered(frame, triangle, tile_x, tile_y):
    vertices = triangle["vertices"]
    shift = frame.shift
    for i in range(3):
        xi, yi = vertices[i]
        xj, yj = vertices[(i + 1) % 3]
        gradient_x = yi - yj
        gradient_y = xj - xi
        if triangle["facing"]:
            gradient_x = -gradient_x
            gradient_y = -gradient_y
        corner_x = (tile_x + (1 if gradient_x > 0 else 0)) << shift
        corner_y = (tile_y + (1 if gradient_y > 0 else 0)) << shift
        value = gradient_y * (corner_y - yi) + gradient_x * (corner_x - xi)
        if value < 0:
            return False
    return True


def walk_order(triangle):
    box_x_min, box_x_max, box_y_min, box_y_max = triangle["box"]
    quads = []
    start = triangle["start"]
    if triangle["has_start"]:
        quads.append(start)
    for quad_y in range(box_y_min >> 1, (box_y_max >> 1) + 1):
        for quad_x in range(box_x_min >> 1, (box_x_max >> 1) + 1):
            if triangle["has_start"] and (quad_x, quad_y) == start:
                continue
            quads.append((quad_x, quad_y))
    return quads


def walk_steps(triangle):
    """Cycles of the walk: every quad once, and a start quad that opens a lower row twice."""
    box_x_min, box_x_max, box_y_min, box_y_max = triangle["box"]
    origin = (box_x_min >> 1, box_y_min >> 1)
    last = (box_x_max >> 1, box_y_max >> 1)
    start = triangle["start"]
    revisit = triangle["has_start"] and start != origin and start != last and start[0] == origin[0]
    return len(walk_order(triangle)) + (1 if revisit else 0)


def entry_word(triangle):
    if triangle["fan"]:
        return (2 << 30) | (triangle["facing"] << 29) | (triangle["fan_position"] << 26) | triangle["tag"]
    return (1 << 30) | (triangle["facing"] << 29) | triangle["tag"]


def reference(frame):
    """Entries by index, the tile and list position of each, stops and totals."""
    block = frame.block_entries
    heap_next = frame.width * frame.height * block
    limits = [frame.heap_limit] + list(frame.limits)
    limit_index = 0
    tiles = {}
    memory = {}
    owner = {}
    sequence = {}
    stops = []
    entries = 0

    def append(tile, value, end=False):
        nonlocal heap_next
        tile_x, tile_y = tile
        if tile in tiles:
            pointer, fill = tiles[tile]
        else:
            pointer, fill = (tile_y * frame.width + tile_x) * block, 0
        position = sequence.get(tile, 0)
        sequence[tile] = position + 1
        memory[pointer] = value
        owner[pointer] = (tile, position)
        if fill == block - 2 and not end:
            memory[pointer + 1] = (3 << 30) | heap_next
            owner[pointer + 1] = (tile, position)
            tiles[tile] = (heap_next, 0)
            heap_next += block
        else:
            tiles[tile] = (pointer + 1, fill + 1)

    for triangle in frame.triangles:
        box_x_min, box_x_max, box_y_min, box_y_max = triangle["box"]
        for quad_x, quad_y in walk_order(triangle):
            lanes = []
            for lane_x, lane_y in LANE_ORDER:
                tile_x = 2 * quad_x + lane_x
                tile_y = 2 * quad_y + lane_y
                if box_x_min <= tile_x <= box_x_max and box_y_min <= tile_y <= box_y_max:
                    lanes.append((tile_x, tile_y))
            while heap_next + len(lanes) * block > limits[limit_index]:
                stops.append(heap_next)
                limit_index += 1
                if limit_index >= len(limits):
                    raise RuntimeError("stimulus has too few heap limits")
            for tile in lanes:
                if covered(frame, triangle, *tile):
                    append(tile, entry_word(triangle))
                    entries += 1
    for tile_y in range(frame.height):
        for tile_x in range(frame.width):
            append((tile_x, tile_y), 0, end=True)
    return memory, owner, stops, heap_next, entries


# stimulus

def random_vertex(rng, frame, spread):
    limit = 1 << 23
    size_x = frame.width << frame.shift
    size_y = frame.height << frame.shift
    if rng.random() < spread:
        return rng.randrange(-limit, limit), rng.randrange(-limit, limit)
    margin = 1 << frame.shift
    return rng.randrange(-margin, size_x + margin), rng.randrange(-margin, size_y + margin)


def small_triangle(rng, frame, size_tiles):
    size = (size_tiles << frame.shift)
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
    triangle = setup_triangle(frame, vertices, fan, fan_position, tag)
    if triangle is not None:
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


def case_frames(name):
    """Frames of a case, and bench settings (gap, credit delay, forward minimums, rate limits)."""
    rng = random.Random(name)
    settings = {"gap": 3, "credit_min": 1, "credit_max": 4, "forward_write": 0, "forward_delay": 0,
                "forward_write_across": 0, "forward_delay_across": 0}
    frames = []

    if name == "single":
        settings.update(latency=(7, 9))
        frame = Frame(8, 8, 0, 16, 0x1000_0000, 0x3FF_FFFF)
        add_triangle(frame, quad_triangle(frame, 2, 3, 2, 3))
        frames.append(frame)

    elif name == "stream":
        # one-tile triangles back to back, within one quad each
        settings.update(gap=0, credit_min=1, credit_max=1, triangle_cycles=3.0)
        frame = Frame(32, 32, 0, 32, 0x0900_0000, 0x3FF_FFFF)
        tile = 1 << frame.shift
        for _ in range(200):
            tile_x = rng.randrange(0, 32)
            tile_y = rng.randrange(0, 32)
            left = tile_x * tile + 32
            top = tile_y * tile + 32
            add_triangle(frame, [(left, top), (left + tile // 2, top), (left, top + tile // 2)])
        frames.append(frame)

    elif name == "sliver":
        # a long diagonal sliver, about one covered tile per quad
        settings.update(gap=0, credit_min=1, credit_max=1, idle_max=0)
        frame = Frame(64, 64, 0, 64, 0x0A00_0000, 0x3FF_FFFF)
        tile = 1 << frame.shift
        add_triangle(frame, [(100, 100), (64 * tile - 100, 32 * tile - 100), (64 * tile - 100, 32 * tile - 60)])
        add_triangle(frame, [(100, 100), (32 * tile - 100, 64 * tile - 100), (32 * tile - 60, 64 * tile - 100)])
        frames.append(frame)

    elif name == "r1_wide":
        # boxes three or more quads wide from tx = 0
        settings.update(gap=0, credit_min=1, credit_max=1, forward_delay=1)
        frame = Frame(16, 8, 0, 8, 0x2000_0000, 0x3FF_FFFF)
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
        # origin quads of one triangle one cycle apart.
        settings.update(gap=0, credit_min=1, credit_max=1, forward_write=1, forward_delay=1)
        frame = Frame(8, 4, 1, 8, 0x0800_0000, 0x3FF_FFFF)
        tile = 1 << frame.shift
        for repeat in range(4):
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
        settings.update(gap=0, credit_min=1, credit_max=1, forward_write_across=1, forward_delay_across=1,
                        idle_max=0)
        frame = Frame(8, 4, 1, 8, 0x0B00_0000, 0x3FF_FFFF)
        tile = 1 << frame.shift
        for repeat in range(4):
            for row in (0, 2):
                top = row * tile
                add_triangle(frame, quad_triangle(frame, 0, 5, row, row + 1))
                add_triangle(frame, quad_triangle(frame, 0, 5, row, row + 1))
                add_triangle(frame, [(2 * tile + tile // 2, top + 16), (16, top + tile // 2),
                                     (6 * tile - 16, top + 2 * tile - 16)])
                add_triangle(frame, [(4 * tile + tile // 2, top + 20), (20, top + 2 * tile - 20),
                                     (6 * tile - 20, top + 2 * tile - 20)])
        frames.append(frame)

    elif name == "back_to_back":
        # thin diagonals of 4 to 49 quads, so the walk never waits for setup
        settings.update(gap=0, credit_min=1, credit_max=1, idle_max=0)
        frame = Frame(48, 48, 0, 32, 0x0C00_0000, 0x3FF_FFFF)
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

    elif name == "same_tile":
        # a stream on a few tiles with short blocks, so links come often
        settings.update(gap=0, credit_min=1, credit_max=2)
        frame = Frame(4, 2, 0, 8, 0x0000_1000, 0x3FF_FFFF)
        for _ in range(120):
            tile_x = rng.randrange(0, 4)
            tile_y = rng.randrange(0, 2)
            add_triangle(frame, quad_triangle(frame, tile_x, tile_x, tile_y, tile_y), rng)
        frames.append(frame)

    elif name == "random_small":
        settings.update(gap=2, credit_min=1, credit_max=6)
        frame = Frame(20, 12, 0, 10, 0x3000_0000, 0x3FF_FFFF)
        add_records(frame, rng, 12)
        for _ in range(300):
            add_triangle(frame, small_triangle(rng, frame, rng.choice([1, 1, 2, 3])), rng)
        frames.append(frame)

    elif name == "random_large":
        settings.update(gap=1, credit_min=1, credit_max=3)
        frame = Frame(33, 17, 1, 12, 0x0400_0000, 0x3FF_FFFF)
        add_records(frame, rng, 6)
        for _ in range(60):
            add_triangle(frame, [random_vertex(rng, frame, 0.15) for _ in range(3)], rng)
        frames.append(frame)

    elif name == "far_vertices":
        settings.update(gap=0, credit_min=1, credit_max=2)
        frame = Frame(64, 64, 3, 64, 0x0100_0000, 0x3FF_FFFF)
        for _ in range(25):
            add_triangle(frame, [random_vertex(rng, frame, 0.9) for _ in range(3)], rng)
        frames.append(frame)

    elif name == "slow_credits":
        # queues back up, so pairs of entries leave as one word
        settings.update(gap=0, credit_min=6, credit_max=14)
        frame = Frame(6, 6, 0, 8, 0x0000_0000, 0x3FF_FFFF)
        add_records(frame, rng, 8)
        for _ in range(150):
            add_triangle(frame, small_triangle(rng, frame, rng.choice([1, 2])), rng)
        frames.append(frame)

    elif name == "heap_stop":
        settings.update(gap=1, credit_min=1, credit_max=3)
        frame = Frame(6, 4, 0, 8, 0x0200_0000, 0)
        base = frame.width * frame.height * frame.block_entries
        frame.heap_limit = base - 1
        frame.limits = [base + 8 * step for step in (1, 2, 3, 3, 8, 20, 40, 400)] + [0x3FF_FFFF]
        for _ in range(200):
            add_triangle(frame, small_triangle(rng, frame, rng.choice([1, 2, 3])), rng)
        frames.append(frame)

    elif name == "two_frames":
        settings.update(gap=1, credit_min=1, credit_max=5)
        first = Frame(10, 10, 2, 14, 0x0500_0000, 0x3FF_FFFF)
        for _ in range(80):
            add_triangle(first, [random_vertex(rng, first, 0.05) for _ in range(3)], rng)
        second = Frame(7, 9, 0, 8, 0x0600_0000, 0x3FF_FFFF)
        for _ in range(80):
            add_triangle(second, small_triangle(rng, second, 2), rng)
        frames.extend([first, second])

    elif name == "end_only":
        frame = Frame(64, 64, 0, 8, 0x0700_0000, 0x3FF_FFFF)
        frames.append(frame)

    else:
        raise SystemExit(f"unknown case {name}")
    return frames, settings


CASES = ["single", "stream", "sliver", "r1_wide", "r1_two_apart", "r1_back_to_back", "back_to_back", "same_tile",
         "random_small", "random_large", "far_vertices", "slow_credits", "heap_stop", "two_frames", "end_only"]


def signed24(value):
    return value & 0xFFFFFF


def generate(name, directory):
    frames, settings = case_frames(name)
    lines = [f"settings {settings['gap']} {settings['credit_min']} {settings['credit_max']}"]
    for frame in frames:
        lines.append(f"frame {frame.width - 1} {frame.height - 1} {frame.code} {frame.block_entries} "
                     f"{frame.list_base:x} {frame.heap_limit:x}")
        for limit in frame.limits:
            lines.append(f"limit {limit:x}")
        for address, data in frame.records:
            lines.append(f"record {address:x} {data:x}")
        for triangle in frame.triangles:
            (x0, y0), (x1, y1), (x2, y2) = triangle["vertices"]
            box = triangle["box"]
            fields = [signed24(x0), signed24(y0), signed24(x1), signed24(y1), signed24(x2), signed24(y2),
                      triangle["facing"], triangle["fan"], triangle["fan_position"], triangle["tag"],
                      box[0], box[1], box[2], box[3], int(triangle["has_start"]),
                      triangle["start"][0], triangle["start"][1]]
            lines.append("triangle " + " ".join(f"{value:x}" for value in fields))
        lines.append("run")
    lines.append("finish")
    with open(f"{directory}/stimulus.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    triangles = sum(len(frame.triangles) for frame in frames)
    print(f"{name}: {len(frames)} frame(s), {triangles} triangles")


def check(name, directory):
    frames, settings = case_frames(name)
    failures = []
    blocks = [[]]
    with open(f"{directory}/bench.log") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "error":
                failures.append(line.strip())
            elif words[0] == "frame_done":
                blocks[-1].append(words)
                blocks.append([])
            else:
                blocks[-1].append(words)
    if len(blocks) - 1 != len(frames):
        failures.append(f"bench finished {len(blocks) - 1} of {len(frames)} frames")

    for number, (frame, block) in enumerate(zip(frames, blocks)):
        memory, owner, stops, heap_next, entries = reference(frame)
        expected = {}
        for index, value in memory.items():
            address = frame.list_base + 4 * index
            for byte in range(4):
                expected[address + byte] = (value >> (8 * byte)) & 0xFF
        for address, data in frame.records:
            for byte in range(8):
                expected[address + byte] = (data >> (8 * byte)) & 0xFF

        written = {}
        last_position = {}
        pairs = 0
        bench_stops = []
        done = None
        forward = None
        stats = None
        for words in block:
            if words[0] == "write":
                try:
                    address, data, strobe = int(words[2], 16), int(words[3], 16), int(words[4], 16)
                except ValueError:
                    failures.append(f"frame {number}: unknown write {' '.join(words[2:])}")
                    continue
                if strobe not in (0x0F, 0xF0, 0xFF) or address % 8:
                    failures.append(f"frame {number}: bad write {address:x} strobe {strobe:x}")
                    continue
                positions = {}
                for byte in range(8):
                    if strobe >> byte & 1:
                        if address + byte in written:
                            failures.append(f"frame {number}: byte {address + byte:x} written twice")
                        written[address + byte] = (data >> (8 * byte)) & 0xFF
                for half in range(2):
                    index = (address + 4 * half - frame.list_base) // 4
                    if strobe >> (4 * half) & 1 and index in owner:
                        tile, position = owner[index]
                        positions.setdefault(tile, []).append(position)
                for tile, found in positions.items():
                    if min(found) <= last_position.get(tile, -1):
                        failures.append(f"frame {number}: tile {tile} entry {min(found)} out of order")
                    last_position[tile] = max(found)
                if strobe == 0xFF and (address - frame.list_base) // 4 in owner:
                    low = owner[(address - frame.list_base) // 4]
                    high = owner.get((address - frame.list_base) // 4 + 1)
                    if high is not None and high != low:
                        pairs += 1
            elif words[0] == "stop":
                bench_stops.append(int(words[1], 16))
            elif words[0] == "frame_done":
                done = (int(words[1], 16), int(words[2]))
            elif words[0] == "forward":
                forward = tuple(int(word) for word in words[1:])
            elif words[0] == "stats":
                stats = [int(word) for word in words[1:]]

        missing = [a for a in expected if a not in written]
        extra = [a for a in written if a not in expected]
        wrong = [a for a in expected if a in written and written[a] != expected[a]]
        if missing:
            failures.append(f"frame {number}: {len(missing)} bytes not written, first {min(missing):x}")
        if extra:
            failures.append(f"frame {number}: {len(extra)} bytes written outside the lists, first {min(extra):x}")
        if wrong:
            first = min(wrong)
            failures.append(f"frame {number}: {len(wrong)} bytes differ, first {first:x} "
                            f"is {written[first]:02x} not {expected[first]:02x}")
        if bench_stops != stops:
            failures.append(f"frame {number}: heap stops at {[hex(s) for s in bench_stops]}, "
                            f"reference {[hex(s) for s in stops]}")
        if done is None or done != (heap_next, entries):
            failures.append(f"frame {number}: heap_next and entries {done}, reference {(heap_next, entries)}")
        minimums = (settings["forward_write"], settings["forward_delay"], settings["forward_write_across"],
                    settings["forward_delay_across"])
        if forward is None or len(forward) != len(minimums):
            failures.append(f"frame {number}: no forward counts")
        elif any(found < least for found, least in zip(forward, minimums)):
            failures.append(f"frame {number}: forwards {forward} below {minimums}")
        print(f"  frame {number}: {len(frame.triangles)} triangles, {entries} entries, "
              f"{len(stops)} stops, {pairs} paired writes, forwards {forward}")
        if stats is not None and stats[2] > 0:
            first_queue, first_port, accepted, accept_span, steps, walk_cycles, loads, idle, step_span = stats
            print(f"  frame {number}: first triangle to queue {first_queue} cycles, to port {first_port} cycles, "
                  f"{accepted} triangles accepted in {accept_span + 1} cycles, {steps} steps in {walk_cycles} walk "
                  f"cycles, {step_span} cycles from first to last step ({step_span / steps:.3f} a step), "
                  f"{idle} idle cycles with a triangle waiting")
            latency = settings.get("latency")
            if latency is not None and (first_queue, first_port) != latency:
                failures.append(f"frame {number}: latency {first_queue}, {first_port}, expected {latency}")
            if loads != accepted:
                failures.append(f"frame {number}: {loads} walks for {accepted} triangles")
            expected_steps = sum(walk_steps(triangle) for triangle in frame.triangles)
            if steps != expected_steps:
                failures.append(f"frame {number}: {steps} walk steps, expected {expected_steps}")
            if "idle_max" in settings and idle > settings["idle_max"]:
                failures.append(f"frame {number}: walker idle for {idle} cycles with a triangle waiting")
            triangle_cycles = accept_span / max(accepted - 1, 1)
            if triangle_cycles > settings.get("triangle_cycles", triangle_cycles):
                failures.append(f"frame {number}: {triangle_cycles:.3f} cycles a triangle, "
                                f"limit {settings['triangle_cycles']}")

    for failure in failures[:10]:
        print("  " + failure)
    return not failures


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "cases":
        print(" ".join(CASES))
        return
    if len(sys.argv) != 4 or sys.argv[1] not in ("generate", "check"):
        raise SystemExit(__doc__)
    command, name, directory = sys.argv[1:]
    if command == "generate":
        generate(name, directory)
    else:
        sys.exit(0 if check(name, directory) else 1)


if __name__ == "__main__":
    main()
