#!/usr/bin/env python3
"""Clipper unit bench cases"""

import argparse
import os
import random
import sys

# keep the model folder free of bytecode files
sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import tbn_model as model  # noqa: E402
from fp32 import fp_lt, from_float  # noqa: E402

RECORD_BYTES = 256
R7_ID = 0x000707
FORCED_MIN_VERTICES = 6


def make_config(gb_x, gb_y, near_w, clip_base, clip_limit):
    registers = dict.fromkeys(model.REGISTER_OFFSETS, 0)
    registers.update(
        GB_X=gb_x,
        GB_Y=gb_y,
        NEAR_W=near_w,
        BLOCK_ENTRIES=16,
        CLIP_BASE=clip_base,
        CLIP_LIMIT=clip_limit,
    )
    return model.Config(registers)


def vertex(x, y, z, w):
    return tuple(from_float(component) for component in (x, y, z, w))


# expected outcome of one triangle

def clip_outcome(config, triangle, planes, forced):
    """Return ("emit", polygon), ("reject", None) or ("drop", None)."""
    if forced:
        return "drop", None
    polygon = model.clip_polygon(config, triangle, planes)
    if polygon is None:
        return "drop", None
    if len(polygon) < 3:
        return "reject", None
    for corner in polygon:
        if not model.is_finite(corner) or fp_lt(corner[3], config.near_w):
            return "drop", None
    return "emit", polygon


def plane_sizes(config, triangle, planes):
    """Vertex count entering each marked plane."""
    sizes = []
    polygon = list(triangle)
    for plane in model.PLANES:
        if not planes & (1 << plane):
            continue
        sizes.append(len(polygon))
        polygon = model.clip_polygon(config, polygon, 1 << plane) or []
    return sizes


# stimulus

class Frame:
    def __init__(self, registers, limits=()):
        self.registers = tuple(registers)
        self.config = make_config(*self.registers)
        self.limits = list(limits)
        self.triangles = []

    @classmethod
    def from_floats(cls, gb_x, gb_y, near_w, clip_base, clip_limit, limits=()):
        return cls((from_float(gb_x), from_float(gb_y), from_float(near_w), clip_base, clip_limit), limits)

    def add(self, triangle, planes=None, forced=False, slot=None, prim_id=None, rng=None):
        rng = rng or random
        if planes is None:
            outcome, planes = model.classify(self.config, triangle)
            if outcome != model.CLIP:
                return False
        slot = rng.randrange(32) if slot is None else slot
        prim_id = rng.randrange(1 << 24) if prim_id is None else prim_id
        self.triangles.append((prim_id, slot, planes, forced, triangle))
        return True


def random_component(rng, style):
    if style == "logarithmic":
        return rng.choice((1, -1)) * 10 ** rng.uniform(-3, 9)
    return rng.choice((1, -1)) * rng.choice((3.3e38, 2e38, 1e38, 1.0, 0.5, 2.0, 1e-30, 0.0, rng.uniform(0, 3)))


def random_triangle(rng, style):
    if style == "moderate":
        return tuple(vertex(rng.uniform(-4, 4), rng.uniform(-4, 4), rng.uniform(0, 1), rng.uniform(-1.5, 2.5)) for _ in range(3))
    return tuple(vertex(*(random_component(rng, style) for _ in range(4))) for _ in range(3))


def fill_random(frame, rng, style, count):
    while sum(1 for entry in frame.triangles if not entry[3]) < count:
        frame.add(random_triangle(rng, style), rng=rng)


