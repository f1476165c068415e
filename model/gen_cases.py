#!/usr/bin/env python3
# Test case generator

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gec_model  # noqa: E402
from gec_model import Shifts, TableSet  # noqa: E402

DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
CYCLES_PER_SYMBOL = 160
CYCLES_PER_WRITE = 4


# ---------------------------------------------------------------------------
# Tables

def int8_rows(rng, count, width, low=-128, high=127):
    return [[rng.randint(low, high) for _ in range(width)] for _ in range(count)]


def make_tables(rng, biases):
    hidden = int8_rows(rng, 32, 32)
    output = int8_rows(rng, 32, 256)
    spare = int8_rows(rng, 32, 32)
    return TableSet(
        parent=int8_rows(rng, 256, 32),
        grandparent=int8_rows(rng, 256, 32),
        sibling=int8_rows(rng, 256, 32),
        octdepth=int8_rows(rng, 64, 32),
        weights=gec_model.weight_rows(hidden, output, spare),
        biases=biases,
    )


# ---------------------------------------------------------------------------
# Octrees

def octree_bytes(points, depth):
    """Occupancy bytes of levels 0 to depth-1 in breadth-first order, octant bit i = (x, y, z) bits (2, 1, 0)."""
    nodes = [(0, 0, 0)]
    data = []
    for level in range(depth):
        shift = depth - level - 1
        occupied = {(x >> shift, y >> shift, z >> shift) for x, y, z in points}
        children = []
        for nx, ny, nz in nodes:
            byte = 0
            for octant in range(8):
                child = (2 * nx + (octant >> 2 & 1), 2 * ny + (octant >> 1 & 1), 2 * nz + (octant & 1))
                if child in occupied:
                    byte |= 1 << octant
                    children.append(child)
            data.append(byte)
        nodes = children
    return data


def clamp(value, size):
    return min(size - 1, max(0, int(value)))


def clustered_points(rng, depth, clusters, count, spread):
    size = 1 << depth
    points = set()
    for _ in range(clusters):
        center = [rng.uniform(0, size) for _ in range(3)]
        for _ in range(count):
            points.add(tuple(clamp(rng.gauss(c, spread), size) for c in center))
    return points


def surface_points(rng, depth, count):
    """Points on a sloped patch, as a lidar sees the ground or a wall."""
    size = 1 << depth
    height = rng.uniform(0, size)
    slope_x = rng.uniform(-0.4, 0.4)
    slope_y = rng.uniform(-0.4, 0.4)
    x0 = rng.uniform(0, size / 2)
    y0 = rng.uniform(0, size / 2)
    width = rng.uniform(size / 8, size / 3)
    points = set()
    for _ in range(count):
        x = x0 + rng.uniform(0, width)
        y = y0 + rng.uniform(0, width)
        z = height + slope_x * (x - x0) + slope_y * (y - y0) + rng.gauss(0, 0.5)
        points.add((clamp(x, size), clamp(y, size), clamp(z, size)))
    return points


def random_octree(rng, depth):
    if rng.random() < 0.5:
        points = clustered_points(rng, depth, rng.randint(1, 3), rng.randint(4, 10), rng.uniform(0.8, 2.5))
    else:
        points = surface_points(rng, depth, rng.randint(8, 20))
    return octree_bytes(points, depth)


def level_bounds(data):
    """Start index of every level of a well-formed subtree."""
    starts = [0]
    need = 1
    position = 0
    while position < len(data):
        level = data[position:position + need]
        position += need
        need = sum(bin(byte).count("1") for byte in level)
        starts.append(position)
    return starts


def as_nodes(data):
    return [(byte, index == len(data) - 1) for index, byte in enumerate(data)]


# ---------------------------------------------------------------------------
# Cases

def prior_biases(rng, shifts):
    """Biases that give each symbol a logit of 20 log2 of its share in other octrees, as training would."""
    counts = [0] * 256
    for _ in range(300):
        for byte in random_octree(rng, rng.randint(4, 6)):
            counts[byte] += 1
    top = max(counts)
    biases = []
    for count in counts:
        target = max(-128, 127 - round(20 * math.log2((top + 1) / (count + 1)))) if count else -128
        biases.append(target << (shifts.logit - shifts.bias))
    return biases


def case_workload():
    rng = random.Random(1001)
    shifts = Shifts(2, 10, 10, 5)
    tables = make_tables(rng, prior_biases(rng, shifts))
    nodes = []
    while len(nodes) < 800:
        nodes += as_nodes(random_octree(rng, rng.randint(4, 6)))
    return shifts, tables, nodes


