#!/usr/bin/env python3

import argparse
import glob
import importlib.util
import math
import os
import random
import struct
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
WINDOW_BITS = 28
SIGNIFICANT_BITS = 24

# Biased exponent limits of any finite dot product result
RESULT_EXPONENT_MIN = 41
RESULT_EXPONENT_MAX = 199

# OCP FP8 parameters: exponent bits, mantissa bits, exponent bias
FORMATS = {0: (4, 3, 7), 1: (5, 2, 15)}


# OPERANDS AS RATIONALS

class Operand:
    """An FP8 operand: special kind, exact value and top bit weight."""

    def __init__(self, byte, fmt, bias):
        exponent_bits, mantissa_bits, format_bias = FORMATS[fmt]
        sign = -1 if byte & 0x80 else 1
        exponent_field = (byte >> mantissa_bits) & ((1 << exponent_bits) - 1)
        mantissa = byte & ((1 << mantissa_bits) - 1)
        all_ones = (1 << exponent_bits) - 1
        self.kind = 'num'
        if fmt == 0 and exponent_field == all_ones and mantissa == (1 << mantissa_bits) - 1:
            self.kind = 'nan'
        elif fmt == 1 and exponent_field == all_ones:
            self.kind = 'nan' if mantissa else 'inf'
        self.sign = sign
        if self.kind != 'num':
            self.value = None
            return
        if exponent_field:
            self.top = exponent_field - format_bias + bias
            fraction = 1 + Fraction(mantissa, 1 << mantissa_bits)
        else:
            self.top = 1 - format_bias + bias
            fraction = Fraction(mantissa, 1 << mantissa_bits)
        self.value = sign * fraction * Fraction(2) ** self.top

    def as_float(self):
        if self.kind == 'nan':
            return math.nan
        if self.kind == 'inf':
            return self.sign * math.inf
        return float(self.value)


def fp32_to_float(bits):
    return struct.unpack('<f', struct.pack('<I', bits))[0]


def float_to_fp32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def floor_log2(value):
    """Exact floor(log2(value)) of a positive Fraction."""
    estimate = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** estimate > value:
        estimate -= 1
    return estimate


# ONE STEP

def reference_step(a_bytes, b_bytes, fmt_a, fmt_b, bias_a, bias_b, acc=None):
    operands = [(Operand(a, fmt_a, bias_a), Operand(b, fmt_b, bias_b))
                for a, b in zip(a_bytes, b_bytes)]

    # Specials follow IEEE float semantics on the same terms
    float_sum = sum(a.as_float() * b.as_float() for a, b in operands)
    if acc is not None:
        float_sum += fp32_to_float(acc)
    if math.isnan(float_sum):
        return 0x7FC00000
    if math.isinf(float_sum):
        return 0xFF800000 if float_sum < 0 else 0x7F800000

    # Terms with their top weights
    terms = []
    for a, b in operands:
        value = a.value * b.value
        if value:
            terms.append((value, a.top + b.top + 1))
    if acc is not None:
        acc_value = Fraction(fp32_to_float(acc))
        if acc_value:
            terms.append((acc_value, floor_log2(abs(acc_value))))
    if not terms:
        return 0

    # Truncate each term toward zero to the window quantum
    top_max = max(top for _, top in terms)
    quantum = Fraction(2) ** (top_max - WINDOW_BITS + 1)
    total = sum(math.trunc(value / quantum) * quantum for value, _ in terms)
    if total == 0:
        return 0

    # Round to 24 significant bits, ties to even
    unit = Fraction(2) ** (floor_log2(abs(total)) - SIGNIFICANT_BITS + 1)
    rounded = round(total / unit) * unit
    return float_to_fp32(float(rounded))


def reference_dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b):
    acc = None
    for start in range(0, len(a_elements), 8):
        acc = reference_step(a_elements[start:start + 8], b_elements[start:start + 8],
                             fmt_a, fmt_b, bias_a, bias_b, acc)
    return acc


def in_result_range(bits):
    exponent = (bits >> 23) & 0xFF
    if bits & 0x7FFFFFFF == 0 or exponent == 0xFF:
        return True
    return RESULT_EXPONENT_MIN <= exponent <= RESULT_EXPONENT_MAX


# BLOCK PACKING AND CRC

