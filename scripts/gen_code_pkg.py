#!/usr/bin/env python3
"""Generates rtl/einj_code_pkg.sv, the check-code constants of einj_check_delta.

The CRC and FEC parity of a flit are linear in its bytes, so the delta of a mask
is computed in parts: a matrix for each bank column, a reduction over the banks,
a position correction for each half and a matrix from the CRC field into the FEC
bytes. The script factors each matrix into a schedule of shared XOR2 terms under
a depth bound, and checks the whole decomposition, schedules included, against
the CRC and Reed-Solomon parity computed by polynomial division.
"""

import argparse
import heapq
import random
import sys
from collections import Counter
from pathlib import Path

import numpy as np

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_WIDTH = 64
FIELD_POLY = 0x11D
RS_GEN = (0x03, 0x02)

FLIT_BYTES = 256
HALF_BYTES = 128
CRC_FIRST = 242
FEC_FIRST = 250
BANKS = 8
COLUMN_INPUTS = 128
CRC_BITS = 64
FEC_BITS = 48
COLUMN_OUTPUTS = CRC_BITS + FEC_BITS

# the column matrices are referred to half 1 byte positions, so half 1 needs no correction
REFERENCE_HALF = 1

# lower and higher check byte of each interleave group
GROUP_HIGH_BYTE = {0: 252, 1: 250, 2: 251}
GROUP_LOW_BYTE = {0: 255, 1: 253, 2: 254}

COLUMN_DEPTH = 8
CORRECTION_DEPTH = 7
CRC_TO_FEC_DEPTH = 6


# polynomial arithmetic over GF(2)

def poly_mod(value, modulus):
    width = modulus.bit_length()
    while value.bit_length() >= width:
        value ^= modulus << (value.bit_length() - width)
    return value


def poly_mulmod(a, b, modulus):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return poly_mod(product, modulus)


CRC_MODULUS = (1 << CRC_WIDTH) | CRC_POLY
# x^-1 exists because the generator has a constant term
CRC_X_INVERSE = (CRC_MODULUS ^ 1) >> 1


def crc_power(exponent):
    """x^exponent mod G(x), also for negative exponents."""
    base = 0b10 if exponent >= 0 else CRC_X_INVERSE
    result = 1
    count = abs(exponent)
    while count:
        if count & 1:
            result = poly_mulmod(result, base, CRC_MODULUS)
        base = poly_mulmod(base, base, CRC_MODULUS)
        count >>= 1
    return result


def crc_vector(remainder):
    """CRC remainder to field bits: byte 242 in bits 7:0, its bit 7 the x^63 coefficient."""
    return int.from_bytes(remainder.to_bytes(8, "big"), "little")


# GF(2^8) and the Reed-Solomon code

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLY
        b >>= 1
    return product


def rs_group_data_count(group):
    return len([b for b in range(FEC_FIRST) if b % 3 == group])


def rs_power(exponent):
    """x^exponent mod gen(x) as (coefficient of x, constant), for exponent >= 0."""
    high, low = 0, 1
    for _ in range(exponent):
        # multiply by x, then reduce x^2 = 3x + 2 (characteristic 2)
        high, low = gf_mul(high, RS_GEN[0]) ^ low, gf_mul(high, RS_GEN[1])
    return high, low


def fec_place(vector, group, high, low):
    for value, byte in ((high, GROUP_HIGH_BYTE[group]), (low, GROUP_LOW_BYTE[group])):
        vector ^= value << (8 * (byte - FEC_FIRST))
    return vector


def fec_byte_vector(flit_byte, value):
    """FEC bits contributed by one data byte."""
    group = flit_byte % 3
    exponent = rs_group_data_count(group) + 1 - flit_byte // 3
    high, low = rs_power(exponent)
    return fec_place(0, group, gf_mul(value, high), gf_mul(value, low))


# from-scratch reference

def crc_scratch(data):
    message = int.from_bytes(bytes(data), "big")
    return crc_vector(poly_mod(message << CRC_WIDTH, CRC_MODULUS))


def rs_scratch(data):
    vector = 0
    for group in range(3):
        symbols = [data[b] for b in range(len(data)) if b % 3 == group]
        work = symbols + [0, 0]
        for index in range(len(symbols)):
            coefficient = work[index]
            if coefficient:
                work[index + 1] ^= gf_mul(coefficient, RS_GEN[0])
                work[index + 2] ^= gf_mul(coefficient, RS_GEN[1])
        vector = fec_place(vector, group, work[-2], work[-1])
    return vector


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
    columns = []
    for bit in range(COLUMN_INPUTS):
        position, bit_in_byte = bank_bit_position(bank, bit)
        byte = HALF_BYTES * REFERENCE_HALF + position
        exponent = 8 * (CRC_FIRST - 1 - byte) + bit_in_byte + CRC_WIDTH
        crc = crc_vector(crc_power(exponent))
        fec = fec_byte_vector(byte, 1 << bit_in_byte)
        columns.append(crc | (fec << CRC_BITS))
    return rows_from_columns(columns, COLUMN_OUTPUTS)