def case_basic():
    rng = random.Random(1002)
    tables = make_tables(rng, [rng.randint(-2048, 2047) for _ in range(256)])
    subtrees = [
        [0x00],
        [0xA5],
        [0x41, 0x18, 0x81],
        [1 << ((3 * level + 1) % 8) for level in range(12)],
        random_octree(rng, 3),
        random_octree(rng, 4),
    ]
    nodes = []
    for data in subtrees:
        nodes += as_nodes(data)
    return Shifts(2, 10, 8, 3), tables, nodes


def case_allsyms():
    rng = random.Random(1003)
    tables = make_tables(rng, [rng.randint(-2048, 2047) for _ in range(256)])
    supply = list(range(256))
    rng.shuffle(supply)
    nodes = []
    while supply:
        data = []
        need = 1
        for _ in range(4):
            level = [supply.pop() if supply else rng.randrange(256) for _ in range(need)]
            data += level
            need = sum(bin(byte).count("1") for byte in level)
            if need == 0 or not supply:
                break
        nodes += as_nodes(data)
    return Shifts(2, 10, 8, 3), tables, nodes


def early_subtree(rng, depth, level):
    """A subtree cut one byte before the end of a level of at least two bytes."""
    while True:
        data = random_octree(rng, depth)
        starts = level_bounds(data)
        if len(starts) > level + 1 and starts[level + 1] - starts[level] >= 2:
            return data[:starts[level + 1] - 1]


def case_errors():
    rng = random.Random(1004)
    tables = make_tables(rng, [rng.randint(-2048, 2047) for _ in range(256)])
    subtrees = [
        early_subtree(rng, 4, 2),
        random_octree(rng, 3),
        [0x11, 0x02, 0x00, 0x00, 0x3C, 0xFF, 0x01],
        random_octree(rng, 3),
        [0xFF] * (1 + 8 + 64 + 512),
        random_octree(rng, 3),
    ]
    nodes = []
    for data in subtrees:
        nodes += as_nodes(data)
    return Shifts(2, 10, 8, 3), tables, nodes


def case_early():
    rng = random.Random(1005)
    tables = make_tables(rng, [rng.randint(-2048, 2047) for _ in range(256)])
    subtrees = [
        [0x81, 0x24],
        random_octree(rng, 3),
        early_subtree(rng, 5, 3),
        random_octree(rng, 3),
    ]
    nodes = []
    for data in subtrees:
        nodes += as_nodes(data)
    return Shifts(2, 10, 8, 3), tables, nodes


def case_excess():
    rng = random.Random(1006)
    tables = make_tables(rng, [rng.randint(-2048, 2047) for _ in range(256)])
    subtrees = [
        [0x00, 0x7E, 0x00],
        random_octree(rng, 3),
        [0x01, 0x00, 0xFF, 0x80, 0x42],
        random_octree(rng, 3),
    ]
    nodes = []
    for data in subtrees:
        nodes += as_nodes(data)
    return Shifts(2, 10, 8, 3), tables, nodes


def long_level_subtree():
    """A subtree whose level 4 holds 2,056 bytes, so that its last eight have no entry.

    Byte 2047 of level 4 is the last with an entry, and bytes 2049 and 2053,
    which have none, still give children to level 5.
    """
    level2 = [0xFF] * 32 + [0x01] + [0x00] * 31
    level3 = [0xFF] * 257
    level4 = [0x00] * 2056
    level4[2047] = 0x04
    level4[2049] = 0x81
    level4[2053] = 0x30
    level5 = [0x00, 0x42, 0x00, 0x18, 0x00]
    level6 = [0x00] * 4
    return [0xFF] + [0xFF] * 8 + level2 + level3 + level4 + level5 + level6


def case_long_level():
    rng = random.Random(1011)
    tables = make_tables(rng, [rng.randint(-2048, 2047) for _ in range(256)])
    subtrees = [
        long_level_subtree(),
        random_octree(rng, 4),
        random_octree(rng, 3),
    ]
    nodes = []
    for data in subtrees:
        nodes += as_nodes(data)
    return Shifts(2, 10, 8, 3), tables, nodes


def case_saturate():
    rng = random.Random(1007)
    biases = [rng.choice((0, 0, 0, 1, -1, 32767, -32768, rng.randint(-32768, 32767))) for _ in range(256)]
    tables = make_tables(rng, biases)
    nodes = []
    while len(nodes) < 120:
        nodes += as_nodes(random_octree(rng, rng.randint(3, 4)))
    return Shifts(0, 0, 0, 15), tables, nodes


