"""Reference model self-tests"""

import filecmp
import os
import random
import shutil
import sys
import traceback

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import case_files
import gen_cases
import tbn_model as model
from fp32 import from_float, to_float

CASES = os.path.join(REPOSITORY, "tests", "cases")
SCRATCH = os.path.join(REPOSITORY, "build", "model", "selftest")

LIST_BASE = 0x1000
CLIP_BASE = 0x8000


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


def configure(**changes):
    """A 4 x 4 grid of 16-pixel tiles on a 64-pixel viewport, y down."""
    registers = {
        "VP_SCALE_X": from_float(32.0),
        "VP_SCALE_Y": from_float(32.0),
        "VP_OFFSET_X": from_float(32.0),
        "VP_OFFSET_Y": from_float(32.0),
        "GB_X": from_float(2.0),
        "GB_Y": from_float(2.0),
        "NEAR_W": from_float(1.0),
        "GRID": 3 | (3 << 8) | (1 << 16),
        "CULL": 0,
        "BLOCK_ENTRIES": 8,
        "LIST_BASE": LIST_BASE,
        "HEAP_LIMIT": 0x03FFFFFF,
        "CLIP_BASE": CLIP_BASE,
        "CLIP_LIMIT": 0x00FFFFFF,
    }
    registers.update(changes)
    return model.Config(registers)


def vertex(x, y, z=0.0, w=1.0):
    return (from_float(x), from_float(y), from_float(z), from_float(w))


def pixel(px, py):
    """Clip-space vertex with w = 1 at a pixel of the test viewport."""
    return vertex((px - 32.0) / 32.0, (py - 32.0) / 32.0)


def frame_of(config, triangles, heap_limits=(), clip_limits=()):
    frame = model.Frame(config, heap_limits, clip_limits)
    for prim_id, vertices in triangles:
        frame.primitive(prim_id, vertices)
    return frame.flush()


def end_places(config, skip=()):
    places = {}
    for ty in range(config.grid_height):
        for tx in range(config.grid_width):
            if (tx, ty) not in skip:
                places[config.list_base + 4 * config.first_block((tx, ty))] = 0
    return places


# lists

def test_single_triangle_list():
    config = configure()
    result = frame_of(config, [(0x123456, [pixel(4, 4), pixel(12, 4), pixel(4, 12)])])
    expected = end_places(config)
    expected[LIST_BASE] = 0x40000000 | 0x123456
    expected[LIST_BASE + 4] = 0
    check(result.memory == expected, "memory image %r" % result.memory)
    counters = result.counters
    check(counters["PRIM_COUNT"] == 1 and counters["TRI_COUNT"] == 1 and counters["ENTRY_COUNT"] == 1,
          "counters %r" % counters)
    check(counters["HEAP_NEXT"] == 16 * 8, "HEAP_NEXT %d" % counters["HEAP_NEXT"])


def test_facing_and_cull_bits():
    clockwise = [pixel(4, 4), pixel(12, 4), pixel(4, 12)]
    counter = [clockwise[0], clockwise[2], clockwise[1]]
    for cull, binned in ((0, (1, 1)), (1, (0, 1)), (2, (1, 0)), (3, (0, 0))):
        config = configure(CULL=cull)
        for triangle, expect in zip((clockwise, counter), binned):
            result = frame_of(config, [(7, triangle)])
            check(result.counters["TRI_COUNT"] == expect and result.counters["CULL_COUNT"] == 1 - expect,
                  "CULL %d gives %r" % (cull, result.counters))
    result = frame_of(configure(), [(7, counter)])
    check(result.memory[LIST_BASE] == 0x60000007, "facing entry %08x" % result.memory[LIST_BASE])


def test_zero_area_and_box_cull():
    config = configure(GRID=1 | (3 << 8) | (1 << 16))
    flat = [pixel(4, 4), pixel(20, 4), pixel(36, 4)]
    right_of_grid = [pixel(40, 4), pixel(50, 4), pixel(40, 20)]
    result = frame_of(config, [(1, flat), (2, right_of_grid)])
    check(result.counters["CULL_COUNT"] == 2 and result.counters["TRI_COUNT"] == 0,
          "counters %r" % result.counters)
    check(set(result.memory.values()) == {0}, "a culled triangle wrote an entry")

    # a box partly off the grid is clamped
    result = frame_of(config, [(3, [pixel(24, 56), pixel(90, 58), pixel(26, 90)])])
    check(result.counters["ENTRY_COUNT"] == 1, "clamped box covers %d tiles" % result.counters["ENTRY_COUNT"])


