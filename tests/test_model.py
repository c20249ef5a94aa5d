# Reference model checks

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import kloof_model as km  # noqa: E402

WRAP = [32766, 32767]


def square_quad(u0, v0):
    us = [u0, u0 + 1, u0, u0 + 1]
    vs = [v0, v0, v0 + 1, v0 + 1]
    return [u & km.COORD_MASK for u in us], [v & km.COORD_MASK for v in vs]


def window_conflict_free(desc, u0, v0):
    us, vs = square_quad(u0, v0)
    return km.is_conflict_free(km.quad_map(desc, us, vs))


def lines_in_set(set_number, layout, count, start=0x4000):
    lines = []
    line = start
    while len(lines) < count:
        if km.set_index(line, layout) == set_number:
            lines.append(line)
        line += 1
    return lines


# Addressing

def test_descriptor_fields():
    word = km.encode_descriptor(0xABCDE1234, 0x2A5B, km.MORTON) | (0xFFF << 52)
    desc = km.decode_descriptor(word)
    assert (desc.base, desc.pitch, desc.layout) == (0xABCDE1234, 0x2A5B, km.MORTON)

    # Check that code 3 behaves as linear
    alias = km.decode_descriptor(km.encode_descriptor(0x100, 5, 3))
    assert (alias.layout, alias.layout_code) == (km.LINEAR, 3)


def test_coordinate_bus_and_footprint():
    bus = km.pack_coordinates([1, 2, 0x7FFF, 0x1234])
    assert bus == 1 | 2 << 15 | 0x7FFF << 30 | 0x1234 << 45
    assert km.unpack_coordinates(bus) == [1, 2, 0x7FFF, 0x1234]

    # Wrap the second row and column modulo 2^15
    texels = km.quad_texels([32767, 0, 0, 0], [32767, 0, 0, 0])
    assert texels[0:4] == [(32767, 32767), (0, 32767), (32767, 0), (0, 0)]


def test_linear_worked_case():
    desc = km.Descriptor(0x200, 5, km.LINEAR, km.LINEAR)
    texels = km.quad_map(desc, [15, 15, 15, 15], [3, 3, 3, 3])
    left, right = texels[0], texels[1]
    assert (left.line, left.offset, left.set_number, left.word, left.bank) == (0x20F, 15, 7, 7, 13)
    assert (right.line, right.offset, right.set_number, right.word, right.bank) == (0x210, 0, 24, 0, 0)


def test_tiled_worked_case():
    desc = km.Descriptor(0x1000, 10, km.TILED, km.TILED)
    texel = km.quad_map(desc, [5] * 4, [9] * 4)[0]
    assert (texel.line, texel.offset, texel.set_number, texel.word, texel.bank) == (0x1015, 5, 13, 2, 14)
    assert km.row_of(13, 3) == 51


def test_morton_worked_case():
    desc = km.Descriptor(0x40, 0, km.MORTON, km.MORTON)
    texel = km.quad_map(desc, [13] * 4, [10] * 4)[0]
    assert (texel.line, texel.offset, texel.set_number, texel.word, texel.bank) == (0x4D, 9, 59, 4, 14)
    assert km.row_of(59, 5) == 237


def test_line_address_wraps():
    desc = km.Descriptor(km.LINE_MASK, 3, km.LINEAR, km.LINEAR)
    assert km.texel_location(desc, 16, 0) == (0, 0)
    assert km.texel_location(desc, 0, 1) == (2, 0)


# Set hash and banks

def test_set_hash_recovers_line():
    generator = random.Random(1)
    checked = 0
    for layout in (km.LINEAR, km.TILED, km.MORTON):
        for _ in range(200):
            tag = generator.getrandbits(30)
            sets = set()
            for low in range(64):
                line = tag << 6 | low
                set_number = km.set_index(line, layout)
                assert km.line_from_tag(tag, layout, set_number) == line
                sets.add(set_number)
                checked += 1
            assert len(sets) == 64
    print(f"set hash inverted for {checked} lines")


def test_one_line_in_two_layouts():
    generator = random.Random(2)
    for _ in range(2000):
        line = generator.getrandbits(36)
        entries = {(km.set_index(line, layout), layout) for layout in (km.LINEAR, km.TILED, km.MORTON)}
        assert len(entries) == 3
        assert km.set_index(line, km.LINEAR) != km.set_index(line, km.TILED)

    # Hold both copies in the cache at once
    cache = km.CacheModel()
    line = 0x123456789
    assert not cache.lookup_group([line], km.LINEAR)[0].hit
    assert not cache.lookup_group([line], km.TILED)[0].hit
    assert cache.lookup_group([line], km.LINEAR)[0].hit
    assert cache.lookup_group([line], km.TILED)[0].hit


