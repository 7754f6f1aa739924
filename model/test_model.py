import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402
import lcp_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@pytest.fixture
def rng():
    return random.Random(2024)


def random_data(rng, count):
    return [rng.randrange(256) for _ in range(count)]


def carryless_product(a, b):
    result = 0
    for bit in range(8):
        if (b >> bit) & 1:
            result ^= a << bit
    for bit in range(15, 7, -1):
        if (result >> bit) & 1:
            result ^= 0x11D << (bit - 8)
    return result


def with_errors(word, errors):
    received = list(word)
    for p, error in errors.items():
        received[p] ^= error
    return received


# field and code

def test_alpha_is_primitive():
    powers = [model.alpha(p) for p in range(255)]
    assert sorted(powers) == list(range(1, 256))


def test_multiplication_matches_polynomial_reduction():
    for a in range(256):
        for b in range(256):
            assert model.mul(a, b) == carryless_product(a, b)


def test_division_inverts_multiplication(rng):
    for _ in range(2000):
        a = rng.randrange(256)
        b = rng.randrange(1, 256)
        assert model.div(model.mul(a, b), b) == a


def test_generator_polynomials():
    assert model.generator(4) == [0x40, 0x78, 0x36, 0x0F, 0x01]
    assert model.generator(2) == [0x02, 0x03, 0x01]


def polynomial_remainder(word, divisor):
    remainder = list(word)
    for top in range(len(remainder) - 1, len(divisor) - 2, -1):
        factor = remainder[top]
        if factor:
            for k, coefficient in enumerate(divisor):
                remainder[top - len(divisor) + 1 + k] ^= model.mul(factor, coefficient)
    return remainder[:len(divisor) - 1]


def test_lockstep_codewords(rng):
    patterns = [[0] * 16, [0xFF] * 16] + [random_data(rng, 16) for _ in range(300)]
    patterns += [[1 << bit if k == i else 0 for k in range(16)] for i in range(16) for bit in range(8)]
    for data in patterns:
        word = model.encode_lockstep(data)
        assert model.syndromes(word, 4) == [0, 0, 0, 0]
        assert polynomial_remainder(word, model.generator(4)) == [0, 0, 0, 0]
        assert [word[p] for p in model.LOCKSTEP_DATA] == data


def test_mirrored_codewords(rng):
    patterns = [[0] * 8, [0xFF] * 8] + [random_data(rng, 8) for _ in range(300)]
    patterns += [[1 << bit if k == i else 0 for k in range(8)] for i in range(8) for bit in range(8)]
    for data in patterns:
        word = model.encode_mirrored(data)
        assert model.syndromes(word, 2) == [0, 0]
        assert polynomial_remainder(word, model.generator(2)) == [0, 0]
        assert word[:8] == data


# decoding

def test_every_single_error_corrected_in_normal_mode(rng):
    for word in (model.encode_lockstep([0] * 16), model.encode_lockstep(random_data(rng, 16))):
        assert model.decode_normal(word) == (word, model.CLEAN, None)
        for p in range(20):
            for error in range(1, 256):
                result = model.decode_normal(with_errors(word, {p: error}))
                assert result == (word, model.CORRECTED, p)


def test_every_single_error_corrected_in_mirrored_mode(rng):
    for word in (model.encode_mirrored([0] * 8), model.encode_mirrored(random_data(rng, 8))):
        assert model.decode_mirrored(word) == (word, model.CLEAN, None)
        for q in range(10):
            for error in range(1, 256):
                result = model.decode_mirrored(with_errors(word, {q: error}))
                assert result == (word, model.CORRECTED, q)


def test_failed_device_alone_corrected(rng):
    word = model.encode_lockstep(random_data(rng, 16))
    for failed in range(20):
        assert model.decode_failed(word, failed).status == model.CLEAN
        for error in range(1, 256):
            result = model.decode_failed(with_errors(word, {failed: error}), failed)
            assert result == (word, model.CORRECTED, failed)