def test_links_and_heap():
    config = configure()
    heap = 16 * 8
    triangles = [(index, [pixel(20, 4), pixel(28, 4), pixel(20, 12)]) for index in range(9)]
    result = frame_of(config, triangles)
    first = LIST_BASE + 4 * 8
    memory = result.memory
    for index in range(6):
        check(memory[first + 4 * index] == 0x40000000 | index, "entry %d of the first block" % index)
    check(memory[first + 24] == 0x40000006, "entry on place BLOCK_ENTRIES - 2")
    check(memory[first + 28] == 0xC0000000 | heap, "link word %08x" % memory[first + 28])
    check(memory[LIST_BASE + 4 * heap] == 0x40000007 and memory[LIST_BASE + 4 * heap + 4] == 0x40000008,
          "entries in the heap block")
    check(memory[LIST_BASE + 4 * heap + 8] == 0, "end entry after the heap entries")
    check(result.counters["HEAP_NEXT"] == heap + 8, "HEAP_NEXT %d" % result.counters["HEAP_NEXT"])
    check(len(memory) == 9 + 1 + 1 + 15, "%d places written" % len(memory))


def test_batches_and_slots():
    config_writes = sorted((model.REGISTER_OFFSETS[name], value)
                           for name, value in configure().registers.items())
    a, b, c = pixel(4, 4), pixel(12, 4), pixel(4, 12)
    bad = (0x7FC00000,) * 4
    vertices = [(5, ) + bad + (0,), (0,) + a + (0,), (1,) + b + (0,), (5,) + c + (1,),
                (0,) + c + (0,), (1,) + b + (0,), (2,) + a + (1,)]
    prims = [(1, 0, 1, 5, 1), (2, 2, 1, 0, 1)]
    result = model.run(config_writes, vertices, prims, [])
    check(result.counters["NONFINITE_COUNT"] == 0, "the earlier write of a slot was kept")
    check(result.counters["TRI_COUNT"] == 2, "counters %r" % result.counters)
    check(result.memory[LIST_BASE] == 0x40000001 and result.memory[LIST_BASE + 4] == 0x40000002,
          "second batch read the wrong slots")
    try:
        model.run(config_writes, vertices, [(1, 0, 1, 7, 1), (2, 2, 1, 0, 1)], [])
    except model.ModelError:
        pass
    else:
        raise Failure("a read of an unwritten slot was accepted")


# classification and clipping

def test_classification():
    config = configure()
    inside = [vertex(0.0, 0.0), vertex(0.5, 0.0), vertex(0.0, 0.5)]
    cases = (
        ("accept", inside, model.ACCEPT, 0),
        ("guard band", [vertex(1.5, 0.0), vertex(0.5, 0.0), vertex(0.0, 0.5)], model.ACCEPT, 0),
        ("NaN z", [vertex(0.0, 0.0), (from_float(0.5), 0, 0x7FC00000, from_float(1.0)), vertex(0.0, 0.5)],
         model.NONFINITE, 0),
        ("infinite w", [vertex(0.0, 0.0), vertex(0.5, 0.0), (0, 0, 0, 0x7F800000)], model.NONFINITE, 0),
        ("all right of w", [vertex(1.5, 0.0), vertex(1.2, 0.5), vertex(3.0, -0.5)], model.REJECT, 0),
        ("all behind", [vertex(0.0, 0.0, 0.0, 0.5), vertex(0.1, 0.0, 0.0, -1.0), vertex(0.0, 0.1, 0.0, 0.0)],
         model.REJECT, None),
        ("near", [vertex(0.0, 0.0, 0.0, 0.5), vertex(0.5, 0.0), vertex(0.0, 0.5)], model.CLIP,
         1 << model.NEAR),
        ("right", [vertex(2.5, 0.0), vertex(0.5, 0.0), vertex(0.0, 0.5)], model.CLIP, 1 << model.RIGHT),
        ("bottom", [vertex(0.0, -2.5), vertex(0.5, 0.0), vertex(0.0, 0.5)], model.CLIP, 1 << model.BOTTOM),
    )
    for name, triangle, outcome, planes in cases:
        got, got_planes = model.classify(config, [model.flush_vertex(v) for v in triangle])
        check(got == outcome, "%s: %s instead of %s" % (name, got, outcome))
        if planes is not None:
            check(got_planes == planes, "%s: planes %x instead of %x" % (name, got_planes, planes))


