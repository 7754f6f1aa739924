import argparse
import random
import sys
from collections import namedtuple
from fractions import Fraction
from itertools import combinations

import numpy as np

FIELD_POLY = 0x11D
ORDER = 255

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

NORMAL = 0
FAILED = 1
MIRRORED = 2
RESERVED = 3

LOCKSTEP_SYMBOLS = 20
MIRROR_SYMBOLS = 10
LOCKSTEP_CHECKS = (8, 9, 18, 19)
MIRROR_CHECKS = (8, 9)
LOCKSTEP_DATA = tuple(p for p in range(LOCKSTEP_SYMBOLS) if p not in LOCKSTEP_CHECKS)
MIRROR_DATA = tuple(range(8))

LINES = 128
LINE_MASK = (1 << 512) - 1
HALF_LINE_MASK = (1 << 256) - 1

Decoded = namedtuple("Decoded", "word status position")


# field

def build_tables(poly=FIELD_POLY):
    exp = [0] * (2 * ORDER)
    log = [0] * 256
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= poly
    for power in range(ORDER, 2 * ORDER):
        exp[power] = exp[power - ORDER]
    return exp, log


EXP, LOG = build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + ORDER]


def alpha(power):
    return EXP[power % ORDER]


# code

def syndromes(word, count):
    result = []
    for j in range(count):
        total = 0
        for p, symbol in enumerate(word):
            total ^= mul(symbol, alpha(p * j))
        result.append(total)
    return result


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = div(1, rows[column][column])
        rows[column] = [mul(scale, x) for x in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [x ^ mul(factor, y) for x, y in zip(rows[r], rows[column])]
    return [rows[r][size] for r in range(size)]


def fill_checks(word, checks):
    """Set the symbols at `checks` so that the first len(checks) syndromes are zero."""
    word = list(word)
    for p in checks:
        word[p] = 0
    matrix = [[alpha(p * j) for p in checks] for j in range(len(checks))]
    for p, value in zip(checks, solve(matrix, syndromes(word, len(checks)))):
        word[p] = value
    return word


def encode_lockstep(data):
    word = [0] * LOCKSTEP_SYMBOLS
    for i, p in enumerate(LOCKSTEP_DATA):
        word[p] = data[i]
    return fill_checks(word, LOCKSTEP_CHECKS)


def encode_mirrored(data):
    return fill_checks(list(data) + [0, 0], MIRROR_CHECKS)


def generator(roots):
    poly = [1]
    for j in range(roots):
        root = alpha(j)
        shifted = [0] + poly
        scaled = [mul(root, c) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


# decoding

def locate(values, positions):
    """Position p with values[j + 1] = alpha^p values[j] for every j, or None."""
    for p in positions:
        step = alpha(p)
        if all(values[j + 1] == mul(step, values[j]) for j in range(len(values) - 1)):
            return p
    return None


def decode_normal(word):
    s = syndromes(word, 4)
    if not any(s):
        return Decoded(list(word), CLEAN, None)
    if s[0]:
        p = locate(s, range(LOCKSTEP_SYMBOLS))
        if p is not None:
            fixed = list(word)
            fixed[p] ^= s[0]
            return Decoded(fixed, CORRECTED, p)
    return Decoded(list(word), UNCORRECTABLE, None)


def decode_failed(word, failed):
    s = syndromes(word, 4)
    if not any(s):
        return Decoded(list(word), CLEAN, None)
    erased = alpha(failed)
    t = [s[j + 1] ^ mul(erased, s[j]) for j in range(3)]
    if not any(t) and s[0]:
        fixed = list(word)
        fixed[failed] ^= s[0]
        return Decoded(fixed, CORRECTED, failed)
    if t[0]:
        others = [p for p in range(LOCKSTEP_SYMBOLS) if p != failed]
        p = locate(t, others)
        if p is not None:
            error = div(t[0], alpha(p) ^ erased)
            fixed = list(word)
            fixed[p] ^= error
            fixed[failed] ^= s[0] ^ error
            return Decoded(fixed, CORRECTED, p)
    return Decoded(list(word), UNCORRECTABLE, None)


def decode_mirrored(word):
    s = syndromes(word, 2)
    if not any(s):
        return Decoded(list(word), CLEAN, None)
    if s[0]:
        q = locate(s, range(MIRROR_SYMBOLS))
        if q is not None:
            fixed = list(word)
            fixed[q] ^= s[0]
            return Decoded(fixed, CORRECTED, q)
    return Decoded(list(word), UNCORRECTABLE, None)


def decode(word, mode, failed=0):
    if mode == MIRRORED:
        return decode_mirrored(word)
    if mode == FAILED and failed < LOCKSTEP_SYMBOLS:
        return decode_failed(word, failed)
    return decode_normal(word)


def line_status(statuses, mismatch=False):
    if mismatch:
        return UNCORRECTABLE
    return max(statuses, default=CLEAN)


# regions

def region_fields(entry):
    return entry & 0x3, (entry >> 8) & 0x1F, (entry >> 16) & 0x1


def region_mismatch(entry, mirror, channel=0, write=False):
    mode, _, healthy = region_fields(entry)
    if bool(mirror) != (mode == MIRRORED):
        return True
    return bool(mirror) and not write and channel != healthy


def lockstep_erasure(entry, mismatch=False):
    """Failed device of a lockstep read's decoding, or None for normal decoding."""
    mode, failed, _ = region_fields(entry)
    if mode == FAILED and failed < LOCKSTEP_SYMBOLS and not mismatch:
        return failed
    return None


# dfi mapping

def half_burst_symbols(bits):
    """One channel's half-burst (bit 40b + q is DQ q of beat b) as four codeword halves of ten symbols."""
    codewords = []
    for c in range(4):
        low = bits >> (80 * c)
        high = bits >> (80 * c + 40)
        codewords.append([((low >> (4 * k)) & 0xF) | (((high >> (4 * k)) & 0xF) << 4) for k in range(10)])
    return codewords


def symbols_half_burst(codewords):
    bits = 0
    for c, symbols in enumerate(codewords):
        for k, symbol in enumerate(symbols):
            bits |= (symbol & 0xF) << (80 * c + 4 * k)
            bits |= (symbol >> 4) << (80 * c + 40 + 4 * k)
    return bits


def slot_codewords(data0, data1):
    """The four RS(20,16) codewords of a pair of half-bursts, devices 0 to 9 from channel 0."""
    return [low + high for low, high in zip(half_burst_symbols(data0), half_burst_symbols(data1))]


def slot_half_bursts(codewords):
    data0 = symbols_half_burst([word[:10] for word in codewords])
    data1 = symbols_half_burst([word[10:] for word in codewords])
    return data0, data1


# line layouts

def lockstep_line(codewords):
    line = 0
    for c, word in enumerate(codewords):
        for i, p in enumerate(LOCKSTEP_DATA):
            line |= word[p] << (128 * c + 8 * i)
    return line


def lockstep_line_data(line):
    return [[(line >> (128 * c + 8 * i)) & 0xFF for i in range(16)] for c in range(4)]


def half_line(codewords):
    half = 0
    for c, word in enumerate(codewords):
        for i in MIRROR_DATA:
            half |= word[i] << (64 * c + 8 * i)
    return half


def half_line_data(half):
    return [[(half >> (64 * c + 8 * i)) & 0xFF for i in MIRROR_DATA] for c in range(4)]


# writes

def write_lockstep(first, second):
    """Two host lines as (channel 0, channel 1) lists of two half-bursts each."""
    channel0 = []
    channel1 = []
    for line in (first, second):
        codewords = [encode_lockstep(data) for data in lockstep_line_data(line)]
        data0, data1 = slot_half_bursts(codewords)
        channel0.append(data0)
        channel1.append(data1)
    return channel0, channel1


def write_mirrored(line):
    halves = []
    for h in range(2):
        data = half_line_data((line >> (256 * h)) & HALF_LINE_MASK)
        halves.append(symbols_half_burst([encode_mirrored(symbols) for symbols in data]))
    return halves, list(halves)


# reads

def read_lockstep_slot(data0, data1, erasure=None, mismatch=False):
    """Decode one half-burst pair into (line, status, per-codeword results)."""
    results = []
    for word in slot_codewords(data0, data1):
        if erasure is None:
            results.append(decode_normal(word))
        else:
            results.append(decode_failed(word, erasure))
    line = lockstep_line([result.word for result in results])
    return line, line_status([result.status for result in results], mismatch), results


def read_mirrored_slot(data, mismatch=False):
    """Decode one mirrored half-burst into (half-line, status, per-codeword results)."""
    results = [decode_mirrored(word) for word in half_burst_symbols(data)]
    half = half_line([result.word for result in results])
    return half, line_status([result.status for result in results], mismatch), results


def read_lockstep(channel0, channel1, erasure=None, mismatch=False):
    """Both lines of a lockstep read as [(line, status), (line, status)]."""
    lines = []
    for data0, data1 in zip(channel0, channel1):
        line, status, _ = read_lockstep_slot(data0, data1, erasure, mismatch)
        lines.append((line, status))
    return lines


def read_mirrored(halves, mismatch=False):
    line = 0
    statuses = []
    for h, data in enumerate(halves):
        half, status, _ = read_mirrored_slot(data, mismatch)
        line |= half << (256 * h)
        statuses.append(status)
    return line, line_status(statuses, mismatch)


# tags and release

def read_lines(tag, mirror):
    if mirror:
        return [tag % LINES]
    return [tag % LINES, (tag + 1) % LINES]


def place_reads(reads, expected=0):
    """Lines and mismatch flag of each (tag, mirror) read, in acceptance order after a core reset."""
    placed = []
    for tag, mirror in reads:
        lines = read_lines(expected, mirror)
        placed.append((lines, tag != expected))
        expected = (expected + len(lines)) % LINES
    return placed


def release_order(arrivals, head=0):
    """Tags that leave after each arrival. An arrival is (tag, halves), with halves 3 for a whole line
    and 1 or 2 for one half-line of a mirrored read."""
    present = [0] * LINES
    released = []
    for tag, halves in arrivals:
        present[tag] |= halves
        leaving = []
        while present[head] == 3:
            present[head] = 0
            leaving.append(head)
            head = (head + 1) % LINES
        released.append(leaving)
    return released


# coverage counts

def field_arrays():
    product = np.zeros((256, 256), dtype=np.uint8)
    for a in range(1, 256):
        for b in range(1, 256):
            product[a, b] = mul(a, b)
    log = np.array(LOG, dtype=np.int32)
    powers = np.array(EXP[:ORDER], dtype=np.uint8)
    return product, log, powers


def located(tables, values, positions, exclude=None):
    """Mask of the elements with values[j + 1] = alpha^p values[j] for every j, some p < positions, p != exclude."""
    product, log, powers = tables
    both = (values[1] != 0) & (values[0] != 0)
    step = (log[values[1]] - log[values[0]]) % ORDER
    mask = both & (step < positions)
    if exclude is not None:
        mask &= step != exclude
    scale = powers[step]
    for j in range(1, len(values) - 1):
        mask &= values[j + 1] == product[scale, values[j]]
    return mask


def vector_status(tables, s, positions):
    """Decoder status of normal (four syndromes) or mirrored (two) decoding, elementwise."""
    clean = np.logical_and.reduce([value == 0 for value in s])
    corrected = located(tables, s, positions)
    return np.where(clean, CLEAN, np.where(corrected, CORRECTED, UNCORRECTABLE))


def pattern_syndromes(product, positions, values, count):
    s = []
    for j in range(count):
        total = np.zeros_like(values[0])
        for p, value in zip(positions, values):
            total ^= product[value, alpha(p * j)]
        s.append(total)
    return s


def value_grids(errors, first_fixed=False):
    values = np.arange(1, 256, dtype=np.uint8)
    free = errors - 1 if first_fixed else errors
    grids = [grid.ravel() for grid in np.meshgrid(*([values] * free), indexing="ij")]
    if first_fixed:
        grids.insert(0, np.ones_like(grids[0]))
    return grids


def count_mirrored(tables):
    product = tables[0]
    grids = value_grids(2)
    totals = np.zeros(3, dtype=np.int64)
    for positions in combinations(range(MIRROR_SYMBOLS), 2):
        s = pattern_syndromes(product, positions, grids, 2)
        totals += np.bincount(vector_status(tables, s, MIRROR_SYMBOLS), minlength=3)
    return [int(x) for x in totals]


def count_normal(tables, errors):
    """Every pattern of `errors` symbol errors. With three, the first value is fixed to 1, because scaling an
    error pattern by a nonzero factor scales every syndrome and leaves the decoder's decision unchanged."""
    product = tables[0]
    grids = value_grids(errors, first_fixed=errors > 2)
    totals = np.zeros(3, dtype=np.int64)
    for positions in combinations(range(LOCKSTEP_SYMBOLS), errors):
        s = pattern_syndromes(product, positions, grids, 4)
        totals += np.bincount(vector_status(tables, s, LOCKSTEP_SYMBOLS), minlength=3)
    return [int(x) for x in totals]


def count_erasure(tables):
    """Erasure at f and errors at two other positions, all values. The erasure value leaves T unchanged, and
    with T nonzero the decision rests on T alone, so every erasure value gives the same outcome."""
    product = tables[0]
    grids = value_grids(2)
    totals = np.zeros(3, dtype=np.int64)
    zero_t = 0
    for failed in range(LOCKSTEP_SYMBOLS):
        erased = alpha(failed)
        others = [p for p in range(LOCKSTEP_SYMBOLS) if p != failed]
        for positions in combinations(others, 2):
            s = pattern_syndromes(product, positions, grids, 4)
            t = [s[j + 1] ^ product[s[j], erased] for j in range(3)]
            nonzero = (t[0] != 0) | (t[1] != 0) | (t[2] != 0)
            zero_t += int((~nonzero).sum())
            corrected = located(tables, t, LOCKSTEP_SYMBOLS, exclude=failed)
            totals += np.bincount(np.where(corrected, CORRECTED, UNCORRECTABLE), minlength=3)
    return [int(x) for x in totals], zero_t


def count_erasure_random(samples, seed=1):
    rng = random.Random(seed)
    totals = [0, 0, 0]
    for _ in range(samples):
        failed = rng.randrange(LOCKSTEP_SYMBOLS)
        p, q = rng.sample([x for x in range(LOCKSTEP_SYMBOLS) if x != failed], 2)
        word = [0] * LOCKSTEP_SYMBOLS
        word[failed] = rng.randrange(256)
        word[p] = rng.randrange(1, 256)
        word[q] = rng.randrange(1, 256)
        totals[decode_failed(word, failed).status] += 1
    return totals


def coverage(random_samples=100000):
    tables = field_arrays()
    failures = []

    # every pattern counted here is beyond what the code corrects, so a corrected status is a miscorrection
    def show(title, totals, guarantee=True):
        patterns = sum(totals)
        fraction = Fraction(totals[1], patterns)
        print(title)
        print(f"  patterns       {patterns:>12}")
        print(f"  clean          {totals[0]:>12}")
        print(f"  miscorrected   {totals[1]:>12}  ({float(fraction):.6f} = {fraction})")
        print(f"  uncorrectable  {totals[2]:>12}")
        if totals[0] or (guarantee and totals[1]):
            failures.append(title)

    show("mirrored, two symbol errors in one half-codeword: 45 position pairs x 255 x 255 values",
         count_mirrored(tables), guarantee=False)
    show("normal, two symbol errors: 190 position pairs x 255 x 255 values",
         count_normal(tables, 2))
    show("normal, three symbol errors: 1140 position triples x 255 x 255 values, first value 1",
         count_normal(tables, 3))
    totals, zero_t = count_erasure(tables)
    show("failed device, erasure and two symbol errors: 20 x 171 position pairs x 255 x 255 values",
         totals)
    print(f"  zero T         {zero_t:>12}")
    if zero_t:
        failures.append("erasure and two symbol errors with T = 0")
    show(f"failed device, erasure and two symbol errors: {random_samples} random words through the decoder",
         count_erasure_random(random_samples))
    for title in failures:
        print(f"FAILED: {title}")
    return not failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the lockstep channel-pair ECC code.")
    parser.add_argument("--coverage", action="store_true", help="count decoding outcomes of multi-symbol errors")
    args = parser.parse_args(argv)
    if args.coverage:
        return 0 if coverage() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
