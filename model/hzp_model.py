#!/usr/bin/env python3
"""Bit-exact reference model of the Coot-HZP pyramid update."""

import argparse
import random
import sys

MASK32 = 0xFFFFFFFF
NEGATIVE_ZERO = 0x80000000
MAX_LEVELS = 10
TILE_SIZE = 8
BEAT_BYTES = 64

CLEARED = 0
DELTA8 = 1
DELTA16 = 2
RAW = 3
BEATS = {CLEARED: 1, DELTA8: 2, DELTA16: 3, RAW: 4}

# set only by --inject, to show that the self-test catches a broken model
_faults = set()


def canonical(sample):
    if sample == NEGATIVE_ZERO and "negative-zero" not in _faults:
        return 0
    return sample


def _word(payload, offset, size):
    return int.from_bytes(payload[offset:offset + size], "little")


def decode_tile(fmt, beats):
    """The 64 samples of a tile, in row-major order, after -0.0 replacement."""
    if len(beats) != BEATS[fmt]:
        raise ValueError(f"format {fmt} takes {BEATS[fmt]} beats, not {len(beats)}")
    payload = b"".join(bytes(beat) for beat in beats)
    if fmt == CLEARED:
        samples = [_word(payload, 0, 4)] * 64
    elif fmt == DELTA8:
        base = _word(payload, 0, 4)
        samples = [(base + payload[4 + i]) & MASK32 for i in range(64)]
    elif fmt == DELTA16:
        base = _word(payload, 0, 4)
        samples = [(base + _word(payload, 4 + 2 * i, 2)) & MASK32 for i in range(64)]
    else:
        samples = [_word(payload, 4 * i, 4) for i in range(64)]
    return [canonical(sample) for sample in samples]


def encode_tile(fmt, base, values, filler=None):
    """Beats of a tile (list of 64-byte bytes). values are the deltas, or the samples for raw."""
    count = BEATS[fmt]
    filler = filler or (lambda index: 0)
    payload = bytearray(filler(index) & 0xFF for index in range(count * BEAT_BYTES))
    if fmt == CLEARED:
        payload[0:4] = base.to_bytes(4, "little")
    elif fmt == DELTA8:
        payload[0:4] = base.to_bytes(4, "little")
        for i, delta in enumerate(values):
            payload[4 + i] = delta & 0xFF
    elif fmt == DELTA16:
        payload[0:4] = base.to_bytes(4, "little")
        for i, delta in enumerate(values):
            payload[4 + 2 * i:6 + 2 * i] = (delta & 0xFFFF).to_bytes(2, "little")
    else:
        for i, sample in enumerate(values):
            payload[4 * i:4 * i + 4] = (sample & MASK32).to_bytes(4, "little")
    return [bytes(payload[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]) for b in range(count)]


def inside_mask(width, height, row, col):
    """One flag per sample: whether its pixel lies inside the surface."""
    mask = []
    for i in range(64):
        x = TILE_SIZE * col + i % TILE_SIZE
        y = TILE_SIZE * row + i // TILE_SIZE
        if "mask" in _faults:
            mask.append(True)
        else:
            mask.append(x < width and y < height)
    return mask


def tile_bound(samples, mask):
    chosen = [sample for sample, inside in zip(samples, mask) if inside]
    if not chosen:
        raise ValueError("a tile must hold at least one sample inside the surface")
    return min(chosen), max(chosen)


def entry_value(bound):
    low, high = bound
    return (high << 32) | low


def entry_bound(value):
    return value & MASK32, value >> 32


def merge(bounds):
    bounds = list(bounds)
    return min(low for low, _ in bounds), max(high for _, high in bounds)


class Geometry:
    def __init__(self, width, height):
        if not (1 <= width <= 4096 and 1 <= height <= 4096):
            raise ValueError("width and height must lie in 1..4096")
        self.width = width
        self.height = height
        self.tiles_wide = ((width - 1) >> 3) + 1
        self.tiles_high = ((height - 1) >> 3) + 1
        self.cols = [((self.tiles_wide - 1) >> k) + 1 for k in range(MAX_LEVELS)]
        self.rows = [((self.tiles_high - 1) >> k) + 1 for k in range(MAX_LEVELS)]
        self.levels = next(count for count in range(1, MAX_LEVELS + 1)
                           if self.cols[count - 1] == 1 and self.rows[count - 1] == 1)

    def address(self, bases, level, row, col):
        if "aligned-rows" in _faults:
            pitch = (self.cols[level] + 1) & ~1
            return bases[level] + 8 * (row * pitch + col)
        return bases[level] + 8 * (row * self.cols[level] + col)


