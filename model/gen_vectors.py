"""Generates tests/cases/decode_vectors.hex and tests/cases/encode_vectors.hex from the reference model.

Both files are plain $readmemh words, one vector per line. The seeds are fixed, so a run reproduces the
committed files byte for byte. Run it again after any change to the model and commit the files with it.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lcp_model as model  # noqa: E402

DECODE_SEED = 0x4C435001
ENCODE_SEED = 0x4C435002
DECODE_VECTORS = 4096
ENCODE_VECTORS = 1024
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

SINGLE_BITS = [1 << bit for bit in range(8)]


def pack(symbols):
    value = 0
    for p, symbol in enumerate(symbols):
        value |= symbol << (8 * p)
    return value


def decode_word(mode, failed, received, expected, status):
    value = mode
    value = (value << 8) | failed
    value = (value << 160) | pack(received)
    value = (value << 160) | pack(expected)
    value = (value << 4) | status
    return f"{value:084x}"


def encode_word(mode, data, codeword):
    value = mode
    value = (value << 128) | pack(data)
    value = (value << 160) | pack(codeword)
    return f"{value:073x}"


class DecodeCases:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []

    def value(self):
        return self.rng.randrange(1, 256)

    def codeword(self, mirrored=False):
        # every eighth word is all zero or all ones to catch stuck data bits
        kind = len(self.lines) % 8
        count = 8 if mirrored else 16
        if kind == 0:
            data = [0] * count
        elif kind == 1:
            data = [0xFF] * count
        else:
            data = [self.rng.randrange(256) for _ in range(count)]
        return model.encode_mirrored(data) if mirrored else model.encode_lockstep(data)

    def positions(self, count, size, exclude=()):
        return self.rng.sample([p for p in range(size) if p not in exclude], count)

    def add(self, mode, failed, original, errors, outcome=None):
        received = list(original)
        for p, error in errors.items():
            received[p] ^= error
        result = model.decode(received, mode, failed)
        if outcome == "corrected":
            assert result.status == model.CORRECTED and result.word == original, (mode, failed, errors)
        elif outcome == "clean":
            assert result.status == model.CLEAN and result.word == original, (mode, failed, errors)
        elif outcome == "uncorrectable":
            assert result.status == model.UNCORRECTABLE and result.word == received, (mode, failed, errors)
        elif outcome == "miscorrected":
            assert result.status == model.CORRECTED and result.word != original, (mode, failed, errors)
        self.lines.append(decode_word(mode, failed, received, result.word, result.status))
        return result

    # normal mode

    def normal_clean(self, count, mode=model.NORMAL, failed=0):
        for _ in range(count):
            self.add(mode, failed, self.codeword(), {}, "clean")

    def normal_single(self, position, error, mode=model.NORMAL, failed=0):
        self.add(mode, failed, self.codeword(), {position: error}, "corrected")

    def normal_multiple(self, errors_per_word, equal=False, mode=model.NORMAL, failed=0):
        positions = self.positions(errors_per_word, model.LOCKSTEP_SYMBOLS)
        errors = {p: self.value() for p in positions}
        if equal:
            # values that sum to zero make S0 = 0
            last = positions[-1]
            errors[last] = 0
            for p in positions[:-1]:
                errors[last] ^= errors[p]
            if errors[last] == 0:
                errors[last] = self.value()
        outcome = "uncorrectable" if errors_per_word <= 3 else None
        self.add(mode, failed, self.codeword(), errors, outcome)

    def normal_miscorrected(self):
        # four errors that are a weight-5 codeword less one symbol decode to the wrong codeword
        positions = self.positions(5, model.LOCKSTEP_SYMBOLS)
        pattern = [0] * model.LOCKSTEP_SYMBOLS
        pattern[positions[0]] = self.value()
        pattern = model.fill_checks(pattern, positions[1:])
        left_out = self.rng.choice(positions)
        errors = {p: pattern[p] for p in positions if p != left_out}
        self.add(model.NORMAL, 0, self.codeword(), errors, "miscorrected")

    # failed-device mode

    def failed_case(self, failed, others, erasure_value=None, other_values=None):
        positions = others if isinstance(others, list) else self.positions(others, model.LOCKSTEP_SYMBOLS, (failed,))
        errors = {}
        if erasure_value is None:
            erasure_value = self.value()
        if erasure_value:
            errors[failed] = erasure_value
        for index, p in enumerate(positions):
            errors[p] = other_values[index] if other_values else self.value()
        if not errors:
            outcome = "clean"
        elif len(positions) <= 1:
            outcome = "corrected"
        elif len(positions) == 2:
            outcome = "uncorrectable"
        else:
            outcome = None
        self.add(model.FAILED, failed, self.codeword(), errors, outcome)

    # mirrored mode

    def mirrored(self, errors, outcome):
        self.add(model.MIRRORED, 0, self.codeword(mirrored=True), errors, outcome)

    def mirrored_double(self, wanted):
        while True:
            positions = self.positions(2, model.MIRROR_SYMBOLS)
            errors = {p: self.value() for p in positions}
            received = self.codeword(mirrored=True)
            for p, error in errors.items():
                received[p] ^= error
            status = model.decode_mirrored(received).status
            if (status == model.CORRECTED) == (wanted == "miscorrected"):
                break
        self.mirrored(errors, wanted)


def decode_lines():
    cases = DecodeCases(DECODE_SEED)
    rng = cases.rng

    # normal mode
    cases.normal_clean(64)
    for p in range(model.LOCKSTEP_SYMBOLS):
        for error in SINGLE_BITS + [0xFF] + [cases.value() for _ in range(3)]:
            cases.normal_single(p, error)
    for index in range(256):
        cases.normal_multiple(2, equal=index % 8 == 0)
    for index in range(192):
        cases.normal_multiple(3, equal=index % 8 == 0)
    for _ in range(32):
        cases.normal_miscorrected()
    for _ in range(32):
        cases.normal_multiple(rng.randrange(4, 9))

    # failed device f
    for failed in range(model.LOCKSTEP_SYMBOLS):
        others = [p for p in range(model.LOCKSTEP_SYMBOLS) if p != failed]
        for _ in range(3):
            cases.failed_case(failed, [], erasure_value=0)
        for error in SINGLE_BITS[::2] + [0xFF] + [cases.value() for _ in range(3)]:
            cases.failed_case(failed, [], erasure_value=error)
        for p in others:
            cases.failed_case(failed, [p])
        for _ in range(3):
            error = cases.value()
            cases.failed_case(failed, 1, erasure_value=error, other_values=[error])
        for _ in range(2):
            cases.failed_case(failed, 1, erasure_value=0)
        for _ in range(16):
            cases.failed_case(failed, 2, erasure_value=rng.randrange(256))
        for _ in range(3):
            cases.failed_case(failed, 3)

    # equal values on devices 3 and 12 with device 3 failed give S0 = 0
    for error in [0x01, 0x80, 0xFF] + [cases.value() for _ in range(13)]:
        cases.failed_case(3, [12], erasure_value=error, other_values=[error])

    # failed device above 19, and the reserved mode, decode as normal
    for failed in range(20, 32):
        cases.normal_clean(1, mode=model.FAILED, failed=failed)
        cases.normal_single(rng.randrange(model.LOCKSTEP_SYMBOLS), cases.value(), mode=model.FAILED, failed=failed)
        cases.normal_multiple(2, mode=model.FAILED, failed=failed)
    for failed in range(0, 32, 3):
        cases.normal_clean(1, mode=model.RESERVED, failed=failed)
        cases.normal_single(rng.randrange(model.LOCKSTEP_SYMBOLS), cases.value(), mode=model.RESERVED, failed=failed)
        cases.normal_multiple(2, mode=model.RESERVED, failed=failed)

    # mirrored
    for _ in range(32):
        cases.mirrored({}, "clean")
    for q in range(model.MIRROR_SYMBOLS):
        for error in SINGLE_BITS + [0xFF] + [cases.value() for _ in range(7)]:
            cases.mirrored({q: error}, "corrected")
    for _ in range(128):
        cases.mirrored_double("miscorrected")
    for index in range(128):
        if index % 4 == 0:
            error = cases.value()
            cases.mirrored({p: error for p in cases.positions(2, model.MIRROR_SYMBOLS)}, "uncorrectable")
        else:
            cases.mirrored_double("uncorrectable")
    for _ in range(32):
        count = rng.randrange(3, 7)
        cases.mirrored({p: cases.value() for p in cases.positions(count, model.MIRROR_SYMBOLS)}, None)

    # random mix to fill
    while len(cases.lines) < DECODE_VECTORS:
        pick = rng.randrange(20)
        failed = rng.randrange(model.LOCKSTEP_SYMBOLS)
        if pick < 5:
            cases.normal_single(rng.randrange(model.LOCKSTEP_SYMBOLS), cases.value())
        elif pick < 7:
            cases.normal_clean(1)
        elif pick < 9:
            cases.normal_multiple(rng.randrange(2, 4))
        elif pick < 13:
            cases.failed_case(failed, 1, erasure_value=rng.randrange(256))
        elif pick < 14:
            cases.failed_case(failed, 0)
        elif pick < 15:
            cases.failed_case(failed, 2, erasure_value=rng.randrange(256))
        elif pick < 18:
            cases.mirrored({rng.randrange(model.MIRROR_SYMBOLS): cases.value()}, "corrected")
        else:
            cases.mirrored_double("miscorrected" if pick == 18 else "uncorrectable")

    assert len(cases.lines) == DECODE_VECTORS, len(cases.lines)
    return cases.lines


def encode_lines():
    rng = random.Random(ENCODE_SEED)
    lines = []

    def lockstep(data):
        lines.append(encode_word(model.NORMAL, data, model.encode_lockstep(data)))

    def mirrored(data):
        lines.append(encode_word(model.MIRRORED, data, model.encode_mirrored(data)))

    # lockstep: patterns, one bit at a time, one symbol at a time, then random
    lockstep([0] * 16)
    lockstep([0xFF] * 16)
    for i in range(16):
        for bit in SINGLE_BITS:
            lockstep([bit if k == i else 0 for k in range(16)])
    for i in range(16):
        lockstep([0xFF if k == i else 0 for k in range(16)])
    while len(lines) < 768:
        lockstep([rng.randrange(256) for _ in range(16)])

    mirrored([0] * 8)
    mirrored([0xFF] * 8)
    for i in range(8):
        for bit in SINGLE_BITS:
            mirrored([bit if k == i else 0 for k in range(8)])
    for i in range(8):
        mirrored([0xFF if k == i else 0 for k in range(8)])
    while len(lines) < ENCODE_VECTORS:
        mirrored([rng.randrange(256) for _ in range(8)])

    assert len(lines) == ENCODE_VECTORS, len(lines)
    return lines


def text(lines):
    return "".join(line + "\n" for line in lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the decode and encode vectors of the reference model.")
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the two .hex files")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "decode_vectors.hex").write_text(text(decode_lines()))
    (args.out / "encode_vectors.hex").write_text(text(encode_lines()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