def crc_correction(half):
    shift = 8 * HALF_BYTES * (REFERENCE_HALF - half)
    columns = []
    for bit in range(CRC_BITS):
        byte, bit_in_byte = divmod(bit, 8)
        remainder = 1 << (56 - 8 * byte + bit_in_byte)
        columns.append(crc_vector(poly_mulmod(remainder, crc_power(shift), CRC_MODULUS)))
    return rows_from_columns(columns, CRC_BITS)


def fec_correction(half):
    """Moves each reference group to its group in this half and scales it by its exponent step."""
    columns = [0] * FEC_BITS
    for group in range(3):
        # a reference-half byte of this group sits at these positions in the beat
        position = next(p for p in range(HALF_BYTES) if (HALF_BYTES * REFERENCE_HALF + p) % 3 == group)
        reference_byte = HALF_BYTES * REFERENCE_HALF + position
        target_byte = HALF_BYTES * half + position
        target_group = target_byte % 3
        step = ((rs_group_data_count(target_group) - target_byte // 3)
                - (rs_group_data_count(group) - reference_byte // 3))
        assert step >= 0
        factor_high, factor_low = rs_power(step)
        for bit in range(8):
            for byte, is_high in ((GROUP_HIGH_BYTE[group], True), (GROUP_LOW_BYTE[group], False)):
                value = 1 << bit
                if is_high:
                    # (v x) * (fh x + fl) = v fh x^2 + v fl x, then x^2 = 3x + 2
                    product_high = gf_mul(value, factor_low) ^ gf_mul(gf_mul(value, factor_high), RS_GEN[0])
                    product_low = gf_mul(gf_mul(value, factor_high), RS_GEN[1])
                else:
                    product_high = gf_mul(value, factor_high)
                    product_low = gf_mul(value, factor_low)
                vector = fec_place(0, target_group, product_high, product_low)
                columns[8 * (byte - FEC_FIRST) + bit] = vector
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
        expected_crc = crc_scratch(flit[:CRC_FIRST])
        if modes[t] == 3:
            data = flit[:CRC_FIRST] + list(expected_crc.to_bytes(8, "little"))
        else:
            data = flit[:FEC_FIRST]
        expected_fec = rs_scratch(data)
        if mask_crc != int.from_bytes(bytes(flit[CRC_FIRST:FEC_FIRST]), "little"):
            failures += 1
        elif crc_delta != expected_crc:
            failures += 1
        elif fec_delta != expected_fec:
            failures += 1
    return failures


def scratch_sanity():
    """The division-based reference itself: linearity and a codeword that checks."""
    rng = random.Random(7)
    a = [rng.randrange(256) for _ in range(FEC_FIRST)]
    b = [rng.randrange(256) for _ in range(FEC_FIRST)]
    both = [x ^ y for x, y in zip(a, b)]
    if crc_scratch(both[:CRC_FIRST]) != crc_scratch(a[:CRC_FIRST]) ^ crc_scratch(b[:CRC_FIRST]):
        return False
    if rs_scratch(both) != rs_scratch(a) ^ rs_scratch(b):
        return False

    # a full codeword has zero syndromes at alpha^0 and alpha^1
    parity = rs_scratch(a)
    flit = a + [(parity >> (8 * n)) & 0xFF for n in range(6)]
    for group in range(3):
        symbols = [flit[b] for b in range(FLIT_BYTES) if b % 3 == group]
        for root in (1, 2):
            syndrome = 0
            for symbol in symbols:
                syndrome = gf_mul(syndrome, root) ^ symbol
            if syndrome:
                return False

    # the CRC field appended to its message leaves no remainder
    crc = crc_scratch(a[:CRC_FIRST])
    message = a[:CRC_FIRST] + list(crc.to_bytes(8, "little"))
    return poly_mod(int.from_bytes(bytes(message), "big"), CRC_MODULUS) == 0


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
    blocks = [
        "// generated by scripts/gen_code_pkg.py; do not edit",
        "package einj_code_pkg;",
        "",
        "  // code definition",
        f"  localparam logic [63:0] CRC_POLY = 64'h{CRC_POLY:016X};",
        f"  localparam logic [8:0] FIELD_POLY = 9'h{FIELD_POLY:03X};",
        f"  localparam logic [7:0] RS_GEN_1 = 8'h{RS_GEN[0]:02X};",
        f"  localparam logic [7:0] RS_GEN_0 = 8'h{RS_GEN[1]:02X};",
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
                       [design["crc_to_fec_matrix"]], CRC_BITS, "fec parity of the crc field bytes"),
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
            log(f"{name} {index}: {len(schedule.ops)} xor2, depth {schedule.depth}")
            schedules.append(schedule)
        key = name + "_schedules" if len(schedules) > 1 else name + "_schedule"
        design[key] = schedules if len(schedules) > 1 else schedules[0]
    return design


def self_check(design, trials, seed, log):
    ok = scratch_sanity()
    if not ok:
        log("mismatch: the from-scratch reference fails its own checks")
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
