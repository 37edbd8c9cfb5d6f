#!/usr/bin/env python3
# Azov-HGE reference model

import argparse
import random
import sys

LEVELS = 8
TABLE_ENTRIES = 8192
GRID_EDGE = 64
GRID_WORDS = GRID_EDGE ** 3 // 32
POSITION_BITS = 20
PRIME_Y = 2654435761
PRIME_Z = 805459861

# Fold masks of bank bits 1 and 2
FOLD_MASK_BIT1 = 0x1550
FOLD_MASK_BIT2 = 0x0AA8

ADDR_CTRL = 0x000000
ADDR_RES = 0x000008
ADDR_GRID = 0x010000
ADDR_TABLE = 0x100000
TABLE_STRIDE = 0x10000

SUSTAINED_RESOLUTIONS = [16 << level for level in range(LEVELS)]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def parity(value):
    return bin(value).count("1") & 1


# Marcher

def march(origin, step, count):
    samples = []
    base = [axis << 4 for axis in origin]
    for index in range(count):
        position = tuple(base[axis] + index * step[axis] for axis in range(3))
        if not all(0 <= value < (1 << POSITION_BITS) for value in position):
            break
        samples.append((index, position))
    return samples


def grid_cell(position):
    return tuple(value >> 14 for value in position)


def grid_bit_index(cell):
    cx, cy, cz = cell
    return cz * 4096 + cy * 64 + cx


def grid_macro_location(cell):
    index = grid_bit_index(cell)
    return index >> 15, (index >> 7) & 0xFF, index & 0x7F


# Level encoding

def scale(position, resolution):
    cell = []
    fraction = []
    for value in position:
        product = value * resolution
        cell.append(product >> 20)
        fraction.append((product >> 12) & 0xFF)
    return tuple(cell), tuple(fraction)


def corners(cell):
    cx, cy, cz = cell
    return [(cx + (j & 1), cy + ((j >> 1) & 1), cz + ((j >> 2) & 1)) for j in range(8)]


def corner_weights(fraction):
    fx, fy, fz = fraction
    weights = []
    for j in range(8):
        wx = fx if j & 1 else 256 - fx
        wy = fy if j & 2 else 256 - fy
        wz = fz if j & 4 else 256 - fz
        weights.append(wx * wy * wz)
    return weights


def table_index(corner):
    x, y, z = corner
    return (x ^ (y * PRIME_Y) ^ (z * PRIME_Z)) % TABLE_ENTRIES


def bank_bits(banks):
    bits = banks.bit_length() - 1
    if banks not in (4, 8, 16):
        raise ValueError(f"unsupported bank count {banks}")
    return bits


def bank_of(index, banks=8, folded=True):
    bits = bank_bits(banks)
    bank = index & (banks - 1)
    if folded:
        bank ^= parity(index & FOLD_MASK_BIT1) << 1
        if bits > 2:
            bank ^= parity(index & FOLD_MASK_BIT2) << 2
    return bank


def word_of(index):
    return index >> 5


def lane_of(index, banks=8):
    bits = bank_bits(banks)
    return (index >> bits) & ((1 << (5 - bits)) - 1)


def blend(weights, entries):
    features = []
    for shift in (0, 8):
        total = sum(weight * signed(entry >> shift, 8) for weight, entry in zip(weights, entries))
        features.append((total + (1 << 15)) >> 16)
    return tuple(features)


def encode_level(position, resolution, table):
    cell, fraction = scale(position, resolution)
    entries = [table[table_index(corner)] for corner in corners(cell)]
    return blend(corner_weights(fraction), entries)


def cell_reads(cell, banks=8, folded=True):
    reads = []
    for corner in corners(cell):
        index = table_index(corner)
        key = (bank_of(index, banks, folded), word_of(index))
        if key not in reads:
            reads.append(key)
    return reads


# Port formats

RAY_FIELDS = [
    ("ray_id", 0, 16),
    ("first", 16, 16),
    ("count", 32, 16),
    ("origin_x", 48, 16),
    ("origin_y", 64, 16),
    ("origin_z", 80, 16),
    ("step_x", 96, 16),
    ("step_y", 112, 16),
    ("step_z", 128, 16),
]


def pack_ray(ray_id, first, count, origin, step):
    values = [ray_id, first, count, *origin, *step]
    word = 0
    for (_, low, width), value in zip(RAY_FIELDS, values):
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_ray(word):
    fields = {name: (word >> low) & ((1 << width) - 1) for name, low, width in RAY_FIELDS}
    origin = (fields["origin_x"], fields["origin_y"], fields["origin_z"])
    step = tuple(signed(fields[name], 16) for name in ("step_x", "step_y", "step_z"))
    return fields["ray_id"], fields["first"], fields["count"], origin, step


