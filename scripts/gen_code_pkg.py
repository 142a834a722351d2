#!/usr/bin/env python3
"""Generates rtl/einj_code_pkg.sv, the check-code constants of einj_check_delta.

The delta of a mask is computed in parts (bank columns, reduction, position
correction by half, CRC field into FEC), each part factored into shared XOR2
terms, and the whole is checked against the code computed from its definition.
"""

import argparse
import heapq
import random
import sys
from collections import Counter
from pathlib import Path

import numpy as np

FLIT_BYTES = 256
HALF_BYTES = 128
CRC_FIRST = 242
FEC_FIRST = 250
BANKS = 8
COLUMN_INPUTS = 128
CRC_BITS = 64
FEC_BITS = 48
COLUMN_OUTPUTS = CRC_BITS + FEC_BITS

# fec: check byte B84 and parity byte B85 of each interleave group
FEC_FIELD_POLY = 0x11D
GROUP_SIZE = 84
GROUP_CHECK_BYTE = {0: 252, 1: 250, 2: 251}
GROUP_PARITY_BYTE = {0: 255, 1: 253, 2: 254}

# crc: g(x) with the roots alpha to alpha^8
CRC_FIELD_POLY = 0x12B
CRC_ROOTS = range(1, 9)
CRC_DEGREE = 8
# logarithms of the coefficients of x^7 down to x^0 that g(x) must have
CRC_GENERATOR_LOGS = (172, 116, 186, 172, 195, 134, 199, 36)

# the column matrices are referred to half 1 byte positions, so half 1 needs no correction
REFERENCE_HALF = 1

COLUMN_DEPTH = 8
CORRECTION_DEPTH = 7
CRC_TO_FEC_DEPTH = 6


# GF(2^8) with alpha = 0x02

