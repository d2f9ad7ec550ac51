"""Tests of the reference model and of the generated cases."""

import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpe_model
import make_cases
from dpe_model import (FP32_INF, FP32_NAN, FP32_SIGN, FP32_ZERO, Block, Engine, EngineError, block_dot,
                       exact_sum, fp32_add, product, round_fp32)

ONE = 0x3F800000
TWO_24 = 0x4B800000
MAX_FLOAT = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def block(exponent, mantissas=(), shifts=0):
    return Block.build(exponent, mantissas, shifts)


def fp32(exponent, fraction=0, negative=False):
    """Bits of (1 + fraction / 2**23) * 2**exponent."""
    return (FP32_SIGN if negative else 0) | ((exponent + 127) << 23) | fraction


# Block format

def test_block_bits_round_trip():
    rng = random.Random(10)
    for _ in range(200):
        bits = rng.getrandbits(144)
        assert Block.from_bits(bits).to_bits() == bits


def test_block_fields():
    value = Block.from_bits(0x7F_81_80_7F_00_00_00_00_00_00_00_00_00_00_00_00_00_40)
    assert value.exponent == 0x7F
    assert value.shifts == 0x81
    assert value.mantissas[0] == 0x40
    assert value.mantissas[15] == -128
    assert value.mantissas[14] == 127
    assert [value.shift(element) for element in range(16)] == [1, 1] + [0] * 12 + [1, 1]


def test_build_rejects_wide_mantissa():
    with pytest.raises(ValueError):
        block(127, [128])


# Products and conversion

def test_one_times_one():
    assert block_dot(block(127, [0x40]), block(127, [0x40])) == ONE


def test_full_block_of_ones():
    ones = [0x40] * 16
    assert block_dot(block(127, ones), block(127, ones)) == 0x41800000


def test_pair_shifts():
    act = block(127, [0x40] * 4, 0b01)
    wgt = block(127, [0x40] * 4, 0b10)
    assert product(act, wgt, 0) == 64 * 64 * 2
    assert product(act, wgt, 1) == 64 * 64 * 2
    assert product(act, wgt, 2) == 64 * 64 * 2
    both = block(127, [0x40] * 2, 0b01)
    assert product(both, both, 0) == 64 * 64
    assert product(block(127, [0x40]), block(127, [0x40]), 0) == 64 * 64 * 4

    # Element 0 unshifted on both sides is 1.0, element 2 shifted on one side is 0.5
    assert block_dot(act, block(127, [0x40])) == 0x3F000000
    assert block_dot(block(127, [0, 0, 0x40]), wgt) == 0x3F000000


def test_largest_sum():
    extreme = block(127, [-128] * 16)
    assert exact_sum(extreme, extreme) == 1 << 20
    assert block_dot(extreme, extreme) == 0x42800000


def test_most_negative_sum():
    act = block(127, [-128] * 16)
    wgt = block(127, [127] * 16)
    assert exact_sum(act, wgt) == -1040384
    assert block_dot(act, wgt) == 0xC27E0000


def test_conversion_range_edges():
    ones = [0x40] * 16
    assert block_dot(block(127, ones), block(250, ones)) == 0x7F000000
    assert block_dot(block(127, [-128] * 16), block(250, ones)) == FP32_SIGN | FP32_INF
    assert block_dot(block(127, ones), block(254, ones)) == FP32_INF
    assert block_dot(block(127, [0x40]), block(1, [0x40])) == MIN_NORMAL
    assert block_dot(block(127, [0x40]), block(0, [0x40])) == FP32_ZERO
    assert block_dot(block(127, [-128]), block(0, [0x40])) == FP32_SIGN | MIN_NORMAL


def test_conversion_flush_is_positive():
    assert block_dot(block(127, [0x40]), block(0, [-0x40])) == FP32_ZERO
    assert block_dot(block(0, [-128]), block(0, [127])) == FP32_ZERO


