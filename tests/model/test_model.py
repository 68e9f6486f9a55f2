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
SCRATCH = os.path.join(os.environ.get("MODEL_BUILD", os.path.join(REPOSITORY, "build", "model")), "selftest")

LIST_BASE = 0x1000
CLIP_BASE = 0x8000
NULL = model.NULL_ENTRY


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


def frame_of(config, triangles, heap_limits=(), clip_limits=(), lanes=model.DEFAULT_LANES):
    frame = model.Frame(config, heap_limits, clip_limits, lanes)
    for prim_id, vertices in triangles:
        frame.primitive(prim_id, vertices)
    return frame.flush()


def first_word(config, pair):
    """Entry index of place (px XOR ty) mod 4 of a pair's first block, worked out apart from the model."""
    px, ty = pair
    return (ty * ((config.grid_width + 1) // 2) + px) * 2 * config.block_entries + 2 * ((px ^ ty) & 3)


def end_places(config, skip=()):
    """End words at the first place of every pair's list."""
    places = {}
    for pair in config.pairs():
        if pair not in skip:
            index = first_word(config, pair)
            places[config.list_base + 4 * index] = 0
            places[config.list_base + 4 * index + 4] = 0
    return places


def place(index):
    return LIST_BASE + 4 * index


# lists

def test_single_triangle_list():
    config = configure()
    result = frame_of(config, [(0x123456, [pixel(4, 4), pixel(12, 4), pixel(4, 12)])])
    expected = end_places(config)
    expected[place(0)] = 0x40000000 | 0x123456
    expected[place(1)] = NULL
    expected[place(2)] = 0
    expected[place(3)] = 0
    check(result.memory == expected, "memory image %r" % result.memory)
    counters = result.counters
    check(counters["PRIM_COUNT"] == 1 and counters["TRI_COUNT"] == 1 and counters["ENTRY_COUNT"] == 1,
          "counters %r" % counters)
    check(counters["HEAP_NEXT"] == 2 * 4 * 16, "HEAP_NEXT %d" % counters["HEAP_NEXT"])


def test_pair_words():
    config = configure()

    # tiles (0, 0) and (1, 0) share one word, tiles (1, 1) and (2, 1) take one word in each of two pairs
    result = frame_of(config, [(1, [pixel(2, 2), pixel(30, 2), pixel(2, 12)]),
                               (2, [pixel(20, 20), pixel(44, 20), pixel(20, 28)])])
    second_row = config.first_block((0, 1)) + 2
    check(config.first_index((0, 1)) == second_row, "pair (0, 1) starts at index %d" % config.first_index((0, 1)))
    check(result.memory[place(0)] == 0x40000001 and result.memory[place(1)] == 0x40000001, "word of pair (0, 0)")
    check(result.memory[place(second_row)] == NULL and result.memory[place(second_row + 1)] == 0x40000002,
          "word of pair (0, 1)")
    third = config.first_block((1, 1))
    check(config.first_index((1, 1)) == third, "pair (1, 1) starts at index %d" % config.first_index((1, 1)))
    check(result.memory[place(third)] == 0x40000002 and result.memory[place(third + 1)] == NULL,
          "word of pair (1, 1)")
    check(result.counters["ENTRY_COUNT"] == 4, "ENTRY_COUNT %d" % result.counters["ENTRY_COUNT"])
    check(result.info["words"] == 3, "%d words" % result.info["words"])


def test_odd_grid_width():
    # Three columns make two pairs a row, and the odd tile of the second pair lies past the grid.
    config = configure(GRID=2 | (3 << 8) | (1 << 16))
    check(config.pairs_per_row == 2 and config.heap_start == 2 * 4 * 16, "heap start %d" % config.heap_start)
    check(config.first_block((1, 2)) == (2 * 2 + 1) * 16, "first block of pair (1, 2)")
    result = frame_of(config, [(5, [pixel(34, 34), pixel(60, 34), pixel(34, 44)])])

    # pair (1, 2) fills its first block from place 3
    index = config.first_block((1, 2)) + 6
    check(config.first_index((1, 2)) == index, "first word of pair (1, 2) at index %d" % config.first_index((1, 2)))
    check(result.memory[place(index)] == 0x40000005 and result.memory[place(index + 1)] == NULL,
          "word of the last pair %08x %08x" % (result.memory[place(index)], result.memory[place(index + 1)]))
    check(result.counters["ENTRY_COUNT"] == 1, "clamped box covers %d tiles" % result.counters["ENTRY_COUNT"])
    expected = end_places(config, skip=[(1, 2)])
    expected.update({place(index): 0x40000005, place(index + 1): NULL, place(index + 2): 0, place(index + 3): 0})
    check(result.memory == expected, "memory image of the odd grid")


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
    heap = 2 * 4 * 16
    triangles = [(index, [pixel(20, 4), pixel(28, 4), pixel(20, 12)]) for index in range(9)]
    result = frame_of(config, triangles)
    memory = result.memory

    # tile (1, 0) is the odd half of pair (0, 0)
    for word in range(7):
        check(memory[place(2 * word)] == NULL and memory[place(2 * word + 1)] == 0x40000000 | word,
              "word %d of the first block" % word)
    check(memory[place(14)] == 0xC0000000 | heap and memory[place(15)] == 0xC0000000 | (heap + 1),
          "link word %08x %08x" % (memory[place(14)], memory[place(15)]))
    check(memory[place(heap + 1)] == 0x40000007 and memory[place(heap + 3)] == 0x40000008,
          "words in the heap block")
    check(memory[place(heap)] == NULL and memory[place(heap + 2)] == NULL, "null halves in the heap block")
    check(memory[place(heap + 4)] == 0 and memory[place(heap + 5)] == 0, "end word after the heap words")
    check(result.counters["HEAP_NEXT"] == heap + 16, "HEAP_NEXT %d" % result.counters["HEAP_NEXT"])
    check(len(memory) == 2 * (9 + 1 + 1 + 7), "%d places written" % len(memory))
    check(result.info["links"] == 1 and result.info["words"] == 9, "info %r" % result.info)


def test_end_word_on_last_place_but_one():
    config = configure()
    triangles = [(index, [pixel(4, 4), pixel(12, 4), pixel(4, 12)]) for index in range(6)]
    result = frame_of(config, triangles)
    check(result.memory[place(12)] == 0 and result.memory[place(13)] == 0, "end word on place 6")
    check(place(14) not in result.memory, "a link was written after the end word")
    check(result.counters["HEAP_NEXT"] == config.heap_start, "HEAP_NEXT %d" % result.counters["HEAP_NEXT"])


def test_first_block_stagger():
    config = configure(GRID=7 | (5 << 8) | (1 << 16))
    for pair, start in (((0, 0), 0), ((1, 0), 1), ((2, 1), 3), ((3, 0), 3), ((3, 3), 0), ((2, 5), 3), ((1, 4), 1)):
        check(config.first_place(pair) == start, "pair %r starts at place %d" % (pair, config.first_place(pair)))
        check(config.first_index(pair) == first_word(config, pair), "first index of pair %r" % (pair,))

    # an empty frame writes only the end words, each at place s
    result = frame_of(config, [])
    check(result.memory == end_places(config), "end words of an empty frame")
    check(result.counters["HEAP_NEXT"] == config.heap_start, "HEAP_NEXT %d" % result.counters["HEAP_NEXT"])


def test_staggered_link():
    # Pair (1, 2) starts at place 3, so its fourth word lands on place 6 and links.
    config = configure()
    heap = config.heap_start
    first = config.first_block((1, 2))
    triangles = [(index, [pixel(36, 36), pixel(44, 36), pixel(36, 44)]) for index in range(5)]
    result = frame_of(config, triangles)
    memory = result.memory
    for word in range(4):
        check(memory[place(first + 6 + 2 * word)] == 0x40000000 | word and memory[place(first + 7 + 2 * word)] == NULL,
              "word %d of pair (1, 2)" % word)
    check(memory[place(first + 14)] == 0xC0000000 | heap and memory[place(first + 15)] == 0xC0000000 | (heap + 1),
          "link word %08x %08x" % (memory[place(first + 14)], memory[place(first + 15)]))
    check(memory[place(heap)] == 0x40000004 and memory[place(heap + 2)] == 0 and memory[place(heap + 3)] == 0,
          "heap block of pair (1, 2)")
    check(not any(place(first + index) in memory for index in range(6)), "a place below s was written")
    check(result.counters["HEAP_NEXT"] == heap + 16 and result.info["links"] == 1, "counters %r" % result.counters)
    check(read_tile_list(config, memory, (2, 2)) == [0x40000000 | word for word in range(5)], "list of tile (2, 2)")

    # three words fill places 3 to 5, and the end word on place 6 takes no link
    result = frame_of(config, triangles[:3])
    check(result.memory[place(first + 12)] == 0 and result.memory[place(first + 13)] == 0, "end word on place 6")
    check(place(first + 14) not in result.memory, "a link was written after the end word")
    check(result.counters["HEAP_NEXT"] == heap, "HEAP_NEXT %d" % result.counters["HEAP_NEXT"])


def test_heap_blocks_of_a_pair():
    # A pair that receives w words, its end word counted, takes at most floor((w + 3) / (BLOCK_ENTRIES - 1)) blocks.
    for block_entries in (8, 10, 64):
        config = configure(BLOCK_ENTRIES=block_entries)
        for pair in ((0, 0), (1, 0), (0, 2), (1, 2)):
            px, ty = pair
            start = config.first_place(pair)
            left, top = 32 * px, 16 * ty
            triangle = [pixel(left + 4, top + 4), pixel(left + 12, top + 4), pixel(left + 4, top + 12)]
            for count in range(3 * block_entries):
                result = frame_of(config, [(index, triangle) for index in range(count)])
                links = result.info["links"]
                check(links == (count + start) // (block_entries - 1),
                      "pair %r, %d words: %d blocks" % (pair, count, links))
                check(links <= (count + 1 + 3) // (block_entries - 1),
                      "pair %r, %d words: %d blocks, above the bound" % (pair, count, links))
                entries = [0x40000000 | index for index in range(count)]
                check(read_tile_list(config, result.memory, (2 * px, ty)) == entries,
                      "pair %r, %d words: list of its even tile" % (pair, count))


def read_tile_list(config, memory, tile):
    """Entries of one tile's list, read the way software reads it, from place s of its pair's first block."""
    tx, ty = tile
    index = first_word(config, (tx >> 1, ty)) + tx % 2
    entries = []
    for _ in range(len(memory) + 1):
        value = memory[config.list_base + 4 * index]
        kind = value >> 30
        if kind == model.ENTRY_LINK:
            index = value & 0x03FFFFFF
        elif value == 0:
            return entries
        else:
            if value != NULL:
                entries.append(value)
            index += 2
    raise Failure("list of tile %r does not end" % (tile,))


def read_all_lists(config, memory):
    return {(tx, ty): read_tile_list(config, memory, (tx, ty))
            for ty in range(config.grid_height) for tx in range(config.grid_width)}


def test_lists_read_back():
    rng = random.Random(6)
    config = configure(GRID=4 | (3 << 8) | (1 << 16))
    triangles = []
    for prim_id in range(120):
        cx, cy = rng.uniform(8.0, 72.0), rng.uniform(8.0, 56.0)
        triangles.append((prim_id, [pixel(cx + rng.uniform(-16.0, 16.0), cy + rng.uniform(-16.0, 16.0))
                                    for _ in range(3)]))
    results = {lanes: frame_of(config, triangles, lanes=lanes) for lanes in model.LANE_COUNTS}
    result = results[2]
    expected = {}
    for prim_id, vertices in triangles:
        flushed = [model.flush_vertex(v) for v in vertices]
        if model.classify(config, flushed)[0] != model.ACCEPT:
            continue
        setup = model.Setup(config, [model.project(config, v)[:2] for v in flushed])
        if setup.culled:
            continue
        for tile in setup.covered_tiles():
            expected.setdefault(tile, []).append(model.triangle_entry(prim_id, setup.facing))
    for lanes, lanes_result in results.items():
        for ty in range(config.grid_height):
            for tx in range(config.grid_width):
                got = read_tile_list(config, lanes_result.memory, (tx, ty))
                check(got == expected.get((tx, ty), []), "list of tile (%d, %d) with %d lanes" % (tx, ty, lanes))

        # no place of a first block below s is written
        for pair in config.pairs():
            below = range(config.first_block(pair), first_word(config, pair))
            check(not any(place(index) in lanes_result.memory for index in below),
                  "pair %r has a place below s written with %d lanes" % (pair, lanes))
    check(result.info["links"] > 4, "only %d links" % result.info["links"])
    check(results[4].memory == result.memory, "four lanes changed the memory image")
    check(all(lanes_result.counters == result.counters for lanes_result in results.values()),
          "the lanes changed the counters")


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
    check(result.memory[place(0)] == 0x40000001 and result.memory[place(2)] == 0x40000002,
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
    searched = 0
    for setup in setups:
        quads = list(setup.walk())
        if setup.start_quad is None:
            check(setup.searched and not quads and not setup.covered_tiles(), "a triangle that touches no tile is walked")
            continue
        left, top, right, bottom = setup.clamped_box
        box = {(qx, qy) for qy in range(top >> 1, (bottom >> 1) + 1) for qx in range(left >> 1, (right >> 1) + 1)}
        check(len(quads) == len(box) and set(quads) == box, "walk does not visit each quad once")
        check(quads[0] == setup.start_quad, "walk does not begin at the start quad")
        if setup.start_tile is not None:
            check(setup.covers(setup.start_tile), "start tile not covered")
        else:
            searched += 1
        rest = quads[1:]
        check(rest == sorted(rest, key=lambda quad: (quad[1], quad[0])), "walk is not in raster order")
        for quad in quads:
            tiles = setup.quad_tiles(quad)
            check(tiles == sorted(tiles, key=lambda tile: (tile[1], tile[0])), "lane order in a quad")
    check(searched > 10, "only %d walks began with a search" % searched)


def test_walk_steps():
    config, setups = random_setups(300, 7)
    skipped = 0
    for setup in setups:
        quads = list(setup.walk())
        two = list(setup.steps(2))
        four = list(setup.steps(4))
        check(len(two) == 2 * len(quads) - setup.skips_upper_pair and len(four) == len(quads),
              "step counts %d, %d for %d quads" % (len(two), len(four), len(quads)))

        # restore the skipped upper step of a searched start quad
        if setup.skips_upper_pair:
            qx, qy = quads[0]
            upper = (qx, 2 * qy)
            check(not any(setup.covers(tile) for tile in setup.pair_tiles(upper)),
                  "the skipped upper pair of %r holds a covered tile" % (setup.screen,))
            two = [[upper] if setup.pair_tiles(upper) else []] + two
            skipped += 1
        for (qx, qy), quad_step, upper, lower in zip(quads, four, two[0::2], two[1::2]):
            check(upper in ([], [(qx, 2 * qy)]) and lower in ([], [(qx, 2 * qy + 1)]), "pairs of quad %r" % ((qx, qy),))
            check(quad_step == upper + lower, "four lanes take the pairs of two")
            check(all(setup.pair_tiles(pair) for pair in quad_step), "a step holds a pair outside the box")
    print("    %d walks, %d of them skip the upper pair of a searched start quad" % (len(setups), skipped))

    # a box whose top row is odd leaves the upper pair of its first quads outside
    setup = model.Setup(configure(), [(20 * 256, 20 * 256), (40 * 256, 20 * 256), (20 * 256, 40 * 256)])
    check(setup.clamped_box == (1, 1, 2, 2), "box %r" % (setup.clamped_box,))
    check(list(setup.steps(2))[:2] == [[], [(0, 1)]], "steps of the start quad %r" % list(setup.steps(2))[:2])
    try:
        list(setup.steps(3))
    except model.ModelError:
        pass
    else:
        raise Failure("three lanes were accepted")


def screen_pixels(*points):
    return [(int(px * 256), int(py * 256)) for px, py in points]


def test_eight_lane_steps():
    config, setups = random_setups(400, 13)
    stacked = wide = skipped_first = 0
    for setup in setups:
        quads = list(setup.walk())
        steps = list(setup.double_steps())
        if setup.start_quad is None:
            check(not steps and not list(setup.steps(8)), "a triangle that is not walked has steps")
            continue
        left, top, right, bottom = setup.clamped_box
        first_x, first_y = left >> 1, top >> 1
        one_wide = first_x == right >> 1
        stacked += one_wide
        wide += not one_wide

        # two quads a step, paired from the box's first quad column, or its first quad row when it is one quad wide
        for first, second in steps:
            if one_wide:
                paired = second == (first[0], first[1] + 1) and (first[1] - first_y) % 2 == 0
            else:
                paired = second == (first[0] + 1, first[1]) and (first[0] - first_x) % 2 == 0
            check(paired, "step %r of a box %s" % ((first, second), "one quad wide" if one_wide else "wider"))
        in_box = [quad for step in steps for quad in step if setup.quad_tiles(quad)]
        check(sorted(in_box) == sorted(quads), "the steps do not hold every quad of the box once")
        check(setup.start_quad in steps[0], "the walk does not begin with the start step")
        rest = [first for first, second in steps[1:]]
        check(rest == sorted(rest, key=lambda quad: (quad[1], quad[0])), "steps are not in raster order")

        # a cycle for the first quad, or the second when the first has no covered tile, and then the second
        expected = []
        for first, second in steps:
            touched = [bool(set(setup.quad_tiles(quad)) & set(setup.covered_tiles())) for quad in (first, second)]
            if touched[0]:
                expected += [first] + ([second] if touched[1] else [])
            else:
                expected.append(second)
                skipped_first += 1
        check(list(setup.update_quads()) == expected, "table cycles of %r" % (setup.screen,))
        check(list(setup.steps(8)) == [setup.quad_pairs(quad) for quad in expected],
              "heap checks of %r" % (setup.screen,))
        walked = [tile for quad in expected for tile in setup.quad_tiles(quad) if setup.covers(tile)]
        check(sorted(walked) == sorted(setup.covered_tiles()), "eight lanes miss a covered tile or repeat one")
    check(stacked > 10 and wide > 100 and skipped_first > 10,
          "%d stacked, %d side-by-side walks, %d steps without a first quad" % (stacked, wide, skipped_first))

    # The start quad (1, 0) is the second of its step, and quad (3, 0) lies past the box.
    config = configure(GRID=7 | (7 << 8) | (1 << 16))
    setup = model.Setup(config, screen_pixels((56, 2), (2, 30), (90, 30)))
    check(setup.clamped_box == (0, 0, 5, 1) and setup.start_quad == (1, 0), "box %r" % (setup.clamped_box,))
    check(list(setup.double_steps()) == [((0, 0), (1, 0)), ((2, 0), (3, 0))], "steps %r" % list(setup.double_steps()))
    check(list(setup.update_quads()) == [(0, 0), (1, 0), (2, 0)], "table cycles %r" % list(setup.update_quads()))
    check(list(setup.walk()) == [(1, 0), (0, 0), (2, 0)], "walk of two lanes %r" % list(setup.walk()))

    # a box one quad wide stacks its quads from the first quad row, and the start step comes first
    setup = model.Setup(config, screen_pixels((10, -20), (2, 40), (28, 90)))
    check(setup.clamped_box == (0, 0, 1, 5) and setup.start_quad == (0, 1) and setup.stacked,
          "box %r, start %r" % (setup.clamped_box, setup.start_quad))
    check(list(setup.double_steps()) == [((0, 0), (0, 1)), ((0, 2), (0, 3))], "steps %r" % list(setup.double_steps()))

    # quad (0, 0) has no covered tile, so the start step takes one cycle for quad (1, 0)
    setup = model.Setup(config, screen_pixels((62, 6), (6, 62), (62, 62)))
    check(setup.start_quad == (1, 0) and not setup.quad_touched((0, 0)), "start %r" % (setup.start_quad,))
    check(list(setup.update_quads()) == [(1, 0), (0, 1), (1, 1)], "table cycles %r" % list(setup.update_quads()))
    check(list(setup.steps(8)) == [[(1, 0), (1, 1)], [(0, 2), (0, 3)], [(1, 2), (1, 3)]],
          "heap checks %r" % list(setup.steps(8)))


# start search

SEARCH_GRIDS = ((64, 64, 0), (37, 29, 0), (10, 7, 1), (1, 1, 2), (2, 64, 0), (64, 3, 3), (33, 33, 0))


def off_grid_setups(count, seed):
    """Triangles with no vertex in the grid on grids of several sizes."""
    rng = random.Random(seed)
    found = []
    while len(found) < count:
        width, height, code = rng.choice(SEARCH_GRIDS)
        config = configure(GRID=(width - 1) | (height - 1) << 8 | code << 16)
        span_x, span_y = width << (11 + code), height << (11 + code)
        reach = rng.choice((0.1, 0.5, 2.0, 8.0))
        screen = []
        while len(screen) < 3:
            x = rng.randrange(-int(reach * span_x) - 1, span_x + int(reach * span_x) + 1)
            y = rng.randrange(-int(reach * span_y) - 1, span_y + int(reach * span_y) + 1)

            # a third vertex next to the edge of the first two gives a sliver
            if len(screen) == 2 and rng.random() < 0.3:
                share = rng.random()
                x = int(screen[0][0] + share * (screen[1][0] - screen[0][0])) + rng.randint(-300, 300)
                y = int(screen[0][1] + share * (screen[1][1] - screen[0][1])) + rng.randint(-300, 300)
            if not (0 <= x < span_x and 0 <= y < span_y):
                screen.append((x, y))
        setup = model.Setup(config, screen)
        if not setup.culled and setup.searched:
            found.append(setup)
    return found


def covered_set(setup):
    left, top, right, bottom = setup.clamped_box
    return {tile for tile in setup.box_tiles((left, right), (top, bottom)) if setup.covers(tile)}


def z_order(origin, quad):
    """Place of a quad in the order of the search, upper left, upper right, lower left, lower right."""
    column, row = quad[0] - origin[0], quad[1] - origin[1]
    key = 0
    for bit in reversed(range(model.SEARCH_SPLITS)):
        key = key * 4 + ((row >> bit) & 1) * 2 + ((column >> bit) & 1)
    return key


def corner_test(setup, columns, rows):
    """Test a rectangle of tiles, cut to the box, at its most inside corner for each edge."""
    left, top, right, bottom = setup.clamped_box
    first_column, last_column = max(columns[0], left), min(columns[1], right)
    first_row, last_row = max(rows[0], top), min(rows[1], bottom)
    if first_column > last_column or first_row > last_row:
        return False
    size = 1 << setup.config.tile_shift
    for edge in setup.edges:
        sign, dx, dy, xi, yi = edge
        px = (last_column + 1) * size if -sign * dy > 0 else first_column * size
        py = (last_row + 1) * size if sign * dx > 0 else first_row * size
        if setup.edge_value(edge, px, py) < 0:
            return False
    return True


def corner_search(setup):
    """The start search with each quadrant tested at its most inside corner."""
    left, top, right, bottom = setup.clamped_box
    qx, qy = left >> 1, top >> 1
    size = model.SEARCH_QUADS
    for _ in range(model.SEARCH_SPLITS):
        size //= 2
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            x, y = qx + dx * size, qy + dy * size
            if corner_test(setup, (2 * x, 2 * (x + size) - 1), (2 * y, 2 * (y + size) - 1)):
                qx, qy = x, y
                break
        else:
            return None
    return (qx, qy)


def test_search_finds_a_covered_quad():
    setups = off_grid_setups(600, 8)
    touched = untouched = 0
    for setup in setups:
        covered = covered_set(setup)
        quad = setup.search()
        if not covered:
            untouched += 1
            check(quad is None, "search of %r found quad %r with no covered tile in the box" % (setup.screen, quad))
            continue
        touched += 1
        check(quad is not None, "search of %r found nothing, %d tiles covered" % (setup.screen, len(covered)))
        check(any((tx >> 1, ty >> 1) == quad for tx, ty in covered),
              "search quad %r of %r holds no covered tile" % (quad, setup.screen))
        left, top, right, bottom = setup.clamped_box
        origin = (left >> 1, top >> 1)
        first = min({(tx >> 1, ty >> 1) for tx, ty in covered}, key=lambda q: z_order(origin, q))
        check(quad == first, "search of %r gives %r, the first covered quad in search order is %r"
              % (setup.screen, quad, first))
    check(touched > 200 and untouched > 50, "%d touched and %d untouched triangles" % (touched, untouched))
    print("    %d triangles with no vertex in the grid, %d touch a tile, search quad covered in every one"
          % (len(setups), touched))


def test_corner_test_matches_tiles():
    """A rectangle of tiles inside the box is touched exactly when its most inside corners pass."""
    rng = random.Random(9)
    setups = off_grid_setups(300, 10) + random_setups(300, 11)[1]
    rectangles = mismatches = 0
    first_mismatch = None
    for setup in setups:
        covered = covered_set(setup)
        left, top, right, bottom = setup.clamped_box
        shapes = []
        for _ in range(40):
            columns = sorted((rng.randint(left, right), rng.randint(left, right)))
            rows = sorted((rng.randint(top, bottom), rng.randint(top, bottom)))
            shapes.append((tuple(columns), tuple(rows)))

        # every quadrant that the search can test, at every size
        qx, qy = left >> 1, top >> 1
        for level in range(model.SEARCH_SPLITS):
            size = model.SEARCH_QUADS >> (level + 1)
            for y in range(qy, qy + model.SEARCH_QUADS, size):
                for x in range(qx, qx + model.SEARCH_QUADS, size):
                    shapes.append(((2 * x, 2 * (x + size) - 1), (2 * y, 2 * (y + size) - 1)))

        for columns, rows in shapes:
            tiles = setup.box_tiles(columns, rows)
            brute = any(tile in covered for tile in tiles)
            rectangles += 1
            if corner_test(setup, columns, rows) != brute:
                mismatches += 1
                first_mismatch = first_mismatch or (setup.screen, columns, rows, brute)
        check(corner_search(setup) == setup.search() or not setup.searched,
              "corner search of %r differs from the search" % (setup.screen,))
    check(mismatches == 0, "%d of %d rectangles differ, first %r" % (mismatches, rectangles, first_mismatch))
    print("    %d rectangles of %d triangles, corner test equal to the tile test in every one" % (rectangles, len(setups)))


def test_walker_units():
    """The walker's value at a tile's most inside corner is the edge function divided by 2^11 with floor."""
    rng = random.Random(14)
    setups = off_grid_setups(200, 15) + random_setups(200, 16)[1]
    corners = 0
    for setup in setups:
        left, top, right, bottom = setup.clamped_box
        column, row = left & ~1, top & ~1
        size = 1 << setup.config.tile_shift
        for edge, walker in zip(setup.edges, setup.walker_edges()):
            check(walker.far_x == walker.step_x * (right - column) and walker.far_y == walker.step_y * (bottom - row),
                  "far offsets of %r" % (setup.screen,))
            for _ in range(8):
                tx, ty = rng.randint(column, right), rng.randint(row, bottom)
                px = (tx + (walker.step_x > 0)) * size
                py = (ty + (walker.step_y > 0)) * size
                exact = setup.edge_value(edge, px, py) >> model.WALKER_FRACTION_BITS
                walked = walker.value + (tx - column) * walker.step_x + (ty - row) * walker.step_y
                check(walked == exact, "tile %r of %r: walker value %d, edge function %d"
                      % ((tx, ty), setup.screen, walked, exact))
                corners += 1
    print("    %d tile corners of %d triangles, walker values equal to the edge function" % (corners, len(setups)))


def test_corner_search():
    """The corner search finds the exact search's start quad, with the start value at its first tile."""
    setups = [setup for setup in off_grid_setups(600, 8) if not setup.one_quad]
    found = 0
    for setup in setups:
        result = setup.corner_search()
        left, top, right, bottom = setup.clamped_box
        exact = setup.search()
        quad = (left >> 1) + result.quad[0], (top >> 1) + result.quad[1]
        check(result.found == (exact is not None), "the corner search of %r finds %r, the exact search %r"
              % (setup.screen, result.found, exact))
        if not result.found:
            continue
        found += 1
        check(quad == exact, "the corner search of %r starts at %r, the exact search at %r" % (setup.screen, quad, exact))
        check(result.upper_untouched == setup.skips_upper_pair,
              "the corner search of %r skips the upper pair: %r" % (setup.screen, result.upper_untouched))
        for value, edge in zip(result.value_start, setup.walker_edges()):
            check(value == edge.value + 2 * result.quad[0] * edge.step_x + 2 * result.quad[1] * edge.step_y,
                  "start value of %r" % (setup.screen,))
    print("    %d searched triangles, %d found, each at the exact search's quad" % (len(setups), found))


def test_search_review_case():
    # The review triangle on a 64 by 64 grid of 16-pixel tiles covers tile (63, 63) only.
    config = configure(GRID=63 | (63 << 8) | (1 << 16))
    screen = [(2000 * 256, 40 * 256), (40 * 256, 2000 * 256), (2000 * 256, 2000 * 256)]
    setup = model.Setup(config, screen)
    check(setup.searched and setup.clamped_box == (2, 2, 63, 63), "box %r" % (setup.clamped_box,))
    check(setup.start_quad == (31, 31), "start quad %r" % (setup.start_quad,))
    check(setup.covered_tiles() == [(63, 63)], "covered %r" % setup.covered_tiles())


def test_untouched_triangle_not_walked():
    config = configure()

    # the box is tiles (0, 0) to (2, 1), two quads wide, and the long edge passes above tile (0, 0)
    missing = [pixel(-30, 20), pixel(40, -30), pixel(-30, -30)]
    result = frame_of(config, [(4, missing)], heap_limits=[0x1000])
    counters = result.counters
    check(counters["TRI_COUNT"] == 1 and counters["ENTRY_COUNT"] == 0 and counters["CULL_COUNT"] == 0,
          "counters %r" % counters)
    check(result.info["quads"] == 0 and result.info["steps"] == 0 and result.info["unwalked"] == 1
          and result.info["searched"] == 1, "info %r" % result.info)
    check(result.memory == end_places(config), "an untouched triangle wrote a word")

    # An untouched box of one quad is walked without a search, so its steps check the heap. With eight
    # lanes the step's one cycle goes to its second quad, which lies past the box and holds no pair.
    one_quad = [pixel(-30, 20), pixel(20, -30), pixel(-30, -30)]
    for lanes, steps, stops in ((2, 2, 1), (4, 1, 1), (8, 1, 0)):
        result = frame_of(configure(HEAP_LIMIT=2 * 4 * 16), [(4, one_quad)], heap_limits=[0x1000], lanes=lanes)
        check(result.info["quads"] == 1 and result.info["steps"] == steps and result.info["unwalked"] == 0
              and result.info["searched"] == 0, "one-quad box with %d lanes: info %r" % (lanes, result.info))
        check(result.counters["HEAP_STOPS"] == stops and result.counters["ENTRY_COUNT"] == 0,
              "one-quad box with %d lanes: counters %r" % (lanes, result.counters))
        check(result.memory == end_places(config), "an untouched one-quad box wrote a word")

    # the same shape moved to touch the corner of tile (0, 0)
    corner = [pixel(-30, 32), pixel(32, -30), pixel(-30, -30)]
    result = frame_of(config, [(4, corner)])
    check(result.counters["ENTRY_COUNT"] == 1 and result.memory[LIST_BASE] & 0xDFFFFFFF == 0x40000004,
          "corner triangle counters %r" % result.counters)
    check(result.info["searched"] == 1, "info %r" % result.info)


def test_vertex_on_far_edge_is_outside():
    # A vertex on the right edge of the grid lies in the tile past it, so the triangle searches.
    config = configure()
    setup = model.Setup(config, [(64 * 256, 8 * 256), (-10 * 256, -10 * 256), (-10 * 256, 70 * 256)])
    check(setup.vertex_tiles[0] == (4, 0) and setup.searched, "vertex tiles %r" % setup.vertex_tiles)
    check(setup.start_quad == (0, 0), "start quad %r" % (setup.start_quad,))
    check(setup.covers((3, 0)), "tile (3, 0) on the edge is not covered")


# stops

def test_heap_stops():
    # A limit on the heap start stops the first step, even though its word needs no block.
    config = configure(HEAP_LIMIT=2 * 4 * 16)
    triangles = [(index, [pixel(20, 4), pixel(28, 4), pixel(20, 12)]) for index in range(9)]
    free = frame_of(configure(), triangles)
    stopped = frame_of(config, triangles, heap_limits=[144, 152, 160])
    check(stopped.counters["HEAP_STOPS"] == 3, "%d heap stops" % stopped.counters["HEAP_STOPS"])
    check(stopped.memory == free.memory, "stops changed the memory image")
    try:
        frame_of(config, triangles, heap_limits=[144, 152])
    except model.ModelError:
        pass
    else:
        raise Failure("running out of heap limits was not reported")


def test_heap_stops_follow_lanes():
    # With four lanes a quad is one step of two pairs, so one free block is too few for it.
    config = configure(HEAP_LIMIT=2 * 4 * 16 + 16)
    quad = [(3, [pixel(1, 1), pixel(31, 1), pixel(31, 31)])]
    two = frame_of(config, quad, lanes=2)
    four = frame_of(config, quad, heap_limits=[0x1000], lanes=4)
    check(two.counters["HEAP_STOPS"] == 0 and four.counters["HEAP_STOPS"] == 1,
          "stops %d with two lanes, %d with four" % (two.counters["HEAP_STOPS"], four.counters["HEAP_STOPS"]))
    check(two.memory == four.memory, "the lanes changed the memory image")
    check(two.info["steps"] == 2 and four.info["steps"] == 1, "steps %d and %d" % (two.info["steps"], four.info["steps"]))

    # With eight lanes the quad's table cycle is checked with both of its pairs, as with four.
    eight = frame_of(config, quad, heap_limits=[0x1000], lanes=8)
    check(eight.counters["HEAP_STOPS"] == 1 and eight.memory == two.memory and eight.info["steps"] == 1,
          "eight lanes: %r" % eight.counters)

    # Two and four lanes never change the memory image of a longer frame with stops, and eight lanes,
    # whose steps can take blocks in another order, never change the lists read back.
    rng = random.Random(12)
    triangles = []
    for prim_id in range(60):
        cx, cy = rng.uniform(8.0, 56.0), rng.uniform(8.0, 56.0)
        triangles.append((prim_id, [pixel(cx + rng.uniform(-24.0, 24.0), cy + rng.uniform(-24.0, 24.0))
                                    for _ in range(3)]))
    limits = [2 * 4 * 16 + 16 * step for step in range(1, 400)]
    config = configure(HEAP_LIMIT=2 * 4 * 16 + 16)
    two = frame_of(config, triangles, heap_limits=limits, lanes=2)
    four = frame_of(config, triangles, heap_limits=limits, lanes=4)
    eight = frame_of(config, triangles, heap_limits=limits, lanes=8)
    check(two.memory == four.memory, "the lanes changed the memory image of a frame with stops")
    check(read_all_lists(config, eight.memory) == read_all_lists(config, two.memory),
          "eight lanes changed the lists of a frame with stops")
    check(eight.counters["HEAP_NEXT"] == two.counters["HEAP_NEXT"], "eight lanes changed HEAP_NEXT")
    check(0 < two.counters["HEAP_STOPS"] <= four.counters["HEAP_STOPS"] and eight.counters["HEAP_STOPS"] > 0,
          "stops %d with two lanes, %d with four, %d with eight"
          % (two.counters["HEAP_STOPS"], four.counters["HEAP_STOPS"], eight.counters["HEAP_STOPS"]))


def test_limit_below_next_at_empty_step():
    # The first step of this box holds no pair, and a limit below HEAP_NEXT would have to stop it.
    config = configure(HEAP_LIMIT=0)
    box_from_odd_row = [(2, [pixel(20, 20), pixel(40, 20), pixel(20, 40)])]
    try:
        frame_of(config, box_from_odd_row, heap_limits=[0x1000], lanes=2)
    except model.ModelError:
        pass
    else:
        raise Failure("a stop at a step with no pair was accepted")
    for lanes in (4, 8):
        result = frame_of(config, box_from_odd_row, heap_limits=[0x1000], lanes=lanes)
        check(result.counters["HEAP_STOPS"] == 1, "%d stops with %d lanes" % (result.counters["HEAP_STOPS"], lanes))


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