def test_subnormal_inputs_flush():
    config = configure()
    tiny = 0x00000123
    plain = [pixel(4, 4), pixel(12, 4), pixel(4, 12)]
    flushed = [list(v) for v in plain]
    flushed[0][2] = tiny | 0x80000000
    subnormal_result = frame_of(config, [(1, [tuple(v) for v in flushed])])
    check(subnormal_result.memory == frame_of(config, [(1, plain)]).memory, "subnormal z changed the lists")

    # the clip record holds the flushed vertex
    behind = vertex(0.0, 0.0, 0.0, -1.0)
    with_tiny_y = (from_float(0.5), tiny, from_float(0.25), from_float(1.0))
    result = frame_of(config, [(1, [with_tiny_y, behind, vertex(0.0, 0.5)])])
    check(result.counters["CLIP_COUNT"] == 1, "counters %r" % result.counters)
    check(result.memory[CLIP_BASE + 16 + 4] == 0, "record y %08x" % result.memory[CLIP_BASE + 20])


def test_near_plane_cancellation():
    config = configure(GB_X=from_float(2.0), GB_Y=from_float(2.0))
    v0 = vertex(5e7, 0.0, 0.0, 1e8)
    v1 = vertex(0.0, 0.0, 0.0, -1.0)
    v2 = vertex(0.0, 5e7, 0.0, 1e8)
    result = frame_of(config, [(9, [v0, v1, v2])])
    check(result.counters["CLIP_COUNT"] == 1 and result.counters["DROP_COUNT"] == 0,
          "counters %r" % result.counters)
    check(result.memory[CLIP_BASE] == (9 | 4 << 24), "record header %08x" % result.memory[CLIP_BASE])
    crossing = [result.memory[CLIP_BASE + 32 + 4 * c] for c in range(4)]
    check(crossing[3] == from_float(1.0), "w of the intersection %08x" % crossing[3])
    check(crossing[0] == from_float(1.0), "x of the intersection %08x" % crossing[0])


def test_clip_record_layout():
    config = configure()
    behind = vertex(0.0, 0.0, 0.0, -1.0)
    triangles = [(0xABCDEF, [vertex(1.0, 0.0, 0.0, 2.0), behind, vertex(0.0, 1.0, 0.0, 2.0)]),
                 (0x000042, [vertex(-1.0, 0.0, 0.0, 2.0), vertex(0.0, -1.0, 0.0, 2.0), behind])]
    result = frame_of(config, triangles)
    check(result.counters["TRI_COUNT"] == 4, "counters %r" % result.counters)
    check(result.counters["CLIP_COUNT"] == 2, "counters %r" % result.counters)
    for record, prim_id in enumerate((0xABCDEF, 0x000042)):
        base = CLIP_BASE + 256 * record
        header = result.memory[base]
        count = header >> 24
        check(header & 0xFFFFFF == prim_id and 3 <= count <= 8, "header %08x" % header)
        check(result.memory[base + 4] == 0, "second word not zero")
        written = {address - base for address in result.memory if base <= address < base + 256}
        expected = {0, 4} | {16 + 16 * k + 4 * c for k in range(count) for c in range(4)}
        check(written == expected, "record %d writes %r" % (record, sorted(written)))

    # a fan of n - 2 triangles in fan order
    entries = [value for address, value in result.memory.items()
               if address < CLIP_BASE and value >> 30 == model.ENTRY_FAN]
    positions = {(value & 0xFFFFFF, (value >> 26) & 7) for value in entries}
    first_count = result.memory[CLIP_BASE] >> 24
    check({position for record, position in positions if record == 0} == set(range(first_count - 2)),
          "fan positions of record 0: %r" % sorted(positions))