def test_conversion_zero_sum():
    pattern = [0x40, -0x40] * 8
    assert block_dot(block(127, [0x40] * 16), block(127, pattern)) == FP32_ZERO
    assert block_dot(block(254, []), block(254, [])) == FP32_ZERO


def test_conversion_nan():
    ones = [0x40] * 16
    assert block_dot(block(255, ones), block(127, ones)) == FP32_NAN
    assert block_dot(block(127, ones), block(255, ones)) == FP32_NAN
    assert block_dot(block(255), block(127, ones)) == FP32_NAN


def test_conversion_keeps_every_bit():
    act = block(127, [127, -127, 51, -51, 1, -1, 85, -86, 3, 5, 7, 9, -11, -13, 15, 17], 0x33)
    wgt = block(131, [-128, 127, 77, 33, -5, 99, 1, 2, 64, -64, 100, -100, 13, 14, -15, 16], 0x5A)
    total = exact_sum(act, wgt)
    bits = block_dot(act, wgt)
    assert Fraction(total) * Fraction(2) ** (127 + 131 - 268) == fraction_of(bits)


# FP32 addition

def fraction_of(bits):
    biased = (bits >> 23) & 0xFF
    assert biased not in (0, 255) or bits & 0x7FFFFFFF == 0
    if biased == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (biased - 150)
    return -value if bits & FP32_SIGN else value