def directed_frame(rng):
    frame = Frame.from_floats(4.0, 4.0, 1.0, 0x8000_0000, 1000)

    # finding R7, w must stay at NEAR_W
    frame.add((vertex(5e7, 0, 0, 1e8), vertex(0, 0, 0, -1), vertex(0, 5e7, 0.5, 1e8)), slot=7, prim_id=R7_ID)

    # one and two vertices behind the eye
    frame.add((vertex(0, 0, 0.25, 2), vertex(1, 0, 0.5, -1), vertex(0, 1, 0.75, 2)), slot=1, prim_id=0x000101)
    frame.add((vertex(0, 0, 0.25, 2), vertex(1, 0, 0.5, -1), vertex(0, 1, 0.75, -2)), slot=2, prim_id=0x000202)

    # equal distances, so each edge interpolates from its first endpoint
    frame.add((vertex(1, 0.5, 0.25, 2), vertex(-1, 0.25, 0.5, 0), vertex(0.5, 1, 0.75, 2)), slot=13, prim_id=0x000d0d)

    # each guard-band plane alone
    frame.add((vertex(-9, 0, 0, 2), vertex(1, 1, 0, 2), vertex(1, -1, 0, 2)), slot=3, prim_id=0x000303)
    frame.add((vertex(9, 0, 0, 2), vertex(-1, 1, 0, 2), vertex(-1, -1, 0, 2)), slot=4, prim_id=0x000404)
    frame.add((vertex(0, -9, 0, 2), vertex(1, 1, 0, 2), vertex(-1, 1, 0, 2)), slot=5, prim_id=0x000505)
    frame.add((vertex(0, 9, 0, 2), vertex(1, -1, 0, 2), vertex(-1, -1, 0, 2)), slot=6, prim_id=0x000606)

    # clipped to nothing after the near plane
    frame.add((vertex(-100, 0, 0, 1), vertex(-100, 1, 0, 1), vertex(5, 0, 0, -1)), slot=8, prim_id=0x000808)

    # z overflows in the interpolation, so the polygon is not finite
    frame.add((vertex(0, 0, 3e38, 2), vertex(0, 0, -3e38, -2), vertex(1, 1, 0, 2)), slot=9, prim_id=0x000909)

    # left plane only with a vertex below NEAR_W, so the result is dropped
    frame.add((vertex(-5, 0, 0, 1), vertex(0, 0, 0, 0.5), vertex(0, 1, 0, 2)), planes=1 << model.LEFT, slot=10, prim_id=0x000a0a)

    # no plane marked, the triangle is its own polygon
    frame.add((vertex(0, 0, 0, 1), vertex(1, 0, 0, 1), vertex(0, 1, 0, 1)), planes=0, slot=11, prim_id=0x000b0b)

    # eight vertices, every plane crossed
    eight = Frame.from_floats(1.0, 1.0, 0.25, 0, 0)
    search = random.Random(3)
    found = []
    while len(found) < 3:
        triangle = random_triangle(search, "moderate")
        outcome, planes = model.classify(eight.config, triangle)
        if outcome != model.CLIP:
            continue
        polygon = model.clip_polygon(eight.config, triangle, planes)
        if polygon is not None and len(polygon) == 8:
            found.append((triangle, planes))
    frame_eight = Frame.from_floats(1.0, 1.0, 0.25, 0x4000_0000, 1000)
    for triangle, planes in found:
        frame_eight.add(triangle, planes=planes, rng=rng)

    # An overflow past eight vertices is not reached by these triangles, so
    # the bench forces alternating inside flags on a plane with six or more.
    triangle, planes = found[0]
    if max(plane_sizes(frame_eight.config, triangle, planes)) < FORCED_MIN_VERTICES:
        raise SystemExit("no plane of the forced case has %d vertices" % FORCED_MIN_VERTICES)
    frame_eight.add(triangle, planes=planes, forced=True, slot=12, prim_id=0x0c0c0c)
    frame_eight.add(found[1][0], planes=found[1][1], rng=rng)
    return [frame, frame_eight]


def build_frames(seed):
    rng = random.Random(seed)
    frames = directed_frame(rng)

    # moderate values, with stops on the record limit, one repeated
    frame = Frame.from_floats(2.0, 1.5, 0.5, 0x1234_5600, 3, limits=(3, 10, 0xFFFFFF))
    fill_random(frame, rng, "moderate", 120)
    frames.append(frame)

    # guard bands at exactly 1.0 and a small NEAR_W
    frame = Frame.from_floats(1.0, 1.0, 0.01, 0x0000_0100, 0xFFFFFF)
    fill_random(frame, rng, "moderate", 80)
    frames.append(frame)

    # wide ranges of magnitude, cancellation as in R7
    frame = Frame.from_floats(3.0, 2.0, 1e-3, 0xFFFF_0000, 0xFFFFFF)
    fill_random(frame, rng, "logarithmic", 80)
    frames.append(frame)

    # values near the top of the range, many non-finite results
    frame = Frame.from_floats(1.5, 1.0, 1.0, 0x0010_0000, 0xFFFFFF)
    fill_random(frame, rng, "extreme", 80)
    frames.append(frame)
    return frames