def pack_features(level_features, ray_id, step_index):
    word = 0
    for level, (feature0, feature1) in enumerate(level_features):
        word |= (feature0 & 0xFFFF) << (32 * level)
        word |= (feature1 & 0xFFFF) << (32 * level + 16)
    word |= (ray_id & 0xFFFF) << 256
    word |= (step_index & 0xFFFF) << 272
    return word


# Block state

class Encoder:

    def __init__(self):
        self.resolutions = [0] * LEVELS
        self.tables = [[0] * TABLE_ENTRIES for _ in range(LEVELS)]
        self.grid = [0] * GRID_WORDS

    def write(self, address, data):
        if address == ADDR_CTRL:
            if (data & 3) == 3:
                self.clear()
        elif ADDR_RES <= address < ADDR_RES + LEVELS:
            self.resolutions[address - ADDR_RES] = data & 0xFFF
        elif ADDR_GRID <= address < ADDR_GRID + GRID_WORDS:
            self.grid[address - ADDR_GRID] = data & 0xFFFFFFFF
        elif ADDR_TABLE <= address < ADDR_TABLE + LEVELS * TABLE_STRIDE:
            level, index = divmod(address - ADDR_TABLE, TABLE_STRIDE)
            if index < TABLE_ENTRIES:
                self.tables[level][index] = data & 0xFFFF

    # BIST leaves every table and the grid at zero
    def clear(self):
        self.tables = [[0] * TABLE_ENTRIES for _ in range(LEVELS)]
        self.grid = [0] * GRID_WORDS

    def occupied(self, position):
        index = grid_bit_index(grid_cell(position))
        return (self.grid[index >> 5] >> (index & 31)) & 1 == 1

    def encode(self, position):
        return [encode_level(position, self.resolutions[level], self.tables[level]) for level in range(LEVELS)]

    def ray(self, word):
        ray_id, first, count, origin, step = unpack_ray(word)
        outputs = []
        for index, position in march(origin, step, count):
            if self.occupied(position):
                outputs.append(pack_features(self.encode(position), ray_id, first + index))
        return outputs


# Workloads

def fill_grid(cells_x, cells_y, cells_z):
    words = [0] * GRID_WORDS
    for cz in cells_z:
        for cy in cells_y:
            for cx in cells_x:
                index = grid_bit_index((cx, cy, cz))
                words[index >> 5] |= 1 << (index & 31)
    return words


def random_tables(generator):
    return [[generator.getrandbits(16) for _ in range(TABLE_ENTRIES)] for _ in range(LEVELS)]


def sustained_rays(generator, rays, step_zero=False):
    result = []
    for ray_id in range(rays):
        origin = (
            generator.randrange(0, 1 << 13),
            generator.randrange(30 << 10, 34 << 10),
            generator.randrange(30 << 10, 34 << 10),
        )
        if step_zero:
            step = (0, 0, 0)
        else:
            step = (generator.randint(3072, 4095), generator.randint(-256, 255), generator.randint(-256, 255))
        result.append((ray_id, generator.getrandbits(16), 64, origin, step))
    return result