def reference_round(value):
    """Round an exact value to FP32 by search, an oracle independent of round_fp32."""
    if value == 0:
        return FP32_ZERO
    sign = FP32_SIGN if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    step = Fraction(2) ** (exponent - 23)
    low = (magnitude // step) * step
    remainder = magnitude - low
    if remainder * 2 > step or (remainder * 2 == step and (low / step) % 2 == 1):
        low += step
    if low >= Fraction(2) ** (exponent + 1):
        exponent += 1
    if exponent + 127 <= 0:
        return FP32_ZERO
    if exponent + 127 >= 255:
        return sign | FP32_INF
    fraction = int(low / Fraction(2) ** (exponent - 23)) - (1 << 23)
    return sign | ((exponent + 127) << 23) | fraction


def test_ties_to_even():
    assert fp32_add(TWO_24, ONE) == TWO_24
    two_24_plus_2 = fp32_add(TWO_24, 0x40000000)
    assert two_24_plus_2 == TWO_24 | 1
    assert fp32_add(two_24_plus_2, ONE) == TWO_24 | 2
    assert fp32_add(FP32_SIGN | TWO_24, FP32_SIGN | ONE) == FP32_SIGN | TWO_24
    assert fp32_add(FP32_SIGN | TWO_24 | 1, FP32_SIGN | ONE) == FP32_SIGN | TWO_24 | 2


def test_rounding_off_tie():
    assert fp32_add(TWO_24, 0x3FC00000) == TWO_24 | 1
    assert fp32_add(TWO_24, 0x3F000000) == TWO_24


def test_round_carries_into_next_binade():
    below = fp32(23, 0x7FFFFF)
    assert fp32_add(below, 0x3F000000) == TWO_24
    assert fp32_add(fp32(24, 0x7FFFFF), ONE) == fp32(25)
    assert fp32_add(fp32(24, 0x7FFFFF), FP32_SIGN | ONE) == fp32(24, 0x7FFFFE)


def test_overflow():
    big = fp32(127)
    assert fp32_add(big, big) == FP32_INF
    assert fp32_add(FP32_SIGN | big, FP32_SIGN | big) == FP32_SIGN | FP32_INF


def test_rounding_overflow():
    assert fp32_add(MAX_FLOAT, fp32(103)) == FP32_INF
    assert fp32_add(MAX_FLOAT, fp32(102)) == MAX_FLOAT
    assert fp32_add(MAX_FLOAT, fp32(103, negative=True)) == fp32(127, 0x7FFFFE)


def test_flush():
    small = fp32(-125)
    assert fp32_add(small, fp32(-125, 0x400000, negative=True)) == fp32(-126, negative=True)
    assert fp32_add(small, fp32(-125, 0x200000, negative=True)) == FP32_ZERO
    assert fp32_add(FP32_SIGN | small, fp32(-125, 0x200000)) == FP32_ZERO
    assert fp32_add(fp32(-126, 1), FP32_SIGN | MIN_NORMAL) == FP32_ZERO


def test_cancellation_is_positive_zero():
    for value in (ONE, MAX_FLOAT, MIN_NORMAL, 0x12345678):
        assert fp32_add(value, value ^ FP32_SIGN) == FP32_ZERO
        assert fp32_add(value ^ FP32_SIGN, value) == FP32_ZERO


def test_zero_operands():
    assert fp32_add(FP32_ZERO, FP32_ZERO) == FP32_ZERO
    assert fp32_add(FP32_ZERO, FP32_SIGN | ONE) == FP32_SIGN | ONE
    assert fp32_add(MIN_NORMAL, FP32_ZERO) == MIN_NORMAL
    assert fp32_add(0x00000001, ONE) == ONE
    assert fp32_add(0x00400000, MIN_NORMAL) == MIN_NORMAL
    assert fp32_add(FP32_SIGN, FP32_SIGN) == FP32_ZERO


def test_nan_and_infinity():
    minus_inf = FP32_SIGN | FP32_INF
    assert fp32_add(FP32_NAN, ONE) == FP32_NAN
    assert fp32_add(ONE, FP32_NAN) == FP32_NAN
    assert fp32_add(0xFFC00001, FP32_INF) == FP32_NAN
    assert fp32_add(FP32_INF, minus_inf) == FP32_NAN
    assert fp32_add(minus_inf, FP32_INF) == FP32_NAN
    assert fp32_add(FP32_INF, FP32_INF) == FP32_INF
    assert fp32_add(minus_inf, MAX_FLOAT) == minus_inf
    assert fp32_add(ONE, FP32_INF) == FP32_INF
    assert fp32_add(FP32_ZERO, minus_inf) == minus_inf


def random_operand(rng, exponent):
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_pairs(rng, count):
    for _ in range(count):
        first = rng.randrange(1, 255)
        second = min(254, max(1, first + rng.choice([0, 0, 1, -1, 2, 23, 24, 25, rng.randrange(-40, 41)])))
        a = random_operand(rng, first)
        b = random_operand(rng, second)
        if rng.random() < 0.2:
            b = (b & ~0x7FFFFF) | (rng.getrandbits(3) << 20)
        yield a, b


def test_add_against_numpy():
    import numpy

    rng = random.Random(11)
    pairs = list(random_pairs(rng, 20000))
    first = numpy.array([a for a, _ in pairs], dtype=numpy.uint32).view(numpy.float32)
    second = numpy.array([b for _, b in pairs], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(over="ignore"):
        sums = (first + second).view(numpy.uint32)
    for (a, b), expected in zip(pairs, sums.tolist()):
        if expected & 0x7F800000 == 0:
            expected = FP32_ZERO
        assert fp32_add(a, b) == expected, f"{a:08x} + {b:08x}"


def test_add_against_exact_reference():
    rng = random.Random(12)
    for a, b in random_pairs(rng, 3000):
        assert fp32_add(a, b) == reference_round(fraction_of(a) + fraction_of(b)), f"{a:08x} + {b:08x}"


def test_round_fp32_against_exact_reference():
    rng = random.Random(13)
    for _ in range(3000):
        number = rng.randrange(-(1 << 60), 1 << 60) >> rng.randrange(60)
        exponent = rng.randrange(-220, 150)
        assert round_fp32(number, exponent) == reference_round(Fraction(number) * Fraction(2) ** exponent)


# Engine

def load_set(engine, blocks, skip=(), repeat=()):
    columns = [column for column in range(32) if column not in skip] + list(repeat)
    for position, column in enumerate(columns):
        engine.load_weight(column, blocks[column].to_bits(), position == len(columns) - 1)


def result(beats, column, row):
    data = dict(beats)[column]
    return (data >> (32 * row)) & 0xFFFFFFFF


def test_drain_order():
    assert dpe_model.DRAIN_ORDER[:8] == [6, 7, 14, 15, 22, 23, 30, 31]
    assert dpe_model.DRAIN_ORDER[8:16] == [4, 5, 12, 13, 20, 21, 28, 29]
    assert dpe_model.DRAIN_ORDER[24:] == [0, 1, 8, 9, 16, 17, 24, 25]
    assert sorted(dpe_model.DRAIN_ORDER) == list(range(32))


def test_two_weight_blocks_give_48():
    engine = Engine()
    ones = block(127, [0x40] * 16)
    load_set(engine, [ones] * 32)
    load_set(engine, [block(128, [0x40] * 16)] * 32)
    assert engine.issue(0, ones.to_bits(), weight_last=True) == []
    beats = engine.issue(0, ones.to_bits(), weight_last=True, pass_last=True)
    assert [column for column, _ in beats] == dpe_model.DRAIN_ORDER
    for column in range(32):
        assert result(beats, column, 0) == 0x42400000
        for row in (1, 2, 3):
            assert result(beats, column, row) == FP32_ZERO


def test_pass_last_restarts_and_keeps_weights():
    engine = Engine()
    load_set(engine, [block(127, [0x40])] * 32)
    one = block(127, [0x40]).to_bits()
    engine.issue(2, one)
    beats = engine.issue(2, one, pass_last=True)
    assert result(beats, 5, 2) == 0x40000000
    beats = engine.issue(1, one, pass_last=True)
    assert result(beats, 5, 1) == ONE
    assert result(beats, 5, 2) == FP32_ZERO


def test_nan_is_sticky_within_a_pass():
    engine = Engine()
    load_set(engine, [block(127, [0x40])] * 32)
    engine.issue(0, block(255).to_bits())
    beats = engine.issue(0, block(127, [0x40]).to_bits(), pass_last=True)
    assert result(beats, 0, 0) == FP32_NAN
    beats = engine.issue(0, block(127, [0x40]).to_bits(), pass_last=True)
    assert result(beats, 0, 0) == ONE


def test_repeated_column_later_write_wins():
    engine = Engine()
    blocks = [block(127, [0x40])] * 32
    engine.load_weight(3, block(127, [0x7F]).to_bits())
    load_set(engine, blocks)
    assert engine.error_flags == 1
    beats = engine.issue(0, block(127, [0x40]).to_bits(), pass_last=True)
    assert result(beats, 3, 0) == ONE


def test_missing_column_keeps_bank_contents():
    engine = Engine()
    first = [block(127, [column]) for column in range(32)]
    load_set(engine, first)
    load_set(engine, [block(127, [0x40])] * 32)
    act = block(127, [0x40]).to_bits()
    engine.issue(0, act, weight_last=True, pass_last=True)
    load_set(engine, [block(127, [-0x40])] * 32, skip=[20])
    assert engine.error_flags == 2
    engine.issue(0, act, weight_last=True, pass_last=True)
    beats = engine.issue(0, act, pass_last=True)
    assert result(beats, 20, 0) == block_dot(Block.from_bits(act), first[20])
    assert result(beats, 21, 0) == FP32_SIGN | ONE


def test_bank_interlocks():
    engine = Engine()
    with pytest.raises(EngineError):
        engine.issue(0, block(127).to_bits())
    load_set(engine, [block(127)] * 32)
    load_set(engine, [block(127)] * 32)
    with pytest.raises(EngineError):
        engine.load_weight(0, block(127).to_bits())

    engine = Engine()
    engine.load_weight(0, block(127).to_bits(), set_last=True)
    with pytest.raises(EngineError):
        engine.issue(0, block(127).to_bits())


def test_cli_add_and_check(capsys):
    assert dpe_model.main(["add", "4b800000", "3f800000"]) == 0
    assert capsys.readouterr().out.strip() == "4b800000"
    assert dpe_model.main(["check", os.path.join(make_cases.CASE_DIRECTORY, "rows")]) == 0


# Generated cases

@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_committed_case_is_current(name):
    for file_name, lines in make_cases.render(name).items():
        with open(os.path.join(make_cases.CASE_DIRECTORY, file_name)) as handle:
            assert handle.read() == make_cases.file_text(lines), file_name


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_format(name):
    files = make_cases.render(name)
    counts = [int(word, 16) for word in files[f"{name}.meta"][0].split()]
    widths = {"wgt": 38, "act": 37, "res": 34}
    for position, kind in enumerate(["wgt", "act", "res"]):
        lines = files[f"{name}.{kind}.hex"]
        assert len(lines) == counts[position]
        assert 0 < len(lines) <= 400
        assert all(len(line) == widths[kind] for line in lines)
    assert counts[2] % 32 == 0


def expected_slots():
    """Hand-worked results of fp32_edges as (pass, column, row, bits)."""
    nan = FP32_NAN
    inf = FP32_INF
    minus_inf = FP32_SIGN | FP32_INF
    slots = [
        (0, 0, 0, 0x41800000), (0, 0, 1, 0xC2000000), (0, 1, 0, 0x41000000), (0, 2, 0, ONE),
        (0, 3, 0, 0x41400000), (0, 4, 0, 0), (0, 4, 1, 0), (0, 4, 3, 0), (0, 5, 0, nan),
        (0, 6, 0, inf), (0, 6, 1, minus_inf), (0, 7, 0, 0x7F000000), (0, 7, 1, minus_inf),
        (0, 8, 0, MIN_NORMAL), (0, 9, 0, 0), (0, 9, 1, FP32_SIGN | MIN_NORMAL), (0, 10, 0, 0),
        (0, 11, 1, 0x42800000), (0, 11, 0, 0xC2000000), (0, 12, 1, 0xC27E0000),
        (1, 9, 0, ONE), (1, 6, 1, fp32(4)), (1, 7, 1, fp32(0)), (1, 0, 1, fp32(-123)), (1, 2, 1, 0),
        (2, 0, 0, TWO_24), (2, 1, 0, FP32_SIGN | TWO_24), (2, 0, 1, TWO_24 | 2),
        (2, 0, 3, 0x3FC00000), (2, 5, 3, 0x00C00000), (2, 6, 3, 0x00C00000),
        (3, 0, 0, fp32(25)), (3, 2, 0, inf), (3, 0, 1, TWO_24), (3, 3, 1, inf), (3, 2, 1, fp32(127)),
        (3, 0, 2, ONE), (3, 1, 2, FP32_SIGN | ONE), (3, 2, 2, nan),
        (4, 0, 0, ONE), (4, 2, 0, fp32(103)), (4, 11, 0, nan),
    ]
    slots += [(0, column, 2, nan) for column in range(32)]
    slots += [(2, column, 2, 0) for column in range(11)]
    slots += [(3, column, 3, nan) for column in range(32)]
    slots += [(4, column, row, 0) for column in range(32) for row in (1, 2, 3)]
    return slots


def test_fp32_edges_hand_results():
    case = make_cases.case_fp32_edges()
    beats, flags = dpe_model.run(case.weights, case.acts)
    assert flags == 0
    passes = [beats[start:start + 32] for start in range(0, len(beats), 32)]
    assert len(passes) == 5
    for number, column, row, bits in expected_slots():
        assert result(passes[number], column, row) == bits, f"pass {number} column {column} row {row}"


def test_fp32_edges_reaches_every_corner(monkeypatch):
    conversions = []
    additions = []

    def record_dot(act, wgt):
        bits = block_dot(act, wgt)
        conversions.append((act, wgt, bits))
        return bits

    def record_add(a, b):
        bits = fp32_add(a, b)
        additions.append((a, b, bits))
        return bits

    monkeypatch.setattr(dpe_model, "block_dot", record_dot)
    monkeypatch.setattr(dpe_model, "fp32_add", record_add)
    case = make_cases.case_fp32_edges()
    dpe_model.run(case.weights, case.acts)

    seen = set()
    for act, wgt, bits in conversions:
        total = exact_sum(act, wgt)
        if act.is_nan or wgt.is_nan:
            seen.add("nan block" if total else "nan block with zero sum")
            continue
        biased = total and abs(total).bit_length() - 1 + act.exponent + wgt.exponent - 141
        if total == 0:
            seen.add("zero sum")
        elif biased <= 0:
            seen.add("negative flush" if total < 0 else "flush")
        elif biased >= 255:
            seen.add("overflow")
        elif biased in (1, 254):
            seen.add(f"exponent {biased}")
        if total == 1 << 20:
            seen.add("largest sum")
        if total == -1040384:
            seen.add("most negative sum")
        for element in range(16):
            if act.mantissas[element] and wgt.mantissas[element]:
                seen.add(("shift", act.shift(element), wgt.shift(element)))

    for a, b, bits in additions:
        if dpe_model.is_nan(a) or dpe_model.is_nan(b):
            seen.add("nan operand")
            continue
        if dpe_model.is_inf(a) and dpe_model.is_inf(b) and a != b:
            seen.add("inf minus inf")
            continue
        if dpe_model.is_inf(a) or dpe_model.is_inf(b):
            continue
        exact = fraction_of(a) + fraction_of(b)
        if exact == 0 and a != 0:
            seen.add("cancellation")
        elif exact != 0 and abs(exact) < Fraction(2) ** -126:
            seen.add("accumulator flush")
        elif dpe_model.is_inf(bits):
            seen.add("rounding overflow" if abs(exact) < Fraction(2) ** 128 else "accumulator overflow")
        elif fraction_of(bits) != exact:
            low = abs(fraction_of(bits) - exact)
            ulp = Fraction(2) ** (((bits >> 23) & 0xFF) - 150)
            if low * 2 == ulp:
                seen.add("tie up" if abs(fraction_of(bits)) > abs(exact) else "tie down")

    wanted = {"nan block", "nan block with zero sum", "zero sum", "flush", "negative flush", "overflow",
              "exponent 1", "exponent 254", "largest sum", "most negative sum", "nan operand",
              "inf minus inf", "cancellation", "accumulator flush", "accumulator overflow",
              "rounding overflow", "tie up", "tie down"}
    wanted |= {("shift", act_shift, wgt_shift) for act_shift in (0, 1) for wgt_shift in (0, 1)}
    assert wanted - seen == set()


def test_sustained_shape():
    case = make_cases.case_sustained()
    assert len(case.acts) >= 128
    for index, (row, weight_last, pass_last, _) in enumerate(case.acts):
        assert row == index % 4
        assert weight_last == pass_last == (index % 32 == 31)


def test_bad_weights_flags_and_kept_column():
    case = make_cases.case_bad_weights()
    beats, flags = dpe_model.run(case.weights, case.acts)
    assert flags == 3
    first_set = [Block.from_bits(data) for _, _, data in case.weights[:32]]
    repeat = [data for column, _, data in case.weights[32:65] if column == 9]
    assert len(repeat) == 2
    acts = [Block.from_bits(data) for _, _, _, data in case.acts]

    # Pass 1 uses the second write of column 9, pass 2 the first set's column 20
    for row in range(4):
        assert result(beats[32:64], 9, row) == block_dot(acts[4 + row], Block.from_bits(repeat[1]))
        assert result(beats[64:96], 20, row) == block_dot(acts[8 + row], first_set[20])


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_uses_even_number_of_sets(name):
    case = make_cases.CASES[name]()
    sets = sum(1 for _, set_last, _ in case.weights if set_last)
    switches = sum(1 for _, weight_last, _, _ in case.acts if weight_last)
    assert sets == switches and sets % 2 == 0
    assert case.acts[-1][2]