class Rectangle:
    def __init__(self, col_first, col_last, row_first, row_last):
        self.col_first = col_first
        self.col_last = col_last
        self.row_first = row_first
        self.row_last = row_last

    def valid_for(self, geometry):
        return (self.col_first <= self.col_last < geometry.tiles_wide
                and self.row_first <= self.row_last < geometry.tiles_high)

    def written(self, level):
        """Rows and columns (first and last, inclusive) written at a level."""
        return (self.row_first >> level, self.row_last >> level,
                self.col_first >> level, self.col_last >> level)

    def tiles(self):
        return [(row, col) for row in range(self.row_first, self.row_last + 1)
                for col in range(self.col_first, self.col_last + 1)]


def expected_entries(geometry, rectangle):
    total = 0
    for level in range(geometry.levels):
        r0, r1, c0, c1 = rectangle.written(level)
        total += (r1 - r0 + 1) * (c1 - c0 + 1)
    return total


def child_range(geometry, rectangle, level):
    """Rows and columns of the level-1 below grid that feed the written parents of a level."""
    r0, r1, c0, c1 = rectangle.written(level)
    return (2 * r0, min(2 * r1 + 1, geometry.rows[level - 1] - 1),
            2 * c0, min(2 * c1 + 1, geometry.cols[level - 1] - 1))


def read_back_positions(geometry, rectangle):
    """(level, row, col) of the old entries that a job needs, by child level, each in raster order."""
    positions = []
    for level in range(1, geometry.levels):
        w0, w1, v0, v1 = rectangle.written(level - 1)
        e0, e1, f0, f1 = child_range(geometry, rectangle, level)
        for row in range(e0, e1 + 1):
            for col in range(f0, f1 + 1):
                if not (w0 <= row <= w1 and v0 <= col <= v1):
                    positions.append((level - 1, row, col))
    return positions


class JobResult:
    def __init__(self, writes, reads, entries):
        self.writes = writes
        self.reads = reads
        self.expected_entries = entries


def run_job(width, height, rectangle, bases, tiles, old_memory):
    """The pyramid update of one job.

    tiles holds (format, beats) for each tile of the rectangle in raster order.
    old_memory maps byte addresses to 64-bit entries and must hold every entry read back.
    writes are (level, row, col, address, value) in level and raster order.
    reads are (level, row, col, address) of the old entries used.
    """
    geometry = Geometry(width, height)
    if not rectangle.valid_for(geometry):
        raise ValueError("the rectangle does not lie inside the surface")
    positions = rectangle.tiles()
    if len(tiles) != len(positions):
        raise ValueError(f"the rectangle holds {len(positions)} tiles, not {len(tiles)}")

    current = {}
    for (row, col), (fmt, beats) in zip(positions, tiles):
        samples = decode_tile(fmt, beats)
        current[(0, row, col)] = tile_bound(samples, inside_mask(width, height, row, col))

    reads = []
    for level in range(1, geometry.levels):
        w0, w1, v0, v1 = rectangle.written(level - 1)
        r0, r1, c0, c1 = rectangle.written(level)
        for row in range(r0, r1 + 1):
            for col in range(c0, c1 + 1):
                children = []
                for dy in (0, 1):
                    for dx in (0, 1):
                        child_row, child_col = 2 * row + dy, 2 * col + dx
                        if child_row >= geometry.rows[level - 1] or child_col >= geometry.cols[level - 1]:
                            continue
                        if w0 <= child_row <= w1 and v0 <= child_col <= v1:
                            children.append(current[(level - 1, child_row, child_col)])
                        else:
                            address = geometry.address(bases, level - 1, child_row, child_col)
                            if address not in old_memory:
                                raise KeyError(f"old entry ({level - 1}, {child_row}, {child_col}) at {address:#x} is missing")
                            reads.append((level - 1, child_row, child_col, address))
                            children.append(entry_bound(old_memory[address]))
                current[(level, row, col)] = merge(children)

    writes = []
    for level in range(geometry.levels):
        r0, r1, c0, c1 = rectangle.written(level)
        for row in range(r0, r1 + 1):
            for col in range(c0, c1 + 1):
                value = entry_value(current[(level, row, col)])
                writes.append((level, row, col, geometry.address(bases, level, row, col), value))
    reads.sort()
    return JobResult(writes, reads, expected_entries(geometry, rectangle))