def cell_origin(cell, resolution, generator):
    origin = []
    for value in cell:
        low = -(-(value << 16) // resolution)
        high = -(-((value + 1) << 16) // resolution)
        origin.append(generator.randrange(low, high))
    return tuple(origin)


def self_conflict_cells(resolution, banks=8, folded=True, limit=4, generator=None):
    generator = generator or random.Random(1)
    found = []
    for _ in range(200000):
        cell = tuple(generator.randrange(resolution) for _ in range(3))
        reads = cell_reads(cell, banks, folded)
        per_bank = {}
        for bank, word in reads:
            per_bank[bank] = per_bank.get(bank, 0) + 1
        if max(per_bank.values()) == 4:
            found.append(cell)
            if len(found) == limit:
                break
    return found


def latency_rays(generator, rays, resolutions, banks=8, folded=True):
    positions = []
    for level, resolution in enumerate(resolutions):
        positions.append(cell_origin((1, 1, 3), resolution, generator))
        for cell in self_conflict_cells(resolution, banks, folded, generator=generator):
            positions.append(cell_origin(cell, resolution, generator))
    while len(positions) < rays:
        positions.append(tuple(generator.randrange(1 << 16) for _ in range(3)))
    return [(ray_id, generator.getrandbits(16), 1, origin, (0, 0, 0)) for ray_id, origin in enumerate(positions)]


def stride_rays(generator, rays):
    result = []
    for ray_id in range(rays):
        axis = ray_id % 3
        origin = [generator.randrange(1 << 16) for _ in range(3)]
        origin[axis] = generator.randrange(1 << 12)
        step = [0, 0, 0]
        step[axis] = 1 << 14
        result.append((ray_id, generator.getrandbits(16), 64, tuple(origin), tuple(step)))
    return result


def random_rays(generator, rays):
    return [(ray_id, generator.getrandbits(16), 1, tuple(generator.randrange(1 << 16) for _ in range(3)), (0, 0, 0))
            for ray_id in range(rays)]


def workload(name, rays, seed=1, resolution=None):
    generator = random.Random(seed)
    everywhere = range(GRID_EDGE)
    if name in ("sustained", "peak"):
        grid = fill_grid(range(32), range(28, 36), range(28, 36))
        ray_list = sustained_rays(generator, rays, step_zero=name == "peak")
    elif name == "latency":
        grid = fill_grid(everywhere, everywhere, everywhere)
        ray_list = latency_rays(generator, rays, SUSTAINED_RESOLUTIONS)
    elif name == "stride":
        grid = fill_grid(everywhere, everywhere, everywhere)
        ray_list = stride_rays(generator, rays)
    elif name == "random":
        grid = fill_grid(everywhere, everywhere, everywhere)
        ray_list = random_rays(generator, rays)
    else:
        raise ValueError(f"unknown workload {name}")
    if resolution:
        resolutions = [resolution] * LEVELS
    elif name == "stride":
        resolutions = [512] * LEVELS
    else:
        resolutions = list(SUSTAINED_RESOLUTIONS)
    return resolutions, grid, ray_list


def register_writes(resolutions, grid, tables):
    writes = [(ADDR_RES + level, value) for level, value in enumerate(resolutions)]
    writes += [(ADDR_GRID + index, value) for index, value in enumerate(grid) if value]
    for level, table in enumerate(tables):
        writes += [(ADDR_TABLE + level * TABLE_STRIDE + index, value) for index, value in enumerate(table) if value]
    return writes


# Command line

def read_hex_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                yield [int(token, 16) for token in line.split()]


def command_run(arguments):
    encoder = Encoder()
    for address, data in read_hex_lines(arguments.registers):
        encoder.write(address, data)
    output = open(arguments.output, "w") if arguments.output else sys.stdout
    rays = 0
    samples = 0
    for (word,) in read_hex_lines(arguments.rays):
        for feature_word in encoder.ray(word):
            output.write(f"{feature_word:072x}\n")
            samples += 1
        rays += 1
    if output is not sys.stdout:
        output.close()
    print(f"model: {rays} rays, {samples} samples", file=sys.stderr)


def command_workload(arguments):
    resolutions, grid, ray_list = workload(arguments.name, arguments.count, arguments.seed, arguments.resolution)
    tables = random_tables(random.Random(arguments.seed + 1))
    with open(arguments.registers, "w") as handle:
        for address, data in register_writes(resolutions, grid, tables):
            handle.write(f"{address:06x} {data:08x}\n")
    with open(arguments.rays, "w") as handle:
        for ray in ray_list:
            handle.write(f"{pack_ray(*ray):036x}\n")
    print(f"model: workload {arguments.name}, {len(ray_list)} rays", file=sys.stderr)


def command_sample(arguments):
    position = tuple(arguments.position)
    cell, fraction = scale(position, arguments.resolution)
    print(f"cell {cell} fraction {fraction}")
    for j, (corner, weight) in enumerate(zip(corners(cell), corner_weights(fraction))):
        index = table_index(corner)
        bank = bank_of(index, arguments.banks, not arguments.plain)
        print(f"corner {j} {corner} h {index:04x} bank {bank} word {word_of(index)} "
              f"lane {lane_of(index, arguments.banks)} weight {weight}")


def main():
    parser = argparse.ArgumentParser(description="Azov-HGE reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="expected feature words for a register file and a ray file")
    run.add_argument("--registers", required=True, help="lines of hex address and data")
    run.add_argument("--rays", required=True, help="lines of 144-bit hex ray words")
    run.add_argument("--output", help="file for 288-bit hex feature words (default stdout)")
    run.set_defaults(handler=command_run)

    generate = commands.add_parser("workload", help="write the register and ray files of a workload")
    generate.add_argument("name", choices=["sustained", "peak", "latency", "stride", "random"])
    generate.add_argument("--count", type=int, default=64, help="rays")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--resolution", type=int, help="one resolution for every level")
    generate.add_argument("--registers", required=True)
    generate.add_argument("--rays", required=True)
    generate.set_defaults(handler=command_workload)

    sample = commands.add_parser("sample", help="print the corners of one position at one level")
    sample.add_argument("--position", type=int, nargs=3, required=True, help="x y z in units of 2^-20")
    sample.add_argument("--resolution", type=int, required=True)
    sample.add_argument("--banks", type=int, default=8)
    sample.add_argument("--plain", action="store_true", help="bank h[2:0] without the fold")
    sample.set_defaults(handler=command_sample)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
