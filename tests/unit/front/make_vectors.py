#!/usr/bin/env python3
"""Front-end unit bench vectors"""

import argparse
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from fp32 import (  # noqa: E402
    fp_fma, fp_ftz, fp_is_finite, fp_le, fp_lt, fp_mul, fp_neg, fp_rcp,
    fp_to_fixed, from_float,
)

MAX_EVENTS = 6
MAX_POLYGON = 8


# packing functions

def pack(fields):
    """Pack (value, width) pairs, first pair in the most significant bits."""
    value = 0
    width = 0
    for field, size in fields:
        value = (value << size) | (field & ((1 << size) - 1))
        width += size
    return value, width


def hex_line(fields):
    value, width = pack(fields)
    return "%0*x" % ((width + 3) // 4, value)


def vertex_bits(vertex):
    x, y, z, w = vertex
    return [(w, 32), (z, 32), (y, 32), (x, 32)]


# configuration

class Config:
    def __init__(self, rng, kind, cull):
        self.tile_code = rng.randrange(4)
        tile = 8 << self.tile_code
        self.grid_width = rng.randint(1, 64)
        self.grid_height = rng.randint(1, 64)
        if kind == "small_grid":
            self.grid_width = rng.randint(1, 3)
            self.grid_height = rng.randint(1, 3)
        width = self.grid_width * tile
        height = self.grid_height * tile
        self.vp_scale_x = from_float(width / 2.0)
        self.vp_offset_x = from_float(width / 2.0)
        flip = rng.random() < 0.5
        self.vp_scale_y = from_float(-height / 2.0 if flip else height / 2.0)
        self.vp_offset_y = from_float(height / 2.0)

        # keep the guard band inside the 16.8 range unless saturation is wanted
        limit = min((32767.0 - width / 2.0) / (width / 2.0), (32767.0 - height / 2.0) / (height / 2.0))
        if kind == "saturate":
            gb = rng.uniform(limit * 1.5, limit * 3.0)
        else:
            gb = rng.uniform(1.0, min(4.0, limit * 0.95))
        self.gb_x = from_float(gb)
        self.gb_y = from_float(rng.uniform(1.0, gb) if kind != "saturate" else gb)
        self.near_w = from_float(rng.choice([0.01, 0.1, 0.5, 1.0]))
        self.cull = rng.choice([0, 0, 1, 2]) if cull is None else cull

    def line(self):
        return hex_line([
            (self.vp_scale_x, 32), (self.vp_scale_y, 32),
            (self.vp_offset_x, 32), (self.vp_offset_y, 32),
            (self.gb_x, 32), (self.gb_y, 32), (self.near_w, 32),
            (self.grid_width - 1, 6), (self.grid_height - 1, 6),
            (self.tile_code, 2), (self.cull, 2),
            (16, 7), (0, 32), (0, 26), (0, 32), (0, 24),
        ])


# reference behaviour of the front end

def classify(config, vertices):
    tests = []
    for x, y, z, w in vertices:
        gx = fp_mul(config.gb_x, w)
        gy = fp_mul(config.gb_y, w)
        tests.append({
            "finite": all(fp_is_finite(c) for c in (x, y, z, w)),
            "near": fp_le(config.near_w, w),
            "left": fp_le(fp_neg(gx), x),
            "right": fp_le(x, gx),
            "bottom": fp_le(fp_neg(gy), y),
            "top": fp_le(y, gy),
            "xp": fp_lt(w, x),
            "xn": fp_lt(x, fp_neg(w)),
            "yp": fp_lt(w, y),
            "yn": fp_lt(y, fp_neg(w)),
        })
    if not all(t["finite"] for t in tests):
        return "nonfinite", 0
    for key in ("xp", "xn", "yp", "yn"):
        if all(t[key] for t in tests):
            return "reject", 0
    if not any(t["near"] for t in tests):
        return "reject", 0
    planes = 0
    for bit, key in enumerate(("near", "left", "right", "bottom", "top")):
        if not all(t[key] for t in tests):
            planes |= 1 << bit
    return ("clip", planes) if planes else ("accept", 0)


def project(config, vertex):
    x, y, _, w = vertex
    r = fp_rcp(w)
    sx = fp_fma(fp_mul(x, r), config.vp_scale_x, config.vp_offset_x)
    sy = fp_fma(fp_mul(y, r), config.vp_scale_y, config.vp_offset_y)
    qx, sat_x = fp_to_fixed(sx)
    qy, sat_y = fp_to_fixed(sy)
    return qx, qy, sat_x | sat_y


def setup(config, points, used, fan, tag, position, done):
    """Return the expected event and the count increments of one triangle."""
    (x0, y0, s0), (x1, y1, s1), (x2, y2, s2) = points
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    shift = 11 + config.tile_code
    tiles = [(x >> shift, y >> shift) for x, y, _ in points]
    x_low = min(t[0] for t in tiles)
    x_high = max(t[0] for t in tiles)
    y_low = min(t[1] for t in tiles)
    y_high = max(t[1] for t in tiles)
    last_x = config.grid_width - 1
    last_y = config.grid_height - 1
    outside = x_high < 0 or x_low > last_x or y_high < 0 or y_low > last_y
    cull = area == 0 or (area > 0 and config.cull & 1) or (area < 0 and config.cull & 2) or outside

    # start vertex
    start = None
    for index, (x, y, _) in enumerate(points):
        tx, ty = tiles[index]
        if 0 <= tx <= last_x and 0 <= ty <= last_y:
            if start is None or (y, x) < (points[start][1], points[start][0]):
                start = index
    has_start = start is not None
    qx = tiles[start][0] >> 1 if has_start else 0
    qy = tiles[start][1] >> 1 if has_start else 0

    has_triangle = used and not cull
    triangle = pack([
        (x0, 24), (y0, 24), (x1, 24), (y1, 24), (x2, 24), (y2, 24),
        (1 if area < 0 else 0, 1), (fan, 1), (position, 3), (tag, 24),
        (max(x_low, 0), 6), (min(x_high, last_x), 6),
        (max(y_low, 0), 6), (min(y_high, last_y), 6),
        (1 if has_start else 0, 1), (qx, 5), (qy, 5),
    ])[0]
    event = (1, 1 if has_triangle else 0, done, position, triangle if has_triangle else 0)
    counts = {
        "culled": 1 if used and cull else 0,
        "binned": 1 if has_triangle else 0,
        "saturated": 1 if used and (s0 or s1 or s2) else 0,
    }
    return event, counts


# stimulus

def special(rng, value):
    roll = rng.random()
    if roll < 0.3:
        # subnormal of either sign
        return rng.randint(1, 0x7FFFFF) | (rng.randrange(2) << 31)
    if roll < 0.5:
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF])
    if roll < 0.6:
        return 0x80000000
    return value


