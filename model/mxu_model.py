#!/usr/bin/env python3

import argparse
import os
import random
import sys
import zlib

E4M3 = 0
E5M2 = 1

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

WINDOW_BITS = 28
CHUNK = 8
ROWS = 32
COLUMNS = 8
GROUPS = 4


# OPERAND DECODE

def decode(byte, fmt, bias):
    """Return (kind, sign, m, e) with kind 'num', 'inf' or 'nan'."""
    sign = (byte >> 7) & 1
    if fmt == E4M3:
        exponent_field = (byte >> 3) & 0xF
        mantissa = byte & 0x7
        if exponent_field == 15 and mantissa == 7:
            return ('nan', sign, 0, 0)
        if exponent_field == 0:
            return ('num', sign, mantissa, -9 + bias)
        return ('num', sign, 8 + mantissa, exponent_field - 10 + bias)
    exponent_field = (byte >> 2) & 0x1F
    mantissa = byte & 0x3
    if exponent_field == 31:
        if mantissa == 0:
            return ('inf', sign, 0, 0)
        return ('nan', sign, 0, 0)
    if exponent_field == 0:
        return ('num', sign, 2 * mantissa, -17 + bias)
    return ('num', sign, 8 + 2 * mantissa, exponent_field - 18 + bias)


def signed_bias(field):
    field &= 0x1F
    return field - 32 if field & 0x10 else field


# PRODUCTS

def product(byte_a, byte_b, fmt_a, fmt_b, bias_a, bias_b):
    """Return (kind, sign, P, q) for one lane product."""
    kind_a, sign_a, m_a, e_a = decode(byte_a, fmt_a, bias_a)
    kind_b, sign_b, m_b, e_b = decode(byte_b, fmt_b, bias_b)
    sign = sign_a ^ sign_b
    if kind_a == 'nan' or kind_b == 'nan':
        return ('nan', sign, 0, 0)
    if kind_a == 'inf' or kind_b == 'inf':
        zero_a = kind_a == 'num' and m_a == 0
        zero_b = kind_b == 'num' and m_b == 0
        if zero_a or zero_b:
            return ('nan', sign, 0, 0)
        return ('inf', sign, 0, 0)
    return ('num', sign, m_a * m_b, e_a + e_b)


# ACCUMULATION STEP

def step_detail(a_bytes, b_bytes, fmt_a, fmt_b, bias_a, bias_b, acc=None):
    """One accumulation step; acc is FP32 bits or None on a first chunk.

    Returns (result bits, info) where info records what the step exercised.
    """
    info = {'special': None, 'tie': False, 'round_up': False, 'carry': False,
            'dropped': 0, 'partial': 0, 'top': None, 'p': None}

    products = [product(a, b, fmt_a, fmt_b, bias_a, bias_b)
                for a, b in zip(a_bytes, b_bytes)]

    # Special values
    nan = any(kind == 'nan' for kind, _, _, _ in products)
    infinity_signs = {sign for kind, sign, _, _ in products if kind == 'inf'}
    acc_term = None
    if acc is not None:
        acc_sign = (acc >> 31) & 1
        acc_exponent = (acc >> 23) & 0xFF
        acc_fraction = acc & 0x7FFFFF
        if acc_exponent == 0xFF:
            if acc_fraction:
                nan = True
            else:
                infinity_signs.add(acc_sign)
        elif acc_exponent != 0:
            acc_term = (acc_sign, acc_exponent - 127, (1 << 23) | acc_fraction)
        elif acc_fraction:
            raise ValueError('subnormal accumulator %08x' % acc)
    if nan or len(infinity_signs) == 2:
        info['special'] = 'nan'
        return QNAN, info
    if infinity_signs:
        info['special'] = 'inf'
        return (NEG_INF if 1 in infinity_signs else POS_INF), info

    # Terms as (sign, T, window value before the shift)
    terms = [(sign, q + 7, significand << 20)
             for _, sign, significand, q in products if significand != 0]
    if acc_term is not None:
        sign, top, significand = acc_term
        terms.append((sign, top, significand << 4))
    if not terms:
        return 0, info

    top_max = max(top for _, top, _ in terms)
    info['top'] = top_max

    # Window alignment and signed sum
    total = 0
    for sign, top, value in terms:
        shift = top_max - top
        aligned = value >> shift if shift < WINDOW_BITS else 0
        if aligned << shift != value:
            if aligned == 0:
                info['dropped'] += 1
            else:
                info['partial'] += 1
        total += -aligned if sign else aligned

    if total == 0:
        return 0, info

    # Normalize and round
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    position = magnitude.bit_length() - 1
    info['p'] = position
    exponent = top_max - 27 + position
    if position <= 23:
        significand = magnitude << (23 - position)
    else:
        shift = position - 23
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder == half:
            info['tie'] = True
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            info['round_up'] = True
        if significand == 1 << 24:
            significand = 1 << 23
            exponent += 1
            info['carry'] = True

    biased = exponent + 127
    if not 1 <= biased <= 254:
        raise ValueError('result exponent %d outside FP32 normal range' % exponent)
    bits = (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)
    return bits, info