def reference_beats(a_rows, b_columns):
    beats = []
    length = len(a_rows[0])
    for chunk in range(length // 8):
        for group in range(4):
            a_data = 0
            for row in range(8):
                for k in range(8):
                    a_data |= a_rows[8 * group + row][8 * chunk + k] << (64 * row + 8 * k)
            b_data = 0
            for column in range(8):
                for k in range(8):
                    b_data |= b_columns[column][8 * chunk + k] << (64 * column + 8 * k)
            beats.append((a_data, b_data))
    return beats


def reference_crc(beats):
    crc = 0xFFFFFFFF
    for beat in beats:
        for index in range(32):
            crc ^= (beat >> (8 * index)) & 0xFF
            for _ in range(8):
                crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# CASE FILES

def read_case_file(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or 'generated by model/mxu_model.py' not in lines[0]:
        raise ValueError('%s: missing generator line' % path)
    cases = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        widths = [1, 1, 2, 2, 2, 128, 128, 8]
        if [len(field) for field in fields] != widths:
            raise ValueError('%s:%d: bad field widths' % (path, number))
        bias_a = int(fields[2], 16)
        bias_b = int(fields[3], 16)
        length = 8 * (int(fields[4], 16) + 1)
        a_digits = fields[5]
        b_digits = fields[6]
        a_elements = [int(a_digits[126 - 2 * k:128 - 2 * k], 16) for k in range(length)]
        b_elements = [int(b_digits[126 - 2 * k:128 - 2 * k], 16) for k in range(length)]
        if int(a_digits, 16) >> (8 * length) or int(b_digits, 16) >> (8 * length):
            raise ValueError('%s:%d: nonzero padding beyond K' % (path, number))
        cases.append(('%s:%d' % (os.path.basename(path), number),
                      int(fields[0], 16), int(fields[1], 16),
                      bias_a - 32 if bias_a & 0x10 else bias_a,
                      bias_b - 32 if bias_b & 0x10 else bias_b,
                      a_elements, b_elements, int(fields[7], 16)))
    return cases


# COMPARISON

class Tally:
    def __init__(self, limit):
        self.limit = limit
        self.compared = 0
        self.failures = 0

    def expect(self, name, got, wanted, detail=''):
        self.compared += 1
        if got == wanted:
            return
        self.failures += 1
        if self.failures <= self.limit:
            print('MISMATCH %s: got %s, reference %s %s' % (name, show(got), show(wanted), detail))

    def fail(self, name, message):
        self.compared += 1
        self.failures += 1
        if self.failures <= self.limit:
            print('FAIL %s: %s' % (name, message))


def show(value):
    if isinstance(value, int):
        return '%08x' % value if value < (1 << 32) else '%x' % value
    return repr(value)


def describe(fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements):
    return '(fmt %d/%d bias %d/%d K %d a %s b %s)' % (
        fmt_a, fmt_b, bias_a, bias_b, len(a_elements),
        bytes(a_elements).hex(), bytes(b_elements).hex())


def load_model(path):
    spec = importlib.util.spec_from_file_location('mxu_model_under_check', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def random_byte(rng, fmt, specials):
    while True:
        byte = rng.randrange(256)
        if specials or Operand(byte, fmt, 0).kind == 'num':
            return byte


def random_accumulator(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, 0x7F800000, 0xFF800000, 0x7FC00000])
    exponent = rng.randrange(RESULT_EXPONENT_MIN, RESULT_EXPONENT_MAX + 1)
    return (rng.randrange(2) << 31) | (exponent << 23) | rng.randrange(1 << 23)


def check_cases(model, tally, cases_dir):
    paths = sorted(glob.glob(os.path.join(cases_dir, '*.txt')))
    if not paths:
        tally.fail('cases', 'no case files in %s' % cases_dir)
    for path in paths:
        for case in read_case_file(path):
            name, fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements, expected = case
            detail = describe(fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements)
            reference = reference_dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b)
            tally.expect(name + ' file', expected, reference, detail)
            got = model.dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b)
            tally.expect(name + ' model', got, reference, detail)
            if not in_result_range(reference):
                tally.fail(name, 'result %08x outside the FP32 range of the design' % reference)


def check_random_dots(model, tally, rng, count):
    for index in range(count):
        fmt_a, fmt_b = rng.randrange(2), rng.randrange(2)
        bias_a, bias_b = rng.randrange(-16, 16), rng.randrange(-16, 16)
        length = 8 * rng.randrange(1, 9) if index % 50 else 8 * rng.randrange(1, 257)
        specials = rng.random() < 0.1
        spread = rng.random() < 0.5
        a_elements = [random_byte(rng, fmt_a, specials) for _ in range(length)]
        b_elements = [random_byte(rng, fmt_b, specials) for _ in range(length)]
        if not spread:
            # Narrow exponents
            a_elements = [byte & 0x87 | 0x30 if rng.random() < 0.8 else byte
                          for byte in a_elements]
        detail = describe(fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements)
        reference = reference_dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b)
        got = model.dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b)
        tally.expect('random dot %d' % index, got, reference, detail)
        if not in_result_range(reference):
            tally.fail('random dot %d' % index, 'result %08x out of range %s' % (reference, detail))