def test_clipped_to_nothing_and_drop():
    config = configure()
    empty = [vertex(5.0, 0.0, 0.0, -1.0), vertex(-10.0, 0.0, 0.0, 2.0), vertex(-10.0, 1.0, 0.0, 2.0)]
    overflow = [vertex(0.0, 0.0, 3e38, -1.0), vertex(0.0, 0.0, -3e38, 2.0), vertex(1.0, 0.5, 0.0, 2.0)]
    result = frame_of(config, [(1, empty), (2, overflow)])
    counters = result.counters
    check(counters["REJECT_COUNT"] == 1 and counters["DROP_COUNT"] == 1 and counters["CLIP_COUNT"] == 0,
          "counters %r" % counters)
    check(not any(CLIP_BASE <= address < CLIP_BASE + 256 for address in result.memory),
          "a record was written for a polygon that was not emitted")


def test_saturation():
    config = configure(VP_SCALE_X=from_float(20000.0), GB_X=from_float(4.0))
    far = [vertex(1.9, 0.0), vertex(0.5, 0.5), vertex(1.95, 0.6)]
    result = frame_of(config, [(1, far)])
    check(result.counters["SATURATED"] == 1, "saturation not flagged")
    rejected = [vertex(1.9, 3.0), vertex(1.5, 3.5), vertex(1.95, 3.6)]
    result = frame_of(config, [(1, rejected)])
    check(result.counters["SATURATED"] == 0, "a rejected triangle set SATURATED")


def test_projection():
    config = configure()
    check(model.project(config, pixel(4.5, 60.25)) == (1152, 15424, False), "pixel (4.5, 60.25)")
    doubled = vertex(-0.5, 0.25, 0.0, 2.0)
    check(model.project(config, doubled) == (24 * 256, 36 * 256, False), "vertex with w = 2")


def test_clipped_polygons_stay_inside():
    config = configure()
    rng = random.Random(5)
    emitted = 0
    for _ in range(3000):
        triangle = []
        for _ in range(3):
            w = rng.uniform(-1.5, 3.5)
            triangle.append(model.flush_vertex(vertex(rng.uniform(-5.0, 5.0) * abs(w),
                                                      rng.uniform(-5.0, 5.0) * abs(w), 0.0, w)))
        outcome, planes = model.classify(config, triangle)
        if outcome != model.CLIP:
            continue
        polygon = model.clip_polygon(config, triangle, planes)
        if polygon is None or len(polygon) < 3:
            continue
        emitted += 1
        for x, y, z, w in polygon:
            x, y, w = to_float(x), to_float(y), to_float(w)
            check(w >= 1.0 - 1e-6, "w %g behind the near plane" % w)
            check(abs(x) <= 2.0 * w * (1 + 1e-5) and abs(y) <= 2.0 * w * (1 + 1e-5),
                  "vertex (%g, %g, w %g) outside the guard band" % (x, y, w))
    check(emitted > 500, "only %d polygons emitted" % emitted)


# tile test and walk

def random_setups(count, seed):
    rng = random.Random(seed)
    config = configure(GRID=9 | (6 << 8) | (0 << 16))
    setups = []
    while len(setups) < count:
        screen = [(rng.randrange(-40 * 256, 120 * 256), rng.randrange(-40 * 256, 90 * 256)) for _ in range(3)]
        setup = model.Setup(config, screen)
        if not setup.culled:
            setups.append(setup)
    return config, setups


def test_tile_test_against_corners():
    config, setups = random_setups(300, 1)
    size = 1 << config.tile_shift
    for setup in setups:
        left, top, right, bottom = setup.clamped_box
        for ty in range(top, bottom + 1):
            for tx in range(left, right + 1):
                corners = [(px, py) for px in (tx * size, (tx + 1) * size) for py in (ty * size, (ty + 1) * size)]
                brute = all(max(setup.edge_value(edge, px, py) for px, py in corners) >= 0
                            for edge in setup.edges)
                check(setup.covers((tx, ty)) == brute, "tile %r of %r" % ((tx, ty), setup.screen))