def step(a_bytes, b_bytes, fmt_a, fmt_b, bias_a, bias_b, acc=None):
    return step_detail(a_bytes, b_bytes, fmt_a, fmt_b, bias_a, bias_b, acc)[0]


# DOT PRODUCT AND BLOCK

def dot_detail(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b):
    length = len(a_elements)
    if length != len(b_elements) or length % CHUNK or not CHUNK <= length <= 2048:
        raise ValueError('K must be a multiple of 8 from 8 to 2048')
    acc = None
    infos = []
    for start in range(0, length, CHUNK):
        acc, info = step_detail(a_elements[start:start + CHUNK],
                                b_elements[start:start + CHUNK],
                                fmt_a, fmt_b, bias_a, bias_b, acc)
        infos.append(info)
    return acc, infos


def dot(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b):
    return dot_detail(a_elements, b_elements, fmt_a, fmt_b, bias_a, bias_b)[0]


def block_results(a_rows, b_columns, fmt_a, fmt_b, bias_a, bias_b):
    """Result beats of one block in row order, column c in bits 32c+31:32c."""
    if len(a_rows) != ROWS or len(b_columns) != COLUMNS:
        raise ValueError('a block is 32 A rows by 8 B columns')
    beats = []
    for row in a_rows:
        beat = 0
        for column_index, column in enumerate(b_columns):
            value = dot(row, column, fmt_a, fmt_b, bias_a, bias_b)
            beat |= value << (32 * column_index)
        beats.append(beat)
    return beats


def pack_chunk(elements, start):
    return int.from_bytes(bytes(elements[start:start + CHUNK]), 'little')


