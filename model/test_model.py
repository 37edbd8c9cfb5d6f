#!/usr/bin/env python3
# Azov-HGE model self-checks

import os
import random
import sys
import traceback

# Keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model
import hge_model


def stream(count, level_reads):
    return [[level_reads(sample) for sample in range(count)] for _ in range(hge_model.LEVELS)]


def spread_reads(sample):
    return tuple((bank << 8) | ((sample * 7 + bank) & 0xFF) for bank in range(8))


def crowded_reads(sample):
    return tuple((bank << 8) | ((sample * 4 + corner) & 0xFF) for corner, bank in enumerate([0, 0, 0, 0, 1, 1, 1, 1]))


def test_hash_multipliers():
    assert hge_model.PRIME_Y % 8192 == 6577
    assert hge_model.PRIME_Z % 8192 == 6037
    generator = random.Random(3)
    for _ in range(1000):
        x, y, z = (generator.randrange(4097) for _ in range(3))
        assert hge_model.table_index((x, y, z)) == (x ^ (y * 6577) ^ (z * 6037)) % 8192


def test_weights_sum():
    generator = random.Random(4)
    for _ in range(1000):
        fraction = tuple(generator.randrange(256) for _ in range(3))
        assert sum(hge_model.corner_weights(fraction)) == 1 << 24


def test_bank_word_lane_identify_entry():
    for banks in (4, 8, 16):
        for folded in (False, True):
            seen = set()
            for index in range(hge_model.TABLE_ENTRIES):
                seen.add((hge_model.bank_of(index, banks, folded), hge_model.word_of(index),
                          hge_model.lane_of(index, banks)))
            assert len(seen) == hge_model.TABLE_ENTRIES, (banks, folded)


def test_fold_bits():
    assert hge_model.bank_of(0x0010) == 0b010
    assert hge_model.bank_of(0x0008) == 0b100
    assert hge_model.bank_of(0x1000) == 0b010
    assert hge_model.bank_of(0x0800) == 0b100
    assert hge_model.bank_of(0x1FFF, folded=False) == 0b111


def test_at_most_four_corners_on_a_bank():
    generator = random.Random(5)
    for folded in (False, True):
        for _ in range(5000):
            cell = tuple(generator.randrange(4096) for _ in range(3))
            banks = [hge_model.bank_of(hge_model.table_index(corner), 8, folded) for corner in hge_model.corners(cell)]
            assert max(banks.count(bank) for bank in banks) <= 4


def test_plain_cell_113_self_conflict():
    reads = hge_model.cell_reads((1, 1, 3), folded=False)
    on_bank_seven = [word for bank, word in reads if bank == 7]
    assert len(on_bank_seven) == 4


def test_constant_table_blend():
    generator = random.Random(6)
    for entry in (0x0000, 0x7F80, 0x807F, 0x01FF):
        position = tuple(generator.randrange(1 << 20) for _ in range(3))
        table = [entry] * hge_model.TABLE_ENTRIES
        expected = (hge_model.signed(entry, 8) * 256, hge_model.signed(entry >> 8, 8) * 256)
        assert hge_model.encode_level(position, 2048, table) == expected


def test_blend_rounding():
    weights = [1 << 15] + [0] * 7
    assert hge_model.blend(weights, [0x0101] + [0] * 7) == (1, 1)
    assert hge_model.blend(weights, [0xFFFF] + [0] * 7) == (0, 0)
    assert hge_model.blend([1 << 24] + [0] * 7, [0x8080] + [0] * 7) == (-32768, -32768)


def test_march_ends_at_cube_edge():
    samples = hge_model.march((0xFFF0, 0, 0), (1 << 10, 0, 0), 100)
    assert len(samples) == 1 + ((1 << 20) - 1 - (0xFFF0 << 4)) // (1 << 10)
    assert len(hge_model.march((0xFF00, 0, 0), (256, 0, 0), 100)) == 16
    assert hge_model.march((100, 100, 100), (-2000, 0, 0), 100)[-1][0] == 0
    assert hge_model.march((100, 100, 100), (0, 0, 0), 0) == []


def test_step_index_wraps():
    encoder = hge_model.Encoder()
    encoder.grid = [0xFFFFFFFF] * hge_model.GRID_WORDS
    words = encoder.ray(hge_model.pack_ray(5, 0xFFF0, 32, (1000, 1000, 1000), (16, 0, 0)))
    indices = [(word >> 272) & 0xFFFF for word in words]
    assert indices[15] == 0xFFFF and indices[16] == 0x0000 and len(indices) == 32
    assert all((word >> 256) & 0xFFFF == 5 and word >> 288 == 0 for word in words)


def test_ray_fields_round_trip():
    ray = (0x1234, 0xFFFE, 64, (1, 0x8000, 0xFFFF), (-1, 4095, -256))
    assert hge_model.unpack_ray(hge_model.pack_ray(*ray)) == ray


def test_register_port_load():
    encoder = hge_model.Encoder()
    encoder.write(hge_model.ADDR_RES + 3, 0x12345)
    encoder.write(hge_model.ADDR_TABLE + 3 * hge_model.TABLE_STRIDE + 77, 0xABCD1234)
    encoder.write(hge_model.ADDR_GRID + 5, 0xFFFFFFFF)
    assert encoder.resolutions[3] == 0x345
    assert encoder.tables[3][77] == 0x1234
    assert encoder.occupied((5 * 32 << 14, 0, 0))
    encoder.write(hge_model.ADDR_CTRL, 1)
    assert encoder.tables[3][77] == 0x1234
    encoder.write(hge_model.ADDR_CTRL, 3)
    assert encoder.tables[3][77] == 0 and encoder.grid[5] == 0


def test_grid_mapping():
    assert hge_model.grid_macro_location((63, 63, 63)) == (7, 255, 127)
    assert hge_model.grid_macro_location((1, 0, 8)) == (1, 0, 1)


def test_lone_latency():
    result = cycle_model.simulate(stream(20, spread_reads), 16, 24, 4, 8, lone=True)
    assert set(result.latencies) == {25}
    result = cycle_model.simulate(stream(20, crowded_reads), 16, 24, 4, 8, lone=True)
    assert set(result.latencies) == {28}


def test_credit_loop():
    result = cycle_model.simulate(stream(3000, spread_reads), 8, 64, 4, 8)
    assert abs(result.rate(2000) - 8000 / 9) < 2
    result = cycle_model.simulate(stream(3000, spread_reads), 9, 64, 4, 8)
    assert result.rate(2000) == 1000


def test_slot_loop():
    result = cycle_model.simulate(stream(3000, spread_reads), 64, 20, 4, 8)
    assert abs(result.rate(2000) - 20000 / 21) < 2
    result = cycle_model.simulate(stream(3000, spread_reads), 64, 21, 4, 8)
    assert result.rate(2000) == 1000


def test_crowded_stream_rate():
    result = cycle_model.simulate(stream(3000, crowded_reads), 64, 64, 4, 8)
    assert abs(result.rate(2000) - 250) < 2


def test_shared_reads_merge():
    reads = [[crowded_reads(0)] * 3000 for _ in range(hge_model.LEVELS)]
    result = cycle_model.simulate(reads, 16, 24, 4, 8)
    assert result.rate(2000) > 990


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"{name} ... ok", flush=True)
        except Exception:
            failures += 1
            print(f"{name} ... FAIL", flush=True)
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} checks passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