class Field:

    def __init__(self, poly):
        self.poly = poly
        self.exp = [0] * 255
        self.log = {}
        value = 1
        for power in range(255):
            if value in self.log:
                raise ValueError(f"alpha is not primitive in 0x{poly:03X}")
            self.exp[power] = value
            self.log[value] = power
            value = self.mul(value, 2)

    def mul(self, a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a <<= 1
            if a & 0x100:
                a ^= self.poly
            b >>= 1
        return product

    def power(self, exponent):
        return self.exp[exponent % 255]

    def inverse(self, value):
        return self.exp[-self.log[value] % 255]

    def slow_power(self, exponent):
        """alpha^exponent by repeated multiplication, for the reference."""
        value = 1
        for _ in range(exponent % 255):
            value = self.mul(value, 2)
        return value


FEC_FIELD = Field(FEC_FIELD_POLY)
CRC_FIELD = Field(CRC_FIELD_POLY)


# crc generator, [i] the coefficient of x^i

def generator_from_roots():
    generator = [1]
    for root in CRC_ROOTS:
        shifted = [0] + generator
        scaled = [CRC_FIELD.mul(c, CRC_FIELD.power(root)) for c in generator] + [0]
        generator = [a ^ b for a, b in zip(shifted, scaled)]
    return generator


def expected_generator():
    return [CRC_FIELD.power(log) for log in reversed(CRC_GENERATOR_LOGS)] + [1]


CRC_GENERATOR = generator_from_roots()


# The byte reading of the crc is kept in this one function: flit byte 0 is the highest
# coefficient of a(x), and byte 242 + k holds the coefficient of x^(7 - k) of r(x). A reading
# confirmed against the specification's generator matrix changes it and regenerates the package.
def codeword_degree(byte):
    """Degree that flit byte 0 to 249 holds in the codeword x^8 a(x) + r(x)."""
    return FEC_FIRST - 1 - byte


def crc_vector(remainder):
    """Remainder coefficients ([d] for x^d) to field bits, byte 242 in bits 7:0."""
    vector = 0
    for byte in range(CRC_FIRST, FEC_FIRST):
        vector |= remainder[codeword_degree(byte)] << (8 * (byte - CRC_FIRST))
    return vector


# arithmetic modulo g(x), for the matrices

def ring_mul(a, b):
    product = [0] * (2 * CRC_DEGREE - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= CRC_FIELD.mul(x, y)
    for degree in range(len(product) - 1, CRC_DEGREE - 1, -1):
        lead = product[degree]
        if lead:
            for i in range(CRC_DEGREE + 1):
                product[degree - CRC_DEGREE + i] ^= CRC_FIELD.mul(lead, CRC_GENERATOR[i])
    return product[:CRC_DEGREE]


RING_POWERS = {}


def ring_x_power(exponent):
    """x^exponent mod g(x), also for negative exponents, since g(0) is not zero."""
    if exponent not in RING_POWERS:
        RING_POWERS[exponent] = ring_x_power_uncached(exponent)
    return RING_POWERS[exponent]


def ring_x_power_uncached(exponent):
    if exponent >= 0:
        base = [0, 1] + [0] * (CRC_DEGREE - 2)
    else:
        # x * (g(x) + g0) / (x g0) = 1
        scale = CRC_FIELD.inverse(CRC_GENERATOR[0])
        base = [CRC_FIELD.mul(c, scale) for c in CRC_GENERATOR[1:]]
    result = [1] + [0] * (CRC_DEGREE - 1)
    for _ in range(abs(exponent)):
        result = ring_mul(result, base)
    return result


def ring_scale(a, value):
    return [CRC_FIELD.mul(c, value) for c in a]


# fec bits: byte 250 in bits 7:0

def fec_place(vector, group, check, parity):
    vector ^= check << (8 * (GROUP_CHECK_BYTE[group] - FEC_FIRST))
    vector ^= parity << (8 * (GROUP_PARITY_BYTE[group] - FEC_FIRST))
    return vector


def fec_byte_vector(byte, value):
    """FEC bits contributed by one data byte."""
    group, offset = byte % 3, byte // 3
    check = FEC_FIELD.mul(value, FEC_FIELD.power(GROUP_SIZE - offset))
    return fec_place(0, group, check, value)


# from-scratch reference

def poly_remainder(coefficients):
    """Remainder of a polynomial ([d] for x^d) by g(x), by long division."""
    work = list(coefficients)
    for degree in range(len(work) - 1, CRC_DEGREE - 1, -1):
        lead = work[degree]
        if lead:
            for i in range(CRC_DEGREE + 1):
                work[degree - CRC_DEGREE + i] ^= CRC_FIELD.mul(lead, CRC_GENERATOR[i])
    return work[:CRC_DEGREE]


def crc_scratch(message):
    """r(x) = x^8 a(x) mod g(x) of flit bytes 0 to 241, as flit bytes 242 to 249."""
    coefficients = [0] * FEC_FIRST
    for byte in range(CRC_FIRST):
        coefficients[codeword_degree(byte)] = message[byte]
    remainder = poly_remainder(coefficients)
    return [remainder[codeword_degree(byte)] for byte in range(CRC_FIRST, FEC_FIRST)]


def group_symbols(data, group):
    """B0 to B83 of a group, zero where the flit has no byte."""
    return [data[3 * offset + group] if 3 * offset + group < len(data) else 0 for offset in range(GROUP_SIZE)]


def fec_scratch(data):
    """B84 and B85 of each group from flit bytes 0 to 249, as flit bytes 250 to 255."""
    fields = [0] * (FLIT_BYTES - FEC_FIRST)
    for group in range(3):
        check = 0
        parity = 0
        for offset, symbol in enumerate(group_symbols(data, group)):
            check ^= FEC_FIELD.mul(symbol, FEC_FIELD.slow_power(GROUP_SIZE - offset))
            parity ^= symbol
        fields[GROUP_CHECK_BYTE[group] - FEC_FIRST] = check
        fields[GROUP_PARITY_BYTE[group] - FEC_FIRST] = parity
    return fields


def field_bits(values):
    return int.from_bytes(bytes(values), "little")


# bank layout

def bank_bit_position(bank, bit):
    """Beat position and bit within the byte of one bank word bit."""
    side = bit // 64
    lane_byte = (bit % 64) // 8
    return 16 * lane_byte + 2 * bank + side, bit % 8


def flit_from_words(words):
    """words[half][bank] (128-bit ints) to the 256 flit bytes."""
    flit = [0] * FLIT_BYTES
    for half in range(2):
        for bank in range(BANKS):
            for byte in range(16):
                position, _ = bank_bit_position(bank, 8 * byte)
                flit[HALF_BYTES * half + position] = (words[half][bank] >> (8 * byte)) & 0xFF
    return flit


def check_field_mask(bank):
    """Bank word bits that hold flit bytes 242 to 255 in half 1."""
    mask = 0
    for bit in range(COLUMN_INPUTS):
        position, _ = bank_bit_position(bank, bit)
        if HALF_BYTES + position >= CRC_FIRST:
            mask |= 1 << bit
    return mask


def crc_field_sources():
    """For each CRC field bit, the read data bit of half 1 that holds it."""
    sources = [None] * CRC_BITS
    for bank in range(BANKS):
        for bit in range(COLUMN_INPUTS):
            position, bit_in_byte = bank_bit_position(bank, bit)
            byte = HALF_BYTES + position
            if CRC_FIRST <= byte < FEC_FIRST:
                sources[8 * (byte - CRC_FIRST) + bit_in_byte] = COLUMN_INPUTS * bank + bit
    return sources


# matrices (row r is an int with bit c set where output r reads input c)

def rows_from_columns(columns, row_count):
    rows = [0] * row_count
    for column, value in enumerate(columns):
        for row in range(row_count):
            if (value >> row) & 1:
                rows[row] |= 1 << column
    return rows


def column_matrix(bank):
    # half 1 bytes 250 to 255 get a degree below zero and an offset above 83; they are zeroed
    # in half 1 but stand for bytes 122 to 127 after the half 0 correction
    columns = []
    for bit in range(COLUMN_INPUTS):
        position, bit_in_byte = bank_bit_position(bank, bit)
        byte = HALF_BYTES * REFERENCE_HALF + position
        remainder = ring_scale(ring_x_power(codeword_degree(byte)), 1 << bit_in_byte)
        crc = crc_vector(remainder)
        fec = fec_byte_vector(byte, 1 << bit_in_byte)
        columns.append(crc | (fec << CRC_BITS))
    return rows_from_columns(columns, COLUMN_OUTPUTS)


def half_shift(half):
    """Degree step from the reference half to this one, the same for every position."""
    shifts = {codeword_degree(HALF_BYTES * half + p) - codeword_degree(HALF_BYTES * REFERENCE_HALF + p)
              for p in range(HALF_BYTES)}
    assert len(shifts) == 1
    return shifts.pop()


def crc_correction(half):
    factor = ring_x_power(half_shift(half))
    columns = []
    for bit in range(CRC_BITS):
        byte, bit_in_byte = divmod(bit, 8)
        remainder = [0] * CRC_DEGREE
        remainder[codeword_degree(CRC_FIRST + byte)] = 1 << bit_in_byte
        columns.append(crc_vector(ring_mul(remainder, factor)))
    return rows_from_columns(columns, CRC_BITS)


def fec_correction(half):
    """Moves each reference group to its group in this half and scales its check byte."""
    columns = [0] * FEC_BITS
    for group in range(3):
        positions = [p for p in range(HALF_BYTES) if (HALF_BYTES * REFERENCE_HALF + p) % 3 == group]
        moves = {((HALF_BYTES * half + p) % 3, (HALF_BYTES * REFERENCE_HALF + p) // 3 - (HALF_BYTES * half + p) // 3)
                 for p in positions}
        assert len(moves) == 1
        target_group, step = moves.pop()
        for bit in range(8):
            value = 1 << bit
            check = FEC_FIELD.mul(value, FEC_FIELD.power(step))
            columns[8 * (GROUP_CHECK_BYTE[group] - FEC_FIRST) + bit] = fec_place(0, target_group, check, 0)
            columns[8 * (GROUP_PARITY_BYTE[group] - FEC_FIRST) + bit] = fec_place(0, target_group, 0, value)
    return rows_from_columns(columns, FEC_BITS)


def crc_to_fec_matrix():
    columns = []
    for bit in range(CRC_BITS):
        byte, bit_in_byte = divmod(bit, 8)
        columns.append(fec_byte_vector(CRC_FIRST + byte, 1 << bit_in_byte))
    return rows_from_columns(columns, FEC_BITS)


def apply_matrix(rows, vector):
    result = 0
    for row, value in enumerate(rows):
        result |= (bin(value & vector).count("1") & 1) << row
    return result


# shared-term factoring

class Schedule:
    """Signals: inputs 0..n-1, constant zero n, op j at n+1+j."""

    def __init__(self, inputs, ops, outputs, depth):
        self.inputs = inputs
        self.ops = ops
        self.outputs = outputs
        self.depth = depth

    def evaluate(self, values):
        """values: one int per input, bit-sliced over many trials."""
        signals = list(values) + [0]
        for a, b in self.ops:
            signals.append(signals[a] ^ signals[b])
        return [signals[s] for s in self.outputs]


def factor(rows, inputs, depth_limit, seed, input_depths=None):
    """Greedy common-pair extraction with a depth bound, then balanced trees."""
    rng = random.Random(seed)
    limit = 1 << depth_limit
    zero = inputs
    depths = list(input_depths or [0] * inputs) + [0]
    terms = [{c for c in range(inputs) if (row >> c) & 1} for row in rows]
    rows_of = [set() for _ in range(inputs + 1)]
    for r, row_terms in enumerate(terms):
        for s in row_terms:
            rows_of[s].add(r)
    kraft = [sum(1 << depths[s] for s in row_terms) for row_terms in terms]
    if max(kraft) > limit:
        raise ValueError("depth bound too small for the matrix")
    ops = []

    heap = []
    dense = np.zeros((len(rows), inputs), dtype=np.int32)
    for r, row_terms in enumerate(terms):
        dense[r, list(row_terms)] = 1
    counts = dense.T @ dense
    for a in range(inputs):
        for b in range(a + 1, inputs):
            if counts[a, b] >= 2:
                new_depth = max(depths[a], depths[b]) + 1
                heapq.heappush(heap, (-int(counts[a, b]), new_depth, rng.random(), a, b))

    def eligible_rows(a, b):
        new_weight = 1 << (max(depths[a], depths[b]) + 1)
        return [r for r in rows_of[a] & rows_of[b]
                if kraft[r] - (1 << depths[a]) - (1 << depths[b]) + new_weight <= limit]

    while heap:
        key, new_depth, tie, a, b = heapq.heappop(heap)
        chosen = eligible_rows(a, b)
        if len(chosen) < 2:
            continue
        if len(chosen) != -key:
            heapq.heappush(heap, (-len(chosen), new_depth, tie, a, b))
            continue
        signal = inputs + 1 + len(ops)
        ops.append((a, b))
        depths.append(new_depth)
        rows_of.append(set())
        partners = Counter()
        for r in chosen:
            terms[r].discard(a)
            terms[r].discard(b)
            rows_of[a].discard(r)
            rows_of[b].discard(r)
            kraft[r] += (1 << new_depth) - (1 << depths[a]) - (1 << depths[b])
            partners.update(terms[r])
            terms[r].add(signal)
            rows_of[signal].add(r)
        for partner, count in partners.items():
            if count >= 2:
                pair_depth = max(depths[partner], new_depth) + 1
                first, second = sorted((partner, signal))
                heapq.heappush(heap, (-count, pair_depth, rng.random(), first, second))

    # finish each row with a tree that joins its two shallowest terms first
    outputs = []
    for row_terms in terms:
        if not row_terms:
            outputs.append(zero)
            continue
        queue = [(depths[s], s) for s in row_terms]
        heapq.heapify(queue)
        while len(queue) > 1:
            depth_a, a = heapq.heappop(queue)
            depth_b, b = heapq.heappop(queue)
            signal = inputs + 1 + len(ops)
            ops.append((a, b))
            depths.append(max(depth_a, depth_b) + 1)
            heapq.heappush(queue, (depths[signal], signal))
        outputs.append(queue[0][1])
    depth = max(depths[s] for s in outputs)
    assert depth <= depth_limit
    return Schedule(inputs, ops, outputs, depth)


def best_schedule(rows, inputs, depth_limit, tries, seed, input_depths=None):
    best = None
    for attempt in range(tries):
        schedule = factor(rows, inputs, depth_limit, seed * 1000 + attempt, input_depths)
        if best is None or len(schedule.ops) < len(best.ops):
            best = schedule
    return best


# self-check

def unit_check(name, rows, inputs, schedule):
    """The schedule computes exactly the matrix: each input alone, bit-sliced."""
    values = [1 << c for c in range(inputs)]
    outputs = schedule.evaluate(values)
    for r, row in enumerate(rows):
        if outputs[r] != row:
            print(f"mismatch: schedule {name} row {r} differs from its matrix")
            return False
    return True


def bit_slices(vectors, width):
    return [sum(((v >> bit) & 1) << t for t, v in enumerate(vectors)) for bit in range(width)]


def join_slices(slices, count):
    return [sum(((s >> t) & 1) << bit for bit, s in enumerate(slices)) for t in range(count)]


def decomposition_check(design, trials, seed):
    """Random masks through the decomposition against the from-scratch code."""
    rng = random.Random(seed)
    masks = [[[rng.getrandbits(COLUMN_INPUTS) for _ in range(BANKS)] for _ in range(2)]
             for _ in range(trials)]
    modes = [rng.choice((2, 3)) for _ in range(trials)]

    # sparse masks too, since dense ones hide single-bit faults less well
    for t in range(0, trials, 4):
        half, bank, bit = rng.randrange(2), rng.randrange(BANKS), rng.randrange(COLUMN_INPUTS)
        masks[t] = [[0] * BANKS for _ in range(2)]
        masks[t][half][bank] = 1 << bit

    crc_parts = [[0] * trials for _ in range(2)]
    fec_parts = [[0] * trials for _ in range(2)]
    for half in range(2):
        reduced = [0] * COLUMN_OUTPUTS
        for bank in range(BANKS):
            keep = (1 << COLUMN_INPUTS) - 1
            if half == 1:
                keep &= ~design["check_field_mask"][bank]
            words = [masks[t][half][bank] & keep for t in range(trials)]
            sums = design["column_schedules"][bank].evaluate(bit_slices(words, COLUMN_INPUTS))
            reduced = [x ^ y for x, y in zip(reduced, sums)]
        crc = design["crc_correction_schedules"][half].evaluate(reduced[:CRC_BITS])
        fec = design["fec_correction_schedules"][half].evaluate(reduced[CRC_BITS:])
        crc_parts[half] = join_slices(crc, trials)
        fec_parts[half] = join_slices(fec, trials)

    sources = design["crc_field_sources"]
    failures = 0
    for t in range(trials):
        crc_delta = crc_parts[0][t] ^ crc_parts[1][t]
        fec_partial = fec_parts[0][t] ^ fec_parts[1][t]
        half1 = 0
        for bank in range(BANKS):
            half1 |= masks[t][1][bank] << (COLUMN_INPUTS * bank)
        mask_crc = sum(((half1 >> sources[bit]) & 1) << bit for bit in range(CRC_BITS))
        field = crc_delta if modes[t] == 3 else mask_crc
        fec_delta = fec_partial ^ join_slices(
            design["crc_to_fec_schedule"].evaluate(bit_slices([field], CRC_BITS)), 1)[0]

        flit = flit_from_words(masks[t])
        crc_bytes = crc_scratch(flit[:CRC_FIRST])
        if modes[t] == 3:
            data = flit[:CRC_FIRST] + crc_bytes
        else:
            data = flit[:FEC_FIRST]
        if mask_crc != field_bits(flit[CRC_FIRST:FEC_FIRST]):
            failures += 1
        elif crc_delta != field_bits(crc_bytes):
            failures += 1
        elif fec_delta != field_bits(fec_scratch(data)):
            failures += 1
    return failures


def horner(coefficients, point, field):
    """Value at point of a polynomial given highest coefficient first."""
    value = 0
    for coefficient in coefficients:
        value = field.mul(value, point) ^ coefficient
    return value


def receiver_syndromes(flit, group):
    """Synd_Parity and Synd_Check of one group, as a receiver computes them."""
    symbols = group_symbols(flit[:FEC_FIRST], group)
    check = flit[GROUP_CHECK_BYTE[group]]
    parity = flit[GROUP_PARITY_BYTE[group]]
    synd_parity = parity
    for symbol in symbols:
        synd_parity ^= symbol
    # sum of B_i alpha^(84 - i) is alpha times B0..B83 evaluated at alpha
    synd_check = FEC_FIELD.mul(horner(symbols, 2, FEC_FIELD), 2) ^ check
    return synd_parity, synd_check


def codeword_remainder(flit):
    coefficients = [0] * FEC_FIRST
    for byte in range(FEC_FIRST):
        coefficients[codeword_degree(byte)] = flit[byte]
    return poly_remainder(coefficients)


def code_check(log):
    """The reference against the receiver's decode: clean codewords and single byte errors."""
    ok = True
    rng = random.Random(7)

    for attempt in range(4):
        message = [rng.randrange(256) for _ in range(CRC_FIRST)]
        flit = message + crc_scratch(message)
        flit = flit + fec_scratch(flit)

        # crc: no remainder, and zero at every root
        if any(codeword_remainder(flit)):
            log("mismatch: a codeword leaves a crc remainder")
            ok = False
        in_order = [0] * FEC_FIRST
        for byte in range(FEC_FIRST):
            in_order[FEC_FIRST - 1 - codeword_degree(byte)] = flit[byte]
        for root in CRC_ROOTS:
            if horner(in_order, CRC_FIELD.power(root), CRC_FIELD):
                log(f"mismatch: a codeword is not zero at alpha^{root}")
                ok = False

        # fec: both syndromes zero on a clean codeword
        for group in range(3):
            if receiver_syndromes(flit, group) != (0, 0):
                log(f"mismatch: group {group} of a codeword has a syndrome")
                ok = False

        # a single byte error in bytes 0 to 249 is located by its group and fails the crc
        for byte in range(FEC_FIRST):
            error = rng.randrange(1, 256)
            received = list(flit)
            received[byte] ^= error
            group, offset = byte % 3, byte // 3
            synd_parity, synd_check = receiver_syndromes(received, group)
            located = None
            if synd_parity and synd_check:
                located = GROUP_SIZE - (FEC_FIELD.log[synd_check] - FEC_FIELD.log[synd_parity]) % 255
            if synd_parity != error or located != offset:
                log(f"mismatch: error at byte {byte} decoded as offset {located}, not {offset}")
                ok = False
            if not any(codeword_remainder(received)):
                log(f"mismatch: error at byte {byte} passes the crc")
                ok = False

        # an error in B84 or B85 alone
        for group in range(3):
            for byte, expected_zero in ((GROUP_CHECK_BYTE[group], 0), (GROUP_PARITY_BYTE[group], 1)):
                received = list(flit)
                received[byte] ^= rng.randrange(1, 256)
                syndromes = receiver_syndromes(received, group)
                if syndromes[expected_zero] != 0 or syndromes[1 - expected_zero] == 0:
                    log(f"mismatch: error in byte {byte} gives syndromes {syndromes}")
                    ok = False

    # linearity of the reference
    a = [rng.randrange(256) for _ in range(FEC_FIRST)]
    b = [rng.randrange(256) for _ in range(FEC_FIRST)]
    both = [x ^ y for x, y in zip(a, b)]
    if field_bits(crc_scratch(both)) != field_bits(crc_scratch(a)) ^ field_bits(crc_scratch(b)):
        log("mismatch: the crc reference is not linear")
        ok = False
    if field_bits(fec_scratch(both)) != field_bits(fec_scratch(a)) ^ field_bits(fec_scratch(b)):
        log("mismatch: the fec reference is not linear")
        ok = False
    log(f"code check: {'passed' if ok else 'failed'} (codewords, syndromes, single byte errors at every offset)")
    return ok


# package text

def sv_list(values, indent, per_line=16):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append(indent + ", ".join(str(v) for v in values[start:start + per_line]))
    return ",\n".join(lines)


def field_width(values):
    return max(1, max(values).bit_length())


def sv_fields(groups, width, indent):
    """Concatenation for a packed array, so groups[i][j] lands in field [i][j].

    Each literal packs about 350 bits of whole fields, because a long
    concatenation of single fields takes minutes to elaborate in Verilator.
    """
    per_literal = max(1, 352 // width)
    literals = []
    for group in reversed(groups):
        for start in reversed(range(0, len(group), per_literal)):
            fields = group[start:start + per_literal]
            value = 0
            for index, field in enumerate(fields):
                value |= field << (width * index)
            bits = width * len(fields)
            literals.append(f"{indent}  {bits}'h{value:0{(bits + 3) // 4}x}")
    return "{\n" + ",\n".join(literals) + "\n" + indent + "}"


def sv_table(name, groups, width, size):
    """Packed constant [group][index][field], or [index][field] for a single group.

    Unpacked constant arrays indexed by two genvars are not constant to every
    tool, but a select of a packed constant is.
    """
    if len(groups) == 1:
        shape = f"[{size}-1:0][{width - 1}:0]"
    else:
        shape = f"[{len(groups) - 1}:0][{size}-1:0][{width - 1}:0]"
    return f"  localparam logic {shape} {name} = {sv_fields(groups, width, '  ')};"


def schedule_block(prefix, schedules, inputs, outputs, matrices, width, comment):
    """Package text for one or more schedules of the same shape."""
    op_limit = max(1, max(len(s.ops) for s in schedules))
    lines = [f"  // {comment}"]
    lines.append(f"  localparam int {prefix}_INPUTS = {inputs};")
    lines.append(f"  localparam int {prefix}_OUTPUTS = {outputs};")
    lines.append(f"  localparam int {prefix}_OPS = {op_limit};")
    counts = [len(s.ops) for s in schedules]
    if len(schedules) == 1:
        lines.append(f"  localparam int {prefix}_OP_COUNT = {counts[0]};")
    else:
        lines.append(f"  localparam logic [{len(counts) - 1}:0][{field_width(counts) - 1}:0] {prefix}_OP_COUNT = "
                     f"{{{', '.join(f'{field_width(counts)}' + chr(39) + f'd{c}' for c in reversed(counts))}}};")
    firsts = [[a for a, _ in s.ops] + [inputs] * (op_limit - len(s.ops)) for s in schedules]
    seconds = [[b for _, b in s.ops] + [inputs] * (op_limit - len(s.ops)) for s in schedules]
    signals = [value for group in firsts + seconds for value in group]
    signal_width = field_width(signals + [v for s in schedules for v in s.outputs])
    lines.append(f"  localparam int {prefix}_SIGNAL_BITS = {signal_width};")
    lines.append(sv_table(f"{prefix}_OP_A", firsts, signal_width, f"{prefix}_OPS"))
    lines.append(sv_table(f"{prefix}_OP_B", seconds, signal_width, f"{prefix}_OPS"))
    lines.append(sv_table(f"{prefix}_OUT", [s.outputs for s in schedules], signal_width, f"{prefix}_OUTPUTS"))
    lines.append(sv_table(f"{prefix}_MATRIX", matrices, width, f"{prefix}_OUTPUTS"))
    return "\n".join(lines)


def package_text(design):
    check_fields = design["check_field_mask"]
    generator = ", ".join(f"8'h{c:02X}" for c in reversed(CRC_GENERATOR[:CRC_DEGREE]))
    blocks = [
        "// generated by scripts/gen_code_pkg.py; do not edit",
        "package einj_code_pkg;",
        "",
        "  // code definition",
        f"  localparam logic [8:0] FEC_FIELD_POLY = 9'h{FEC_FIELD_POLY:03X};",
        f"  localparam logic [8:0] CRC_FIELD_POLY = 9'h{CRC_FIELD_POLY:03X};",
        "  // crc generator, [i] the coefficient of x^i below the leading x^8",
        f"  localparam logic [7:0][7:0] CRC_GENERATOR = {{{generator}}};",
        f"  localparam int CRC_FIRST_BYTE = {CRC_FIRST};",
        f"  localparam int FEC_FIRST_BYTE = {FEC_FIRST};",
        "",
        "  // read data layout",
        f"  localparam int BANKS = {BANKS};",
        f"  localparam int CRC_BITS = {CRC_BITS};",
        f"  localparam int FEC_BITS = {FEC_BITS};",
        sv_table("CHECK_FIELD_BITS", [check_fields], COLUMN_INPUTS, "BANKS"),
        sv_table("CRC_FIELD_SOURCE", [design["crc_field_sources"]], field_width(design["crc_field_sources"]),
                 "CRC_BITS"),
        "",
        schedule_block("COLUMN", design["column_schedules"], COLUMN_INPUTS, COLUMN_OUTPUTS,
                       design["column_matrices"], COLUMN_INPUTS,
                       "bank column matrices, rows 63:0 crc and 111:64 fec, at half 1 positions"),
        "",
        schedule_block("CRC_CORRECTION", design["crc_correction_schedules"], CRC_BITS, CRC_BITS,
                       design["crc_correction_matrices"], CRC_BITS, "crc position correction by half"),
        "",
        schedule_block("FEC_CORRECTION", design["fec_correction_schedules"], FEC_BITS, FEC_BITS,
                       design["fec_correction_matrices"], FEC_BITS, "fec position correction by half"),
        "",
        schedule_block("CRC_TO_FEC", [design["crc_to_fec_schedule"]], CRC_BITS, FEC_BITS,
                       [design["crc_to_fec_matrix"]], CRC_BITS, "fec bytes of the crc field"),
        "",
        "endpackage",
        "",
    ]
    return "\n".join(blocks)


def build(tries, seed, log):
    design = {}
    design["check_field_mask"] = [check_field_mask(bank) for bank in range(BANKS)]
    design["crc_field_sources"] = crc_field_sources()

    design["column_matrices"] = [column_matrix(bank) for bank in range(BANKS)]
    design["column_schedules"] = []
    for bank, rows in enumerate(design["column_matrices"]):
        # the check-field bits pass an and gate first
        gated = design["check_field_mask"][bank]
        input_depths = [(gated >> bit) & 1 for bit in range(COLUMN_INPUTS)]
        schedule = best_schedule(rows, COLUMN_INPUTS, COLUMN_DEPTH, tries, seed + bank, input_depths)
        ones = sum(bin(row).count("1") for row in rows)
        log(f"column {bank}: {ones} ones, {ones - COLUMN_OUTPUTS} xor2 unshared, "
            f"{len(schedule.ops)} xor2 shared, depth {schedule.depth}")
        design["column_schedules"].append(schedule)

    design["crc_correction_matrices"] = [crc_correction(half) for half in range(2)]
    design["fec_correction_matrices"] = [fec_correction(half) for half in range(2)]
    design["crc_to_fec_matrix"] = crc_to_fec_matrix()
    for name, matrices, inputs, depth in (
            ("crc_correction", design["crc_correction_matrices"], CRC_BITS, CORRECTION_DEPTH),
            ("fec_correction", design["fec_correction_matrices"], FEC_BITS, CORRECTION_DEPTH),
            ("crc_to_fec", [design["crc_to_fec_matrix"]], CRC_BITS, CRC_TO_FEC_DEPTH)):
        schedules = []
        for index, rows in enumerate(matrices):
            schedule = best_schedule(rows, inputs, depth, tries, seed + 100 + index)
            ones = sum(bin(row).count("1") for row in rows)
            log(f"{name} {index}: {ones} ones, {len(schedule.ops)} xor2, depth {schedule.depth}")
            schedules.append(schedule)
        key = name + "_schedules" if len(schedules) > 1 else name + "_schedule"
        design[key] = schedules if len(schedules) > 1 else schedules[0]
    return design


def self_check(design, trials, seed, log):
    ok = code_check(log)
    pairs = [(f"column {b}", design["column_matrices"][b], COLUMN_INPUTS, design["column_schedules"][b])
             for b in range(BANKS)]
    for half in range(2):
        pairs.append((f"crc correction {half}", design["crc_correction_matrices"][half], CRC_BITS,
                      design["crc_correction_schedules"][half]))
        pairs.append((f"fec correction {half}", design["fec_correction_matrices"][half], FEC_BITS,
                      design["fec_correction_schedules"][half]))
    pairs.append(("crc to fec", design["crc_to_fec_matrix"], CRC_BITS, design["crc_to_fec_schedule"]))
    for name, rows, inputs, schedule in pairs:
        ok &= unit_check(name, rows, inputs, schedule)
    failures = decomposition_check(design, trials, seed)
    log(f"self-check: {trials - failures} passed, {failures} failed")
    return ok and failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-o", "--output", default=str(Path(__file__).resolve().parent.parent
                                                       / "rtl" / "einj_code_pkg.sv"))
    parser.add_argument("--tries", type=int, default=8, help="factoring draws per matrix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=400, help="random masks in the self-check")
    parser.add_argument("--check-only", action="store_true", help="write nothing")
    args = parser.parse_args()

    if CRC_GENERATOR != expected_generator():
        found = " ".join(str(CRC_FIELD.log[c]) for c in reversed(CRC_GENERATOR[:CRC_DEGREE]))
        print(f"crc generator from its roots has the logarithms {found}, "
              f"not {' '.join(str(v) for v in CRC_GENERATOR_LOGS)}; package not written")
        return 1
    print("crc generator: x^8 + " + " + ".join(
        f"a^{CRC_FIELD.log[c]} x^{d}" if d > 1 else (f"a^{CRC_FIELD.log[c]} x" if d else f"a^{CRC_FIELD.log[c]}")
        for d, c in reversed(list(enumerate(CRC_GENERATOR[:CRC_DEGREE])))))

    design = build(args.tries, args.seed, print)
    total = sum(len(s.ops) for s in design["column_schedules"])
    print(f"columns: {total} xor2 in all")
    if not self_check(design, args.trials, args.seed, print):
        print("self-check failed, package not written")
        return 1
    if not args.check_only:
        Path(args.output).write_text(package_text(design))
        print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