def full_pyramid_by_region(width, height, samples_at):
    """Every entry of every level, each bound taken over its whole pixel region.

    samples_at(row, col) gives a tile's decoded samples. This is an independent
    reference for the self-test.
    """
    geometry = Geometry(width, height)
    entries = {}
    for level in range(geometry.levels):
        span = 1 << level
        for row in range(geometry.rows[level]):
            for col in range(geometry.cols[level]):
                chosen = []
                for tile_row in range(row * span, min((row + 1) * span, geometry.tiles_high)):
                    for tile_col in range(col * span, min((col + 1) * span, geometry.tiles_wide)):
                        samples = samples_at(tile_row, tile_col)
                        for i, sample in enumerate(samples):
                            x = TILE_SIZE * tile_col + i % TILE_SIZE
                            y = TILE_SIZE * tile_row + i // TILE_SIZE
                            if x < width and y < height:
                                chosen.append(sample)
                entries[(level, row, col)] = (min(chosen), max(chosen))
    return entries


def random_tile(generator, fmt):
    """A tile of the format with a spread of ordinary and extreme values."""
    if fmt == CLEARED:
        base = generator.choice([0, NEGATIVE_ZERO, 0x7F800000, 0x3F800000, generator.getrandbits(32)])
        return encode_tile(fmt, base, [], generator.getrandbits)
    if fmt == RAW:
        pool = [0, NEGATIVE_ZERO, 0x7F800000, MASK32, 1]
        values = [generator.choice(pool) if generator.random() < 0.2 else generator.getrandbits(32) for _ in range(64)]
        return encode_tile(fmt, 0, values, generator.getrandbits)
    limit = 0xFF if fmt == DELTA8 else 0xFFFF
    base = generator.choice([0, 0x7FFFFFFF, MASK32 - 5, 0x3F000000, generator.getrandbits(32)])
    values = [generator.choice([0, 1, limit]) if generator.random() < 0.3 else generator.randint(0, limit) for _ in range(64)]
    return encode_tile(fmt, base, values, generator.getrandbits)


def _expect(condition, text, failures):
    if not condition:
        failures.append(text)