def test_failed_device_and_one_other_corrected(rng):
    word = model.encode_lockstep(random_data(rng, 16))
    for failed in range(20):
        for p in range(20):
            if p == failed:
                continue
            for error in range(1, 256):
                erasure = rng.choice([0, error, rng.randrange(1, 256)])
                result = model.decode_failed(with_errors(word, {failed: erasure, p: error}), failed)
                assert result == (word, model.CORRECTED, p)


def test_equal_errors_on_failed_device_3_and_device_12_corrected(rng):
    word = model.encode_lockstep(random_data(rng, 16))
    for error in range(1, 256):
        received = with_errors(word, {3: error, 12: error})
        assert model.syndromes(received, 1) == [0]
        assert model.decode_normal(received).status == model.UNCORRECTABLE
        assert model.decode_failed(received, 3) == (word, model.CORRECTED, 12)


def test_failed_device_and_two_others_uncorrectable(rng):
    word = model.encode_lockstep(random_data(rng, 16))
    for _ in range(5000):
        failed = rng.randrange(20)
        p, q = rng.sample([x for x in range(20) if x != failed], 2)
        errors = {failed: rng.randrange(256), p: rng.randrange(1, 256), q: rng.randrange(1, 256)}
        received = with_errors(word, errors)
        assert model.decode_failed(received, failed) == (received, model.UNCORRECTABLE, None)


@pytest.mark.parametrize("count", [2, 3])
def test_two_and_three_errors_uncorrectable_in_normal_mode(rng, count):
    word = model.encode_lockstep(random_data(rng, 16))
    for _ in range(5000):
        errors = {p: rng.randrange(1, 256) for p in rng.sample(range(20), count)}
        received = with_errors(word, errors)
        assert model.decode_normal(received) == (received, model.UNCORRECTABLE, None)


def test_mirrored_two_errors_never_restore_the_word(rng):
    word = model.encode_mirrored(random_data(rng, 8))
    statuses = set()
    for _ in range(5000):
        errors = {q: rng.randrange(1, 256) for q in rng.sample(range(10), 2)}
        received = with_errors(word, errors)
        result = model.decode_mirrored(received)
        statuses.add(result.status)
        assert result.status != model.CLEAN
        assert result.word != word
        if result.status == model.UNCORRECTABLE:
            assert result.word == received
    assert statuses == {model.CORRECTED, model.UNCORRECTABLE}


def test_mode_dispatch(rng):
    word = model.encode_lockstep(random_data(rng, 16))
    for _ in range(500):
        errors = {p: rng.randrange(1, 256) for p in rng.sample(range(20), rng.randrange(1, 3))}
        received = with_errors(word, errors)
        normal = model.decode_normal(received)
        for failed in range(20, 32):
            assert model.decode(received, model.FAILED, failed) == normal
        for failed in range(32):
            assert model.decode(received, model.RESERVED, failed) == normal
            assert model.decode(received, model.NORMAL, failed) == normal


def test_vector_decoder_agrees_with_decoder(rng):
    tables = model.field_arrays()
    words = []
    for _ in range(3000):
        word = [0] * 20
        for p in rng.sample(range(20), rng.randrange(0, 5)):
            word[p] = rng.randrange(1, 256)
        words.append(word)
    s = [np.array(column, dtype=np.uint8) for column in zip(*[model.syndromes(w, 4) for w in words])]
    assert list(model.vector_status(tables, s, 20)) == [model.decode_normal(w).status for w in words]
    halves = [w[:10] for w in words]
    s = [np.array(column, dtype=np.uint8) for column in zip(*[model.syndromes(w, 2) for w in halves])]
    assert list(model.vector_status(tables, s, 10)) == [model.decode_mirrored(w).status for w in halves]


def test_mirrored_count_of_one_pair_agrees_with_decoder():
    tables = model.field_arrays()
    grids = model.value_grids(2)
    s = model.pattern_syndromes(tables[0], (2, 7), grids, 2)
    vector = np.bincount(model.vector_status(tables, s, 10), minlength=3)
    scalar = [0, 0, 0]
    for first in range(1, 256):
        for second in range(1, 256):
            word = [0] * 10
            word[2] = first
            word[7] = second
            scalar[model.decode_mirrored(word).status] += 1
    assert list(vector) == scalar