def operand_beats(a_rows, b_columns):
    """A and B beats of one block in stream order, as (a_data, b_data)."""
    length = len(a_rows[0])
    beats = []
    for number in range(GROUPS * length // CHUNK):
        group = number % GROUPS
        start = (number // GROUPS) * CHUNK
        a_data = 0
        for row in range(8):
            a_data |= pack_chunk(a_rows[8 * group + row], start) << (64 * row)
        b_data = 0
        for column in range(COLUMNS):
            b_data |= pack_chunk(b_columns[column], start) << (64 * column)
        beats.append((a_data, b_data))
    return beats


def result_crc(beats, crc=0):
    """CRC-32 (IEEE 802.3) over result beats, each 32 bytes little-endian."""
    for beat in beats:
        crc = zlib.crc32(beat.to_bytes(32, 'little'), crc)
    return crc


# RESULT CREDITS

def credits_next(count, credit, read):
    """Credit count after one edge, from the 4-bit count, a credit counted and a read.

    A credit is dropped whenever the top bit is set, with or without a read,
    so a count of eight never rises and a read at eight leaves seven. Counts
    9 to 15 never occur and drop their credits alike.
    """
    taken = credit and not count & 8
    return (count - int(bool(read)) + int(bool(taken))) & 0xF


# RING REGISTERS

FORMAT, KLEN, COMMIT, STATUS, APPLIED, REVISION = range(6)
REVISION_VALUE = 0x0102         # release 1.2: major 1, minor 2


class RingRegisters:
    """The node's registers as software reads and writes them.

    STATUS and APPLIED come from the transfer to the core, which is not
    modelled here, so a caller sets them.
    """

    def __init__(self):
        self.format = 0
        self.klen = 31
        self.status = 0
        self.applied = 0
        self.commits = []

    def write(self, address, data):
        if address == FORMAT:
            self.format = data & 0xFFF
        elif address == KLEN:
            self.klen = data & 0xFF
        elif address == COMMIT:
            self.commits.append(data & 0xFFFF)

    def read(self, address):
        values = {FORMAT: self.format, KLEN: self.klen, STATUS: self.status & 0x7,
                  APPLIED: self.applied, REVISION: REVISION_VALUE}
        return values.get(address, 0)


# CASE FILE

CASE_HEADER = '# generated by model/mxu_model.py, do not edit\n'
CASE_FIELDS = ('# fmt_a fmt_b bias_a bias_b k8m1 a_elements b_elements result\n')


def format_case(fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements, result):
    return '%x %x %02x %02x %02x %0128x %0128x %08x' % (
        fmt_a, fmt_b, bias_a & 0x1F, bias_b & 0x1F, len(a_elements) // CHUNK - 1,
        int.from_bytes(bytes(a_elements), 'little'),
        int.from_bytes(bytes(b_elements), 'little'), result)


def parse_case(line):
    fields = line.split()
    if len(fields) != 8:
        raise ValueError('expected 8 fields: %r' % line)
    fmt_a = int(fields[0], 16)
    fmt_b = int(fields[1], 16)
    bias_a = signed_bias(int(fields[2], 16))
    bias_b = signed_bias(int(fields[3], 16))
    length = (int(fields[4], 16) + 1) * CHUNK
    a_elements = list(int(fields[5], 16).to_bytes(64, 'little')[:length])
    b_elements = list(int(fields[6], 16).to_bytes(64, 'little')[:length])
    return fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements, int(fields[7], 16)


def read_cases(path):
    cases = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                cases.append(parse_case(line))
    return cases


# CASE GENERATION

SPECIAL_BYTES = {
    E4M3: [0x00, 0x80] + list(range(0x01, 0x08)) + list(range(0x81, 0x88))
          + [0x7E, 0xFE, 0x7F, 0xFF],
    E5M2: [0x00, 0x80, 0x01, 0x02, 0x03, 0x81, 0x82, 0x83, 0x7B, 0xFB, 0x7C, 0xFC,
           0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF],
}


def is_finite(byte, fmt):
    return decode(byte, fmt, 0)[0] == 'num'


def encoding_table(fmt, bias):
    """Map (sign, m, e) to a byte for every finite value of a port."""
    table = {}
    for byte in range(256):
        kind, sign, m, e = decode(byte, fmt, bias)
        if kind == 'num' and m:
            table.setdefault((sign, m, e), byte)
    return table


def find_pair(table_a, table_b, sign, significand, q):
    """Operand bytes whose product has the given sign, P and q, or None."""
    for (sign_a, m_a, e_a), byte_a in sorted(table_a.items()):
        for (sign_b, m_b, e_b), byte_b in sorted(table_b.items()):
            if sign_a ^ sign_b == sign and m_a * m_b == significand and e_a + e_b == q:
                return byte_a, byte_b
    return None


class CaseWriter:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.seen = set()

    def add(self, fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements):
        result, infos = dot_detail(a_elements, b_elements, fmt_a, fmt_b,
                                   bias_a, bias_b)
        line = format_case(fmt_a, fmt_b, bias_a, bias_b, a_elements,
                           b_elements, result)
        if line not in self.seen:
            self.seen.add(line)
            self.lines.append(line)
        return result, infos

    def random_byte(self, fmt, finite):
        while True:
            byte = self.random.randrange(256)
            if not finite or is_finite(byte, fmt):
                return byte

    def random_vector(self, fmt, length, finite=True):
        return [self.random_byte(fmt, finite) for _ in range(length)]

    def random_setup(self):
        return (self.random.randrange(2), self.random.randrange(2),
                self.random.randrange(-16, 16), self.random.randrange(-16, 16),
                CHUNK * self.random.randrange(1, 9))


def wide_vector(rng, fmt, length, spread):
    """Finite nonzero operands with exponent fields spread over a wide range."""
    elements = []
    for _ in range(length):
        if fmt == E4M3:
            exponent_field = rng.randrange(1, 16) if spread else rng.randrange(6, 9)
            mantissa = rng.randrange(7 if exponent_field == 15 else 8)
            byte = (exponent_field << 3) | mantissa
        else:
            exponent_field = rng.randrange(1, 31) if spread else rng.randrange(14, 17)
            byte = (exponent_field << 2) | rng.randrange(4)
        elements.append(byte | (rng.randrange(2) << 7))
    return elements


def generate_cases(seed=2024):
    writer = CaseWriter(seed)
    rng = writer.random

    # Random finite operands, every format pair
    for fmt_a in (E4M3, E5M2):
        for fmt_b in (E4M3, E5M2):
            for _ in range(10):
                bias_a = rng.randrange(-16, 16)
                bias_b = rng.randrange(-16, 16)
                length = CHUNK * rng.randrange(1, 9)
                writer.add(fmt_a, fmt_b, bias_a, bias_b,
                           writer.random_vector(fmt_a, length),
                           writer.random_vector(fmt_b, length))

    # Random bytes including specials
    for _ in range(16):
        fmt_a, fmt_b, bias_a, bias_b, length = writer.random_setup()
        writer.add(fmt_a, fmt_b, bias_a, bias_b,
                   writer.random_vector(fmt_a, length, finite=False),
                   writer.random_vector(fmt_b, length, finite=False))

    # Every special value against every other, in otherwise finite chunks
    for fmt_a in (E4M3, E5M2):
        for fmt_b in (E4M3, E5M2):
            groups = {'num': [], 'inf': [], 'nan': []}
            for byte_a in SPECIAL_BYTES[fmt_a]:
                for byte_b in SPECIAL_BYTES[fmt_b]:
                    kind = product(byte_a, byte_b, fmt_a, fmt_b, 0, 0)[0]
                    groups[kind].append((byte_a, byte_b))
            for kind, per_line in (('num', 12), ('inf', 3), ('nan', 16)):
                pairs = groups[kind]
                rng.shuffle(pairs)
                for start in range(0, len(pairs), per_line):
                    length = 16
                    a_elements = writer.random_vector(fmt_a, length)
                    b_elements = writer.random_vector(fmt_b, length)
                    places = rng.sample(range(length), per_line)
                    for index, (byte_a, byte_b) in zip(places, pairs[start:start + per_line]):
                        a_elements[index] = byte_a
                        b_elements[index] = byte_b
                    writer.add(fmt_a, fmt_b, 0, 0, a_elements, b_elements)

    # Single special pair, alone in the block
    for fmt in (E4M3, E5M2):
        for byte_a in SPECIAL_BYTES[fmt]:
            byte_b = rng.choice(SPECIAL_BYTES[fmt])
            a_elements = [0] * 8
            b_elements = [0] * 8
            a_elements[5] = byte_a
            b_elements[5] = byte_b
            writer.add(fmt, fmt, 0, 0, a_elements, b_elements)

    # Infinities: same sign, opposite signs in one chunk and across chunks
    one = 0x3C
    for signs in ((0, 0), (1, 1), (0, 1), (1, 0)):
        for same_chunk in (True, False):
            length = 16
            a_elements = writer.random_vector(E5M2, length)
            b_elements = writer.random_vector(E5M2, length)
            first = 2
            second = 6 if same_chunk else 13
            a_elements[first] = 0x7C | (signs[0] << 7)
            b_elements[first] = one
            a_elements[second] = one
            b_elements[second] = 0x7C | (signs[1] << 7)
            writer.add(E5M2, E5M2, 0, 0, a_elements, b_elements)
    a_elements = [0x7C, 0x3C] + [0] * 30
    b_elements = [0x3C, 0x7C] + [0] * 30
    a_elements[20] = 0xFC
    b_elements[20] = 0x7C
    writer.add(E5M2, E5M2, 0, 0, a_elements, b_elements)
    a_elements = [0x7C] + [0] * 7 + [0x00] + [0] * 7
    b_elements = [0x3C] + [0] * 7 + [0xFC] + [0] * 7
    writer.add(E5M2, E5M2, 0, 0, a_elements, b_elements)

    # Exact cancellation to +0
    for fmt_a in (E4M3, E5M2):
        for fmt_b in (E4M3, E5M2):
            for _ in range(3):
                half = writer.random_vector(fmt_a, 4)
                other = writer.random_vector(fmt_b, 4)
                a_elements = half + half
                b_elements = other + [byte ^ 0x80 for byte in other]
                writer.add(fmt_a, fmt_b, rng.randrange(-16, 16),
                           rng.randrange(-16, 16), a_elements, b_elements)
            chunk_a = writer.random_vector(fmt_a, 8)
            chunk_b = writer.random_vector(fmt_b, 8)
            writer.add(fmt_a, fmt_b, 0, 0, chunk_a + chunk_a,
                       chunk_b + [byte ^ 0x80 for byte in chunk_b])
    writer.add(E4M3, E4M3, 0, 0, [0x80] * 8, [0x38] * 8)
    writer.add(E5M2, E5M2, 0, 0, [0x80, 0x00] * 4, [0x3C, 0xBC] * 4)

    # Constructed rounding: tie to even down, tie to even up, carry
    table_a = encoding_table(E4M3, 0)
    table_b = encoding_table(E4M3, 0)
    # Each entry lists (sign, P, q) terms and the expected (tie, round up, carry)
    constructed = [
        ([(0, 64, 5), (0, 64, 5), (0, 64, -18)], (True, False, False)),
        ([(0, 64, 5), (0, 64, 5), (0, 64, -18), (0, 64, -17)], (True, True, False)),
        ([(0, 64, 5), (0, 64, 5), (0, 72, -18)], (False, True, False)),
        ([(0, 64, 5)] * 4 + [(1, 64, -18)], (True, True, True)),
        ([(1, 64, 5)] * 4 + [(0, 64, -18)], (True, True, True)),
        ([(0, 32, -4), (1, 1, -18), (1, 1, -18)], (False, False, False)),
    ]
    for terms, expected in constructed:
        a_elements = []
        b_elements = []
        for sign, significand, q in terms:
            pair = find_pair(table_a, table_b, sign, significand, q)
            if pair is None:
                raise ValueError('no operands for %r' % ((sign, significand, q),))
            a_elements.append(pair[0])
            b_elements.append(pair[1])
        a_elements += [0] * (CHUNK - len(a_elements))
        b_elements += [0] * (CHUNK - len(b_elements))
        _, infos = writer.add(E4M3, E4M3, 0, 0, a_elements, b_elements)
        reached = (infos[0]['tie'], infos[0]['round_up'], infos[0]['carry'])
        if reached != expected:
            raise RuntimeError('constructed case %r gave %r' % (terms, reached))

    # Searched rounding and window cases
    wanted = {'tie_even': 12, 'tie_up': 12, 'carry': 12, 'dropped': 12,
              'partial': 12}
    attempts = 0
    while any(wanted.values()) and attempts < 200000:
        attempts += 1
        fmt_a = rng.randrange(2)
        fmt_b = rng.randrange(2)
        length = CHUNK * rng.randrange(1, 5)
        spread = rng.random() < 0.5
        a_elements = wide_vector(rng, fmt_a, length, spread)
        b_elements = wide_vector(rng, fmt_b, length, spread)
        for index in range(length):
            if rng.random() < 0.3:
                a_elements[index] = 0
        if rng.random() < 0.4:
            # Power of two less a small term, for long runs of ones
            a_elements = [byte & 0x80 for byte in a_elements]
            b_elements = [byte & 0x80 for byte in b_elements]
            high = 0x70 if fmt_a == E4M3 else 0x6C
            a_elements[0] = high
            b_elements[0] = 0x38 if fmt_b == E4M3 else 0x3C
            for index in rng.sample(range(1, length), rng.randrange(1, 3)):
                a_elements[index] = wide_vector(rng, fmt_a, 1, False)[0] | 0x80
                b_elements[index] = rng.randrange(1, 0x30) & 0x7F
        bias_a = rng.randrange(-16, 16)
        bias_b = rng.randrange(-16, 16)
        result, infos = dot_detail(a_elements, b_elements, fmt_a, fmt_b,
                                   bias_a, bias_b)
        hits = set()
        for info in infos:
            if info['tie'] and not info['round_up']:
                hits.add('tie_even')
            if info['tie'] and info['round_up']:
                hits.add('tie_up')
            if info['carry']:
                hits.add('carry')
            if info['dropped']:
                hits.add('dropped')
            if info['partial']:
                hits.add('partial')
        useful = [name for name in hits if wanted[name]]
        if useful:
            for name in useful:
                wanted[name] -= 1
            writer.add(fmt_a, fmt_b, bias_a, bias_b, a_elements, b_elements)
    if any(wanted.values()):
        raise RuntimeError('case search fell short: %r' % wanted)

    # Range limits: largest products at bias +15, smallest at bias -16
    for fmt, largest in ((E5M2, 0x7B), (E4M3, 0x7E)):
        writer.add(fmt, fmt, 15, 15, [largest] * 64, [largest] * 64)
        writer.add(fmt, fmt, 15, 15, [largest | 0x80] * 64, [largest] * 64)
        writer.add(fmt, fmt, 15, 15, [largest] * 64, [largest] * 63 + [0x01])
        writer.add(fmt, fmt, -16, -16, [0x01] * 64, [0x01] * 64)
        writer.add(fmt, fmt, -16, -16, [0x01] * 8, [0x01] * 8)
        writer.add(fmt, fmt, -16, -16, [0x01, 0x81] * 4, [0x01] * 7 + [0x02])
        writer.add(fmt, fmt, -16, -16, [0x01] + [0] * 7, [0x01] + [0] * 7)
    writer.add(E5M2, E4M3, 15, 15, [0x7B] * 64, [0x7E] * 64)
    writer.add(E4M3, E5M2, -16, -16, [0x01] * 64, [0x01] * 64)
    writer.add(E5M2, E5M2, 15, -16, [0x7B] * 8, [0x01] * 8)
    writer.add(E5M2, E5M2, 15, 15, [0x7B] * 8 + [0x01] * 8, [0x7B] * 8 + [0x01] * 8)
    writer.add(E5M2, E5M2, -16, -16, [0x01] * 8 + [0x7B] * 8, [0x01] * 8 + [0x7B] * 8)
    for bias in range(-16, 16, 2):
        fmt_a, fmt_b = rng.randrange(2), rng.randrange(2)
        writer.add(fmt_a, fmt_b, bias, -1 - bias,
                   writer.random_vector(fmt_a, 8), writer.random_vector(fmt_b, 8))

    return writer.lines


# LEADING-ONE SWEEP

def leading_one_terms(position):
    """Products (chunk, sign, P, q) whose last sum has its leading one at position."""
    if position < 27:
        # A cancelling pair sets T_max, and a product of 225 lies 27 - position below it
        distance = 27 - position
        return [(1, 0, 196, 9), (1, 1, 196, 9), (1, 0, 225, 9 - distance)]
    if position <= 30:
        return [(1, 0, 225, 0)] * (1 << (position - 27))
    # The first chunk leaves 2025, whose significand and eight more products of
    # 225 at its own top exponent reach 2^31
    return [(0, 0, 225, 1)] * 4 + [(0, 0, 225, 0)] + [(1, 0, 225, 3)] * 8


def generate_leading_cases():
    writer = CaseWriter(0)
    table = encoding_table(E4M3, 0)
    for position in range(32):
        for negative in (0, 1):
            a_elements = [0] * (2 * CHUNK)
            b_elements = [0] * (2 * CHUNK)
            used = [0, 0]
            for chunk, sign, significand, q in leading_one_terms(position):
                pair = find_pair(table, table, sign ^ negative, significand, q)
                if pair is None:
                    raise ValueError('no operands for %r' % ((sign, significand, q),))
                index = CHUNK * chunk + used[chunk]
                a_elements[index], b_elements[index] = pair
                used[chunk] += 1
            result, infos = writer.add(E4M3, E4M3, 0, 0, a_elements, b_elements)
            if infos[-1]['p'] != position or result >> 31 != negative:
                raise RuntimeError('leading one case %d gave p %r, result %08x'
                                   % (position, infos[-1]['p'], result))
    return writer.lines


def write_case_file(path, lines):
    with open(path, 'w') as handle:
        handle.write(CASE_HEADER)
        handle.write(CASE_FIELDS)
        for line in lines:
            handle.write(line + '\n')
    return path, len(lines)


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    return [write_case_file(os.path.join(directory, 'dot_cases.txt'), generate_cases()),
            write_case_file(os.path.join(directory, 'normalize_cases.txt'), generate_leading_cases())]


def main(argv=None):
    parser = argparse.ArgumentParser(description='Mugwort-MXU reference model')
    parser.add_argument('--write-cases', action='store_true',
                        help='regenerate the case files in tests/cases')
    parser.add_argument('--cases-dir',
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                             os.pardir, 'tests', 'cases'))
    arguments = parser.parse_args(argv)
    if not arguments.write_cases:
        parser.print_help()
        return 1
    for path, count in write_cases(os.path.normpath(arguments.cases_dir)):
        print('wrote %d cases to %s' % (count, path))
    return 0


if __name__ == '__main__':
    sys.exit(main())