def test_tile_test_is_conservative():
    config, setups = random_setups(200, 2)
    rng = random.Random(3)
    size = 1 << config.tile_shift
    for setup in setups:
        (x0, y0), (x1, y1), (x2, y2) = setup.screen
        left, top, right, bottom = setup.clamped_box
        for _ in range(40):
            a, b, c = rng.randrange(1, 50), rng.randrange(1, 50), rng.randrange(1, 50)
            total = a + b + c
            tile = ((a * x0 + b * x1 + c * x2) // (total * size), (a * y0 + b * y1 + c * y2) // (total * size))
            if left <= tile[0] <= right and top <= tile[1] <= bottom:
                check(setup.covers(tile), "interior point in uncovered tile %r" % (tile,))


def test_walk_order():
    config, setups = random_setups(300, 4)
    for setup in setups:
        quads = list(setup.walk())
        left, top, right, bottom = setup.clamped_box
        box = {(qx, qy) for qy in range(top >> 1, (bottom >> 1) + 1) for qx in range(left >> 1, (right >> 1) + 1)}
        check(len(quads) == len(box) and set(quads) == box, "walk does not visit each quad once")
        if setup.start_tile is not None:
            check(quads[0] == setup.start_quad, "walk does not begin at the start quad")
            check(setup.covers(setup.start_tile), "start tile not covered")
            rest = quads[1:]
        else:
            rest = quads
        check(rest == sorted(rest, key=lambda quad: (quad[1], quad[0])), "walk is not in raster order")
        for quad in quads:
            tiles = setup.quad_tiles(quad)
            check(tiles == sorted(tiles, key=lambda tile: (tile[1], tile[0])), "lane order in a quad")


# stops

def test_heap_stops():
    config = configure(HEAP_LIMIT=16 * 8)
    triangles = [(index, [pixel(20, 4), pixel(28, 4), pixel(20, 12)]) for index in range(9)]
    free = frame_of(configure(), triangles)
    stopped = frame_of(config, triangles, heap_limits=[128, 136, 144])
    check(stopped.counters["HEAP_STOPS"] == 3, "%d heap stops" % stopped.counters["HEAP_STOPS"])
    check(stopped.memory == free.memory, "stops changed the memory image")
    try:
        frame_of(config, triangles, heap_limits=[128, 136])
    except model.ModelError:
        pass
    else:
        raise Failure("running out of heap limits was not reported")


def test_clip_stops():
    config = configure(CLIP_LIMIT=0)
    behind = vertex(0.0, 0.0, 0.0, -1.0)
    triangles = [(1, [vertex(0.5, 0.0), behind, vertex(0.0, 0.5)]),
                 (2, [vertex(-0.5, 0.0), vertex(0.0, -0.5), behind])]
    stopped = frame_of(config, triangles, clip_limits=[0, 1, 2])
    check(stopped.counters["CLIP_STOPS"] == 3, "%d clip stops" % stopped.counters["CLIP_STOPS"])
    check(stopped.memory == frame_of(configure(), triangles).memory, "stops changed the memory image")


# committed cases

def test_cases_replay():
    names = sorted(name for name, make in gen_cases.CASES)
    for name in names:
        folder = os.path.join(CASES, name)
        check(os.path.isdir(folder), "tests/cases/%s is missing" % name)
        problems = model.check_case(folder)
        check(not problems, "%s: %s" % (name, "; ".join(problems[:3])))


def test_cases_regenerate():
    output = os.path.join(SCRATCH, "cases")
    shutil.rmtree(output, ignore_errors=True)
    os.makedirs(output)
    with open(os.devnull, "w") as quiet:
        saved = sys.stdout
        sys.stdout = quiet
        try:
            status = gen_cases.main(["--out", output])
        finally:
            sys.stdout = saved
    check(status == 0, "gen_cases.py failed")
    names = [name for name, make in gen_cases.CASES]
    files = case_files.STIMULUS_FILES + case_files.EXPECTED_FILES
    match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES), output,
                                               [os.path.join(name, file) for name in names for file in files],
                                               shallow=False)
    check(not mismatch and not errors, "tests/cases differ from a fresh run: %s" % ", ".join(mismatch + errors))


TESTS = [(name, function) for name, function in list(globals().items()) if name.startswith("test_")]


def main():
    passed = failed = 0
    for name, function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("%-36s FAIL" % name)
            if isinstance(error, Failure):
                print("    " + str(error))
            else:
                traceback.print_exc()
        else:
            passed += 1
            print("%-36s pass" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