def check_random_steps(model, tally, rng, count):
    for index in range(count):
        fmt_a, fmt_b = rng.randrange(2), rng.randrange(2)
        bias_a, bias_b = rng.randrange(-16, 16), rng.randrange(-16, 16)
        specials = rng.random() < 0.1
        a_bytes = [random_byte(rng, fmt_a, specials) for _ in range(8)]
        b_bytes = [random_byte(rng, fmt_b, specials) for _ in range(8)]
        acc = random_accumulator(rng)
        if rng.random() < 0.7:
            # Bring the accumulator near the products so both take part
            products = [Operand(a, fmt_a, bias_a).top + Operand(b, fmt_b, bias_b).top
                        for a, b in zip(a_bytes, b_bytes)
                        if Operand(a, fmt_a, bias_a).kind == 'num'
                        and Operand(b, fmt_b, bias_b).kind == 'num']
            if products and acc & 0x7FFFFFFF and (acc >> 23) & 0xFF != 0xFF:
                exponent = max(products) + 127 + rng.randrange(-30, 31)
                exponent = min(max(exponent, RESULT_EXPONENT_MIN), RESULT_EXPONENT_MAX)
                acc = (acc & 0x807FFFFF) | (exponent << 23)
        detail = describe(fmt_a, fmt_b, bias_a, bias_b, a_bytes, b_bytes) + ' acc %08x' % acc
        reference = reference_step(a_bytes, b_bytes, fmt_a, fmt_b, bias_a, bias_b, acc)
        got = model.step(a_bytes, b_bytes, fmt_a, fmt_b, bias_a, bias_b, acc)
        tally.expect('random step %d' % index, got, reference, detail)


def check_extremes(model, tally):
    cases = [
        (1, 1, 15, 15, [0x7B] * 2048, [0x7B] * 2048),
        (1, 1, 15, 15, [0x7B] * 2048, [0xFB] * 2048),
        (0, 0, 15, 15, [0x7E] * 2048, [0x7E] * 2048),
        (1, 0, 15, 15, [0x7B] * 2048, [0x7E] * 2048),
        (1, 1, -16, -16, [0x01] * 2048, [0x01] * 2048),
        (0, 0, -16, -16, [0x01] * 2048, [0x01] * 2048),
    ]
    for index, (fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements) in enumerate(cases):
        reference = reference_dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b)
        got = model.dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b)
        tally.expect('extreme %d' % index, got, reference)
        if not in_result_range(reference):
            tally.fail('extreme %d' % index, 'result %08x outside the FP32 range' % reference)


def check_blocks(model, tally, rng, count):
    for index in range(count):
        fmt_a, fmt_b = rng.randrange(2), rng.randrange(2)
        bias_a, bias_b = rng.randrange(-16, 16), rng.randrange(-16, 16)
        length = 8 * rng.randrange(1, 5)
        a_rows = [[random_byte(rng, fmt_a, False) for _ in range(length)] for _ in range(32)]
        b_columns = [[random_byte(rng, fmt_b, False) for _ in range(length)] for _ in range(8)]
        wanted = []
        for row in a_rows:
            beat = 0
            for column_index, column in enumerate(b_columns):
                value = reference_dot(row, column, fmt_a, fmt_b, bias_a, bias_b)
                beat |= value << (32 * column_index)
            wanted.append(beat)
        got = model.block_results(a_rows, b_columns, fmt_a, fmt_b, bias_a, bias_b)
        tally.expect('block %d results' % index, got == wanted, True)
        tally.expect('block %d operand beats' % index,
                     model.operand_beats(a_rows, b_columns) == reference_beats(a_rows, b_columns),
                     True)
        tally.expect('block %d crc' % index, model.result_crc(got), reference_crc(wanted))


# RESULT CREDITS

def reference_credits(count, credit, read):
    """The interface notes' rule: a read spends, and a credit returns unless the count is eight."""
    return count - read + (credit if count < 8 else 0)


def allowed_inputs(count):
    """(credit, read) pairs that can meet at a count. A read needs a credit held or arriving."""
    return [(credit, read) for credit in (0, 1) for read in (0, 1) if count or credit or not read]


