#!/usr/bin/env python3
# Kloof-TL1 reference model

import argparse
import sys
from dataclasses import dataclass

LINEAR = 0
TILED = 1
MORTON = 2
LAYOUT_NAMES = {LINEAR: "linear", TILED: "tiled", MORTON: "morton"}

COORD_BITS = 15
COORD_MASK = (1 << COORD_BITS) - 1
LINE_BITS = 36
LINE_MASK = (1 << LINE_BITS) - 1
PITCH_BITS = 14
SETS = 64
WAYS = 8
BANKS = 16
TEXELS = 16
PIXELS = 4


@dataclass(frozen=True)
class Descriptor:
    base: int
    pitch: int
    layout: int
    layout_code: int


def decode_descriptor(word):
    base = word & LINE_MASK
    pitch = (word >> 36) & ((1 << PITCH_BITS) - 1)
    code = (word >> 50) & 3

    # Code 3 is an alias of linear everywhere, tag and hash included.
    layout = LINEAR if code == 3 else code
    return Descriptor(base, pitch, layout, code)


def encode_descriptor(base, pitch, layout):
    return (base & LINE_MASK) | ((pitch & ((1 << PITCH_BITS) - 1)) << 36) | ((layout & 3) << 50)


def unpack_coordinates(bus):
    return [(bus >> (COORD_BITS * pixel)) & COORD_MASK for pixel in range(PIXELS)]


def pack_coordinates(values):
    bus = 0
    for pixel, value in enumerate(values):
        bus |= (value & COORD_MASK) << (COORD_BITS * pixel)
    return bus


def quad_texels(us, vs):
    texels = []
    for pixel in range(PIXELS):
        u = us[pixel] & COORD_MASK
        v = vs[pixel] & COORD_MASK
        right = (u + 1) & COORD_MASK
        below = (v + 1) & COORD_MASK
        texels += [(u, v), (right, v), (u, below), (right, below)]
    return texels


def interleave(x, y):
    result = 0
    bit = 0
    while x or y:
        result |= (x & 1) << (2 * bit)
        result |= (y & 1) << (2 * bit + 1)
        x >>= 1
        y >>= 1
        bit += 1
    return result