def make_vertex(rng, config, kind, centre, spread):
    gb_x = float_of(config.gb_x)
    gb_y = float_of(config.gb_y)
    near = float_of(config.near_w)
    w = rng.uniform(near * 1.01, near * 50.0 + 1.0)
    if kind == "behind":
        w = rng.uniform(-2.0, near * 0.99)
    u = centre[0] + rng.uniform(-spread, spread)
    v = centre[1] + rng.uniform(-spread, spread)
    if kind in ("accept", "behind"):
        u = max(-gb_x * 0.999, min(gb_x * 0.999, u))
        v = max(-gb_y * 0.999, min(gb_y * 0.999, v))
    if kind == "out_right":
        u = rng.uniform(1.01, gb_x * 3.0 + 2.0)
    if kind == "guard":
        u = rng.choice([-1.0, 1.0]) * rng.uniform(gb_x * 1.01, gb_x * 2.0)
    x = from_float(u * w)
    y = from_float(v * w)
    z = from_float(rng.uniform(0.0, 1.0) * w)
    return [x, y, z, from_float(w)]


def place_on_plane(rng, config, vertex):
    """Move some components exactly onto a test boundary."""
    w = vertex[3]
    if rng.random() < 0.3:
        w = config.near_w
        vertex[3] = w
    gx = fp_mul(config.gb_x, w)
    gy = fp_mul(config.gb_y, w)
    choice = rng.randrange(5)
    if choice == 0:
        vertex[0] = rng.choice([w, fp_neg(w), gx, fp_neg(gx)])
    elif choice == 1:
        vertex[1] = rng.choice([w, fp_neg(w), gy, fp_neg(gy)])
    elif choice == 2:
        vertex[0] = rng.choice([w, fp_neg(w)])
        vertex[1] = rng.choice([w, fp_neg(w)])
    elif choice == 3:
        vertex[0] = rng.choice([gx, fp_neg(gx)])
        vertex[1] = rng.choice([gy, fp_neg(gy)])


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def make_case(args):
    rng = random.Random(args.seed)
    config = Config(rng, args.kind, args.cull)

    vertices_out = []     # (last, slot, vertex)
    primitives = []       # (id, slots, last, vertices)
    id_base = rng.randrange(1 << 23)

    for _ in range(args.batches):
        memory = {}
        writes = []
        batch_prims = []
        prim_count = 0 if args.kind == "rate" else rng.randint(1, args.primitives)
        for _ in range(prim_count):
            roll = rng.random()
            if args.kind == "clip_flood" and roll < 0.7:
                roll = 0.66
            if roll < 0.45:
                kind = "accept"
            elif roll < 0.55:
                kind = "zero"
            elif roll < 0.65:
                kind = "out_right"
            elif roll < 0.72:
                kind = "behind"
            elif roll < 0.80:
                kind = "guard"
            elif roll < 0.84:
                kind = "special"
            elif roll < 0.88:
                kind = "boundary"
            elif roll < 0.93:
                kind = "flat"
            else:
                kind = "shared"

            if kind == "shared" and len(memory) >= 3:
                slots = rng.sample(sorted(memory), 3)
                batch_prims.append(slots)
                continue

            size = rng.choice([0.01, 0.05, 0.3, 1.0])
            centre = (rng.uniform(-1.4, 1.4), rng.uniform(-1.4, 1.4))
            vertex_kind = {"zero": "accept", "special": "accept", "shared": "accept", "boundary": "accept", "flat": "accept"}.get(kind, kind)
            triangle = []
            for corner in range(3):
                this_kind = vertex_kind
                if kind in ("behind", "guard") and corner > 0 and rng.random() < 0.5:
                    this_kind = "accept"
                triangle.append(make_vertex(rng, config, this_kind, centre, size))
            if args.kind == "saturate" and kind == "accept":
                # one corner far out in the guard band, past the 16.8 range
                corner = rng.randrange(3)
                w = float_of(triangle[corner][3])
                triangle[corner][rng.randrange(2)] = from_float(rng.choice([-0.95, 0.95]) * float_of(config.gb_x) * w)
            if kind == "zero":
                triangle[2] = list(triangle[rng.randrange(2)])
            if kind == "flat":
                # two vertices on one row, so the start vertex is decided by X
                first, second = rng.sample(range(3), 2)
                triangle[second][1] = triangle[first][1]
                triangle[second][3] = triangle[first][3]
            if kind == "boundary":
                for vertex in triangle:
                    place_on_plane(rng, config, vertex)
            if kind == "special":
                corner = rng.randrange(3)
                component = rng.randrange(4)
                triangle[corner][component] = special(rng, triangle[corner][component])

            slots = []
            for vertex in triangle:
                free = [s for s in range(256) if s not in memory]
                if not free:
                    slot = rng.randrange(256)
                else:
                    slot = rng.choice(free)
                # occasionally write a slot twice, the later vertex counts
                if rng.random() < 0.05:
                    writes.append((slot, make_vertex(rng, config, "accept", centre, size)))
                memory[slot] = vertex
                writes.append((slot, vertex))
                slots.append(slot)
            batch_prims.append(slots)

        if args.kind == "rate":
            # a long stream of accepted triangles on one full batch
            for slot in range(256):
                centre = (rng.uniform(-0.9, 0.9), rng.uniform(-0.9, 0.9))
                memory[slot] = make_vertex(rng, config, "accept", centre, 0.0)
                writes.append((slot, memory[slot]))
            batch_prims = [rng.sample(range(256), 3) for _ in range(args.primitives)]

        for index, (slot, vertex) in enumerate(writes):
            vertices_out.append((1 if index == len(writes) - 1 else 0, slot, vertex))
        for index, slots in enumerate(batch_prims):
            last = 1 if index == len(batch_prims) - 1 else 0
            primitives.append((id_base + len(primitives), slots, last, [memory[s] for s in slots]))

    # expected results
    decisions = []
    projections = []
    all_clip_projections = []
    polygons = []
    events = []
    counts = {"accepted": 0, "rejected": 0, "nonfinite": 0, "culled": 0, "binned": 0, "saturated": 0}
    record = 0
    for prim_id, slots, last, prim_vertices in primitives:
        flushed = [[fp_ftz(c) for c in v] for v in prim_vertices]
        decision, planes = classify(config, flushed)
        counts["accepted"] += 1
        if decision == "reject":
            counts["rejected"] += 1
        if decision == "nonfinite":
            counts["nonfinite"] += 1
        kind_code = {"accept": 0, "reject": 1, "nonfinite": 2, "clip": 3}[decision]
        decisions.append(hex_line([(kind_code, 2), (planes, 5)] + vertex_bits(flushed[2]) + vertex_bits(flushed[1]) + vertex_bits(flushed[0])))
        points = [project(config, v) for v in flushed]
        for qx, qy, sat in points:
            projections.append(hex_line([(sat, 1), (qy, 24), (qx, 24)]))

        prim_events = []
        if decision == "accept":
            event, increments = setup(config, points, True, 0, prim_id & 0xFFFFFF, 0, 1)
            prim_events.append(event)
            for key, value in increments.items():
                counts[key] += value
        elif decision in ("reject", "nonfinite"):
            prim_events.append((1, 0, 1, 0, 0))
        else:
            # polygon that the bench clipper emits for this primitive
            size = rng.choice([0, 3, 3, 4, 5, 6, 7, 8])
            centre = (rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0))
            polygon = [make_vertex(rng, config, "accept", centre, rng.choice([0.02, 0.3, 1.0])) for _ in range(size)]
            polygon_points = [project(config, v) for v in polygon]
            fields = [(size, 4), (record, 24)]
            for index in range(MAX_POLYGON - 1, -1, -1):
                fields += vertex_bits(polygon[index]) if index < size else [(0, 128)]
            polygons.append(hex_line(fields))
            clip_projections = []
            for index in range(MAX_POLYGON):
                if index < size:
                    qx, qy, sat = polygon_points[index]
                    clip_projections.append(hex_line([(sat, 1), (qy, 24), (qx, 24)]))
                else:
                    clip_projections.append(hex_line([(0, 1), (0, 24), (0, 24)]))
            all_clip_projections.extend(clip_projections)
            if size == 0:
                prim_events.append((1, 0, 1, 0, 0))
            else:
                for k in range(size - 2):
                    triangle_points = [polygon_points[0], polygon_points[k + 1], polygon_points[k + 2]]
                    done = 1 if k == size - 3 else 0
                    event, increments = setup(config, triangle_points, True, 1, record, k, done)
                    prim_events.append(event)
                    for key, value in increments.items():
                        counts[key] += value
                record += 1
        while len(prim_events) < MAX_EVENTS:
            prim_events.append((0, 0, 0, 0, 0))
        for valid, has_triangle, done, position, triangle in prim_events:
            events.append(hex_line([(valid, 1), (has_triangle, 1), (done, 1), (position, 3), (triangle, 208)]))

    # files
    os.makedirs(args.out, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("// generated by tests/unit/front/make_vectors.py\n")
            for line in lines:
                handle.write(line + "\n")

    write("config.hex", [config.line()])
    write("vertices.hex", [hex_line([(last, 1), (slot, 8)] + vertex_bits(v)) for last, slot, v in vertices_out])
    write("primitives.hex", [hex_line([(last, 1), (s[2], 8), (s[1], 8), (s[0], 8), (pid, 24)]) for pid, s, last, _ in primitives])
    write("decisions.hex", decisions)
    write("projections.hex", projections)
    write("clip_projections.hex", all_clip_projections or ["0"])
    write("polygons.hex", polygons or ["0"])
    write("events.hex", events)
    knobs = [
        len(vertices_out), len(primitives), len(polygons), id_base,
        counts["accepted"], counts["rejected"], counts["nonfinite"],
        counts["culled"], counts["binned"], counts["saturated"],
        args.vertex_gap, args.prim_gap, args.clip_delay, args.slot_hold, args.accept_gap,
    ]
    write("sizes.hex", ["%08x" % k for k in knobs])
    print("case %s: %d vertices, %d primitives, %d clipped, %d binned, %d culled, %d saturated" % (
        os.path.basename(args.out), len(vertices_out), len(primitives), len(polygons),
        counts["binned"], counts["culled"], counts["saturated"]))



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kind", default="mixed", choices=["mixed", "small_grid", "saturate", "rate", "clip_flood"])
    parser.add_argument("--batches", type=int, default=4)
    parser.add_argument("--primitives", type=int, default=40)
    parser.add_argument("--vertex-gap", type=int, default=20)
    parser.add_argument("--prim-gap", type=int, default=20)
    parser.add_argument("--clip-delay", type=int, default=8)
    parser.add_argument("--slot-hold", type=int, default=2)
    parser.add_argument("--accept-gap", type=int, default=0)
    parser.add_argument("--cull", type=int, choices=range(4))
    make_case(parser.parse_args())


if __name__ == "__main__":
    main()