def check_credits(model, tally):
    for count in range(9):
        for credit, read in allowed_inputs(count):
            tally.expect('credits %d, credit %d, read %d' % (count, credit, read),
                         model.credits_next(count, credit, read),
                         reference_credits(count, credit, read))

    # Cases named in the interface notes
    pinned = [
        (8, 1, 0, 8, 'a credit at eight with no beat leaving'),
        (8, 1, 1, 7, 'a credit at eight with a beat leaving'),
        (8, 0, 1, 7, 'a beat leaving at eight'),
        (7, 1, 0, 8, 'a credit at seven'),
        (3, 1, 1, 3, 'a credit in the cycle a beat leaves'),
        (0, 1, 1, 0, 'a beat sent against the credit arriving at zero'),
    ]
    for count, credit, read, wanted, name in pinned:
        tally.expect(name, model.credits_next(count, credit, read), wanted)

    # Counts 9 to 15 never occur and drop every credit too
    for count in range(9, 16):
        tally.expect('credit alone at %d' % count, model.credits_next(count, 1, 0), count)
        tally.expect('credit and read at %d' % count, model.credits_next(count, 1, 1), count - 1)

    # Every count that any sequence reaches from the reset value
    reached = {8}
    waiting = [8]
    while waiting:
        count = waiting.pop()
        for credit, read in allowed_inputs(count):
            following = model.credits_next(count, credit, read)
            if following not in reached:
                reached.add(following)
                waiting.append(following)
    tally.expect('counts reached from eight', sorted(reached), list(range(9)))


# RING REGISTERS

def check_ring_registers(model, tally):
    registers = model.RingRegisters()
    tally.expect('REVISION', registers.read(5), 0x0102)
    tally.expect('REVISION release', (registers.read(5) >> 8, registers.read(5) & 0xFF), (1, 2))
    for address in range(6, 16):
        tally.expect('address %d' % address, registers.read(address), 0)
    tally.expect('FORMAT at reset', registers.read(0), 0)
    tally.expect('KLEN at reset', registers.read(1), 31)
    tally.expect('COMMIT read', registers.read(2), 0)
    tally.expect('APPLIED at reset', registers.read(4), 0)

    registers.write(0, 0xF5A6)
    registers.write(1, 0xAB3C)
    for data in (0x0000, 0xFFFF, 0x5AA5):
        registers.write(5, data)
        tally.expect('REVISION after a write of %04x' % data, registers.read(5), 0x0102)
    for address in range(6, 16):
        registers.write(address, 0xFFFF)
        tally.expect('address %d after a write' % address, registers.read(address), 0)
    tally.expect('FORMAT after writes above it', registers.read(0), 0x05A6)
    tally.expect('KLEN after writes above it', registers.read(1), 0x3C)
    tally.expect('APPLIED after writes above it', registers.read(4), 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description='Rational cross-check of the Mugwort-MXU reference model')
    parser.add_argument('--model', default=os.path.join(HERE, 'mxu_model.py'))
    parser.add_argument('--cases-dir', default=os.path.join(HERE, os.pardir, 'tests', 'cases'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--dots', type=int, default=3000)
    parser.add_argument('--steps', type=int, default=20000)
    parser.add_argument('--blocks', type=int, default=4)
    parser.add_argument('--show', type=int, default=10, help='mismatches printed')
    arguments = parser.parse_args(argv)

    model = load_model(arguments.model)
    rng = random.Random(arguments.seed)
    tally = Tally(arguments.show)

    sections = [
        ('case files', lambda: check_cases(model, tally, arguments.cases_dir)),
        ('random dot products', lambda: check_random_dots(model, tally, rng, arguments.dots)),
        ('random steps', lambda: check_random_steps(model, tally, rng, arguments.steps)),
        ('range extremes', lambda: check_extremes(model, tally)),
        ('blocks', lambda: check_blocks(model, tally, rng, arguments.blocks)),
        ('result credits', lambda: check_credits(model, tally)),
        ('ring registers', lambda: check_ring_registers(model, tally)),
    ]
    for title, run in sections:
        before_compared, before_failed = tally.compared, tally.failures
        try:
            run()
        except Exception as error:
            tally.fail(title, '%s: %s' % (type(error).__name__, error))
        print('%-20s %6d compared, %d failed' % (
            title, tally.compared - before_compared, tally.failures - before_failed))

    print('%s: %d compared, %d failed' % (
        'PASS' if tally.failures == 0 else 'FAIL', tally.compared, tally.failures))
    return 0 if tally.failures == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