def texel_location(desc, u, v):
    if desc.layout == TILED:
        line = desc.base + (v // 4) * desc.pitch + u // 4
        offset = 4 * (v % 4) + u % 4
    elif desc.layout == MORTON:
        line = desc.base + interleave(u // 4, v // 4)
        offset = interleave(u % 4, v % 4)
    else:
        line = desc.base + v * desc.pitch + u // 16
        offset = u % 16
    return line & LINE_MASK, offset


def fold(line):
    value = 0
    for field in range(10):
        value ^= (line >> (6 + 3 * field)) & 7
    return value


def set_index(line, layout):
    low = line & 0x3F
    if layout == MORTON:
        even = ((low >> 4) & 1) << 2 | ((low >> 2) & 1) << 1 | (low & 1)
        odd = ((low >> 5) & 1) << 2 | ((low >> 3) & 1) << 1 | ((low >> 1) & 1)
    else:
        even = low & 7
        odd = low >> 3
    upper = odd ^ fold(line) ^ (layout << 1)
    return (upper << 3) | even


def line_from_tag(tag, layout, set_number):
    line = tag << 6
    upper = (set_number >> 3) ^ fold(line) ^ (layout << 1)
    even = set_number & 7
    if layout == MORTON:
        for index in range(3):
            line |= ((even >> index) & 1) << (2 * index)
            line |= ((upper >> index) & 1) << (2 * index + 1)
    else:
        line |= (upper << 3) | even
    return line


def word_of(offset):
    return offset // 2


def bank_of(set_number, word):
    rotation = (set_number >> 1) & 3
    return 8 * (set_number & 1) + (word + 2 * rotation) % 8


def row_of(set_number, way):
    return ((set_number >> 1) << 3) | way


@dataclass(frozen=True)
class Texel:
    index: int
    u: int
    v: int
    line: int
    offset: int
    set_number: int
    word: int
    bank: int


def quad_map(desc, us, vs):
    texels = []
    for index, (u, v) in enumerate(quad_texels(us, vs)):
        line, offset = texel_location(desc, u, v)
        set_number = set_index(line, desc.layout)
        word = word_of(offset)
        texels.append(Texel(index, u, v, line, offset, set_number, word, bank_of(set_number, word)))
    return texels


def quad_lines(texels):
    lines = []
    for texel in texels:
        if texel.line not in lines:
            lines.append(texel.line)
    return lines


def lookup_groups(lines, lookups):
    return [lines[start:start + lookups] for start in range(0, len(lines), lookups)]


def read_passes(texels):
    # A bank word is named by its line and word, because two lines that
    # share a bank always sit in different rows.
    remaining = sorted(texels, key=lambda texel: texel.index)
    passes = []
    while remaining:
        chosen = {}
        for texel in remaining:
            chosen.setdefault(texel.bank, (texel.line, texel.word))
        mask = 0
        later = []
        for texel in remaining:
            if chosen[texel.bank] == (texel.line, texel.word):
                mask |= 1 << texel.index
            else:
                later.append(texel)
        passes.append(mask)
        remaining = later
    return passes


def is_conflict_free(texels):
    return len(read_passes(texels)) == 1


def texel_address_value(line, offset):
    return (line * 16 + offset) & 0xFFFFFFFF


def response_data(texels, value=texel_address_value):
    data = 0
    for texel in texels:
        data |= (value(texel.line, texel.offset) & 0xFFFFFFFF) << (32 * texel.index)
    return data


def fill_beat_data(line, beat, value=texel_address_value):
    data = 0
    for slot in range(8):
        data |= (value(line, 8 * beat + slot) & 0xFFFFFFFF) << (32 * slot)
    return data


def plru_touch(state, way):
    state[0] = 1 - (way >> 2)
    state[1 + (way >> 2)] = 1 - ((way >> 1) & 1)
    state[3 + (way >> 1)] = 1 - (way & 1)


def plru_victim(state, free):
    # Follow the tree, but turn away from a half that holds no free way.
    node = 0
    low, size = 0, 8
    while size > 1:
        size //= 2
        halves = [range(low, low + size), range(low + size, low + 2 * size)]
        side = state[node]
        if not any(way in free for way in halves[side]):
            side = 1 - side
        low += side * size
        node = 2 * node + 1 + side
    return low


@dataclass
class Lookup:
    line: int
    layout: int
    set_number: int
    way: int
    hit: bool


class CacheModel:
    def __init__(self, lookups=4):
        self.lookups = lookups
        self.reset()

    def reset(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.plru = [[0] * 7 for _ in range(SETS)]
        self.hits = 0
        self.misses = 0

    def invalidate(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]

    def clear_counters(self):
        self.hits = 0
        self.misses = 0

    def lookup_group(self, lines, layout):
        results = []
        for line in lines:
            set_number = set_index(line, layout)
            key = (line >> 6, layout)
            ways = self.tags[set_number]
            way = ways.index(key) if key in ways else None
            results.append(Lookup(line, layout, set_number, way, way is not None))

        # Victims come from the set's state before the group, and never take a
        # way that another lookup of the same group hit or allocated.
        for result in results:
            if result.hit:
                continue
            ways = self.tags[result.set_number]
            taken = {other.way for other in results
                     if other.set_number == result.set_number and other.way is not None}
            free = [way for way in range(WAYS) if way not in taken]
            invalid = [way for way in free if ways[way] is None]
            result.way = invalid[0] if invalid else plru_victim(self.plru[result.set_number], free)

        # Write tags and update replacement state in slot order
        for result in results:
            self.tags[result.set_number][result.way] = (result.line >> 6, layout)
            plru_touch(self.plru[result.set_number], result.way)
            if result.hit:
                self.hits += 1
            else:
                self.misses += 1
        return results

    def lookup_quad(self, desc, us, vs):
        texels = quad_map(desc, us, vs)
        results = []
        for group in lookup_groups(quad_lines(texels), self.lookups):
            results += self.lookup_group(group, desc.layout)
        return results


def parse_coordinates(text):
    if "," in text:
        values = [int(item, 0) for item in text.split(",")]
        if len(values) != PIXELS:
            raise argparse.ArgumentTypeError("need four coordinates")
        return values
    return unpack_coordinates(int(text, 0))


def build_parser():
    parser = argparse.ArgumentParser(
        description="Show how Kloof-TL1 maps one quad request to lines, sets, banks, "
                    "lookup groups, read passes and response data.")
    parser.add_argument("--desc", type=lambda text: int(text, 0),
                        help="64-bit descriptor; overrides --base, --pitch and --layout")
    parser.add_argument("--base", type=lambda text: int(text, 0), default=0, help="line address of texel (0, 0)")
    parser.add_argument("--pitch", type=lambda text: int(text, 0), default=1, help="row pitch in lines or tiles")
    parser.add_argument("--layout", default="linear", help="linear, tiled, morton or a code 0 to 3")
    parser.add_argument("--u", type=parse_coordinates, required=True,
                        help="four comma-separated u values, or the 60-bit tex_req_u bus")
    parser.add_argument("--v", type=parse_coordinates, required=True,
                        help="four comma-separated v values, or the 60-bit tex_req_v bus")
    parser.add_argument("--lookups", type=int, default=4, choices=[2, 3, 4], help="LOOKUPS parameter")
    parser.add_argument("--repeat", type=int, default=1,
                        help="send the request this many times to a cold cache and count hits and misses")
    return parser


def layout_code(text):
    names = {name: code for code, name in LAYOUT_NAMES.items()}
    return names[text] if text in names else int(text, 0)


def main(argv=None):
    args = build_parser().parse_args(argv)
    if args.desc is None:
        args.desc = encode_descriptor(args.base, args.pitch, layout_code(args.layout))
    desc = decode_descriptor(args.desc)

    # Show the request
    print(f"descriptor 0x{args.desc:016x}: base 0x{desc.base:09x} pitch {desc.pitch} "
          f"layout {desc.layout_code} ({LAYOUT_NAMES[desc.layout]})")
    print(f"tex_req_u 0x{pack_coordinates(args.u):015x} tex_req_v 0x{pack_coordinates(args.v):015x}")

    # Look up from a cold cache
    cache = CacheModel(args.lookups)
    texels = quad_map(desc, args.u, args.v)
    results = cache.lookup_quad(desc, args.u, args.v)
    for _ in range(args.repeat - 1):
        cache.lookup_quad(desc, args.u, args.v)
    way_of = {result.line: result.way for result in results}

    # Print one row per texel
    lines = quad_lines(texels)
    print("texel pixel corner     u     v          line off set word bank way row")
    for texel in texels:
        way = way_of[texel.line]
        print(f"{texel.index:5} {texel.index // 4:5} {texel.index % 4:6} {texel.u:5} {texel.v:5} "
              f"0x{texel.line:09x} {texel.offset:3} {texel.set_number:3} {texel.word:4} "
              f"{texel.bank:4} {way:3} {row_of(texel.set_number, way):3}")

    # Print lines, groups and passes
    print(f"lines {len(lines)}: " + " ".join(f"0x{line:09x}" for line in lines))
    for number, group in enumerate(lookup_groups(lines, args.lookups)):
        print(f"group {number}: " + " ".join(f"0x{line:09x}" for line in group))
    passes = read_passes(texels)
    print(f"conflict-free {'yes' if len(passes) == 1 else 'no'}, read passes {len(passes)}: "
          + " ".join(f"0x{mask:04x}" for mask in passes))
    print(f"hits {cache.hits} misses {cache.misses} after {args.repeat} request(s) from a cold cache")
    print(f"tex_rsp_data 0x{response_data(texels):0128x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
