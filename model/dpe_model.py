#!/usr/bin/env python3
"""Bit-exact reference model of the dpe block: block arithmetic, FP32 accumulation, passes and weight sets."""

import argparse
import sys
from dataclasses import dataclass

COLUMNS = 32
ROWS = 4
ELEMENTS = 16

FP32_ZERO = 0x00000000
FP32_INF = 0x7F800000
FP32_NAN = 0x7FC00000
FP32_SIGN = 0x80000000

NAN_EXPONENT = 255


class EngineError(Exception):
    pass


@dataclass(frozen=True)
class Block:
    exponent: int
    shifts: int
    mantissas: tuple

    @classmethod
    def from_bits(cls, bits):
        mantissas = []
        for element in range(ELEMENTS):
            byte = (bits >> (8 * element)) & 0xFF
            mantissas.append(byte - 256 if byte & 0x80 else byte)
        return cls((bits >> 136) & 0xFF, (bits >> 128) & 0xFF, tuple(mantissas))

    @classmethod
    def build(cls, exponent, mantissas=(), shifts=0):
        padded = list(mantissas) + [0] * (ELEMENTS - len(mantissas))
        if len(padded) != ELEMENTS:
            raise ValueError("a block has 16 elements")
        for value in padded:
            if not -128 <= value <= 127:
                raise ValueError(f"mantissa {value} does not fit 8 bits")
        if not 0 <= exponent <= 255 or not 0 <= shifts <= 255:
            raise ValueError("exponent and shifts are 8-bit fields")
        return cls(exponent, shifts, tuple(padded))

    def to_bits(self):
        bits = (self.exponent << 136) | (self.shifts << 128)
        for element, value in enumerate(self.mantissas):
            bits |= (value & 0xFF) << (8 * element)
        return bits

    def shift(self, element):
        return (self.shifts >> (element // 2)) & 1

    @property
    def is_nan(self):
        return self.exponent == NAN_EXPONENT


# Block arithmetic

def product(act, wgt, element):
    raw = act.mantissas[element] * wgt.mantissas[element]
    return raw << (2 - act.shift(element) - wgt.shift(element))


def exact_sum(act, wgt):
    return sum(product(act, wgt, element) for element in range(ELEMENTS))


def round_fp32(number, exponent):
    """FP32 bits of number * 2**exponent, rounded to nearest even with an unbounded exponent."""
    if number == 0:
        return FP32_ZERO
    sign = FP32_SIGN if number < 0 else 0
    significand = abs(number)

    # Round to a 24-bit significand
    extra = significand.bit_length() - 24
    if extra > 0:
        rest = significand & ((1 << extra) - 1)
        half = 1 << (extra - 1)
        significand >>= extra
        if rest > half or (rest == half and significand & 1):
            significand += 1
            if significand >> 24:
                significand >>= 1
                extra += 1
    else:
        significand <<= -extra
    exponent += extra

    # Range checks after rounding, so a carry can still overflow
    biased = exponent + 23 + 127
    if biased <= 0:
        return FP32_ZERO
    if biased >= 255:
        return sign | FP32_INF
    return sign | (biased << 23) | (significand & 0x7FFFFF)


def block_dot(act, wgt):
    """FP32 bits of the dot product of two blocks, converted exactly."""
    if act.is_nan or wgt.is_nan:
        return FP32_NAN
    return round_fp32(exact_sum(act, wgt), act.exponent + wgt.exponent - 268)


# FP32 accumulation

def is_nan(bits):
    return (bits & 0x7F800000) == FP32_INF and (bits & 0x7FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == FP32_INF


def scaled_value(bits):
    """Signed integer n with value n * 2**-149, subnormals and -0 read as zero."""
    biased = (bits >> 23) & 0xFF
    if biased == 0:
        return 0
    magnitude = ((bits & 0x7FFFFF) | 0x800000) << (biased - 1)
    return -magnitude if bits & FP32_SIGN else magnitude


def fp32_add(a, b):
    if is_nan(a) or is_nan(b):
        return FP32_NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else FP32_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    return round_fp32(scaled_value(a) + scaled_value(b), -149)


# Engine

def drain_order():
    """Column of each result beat of a pass, east tiles first."""
    order = []
    for beat in range(COLUMNS):
        x = 3 - (beat >> 3)
        y = (beat >> 1) & 3
        k = beat & 1
        order.append(8 * y + 2 * x + k)
    return order


DRAIN_ORDER = drain_order()


class Engine:

    def __init__(self):
        self.banks = [[None] * COLUMNS, [None] * COLUMNS]
        self.ready = [False, False]
        self.act_bank = 0
        self.load_bank = 0
        self.set_columns = set()
        self.dup_error = False
        self.missing_error = False
        self.sums = [[FP32_ZERO] * ROWS for _ in range(COLUMNS)]

    @property
    def error_flags(self):
        return int(self.dup_error) | (int(self.missing_error) << 1)

    def can_load(self):
        return not self.ready[self.load_bank]

    def can_issue(self):
        return self.ready[self.act_bank]

    def load_weight(self, column, data, set_last=False):
        if not self.can_load():
            raise EngineError(f"bank {self.load_bank} is still in use, the weight cannot load")
        if not 0 <= column < COLUMNS:
            raise EngineError(f"column {column} out of range")

        # A repeated column overwrites, a missing one keeps the older set
        if column in self.set_columns:
            self.dup_error = True
        self.set_columns.add(column)
        self.banks[self.load_bank][column] = Block.from_bits(data)

        if set_last:
            if len(self.set_columns) != COLUMNS:
                self.missing_error = True
            self.set_columns = set()
            self.ready[self.load_bank] = True
            self.load_bank ^= 1

    def issue(self, row, data, weight_last=False, pass_last=False):
        """Accumulate one activation block, returning the beats of the pass if it ends here."""
        if not self.can_issue():
            raise EngineError(f"bank {self.act_bank} is not ready, the block cannot issue")
        bank = self.banks[self.act_bank]
        act = Block.from_bits(data)
        for column in range(COLUMNS):
            if bank[column] is None:
                raise EngineError(f"column {column} of bank {self.act_bank} was never loaded")
            value = block_dot(act, bank[column])
            self.sums[column][row] = fp32_add(self.sums[column][row], value)

        if weight_last:
            self.ready[self.act_bank] = False
            self.act_bank ^= 1

        beats = []
        if pass_last:
            for column in DRAIN_ORDER:
                beat = 0
                for position, bits in enumerate(self.sums[column]):
                    beat |= bits << (32 * position)
                beats.append((column, beat))
            self.sums = [[FP32_ZERO] * ROWS for _ in range(COLUMNS)]
        return beats


def run(weights, acts, engine=None):
    """Run weight lines (column, set_last, data) and activation lines (row, weight_last, pass_last, data).

    Weights are loaded lazily, when a block needs its set, so any legal interleaving in time gives
    the same beats. Returns the beats (column, data) and the error flags.
    """
    engine = engine or Engine()
    pending = list(weights)
    pending.reverse()
    beats = []
    for row, weight_last, pass_last, data in acts:
        while not engine.can_issue():
            if not pending:
                raise EngineError("a block waits for a weight set that is never loaded")
            column, set_last, wgt_data = pending.pop()
            engine.load_weight(column, wgt_data, set_last)
        beats.extend(engine.issue(row, data, weight_last, pass_last))
    while pending:
        column, set_last, wgt_data = pending.pop()
        engine.load_weight(column, wgt_data, set_last)
    return beats, engine.error_flags


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            words.extend(int(word, 16) for word in text.split())
    return words


def decode_weight_line(word):
    return (word >> 144) & 0x1F, bool((word >> 149) & 1), word & ((1 << 144) - 1)


def decode_act_line(word):
    return (word >> 144) & 3, bool((word >> 146) & 1), bool((word >> 147) & 1), word & ((1 << 144) - 1)


def encode_weight_line(column, set_last, data):
    return f"{(int(set_last) << 149) | (column << 144) | data:038x}"


def encode_act_line(row, weight_last, pass_last, data):
    return f"{(int(pass_last) << 147) | (int(weight_last) << 146) | (row << 144) | data:037x}"


def encode_result_line(column, data):
    return f"{(column << 128) | data:034x}"


def run_case(prefix):
    weights = [decode_weight_line(word) for word in read_hex(prefix + ".wgt.hex")]
    acts = [decode_act_line(word) for word in read_hex(prefix + ".act.hex")]
    return run(weights, acts)


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    add_parser = commands.add_parser("add", help="FP32 accumulator add of two hex words")
    add_parser.add_argument("a")
    add_parser.add_argument("b")
    dot_parser = commands.add_parser("dot", help="FP32 dot product of two 36-digit hex blocks")
    dot_parser.add_argument("act")
    dot_parser.add_argument("wgt")
    run_parser = commands.add_parser("run", help="print the result lines of a case")
    run_parser.add_argument("prefix", help="case path without extension, e.g. tests/cases/rows")
    check_parser = commands.add_parser("check", help="compare a case with its .res.hex and .meta")
    check_parser.add_argument("prefix")
    args = parser.parse_args(argv)

    if args.command == "add":
        print(f"{fp32_add(int(args.a, 16), int(args.b, 16)):08x}")
        return 0

    if args.command == "dot":
        act = Block.from_bits(int(args.act, 16))
        wgt = Block.from_bits(int(args.wgt, 16))
        print(f"S = {exact_sum(act, wgt)}")
        print(f"{block_dot(act, wgt):08x}")
        return 0

    beats, flags = run_case(args.prefix)
    lines = [encode_result_line(column, data) for column, data in beats]
    if args.command == "run":
        print("\n".join(lines))
        print(f"// error flags {flags}")
        return 0

    expected = [f"{word:034x}" for word in read_hex(args.prefix + ".res.hex")]
    meta = read_hex(args.prefix + ".meta")
    failures = 0
    for index, (got, want) in enumerate(zip(lines, expected)):
        if got != want:
            failures += 1
            print(f"beat {index}: model {got} file {want}")
    if len(lines) != len(expected) or meta[2] != len(lines):
        failures += 1
        print(f"beat count: model {len(lines)} file {len(expected)} meta {meta[2]}")
    if meta[3] != flags:
        failures += 1
        print(f"error flags: model {flags} meta {meta[3]}")
    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