def test_mirrored_double_error_count():
    assert model.count_mirrored(model.field_arrays()) == [0, 91800, 2834325]


# dfi mapping and line layouts

def test_symbol_bits_on_dfi():
    for device in range(20):
        for codeword in range(8):
            for bit in range(8):
                codewords = [[0] * 20 for _ in range(4)]
                codewords[codeword % 4][device] = 1 << bit
                data = model.slot_half_bursts(codewords)
                beat = 2 * (codeword % 4) + bit // 4
                dq = 4 * (device % 10) + bit % 4
                expected = [0, 0]
                expected[device // 10] = 1 << (40 * beat + dq)
                assert list(data) == expected


def test_dfi_round_trip(rng):
    for _ in range(200):
        data0 = rng.getrandbits(320)
        data1 = rng.getrandbits(320)
        codewords = model.slot_codewords(data0, data1)
        assert all(len(word) == 20 for word in codewords)
        assert model.slot_half_bursts(codewords) == (data0, data1)
        assert model.symbols_half_burst(model.half_burst_symbols(data0)) == data0


def test_line_layout_bits():
    for codeword in range(4):
        for i in range(16):
            words = [[0] * 20 for _ in range(4)]
            device = i if i < 8 else i + 2
            words[codeword][device] = 0xA5
            assert model.lockstep_line(words) == 0xA5 << (128 * codeword + 8 * i)
        for i in range(8):
            words = [[0] * 10 for _ in range(4)]
            words[codeword][i] = 0x5A
            assert model.half_line(words) == 0x5A << (64 * codeword + 8 * i)


def test_lockstep_write_and_read_round_trip(rng):
    for _ in range(50):
        first = rng.getrandbits(512)
        second = rng.getrandbits(512)
        channel0, channel1 = model.write_lockstep(first, second)
        assert model.read_lockstep(channel0, channel1) == [(first, model.CLEAN), (second, model.CLEAN)]
        for failed in (None, rng.randrange(20)):
            assert model.read_lockstep(channel0, channel1, failed) == [(first, model.CLEAN), (second, model.CLEAN)]


def test_lockstep_read_with_errors(rng):
    first = rng.getrandbits(512)
    second = rng.getrandbits(512)
    channel0, channel1 = model.write_lockstep(first, second)
    # one flipped DQ bit in the second half-burst of channel 1
    channel1 = [channel1[0], channel1[1] ^ (1 << (40 * 5 + 13))]
    assert model.read_lockstep(channel0, channel1) == [(first, model.CLEAN), (second, model.CORRECTED)]
    # two devices of one codeword
    channel0 = [channel0[0] ^ (1 << 2) ^ (1 << 30), channel0[1]]
    lines = model.read_lockstep(channel0, channel1)
    assert lines[0][1] == model.UNCORRECTABLE
    assert lines[1] == (second, model.CORRECTED)
    assert model.read_lockstep(channel0, channel1, erasure=0)[0] == (first, model.CORRECTED)
    assert model.read_lockstep(channel0, channel1, mismatch=True)[1][1] == model.UNCORRECTABLE


def test_mirrored_write_and_read_round_trip(rng):
    for _ in range(50):
        line = rng.getrandbits(512)
        channel0, channel1 = model.write_mirrored(line)
        assert channel0 == channel1
        assert model.read_mirrored(channel0) == (line, model.CLEAN)
        damaged = [channel1[0], channel1[1] ^ (1 << rng.randrange(320))]
        assert model.read_mirrored(damaged) == (line, model.CORRECTED)
        assert model.read_mirrored(channel0, mismatch=True) == (line, model.UNCORRECTABLE)


def test_line_status_is_worst_codeword():
    assert model.line_status([0, 0, 0, 0]) == model.CLEAN
    assert model.line_status([0, 1, 0, 0]) == model.CORRECTED
    assert model.line_status([1, 2, 1, 0]) == model.UNCORRECTABLE
    assert model.line_status([0, 0, 0, 0], mismatch=True) == model.UNCORRECTABLE


def test_region_rules():
    failed_entry = (7 << 8) | model.FAILED
    mirror_entry = (1 << 16) | model.MIRRORED
    assert model.region_fields(failed_entry) == (model.FAILED, 7, 0)
    assert model.lockstep_erasure(failed_entry) == 7
    assert model.lockstep_erasure(failed_entry, mismatch=True) is None
    assert model.lockstep_erasure((21 << 8) | model.FAILED) is None
    assert model.lockstep_erasure(model.RESERVED) is None
    assert not model.region_mismatch(failed_entry, mirror=False)
    assert model.region_mismatch(failed_entry, mirror=True, channel=0)
    assert model.region_mismatch(mirror_entry, mirror=False)
    assert not model.region_mismatch(mirror_entry, mirror=True, channel=1)
    assert model.region_mismatch(mirror_entry, mirror=True, channel=0)
    assert not model.region_mismatch(mirror_entry, mirror=True, channel=0, write=True)


# tags and release order

def test_tag_sequence():
    reads = [(0, False), (2, True), (3, False), (5, True)]
    assert model.place_reads(reads) == [([0, 1], False), ([2], False), ([3, 4], False), ([5], False)]
    assert model.place_reads([(127, False)], expected=127) == [([127, 0], False)]
    placed = model.place_reads([(0, False), (5, False), (4, True)])
    assert placed == [([0, 1], False), ([2, 3], True), ([4], False)]


def test_release_in_tag_order(rng):
    for _ in range(200):
        count = rng.randrange(1, 40)
        arrivals = []
        for tag in range(count):
            if rng.random() < 0.5:
                arrivals.append((tag, 3))
            else:
                arrivals += [(tag, 1), (tag, 2)]
        rng.shuffle(arrivals)
        released = model.release_order(arrivals)
        order = [tag for leaving in released for tag in leaving]
        assert order == list(range(count))
        seen = {}
        for index, (tag, halves) in enumerate(arrivals):
            seen[tag] = seen.get(tag, 0) | halves
            for leaving in released[index]:
                assert seen.get(leaving) == 3


def test_release_starts_from_line_0_and_wraps():
    assert model.release_order([(1, 3), (2, 3)]) == [[], []]
    assert model.release_order([(127, 3), (0, 3)], head=127) == [[127], [0]]


# vectors

def test_committed_decode_vectors_equal_a_fresh_generation():
    assert (CASES / "decode_vectors.hex").read_text() == gen_vectors.text(gen_vectors.decode_lines())


def test_committed_encode_vectors_equal_a_fresh_generation():
    assert (CASES / "encode_vectors.hex").read_text() == gen_vectors.text(gen_vectors.encode_lines())


def unpack(value, count):
    return [(value >> (8 * p)) & 0xFF for p in range(count)]


def test_decode_vector_fields():
    lines = (CASES / "decode_vectors.hex").read_text().splitlines()
    assert len(lines) == 4096
    for line in lines:
        assert len(line) == 84
        value = int(line, 16)
        mode = value >> 332
        failed = (value >> 324) & 0xFF
        received = (value >> 164) & ((1 << 160) - 1)
        expected = (value >> 4) & ((1 << 160) - 1)
        status = value & 0xF
        size = 10 if mode == model.MIRRORED else 20
        assert received >> (8 * size) == 0 and expected >> (8 * size) == 0
        result = model.decode(unpack(received, size), mode, failed)
        assert (unpack(expected, size), status) == (result.word, result.status)


def test_encode_vector_fields():
    lines = (CASES / "encode_vectors.hex").read_text().splitlines()
    assert len(lines) == 1024
    for line in lines:
        assert len(line) == 73
        value = int(line, 16)
        mode = value >> 288
        data = (value >> 160) & ((1 << 128) - 1)
        codeword = value & ((1 << 160) - 1)
        if mode == model.MIRRORED:
            assert data >> 64 == 0 and codeword >> 80 == 0
            assert unpack(codeword, 10) == model.encode_mirrored(unpack(data, 8))
        else:
            assert mode == model.NORMAL
            assert unpack(codeword, 20) == model.encode_lockstep(unpack(data, 16))