def write_stimulus(path, seed, frames):
    with open(path, "w") as stream:
        stream.write("# generated by tests/unit/clipper/clipper_cases.py, seed %d\n" % seed)
        for frame in frames:
            stream.write("frame %08x %08x %08x %08x %06x\n" % frame.registers)
            for limit in frame.limits:
                stream.write("limit %06x\n" % limit)
            for prim_id, slot, planes, forced, triangle in frame.triangles:
                words = " ".join("%08x" % component for corner in triangle for component in corner)
                stream.write("triangle %06x %02x %02x %d %s\n" % (prim_id, slot, planes, int(forced), words))
        stream.write("end\n")


def read_stimulus(path):
    frames = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "frame":
            frames.append(Frame(int(field, 16) for field in fields[1:6]))
        elif fields[0] == "limit":
            frames[-1].limits.append(int(fields[1], 16))
        elif fields[0] == "triangle":
            prim_id, slot, planes = (int(field, 16) for field in fields[1:4])
            forced = fields[4] == "1"
            words = [int(field, 16) for field in fields[5:17]]
            triangle = tuple(tuple(words[4 * k:4 * k + 4]) for k in range(3))
            frames[-1].triangles.append((prim_id, slot, planes, forced, triangle))
    return frames


# expected streams

def expected_frame(frame):
    """Per triangle (writes, emits), the frame totals and the stops."""
    config = frame.config
    limit = config.clip_limit
    limits = list(frame.limits)
    record = 0
    stops = []
    totals = {"taken": 0, "rejected": 0, "dropped": 0}
    triangles = []
    for prim_id, slot, planes, forced, triangle in frame.triangles:
        outcome, polygon = clip_outcome(config, triangle, planes, forced)
        writes = []
        emits = []
        if outcome == "emit":
            while record >= limit:
                stops.append(record)
                if not limits:
                    raise SystemExit("frame needs more limits")
                limit = limits.pop(0)
            base = (config.clip_base + RECORD_BYTES * record) & 0xFFFFFFFF
            writes.append((base, (prim_id & 0xFFFFFF) | (len(polygon) << 24), 0xFF))
            for k, (x, y, z, w) in enumerate(polygon):
                writes.append((base + 16 + 16 * k, (y << 32) | x, 0xFF))
                writes.append((base + 24 + 16 * k, (w << 32) | z, 0xFF))
                emits.append((slot, int(k == 0), int(k == len(polygon) - 1), 0, record, x, y, w))
            record += 1
            totals["taken"] += 1
        else:
            totals["rejected" if outcome == "reject" else "dropped"] += 1
            emits.append((slot, 1, 1, 1, 0, None, None, None))
        triangles.append((prim_id, outcome, writes, emits))
    totals["stops"] = len(stops)
    return triangles, totals, stops


def read_observed(path):
    frames = []
    errors = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "frame":
            frames.append({"writes": [], "emits": [], "totals": None, "timing": [], "stops": []})
        elif fields[0] == "write":
            frames[-1]["writes"].append(tuple(int(field, 16) for field in fields[1:4]))
        elif fields[0] == "emit":
            slot, first, last, empty, polygon, tag, x, y, w = (int(field, 16) for field in fields[1:10])
            frames[-1]["emits"].append((slot, first, last, empty, tag, x, y, w, polygon))
        elif fields[0] == "stop":
            frames[-1]["stops"].append(int(fields[1]))
        elif fields[0] == "totals":
            taken, rejected, dropped, stops = (int(field) for field in fields[1:5])
            frames[-1]["totals"] = {"taken": taken, "rejected": rejected, "dropped": dropped, "stops": stops}
        elif fields[0] == "timing":
            frames[-1]["timing"].append(tuple(int(field, 16) for field in fields[1:5]))
        elif fields[0] == "error":
            errors.append(line.strip())
    return frames, errors


def emit_matches(expected, observed):
    slot, first, last, empty, tag, x, y, w = expected
    if observed[8] != 1:
        return False
    if empty:
        return observed[:4] == (slot, first, last, empty)
    return observed[:8] == expected


def check_r7(config, emits):
    """Every emitted w of the R7 case is finite and at least NEAR_W."""
    problems = []
    for emit in emits:
        w = emit[7]
        print("  R7 vertex x %08x y %08x w %08x" % (emit[5], emit[6], w))
        if w is None or fp_lt(w, config.near_w) or (w >> 23) & 0xFF == 0xFF:
            problems.append("R7: emitted w %s is below NEAR_W or not finite" % ("none" if w is None else "%08x" % w))
    if len(emits) < 3:
        problems.append("R7: %d vertices emitted" % len(emits))
    return problems


def describe_emit(emit):
    return " ".join("-" if value is None else "%x" % value for value in emit[:8])