def test_bank_depends_on_low_line_bits():
    # The claim checks below enumerate residues, and rely on this.
    generator = random.Random(3)
    for _ in range(5000):
        line = generator.getrandbits(36)
        other = generator.getrandbits(36)
        for layout, mask in ((km.LINEAR, 7), (km.TILED, 7), (km.MORTON, 0x1F)):
            same = (other & ~mask) | (line & mask)
            assert km.set_index(line, layout) & 7 == km.set_index(same, layout) & 7


def test_bank_spread():
    for set_number in range(km.SETS):
        banks = {km.bank_of(set_number, word) for word in range(8)}
        assert len(banks) == 8
        assert all(bank // 8 == set_number & 1 for bank in banks)
        rows = {km.row_of(set_number, way) for way in range(km.WAYS)}
        assert len(rows) == 8


# Lookup groups and read passes

def test_six_line_linear_quad():
    desc = km.Descriptor(0x1000, 100, km.LINEAR, km.LINEAR)
    texels = km.quad_map(desc, [15, 16, 15, 16], [0, 0, 1, 1])
    lines = km.quad_lines(texels)
    assert lines == [0x1000, 0x1001, 0x1064, 0x1065, 0x10C8, 0x10C9]
    assert km.lookup_groups(lines, 4) == [lines[0:4], lines[4:6]]
    assert km.lookup_groups(lines, 2) == [lines[0:2], lines[2:4], lines[4:6]]


def test_passes_for_linear_pitch_four():
    desc = km.Descriptor(0, 4, km.LINEAR, km.LINEAR)
    us, vs = square_quad(0, 0)
    assert km.read_passes(km.quad_map(desc, us, vs)) == [0x33FF, 0xCC00]


def test_passes_take_lowest_texel_first():
    desc = km.Descriptor(0, 8, km.LINEAR, km.LINEAR)
    texels = km.quad_map(desc, [0, 0, 0, 0], [2, 0, 4, 0])

    # Every line has set bits 2:0 at zero, so word 0 of all six lines is in bank 0
    assert km.read_passes(texels) == [0x0003, 0x000C, 0x3030, 0xC0C0, 0x0300, 0x0C00]


# Response data

def test_response_lanes_and_fill_beats():
    desc = km.Descriptor(0x300, 2, km.TILED, km.TILED)
    texels = km.quad_map(desc, [0, 2, 4, 6], [0, 1, 2, 3])
    data = km.response_data(texels)
    for texel in texels:
        lane = (data >> (32 * texel.index)) & 0xFFFFFFFF
        assert lane == texel.line * 16 + texel.offset
    beat = km.fill_beat_data(0x300, 1)
    assert [(beat >> (32 * slot)) & 0xFFFFFFFF for slot in range(8)] == [0x3008 + slot for slot in range(8)]


# Cache model

def test_plru_victim_after_full_set():
    lines = lines_in_set(9, km.TILED, 10)
    cache = km.CacheModel()
    ways = [cache.lookup_group([line], km.TILED)[0].way for line in lines[:8]]
    assert ways == list(range(8))

    # Touch way 0, then the next miss goes to way 4
    assert cache.lookup_group([lines[0]], km.TILED)[0].hit
    result = cache.lookup_group([lines[8]], km.TILED)[0]
    assert (result.hit, result.way) == (False, 4)
    assert not cache.lookup_group([lines[4]], km.TILED)[0].hit
    assert (cache.hits, cache.misses) == (1, 10)


def test_group_allocates_distinct_ways():
    lines = lines_in_set(17, km.LINEAR, 12)
    cache = km.CacheModel()
    for line in lines[:7]:
        cache.lookup_group([line], km.LINEAR)
    results = cache.lookup_group([lines[0], lines[7], lines[8], lines[9]], km.LINEAR)
    assert results[0].hit
    assert results[1].way == 7
    ways = [result.way for result in results]
    assert len(set(ways)) == 4


def test_counters_for_quad_sequence():
    cache = km.CacheModel(lookups=2)
    linear = km.Descriptor(0x1000, 100, km.LINEAR, km.LINEAR)
    tiled = km.Descriptor(0x1000, 100, km.TILED, km.TILED)
    wide = ([15, 16, 15, 16], [0, 0, 1, 1])
    cache.lookup_quad(linear, *wide)
    cache.lookup_quad(linear, *wide)
    cache.lookup_quad(tiled, [0, 1, 0, 1], [0, 0, 1, 1])
    assert (cache.hits, cache.misses) == (6, 7)

    # Miss again after invalidate
    cache.invalidate()
    cache.lookup_quad(linear, *wide)
    assert (cache.hits, cache.misses) == (6, 13)


def test_command_line_runs(capsys):
    assert km.main(["--layout", "tiled", "--pitch", "10", "--u", "5,6,5,6", "--v", "9,9,10,10"]) == 0
    output = capsys.readouterr().out
    assert "conflict-free yes" in output
    assert "hits 0 misses 1" in output


# Conflict-free claims

def claim_windows(layout, residue_bases, pitches, us, vs):
    high = 0x5A5A5 << 5
    checked = 0
    for base in residue_bases:
        for pitch in pitches:
            desc = km.Descriptor((high | base) & km.LINE_MASK, pitch, layout, layout)
            for u0 in us:
                for v0 in vs:
                    assert window_conflict_free(desc, u0, v0), (layout, base, pitch, u0, v0)
                    checked += 1
    return checked


def random_quads(layout, accept, count, seed):
    generator = random.Random(seed)
    checked = 0
    while checked < count:
        base = generator.getrandbits(36)
        pitch = generator.getrandbits(14)
        if not accept(base, pitch):
            continue
        desc = km.Descriptor(base, pitch, layout, layout)
        u0 = generator.getrandbits(15)
        v0 = generator.getrandbits(15)
        us = [(u0 + generator.getrandbits(1)) & km.COORD_MASK for _ in range(4)]
        vs = [(v0 + generator.getrandbits(1)) & km.COORD_MASK for _ in range(4)]
        assert km.is_conflict_free(km.quad_map(desc, us, vs)), (layout, base, pitch, us, vs)
        checked += 1
    return checked


def test_tiled_claim():
    pitches = [pitch for pitch in range(16) if pitch % 8 in (0, 2, 1, 3, 5, 7)]
    windows = claim_windows(km.TILED, range(8), pitches, list(range(8)) + WRAP, list(range(8)) + WRAP)
    quads = random_quads(km.TILED, lambda base, pitch: pitch % 8 not in (4, 6), 1500, 10)
    print(f"tiled: {windows} windows and {quads} random quads conflict-free")


def test_morton_claim():
    us = list(range(32)) + WRAP
    vs = list(range(16)) + WRAP
    windows = claim_windows(km.MORTON, [0, 16], [0, 0x3FFF], us, vs)
    quads = random_quads(km.MORTON, lambda base, pitch: base % 16 == 0, 1500, 11)
    print(f"morton: {windows} windows and {quads} random quads conflict-free")


def test_linear_claim():
    pitches = [pitch for pitch in range(1, 17) if pitch % 4]
    windows = claim_windows(km.LINEAR, range(8), pitches, list(range(16)) + WRAP, [0, 1] + WRAP)
    quads = random_quads(km.LINEAR, lambda base, pitch: pitch % 4 != 0, 1500, 12)
    print(f"linear: {windows} windows and {quads} random quads conflict-free")


def first_conflict(layout, base, pitch, us, vs):
    desc = km.Descriptor(base, pitch, layout, layout)
    for u0 in us:
        for v0 in vs:
            if not window_conflict_free(desc, u0, v0):
                return u0, v0
    return None


@pytest.mark.parametrize("pitch", [4, 6, 12, 14, 0x3FFC])
def test_tiled_excluded_pitch_conflicts(pitch):
    assert first_conflict(km.TILED, 0x777, pitch, range(8), range(8)) is not None


@pytest.mark.parametrize("pitch", [4, 8, 12, 0x3FF8])
def test_linear_excluded_pitch_conflicts(pitch):
    assert first_conflict(km.LINEAR, 0x777, pitch, range(16), range(4)) is not None


@pytest.mark.parametrize("base", range(1, 16))
def test_morton_unaligned_base_conflicts(base):
    assert first_conflict(km.MORTON, 0x1200 + base, 0, range(32), range(16)) is not None


def test_linear_pitch_zero_is_degenerate():
    # Every row is the same line, so the window shares words instead of
    # conflicting, although the pitch is a multiple of 4.
    assert first_conflict(km.LINEAR, 0x777, 0, range(16), range(4)) is None