def case_bias():
    rng = random.Random(1008)
    biases = []
    for _ in range(256):
        kind = rng.randrange(4)
        if kind == 0:
            biases.append(rng.choice((-32768, 32767, -32767, 32766)))
        elif kind == 1:
            biases.append(rng.randint(-32768, 32767))
        elif kind == 2:
            biases.append(rng.randint(-8, 7) * 16 + rng.choice((0, 8, -8)))
        else:
            biases.append(rng.randint(-600, 600))
    tables = make_tables(rng, biases)
    nodes = []
    while len(nodes) < 120:
        nodes += as_nodes(random_octree(rng, rng.randint(3, 5)))
    return Shifts(3, 10, 9, 6), tables, nodes


def case_flat():
    rng = random.Random(1009)
    tables = make_tables(rng, [rng.randint(-32768, 32767) for _ in range(256)])
    nodes = []
    while len(nodes) < 50:
        nodes += as_nodes(random_octree(rng, 4))
    return Shifts(31, 31, 31, 0), tables, nodes


def steered_subtree(rng, network, shifts, length):
    """Bytes chosen to keep the coder's low high, so that runs of 0xFF bytes build up and carry.

    Every choice keeps the next level between 1 and 48 entries, and the subtree
    ends at the first level end after length bytes.
    """
    queue = gec_model.NodeQueue()
    coder = gec_model.RangeEncoder()
    data = []
    while True:
        evaluation = gec_model.evaluate(network, shifts, queue.context())
        level_end = queue.position + 1 == queue.level_size
        best = None
        best_score = -1
        for byte in rng.sample(range(256), 256):
            next_size = queue.next_size + bin(byte).count("1")
            if next_size > 48 or (level_end and next_size == 0):
                continue
            trial = coder.clone()
            trial.encode(*gec_model.symbol_interval(evaluation.frequencies, byte))
            score = (trial.pending << 33) + trial.low
            if score > best_score:
                best = byte
                best_score = score
        coder.encode(*gec_model.symbol_interval(evaluation.frequencies, best))
        queue.push(best, False)
        data.append(best)
        if level_end and len(data) >= length:
            return data


def case_carry():
    rng = random.Random(1010)
    shifts = Shifts(2, 10, 8, 3)
    tables = make_tables(rng, [rng.randint(-2048, 2047) for _ in range(256)])
    every_row = {name: set(range(64 if name == "octdepth" else 256)) for name in gec_model.EMBEDDING_TABLES}
    registers = gec_model.load_registers(tables.writes(every_row))
    network = gec_model.Network(registers.memories)
    nodes = []
    for _ in range(2):
        nodes += as_nodes(steered_subtree(rng, network, shifts, 60))
    return shifts, tables, nodes


CASES = {
    "workload": case_workload,
    "basic": case_basic,
    "allsyms": case_allsyms,
    "errors": case_errors,
    "early": case_early,
    "excess": case_excess,
    "saturate": case_saturate,
    "bias": case_bias,
    "flat": case_flat,
    "carry": case_carry,
    "long_level": case_long_level,
}


# ---------------------------------------------------------------------------
# Output

def generate(name, output):
    shifts, tables, nodes = CASES[name]()
    rows = gec_model.rows_read(nodes)
    writes = [(gec_model.SHIFTS_ADDRESS, shifts.word())] + tables.writes(rows)
    result = gec_model.write_case(output / name, writes, nodes)

    symbols = len(nodes)
    code_bytes = sum(len(packet) for packet in result.packets)
    cycles = symbols * CYCLES_PER_SYMBOL + len(writes) * CYCLES_PER_WRITE
    row_counts = ", ".join(f"{table} {len(rows[table])}" for table in gec_model.EMBEDDING_TABLES)
    print(f"{name}: {len(result.subtrees)} subtrees, {symbols} symbols, {code_bytes} code bytes "
          f"({8 * code_bytes / symbols:.2f} bits a symbol), errors {gec_model.error_text(result.sticky)}")
    print(f"  {shifts}")
    print(f"  {len(writes)} writes, rows {row_counts}, about {cycles} clock cycles in the testbench")
    if result.sticky:
        print(f"  subtree errors: {', '.join(gec_model.error_text(flags) for flags in result.errors)}")
    for line in result.statistics.summary():
        print(f"  {line}")
    sys.stdout.flush()
    return symbols, code_bytes, cycles


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("names", nargs="*", choices=[[]] + list(CASES), help="cases to write (default: all)")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT, help="folder of the case folders")
    arguments = parser.parse_args()

    symbols = 0
    code_bytes = 0
    cycles = 0
    for name in arguments.names or list(CASES):
        case_symbols, case_bytes, case_cycles = generate(name, arguments.output)
        symbols += case_symbols
        code_bytes += case_bytes
        cycles += case_cycles
    print(f"total: {symbols} symbols, {code_bytes} code bytes, about {cycles} clock cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