def self_test(seed):
    failures = []

    # decode known answers
    beats = encode_tile(CLEARED, NEGATIVE_ZERO, [])
    _expect(decode_tile(CLEARED, beats) == [0] * 64, "cleared -0.0 reads as +0.0", failures)
    beats = encode_tile(DELTA8, 0x7FFFFFFF, [1] + [0] * 62 + [0xFF])
    samples = decode_tile(DELTA8, beats)
    _expect(samples[0] == 0 and samples[1] == 0x7FFFFFFF and samples[63] == 0x800000FE,
            "8-bit deltas, a sum of -0.0 and the last delta in beat 1", failures)
    _expect(beats[1][0:4] == bytes([0, 0, 0, 0xFF]) and beats[0][4] == 1, "8-bit delta 63 sits in beat 1 byte 3", failures)
    beats = encode_tile(DELTA16, MASK32 - 1, [0] * 62 + [1, 0xFFFF])
    samples = decode_tile(DELTA16, beats)
    _expect(samples[62] == MASK32 and samples[63] == 0xFFFD and samples[0] == MASK32 - 1,
            "16-bit deltas wrap modulo 2^32", failures)
    _expect(beats[2][0:4] == bytes([1, 0, 0xFF, 0xFF]), "16-bit deltas 62 and 63 sit in beat 2", failures)
    beats = encode_tile(RAW, 0, list(range(64)))
    _expect(beats[3][0:4] == (48).to_bytes(4, "little") and decode_tile(RAW, beats) == list(range(64)),
            "raw sample 48 opens beat 3", failures)

    # bounds, masks and unsigned order
    samples = [0x3F800000] * 64
    samples[9] = 0
    samples[63] = 0x7F800000
    _expect(tile_bound(samples, inside_mask(8, 8, 0, 0)) == (0, 0x7F800000), "full tile bound", failures)
    _expect(tile_bound(samples, inside_mask(7, 7, 0, 0)) == (0, 0x3F800000), "7x7 surface drops the last row and column", failures)
    _expect(tile_bound(samples, inside_mask(1, 1, 0, 0)) == (0x3F800000, 0x3F800000), "1x1 surface keeps one sample", failures)

    # geometry and layout
    geometry = Geometry(24, 8)
    _expect(geometry.cols[:3] == [3, 2, 1] and geometry.levels == 3, "24-pixel row has 3, 2, 1 columns", failures)
    bases = [0x1000 * (k + 1) for k in range(MAX_LEVELS)]
    _expect(Geometry(24, 16).address(bases, 0, 1, 0) == 0x1000 + 24, "rows are packed at 8 bytes per column", failures)
    geometry = Geometry(4096, 4096)
    _expect(geometry.levels == 10 and expected_entries(geometry, Rectangle(0, 511, 0, 511)) == 349525,
            "a full 4096x4096 job writes 349,525 entries", failures)
    _expect(Geometry(4096, 8).levels == 10 and Geometry(8, 8).levels == 1 and Geometry(9, 8).levels == 2,
            "level counts", failures)

    # hierarchy against whole-region bounds, then partial jobs against full ones
    generator = random.Random(seed)
    for _ in range(12):
        width = generator.choice([1, 7, 8, 9, 24, 63, 100, generator.randint(1, 200)])
        height = generator.choice([1, 8, 17, 60, generator.randint(1, 120)])
        geometry = Geometry(width, height)
        tiles = {}
        for row in range(geometry.tiles_high):
            for col in range(geometry.tiles_wide):
                tiles[(row, col)] = (fmt := generator.randrange(4), random_tile(generator, fmt))
        full = Rectangle(0, geometry.tiles_wide - 1, 0, geometry.tiles_high - 1)
        bases = [0x100000 * (k + 1) for k in range(MAX_LEVELS)]
        result = run_job(width, height, full, bases, [tiles[p] for p in full.tiles()], {})
        reference = full_pyramid_by_region(width, height, lambda r, c: decode_tile(*tiles[(r, c)]))
        got = {(k, r, c): entry_bound(value) for k, r, c, _, value in result.writes}
        _expect(got == reference, f"{width}x{height} full job against region bounds", failures)
        _expect(not result.reads and len(result.writes) == result.expected_entries, f"{width}x{height} full job reads nothing", failures)
        _expect(result.writes[-1][:3] == (geometry.levels - 1, 0, 0), f"{width}x{height} ends at the top entry", failures)

        old = {address: value for _, _, _, address, value in result.writes}
        col_first = generator.randrange(geometry.tiles_wide)
        col_last = generator.randrange(col_first, geometry.tiles_wide)
        row_first = generator.randrange(geometry.tiles_high)
        row_last = generator.randrange(row_first, geometry.tiles_high)
        part = Rectangle(col_first, col_last, row_first, row_last)
        for position in part.tiles():
            tiles[position] = (fmt := generator.randrange(4), random_tile(generator, fmt))
        update = run_job(width, height, part, bases, [tiles[p] for p in part.tiles()], old)
        reference = full_pyramid_by_region(width, height, lambda r, c: decode_tile(*tiles[(r, c)]))
        _expect(all(reference[(k, r, c)] == entry_bound(value) for k, r, c, _, value in update.writes),
                f"{width}x{height} partial job {col_first}..{col_last} x {row_first}..{row_last} against a rebuild", failures)
        needed = {(k, r, c) for k, r, c in read_back_positions(geometry, part)}
        _expect(needed == {read[:3] for read in update.reads}, f"{width}x{height} read-back set", failures)
        _expect(len(update.writes) == update.expected_entries, f"{width}x{height} partial entry count", failures)

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", choices=["negative-zero", "mask", "aligned-rows"],
                        help="break the model on purpose; the self-test must then fail")
    arguments = parser.parse_args()
    if arguments.inject:
        _faults.add(arguments.inject)
    if not arguments.self_test:
        parser.print_help()
        return 0
    failures = self_test(arguments.seed)
    for failure in failures:
        print(f"FAIL {failure}")
    print("self-test " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