def check(stimulus_path, observed_path, simulation_status):
    frames = read_stimulus(stimulus_path)
    observed_frames, errors = read_observed(observed_path)
    passed = 0
    failed = 0
    timings = {}

    # an assertion or a crash ends the simulation early
    if simulation_status != 0:
        print("FAIL: simulation exited with status %d" % simulation_status)
        failed += 1

    if len(observed_frames) != len(frames):
        print("FAIL: %d frames observed, %d sent" % (len(observed_frames), len(frames)))
        failed += 1

    for index, (frame, observed) in enumerate(zip(frames, observed_frames)):
        triangles, totals, stops = expected_frame(frame)
        writes = list(observed["writes"])
        emits = list(observed["emits"])
        frame_failed = 0
        for prim_id, outcome, expected_writes, expected_emits in triangles:
            got_writes = writes[:len(expected_writes)]
            got_emits = emits[:len(expected_emits)]
            del writes[:len(expected_writes)]
            del emits[:len(expected_emits)]
            problems = []
            if got_writes != expected_writes:
                for position, want in enumerate(expected_writes):
                    got = got_writes[position] if position < len(got_writes) else None
                    if got != want:
                        problems.append("write %d: expected %08x %016x, got %s" % (
                            position, want[0], want[1], "none" if got is None else "%08x %016x %02x" % got))
                        break
            for position, want in enumerate(expected_emits):
                got = got_emits[position] if position < len(got_emits) else None
                if got is None or not emit_matches(want, got):
                    problems.append("emit %d: expected %s, got %s" % (
                        position, describe_emit(want), "none" if got is None else describe_emit(got)))
                    break
            if prim_id == R7_ID:
                problems += check_r7(frame.config, got_emits)
            if problems:
                frame_failed += 1
                if frame_failed <= 5:
                    print("frame %d triangle %06x (%s): FAIL" % (index, prim_id, outcome))
                    for problem in problems:
                        print("  " + problem)
            else:
                passed += 1
        failed += frame_failed

        # nothing left over, and the pulses and stops add up
        leftovers = len(writes) + len(emits)
        if leftovers:
            print("frame %d: FAIL, %d writes and %d emits not expected" % (index, len(writes), len(emits)))
            failed += 1
        else:
            passed += 1
        if observed["totals"] != totals:
            print("frame %d: FAIL, totals %s, expected %s" % (index, observed["totals"], totals))
            failed += 1
        else:
            passed += 1
        if observed["stops"] != stops:
            print("frame %d: FAIL, stops at records %s, expected %s" % (index, observed["stops"], stops))
            failed += 1
        else:
            passed += 1
        print("frame %d: %d triangles, %d failed, totals %s" % (index, len(triangles), frame_failed, totals))

        # cycles from taking a triangle to the emit request
        outcomes = {prim_id: (outcome, writes_expected) for prim_id, outcome, writes_expected, _ in triangles}
        for prim_id, planes, vertices, cycles in observed["timing"]:
            if prim_id in outcomes and outcomes[prim_id][0] == "emit":
                key = (bin(planes).count("1"), vertices)
                timings.setdefault(key, []).append(cycles)

    for error in errors:
        print("FAIL: bench " + error)
        failed += 1
    if not errors:
        passed += 1

    print("cycles from taking a triangle to the emit request (planes, vertices: mean, min, max, count)")
    for (planes, vertices), cycles in sorted(timings.items()):
        print("  %d planes, %d vertices: %.0f, %d, %d, %d" % (
            planes, vertices, sum(cycles) / len(cycles), min(cycles), max(cycles), len(cycles)))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate")
    generate.add_argument("--out", required=True)
    generate.add_argument("--seed", type=int, default=1)
    verify = commands.add_parser("check")
    verify.add_argument("--stimulus", required=True)
    verify.add_argument("--observed", required=True)
    verify.add_argument("--simulation-status", type=int, default=0)
    arguments = parser.parse_args()

    if arguments.command == "generate":
        frames = build_frames(arguments.seed)
        write_stimulus(arguments.out, arguments.seed, frames)
        outcomes = {}
        for frame in frames:
            for _, outcome, _, _ in expected_frame(frame)[0]:
                outcomes[outcome] = outcomes.get(outcome, 0) + 1
        count = sum(len(frame.triangles) for frame in frames)
        print("generated %d frames, %d triangles, outcomes %s" % (len(frames), count, outcomes))
        return 0
    return check(arguments.stimulus, arguments.observed, arguments.simulation_status)


if __name__ == "__main__":
    sys.exit(main())
