#!/usr/bin/env python3
"""Reference model of the Luoyang-BCHD errors-and-erasures BCH decoder."""

import argparse
import random
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

# Field
FIELD_BITS = 14
FIELD_ORDER = (1 << FIELD_BITS) - 1
FIELD_POLYNOMIAL = 0x4443

# Code and framing
N_BITS = 8528
N_DATA_BITS = 8192
N_PARITY_BITS = 336
T_ERRORS = 24
N_SYNDROMES = 48
MAX_ERASURES = 16
PSI_TERMS = 33
BEAT_BITS = 32
N_BEATS_IN = 267
N_BEATS_OUT = 256
LAST_BEAT_BITS = N_BITS - BEAT_BITS * (N_BEATS_IN - 1)

# Status word
STATUS_ERASURES_LSB = 6
STATUS_OVERFLOW = 11
STATUS_UNCORRECTABLE = 12
STATUS_FRAMING = 13
STATUS_CAUSE_LSB = 14
CAUSE_NONE = 0
CAUSE_LENGTH = 1
CAUSE_FORNEY = 2
CAUSE_ROOTS = 3
CAUSE_NAMES = {CAUSE_NONE: "none", CAUSE_LENGTH: "length", CAUSE_FORNEY: "forney", CAUSE_ROOTS: "roots"}


# GF(2^14) tables

def build_field_tables():
    exponent_table = [0] * (2 * FIELD_ORDER)
    log_table = [0] * (FIELD_ORDER + 1)
    element = 1
    for power in range(FIELD_ORDER):
        exponent_table[power] = element
        exponent_table[power + FIELD_ORDER] = element
        log_table[element] = power
        element <<= 1
        if element >> FIELD_BITS:
            element ^= FIELD_POLYNOMIAL
    return exponent_table, log_table


EXP, LOG = build_field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^14)")
    return EXP[FIELD_ORDER - LOG[a]]


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


def locator_of(stream_index):
    return alpha_power(N_BITS - 1 - stream_index)


def position_of(stream_index):
    return N_BITS - 1 - stream_index


# Polynomials over GF(2^14), lists with the constant term first

def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul_mod(a, b, terms):
    product = [0] * terms
    for i, a_i in enumerate(a[:terms]):
        if a_i == 0:
            continue
        for j, b_j in enumerate(b[:terms - i]):
            product[i + j] ^= gf_mul(a_i, b_j)
    return product


def poly_scale(poly, scalar):
    return [gf_mul(coefficient, scalar) for coefficient in poly]


def poly_add(a, b):
    return [x ^ y for x, y in zip(a, b)]


def poly_shift(poly):
    return [0] + poly[:-1]


def poly_degree(poly):
    for k in range(len(poly) - 1, -1, -1):
        if poly[k]:
            return k
    return -1


def poly_derivative_at(poly, y):
    result = 0
    y_squared = gf_mul(y, y)
    y_power = 1
    for k in range(1, len(poly), 2):
        result ^= gf_mul(poly[k], y_power)
        y_power = gf_mul(y_power, y_squared)
    return result


# Binary polynomials as integers, bit k is the coefficient of x^k

def binary_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def binary_mod(a, modulus):
    modulus_degree = modulus.bit_length() - 1
    while a.bit_length() - 1 >= modulus_degree:
        a ^= modulus << (a.bit_length() - 1 - modulus_degree)
    return a


def binary_div(a, divisor):
    divisor_degree = divisor.bit_length() - 1
    quotient = 0
    while a and a.bit_length() - 1 >= divisor_degree:
        shift = a.bit_length() - 1 - divisor_degree
        quotient |= 1 << shift
        a ^= divisor << shift
    if a:
        raise ValueError("binary polynomial division leaves a remainder")
    return quotient


def binary_eval(poly, x):
    result = 0
    for k in range(poly.bit_length() - 1, -1, -1):
        result = gf_mul(result, x) ^ ((poly >> k) & 1)
    return result


def cyclotomic_coset(exponent):
    coset = []
    member = exponent % FIELD_ORDER
    while member not in coset:
        coset.append(member)
        member = (2 * member) % FIELD_ORDER
    return coset


def minimal_polynomial(exponent):
    poly = [1]
    for member in cyclotomic_coset(exponent):
        root = alpha_power(member)
        poly = poly_add([0] + poly, poly_scale(poly, root) + [0])
    if any(coefficient > 1 for coefficient in poly):
        raise ValueError(f"minimal polynomial of alpha^{exponent} is not binary")
    return sum(coefficient << k for k, coefficient in enumerate(poly))


def build_generator():
    generator = 1
    seen = set()
    for exponent in range(1, N_SYNDROMES, 2):
        coset = frozenset(cyclotomic_coset(exponent))
        if coset in seen:
            continue
        seen.add(coset)
        generator = binary_mul(generator, minimal_polynomial(exponent))
    return generator


GENERATOR = build_generator()
GENERATOR_DEGREE = GENERATOR.bit_length() - 1


# Encoder, stream bit s is the coefficient of x^(8527 - s)

def encode(data):
    if len(data) != N_DATA_BITS:
        raise ValueError(f"expected {N_DATA_BITS} data bits, got {len(data)}")
    top_bit = 1 << (N_PARITY_BITS - 1)
    mask = (1 << N_PARITY_BITS) - 1
    feedback_taps = GENERATOR & mask
    remainder = 0
    for bit in data:
        feedback = bit ^ bool(remainder & top_bit)
        remainder = (remainder << 1) & mask
        if feedback:
            remainder ^= feedback_taps
    parity = [(remainder >> (N_PARITY_BITS - 1 - k)) & 1 for k in range(N_PARITY_BITS)]
    return list(data) + parity


def bits_to_poly(bits):
    poly = 0
    for stream_index, bit in enumerate(bits):
        if bit:
            poly |= 1 << position_of(stream_index)
    return poly


def poly_to_bits(poly):
    return [(poly >> position_of(stream_index)) & 1 for stream_index in range(N_BITS)]


# Decoder

@dataclass
class Decoding:
    syndromes: list
    erasure_enable: bool
    flag_count: int
    erasure_overflow: bool
    erasure_positions: list
    erasure_inverses: list
    gamma: list
    modified_syndromes: list
    psi: list
    length: int
    degree: int
    iterations: list
    omega: list
    forney: list
    zero_erasures: list
    roots: list
    length_fail: bool
    forney_fail: bool
    root_fail: bool
    flips: list
    corrected_bits: list
    status: int

    @property
    def erasure_count(self):
        return len(self.erasure_positions)

    @property
    def uncorrectable(self):
        return bool(self.status >> STATUS_UNCORRECTABLE & 1)

    @property
    def cause(self):
        return self.status >> STATUS_CAUSE_LSB & 3

    @property
    def zero_erasure_mask(self):
        return sum(1 << e for e, (_, _, value) in enumerate(self.forney) if value == 0)


def compute_syndromes(bits):
    positions = [position_of(s) for s, bit in enumerate(bits) if bit]
    syndromes = []
    for j in range(1, N_SYNDROMES + 1):
        value = 0
        for position in positions:
            value ^= EXP[(position * j) % FIELD_ORDER]
        syndromes.append(value)
    return syndromes


def select_erasures(flags, erasure_enable):
    flagged = [s for s, flag in enumerate(flags[:N_BITS]) if flag]
    if not erasure_enable:
        return [], False, len(flagged)
    if len(flagged) > MAX_ERASURES:
        return [], True, len(flagged)
    return flagged, False, len(flagged)


def erasure_locator(erasure_positions):
    gamma = [1] + [0] * MAX_ERASURES
    for stream_index in erasure_positions:
        gamma = poly_add(gamma, poly_shift(poly_scale(gamma, locator_of(stream_index))))
    return gamma


def berlekamp_massey(syndromes, gamma, erasure_count):
    modified = poly_mul_mod(syndromes, gamma, N_SYNDROMES)
    locator = (gamma + [0] * PSI_TERMS)[:PSI_TERMS]
    previous_locator = list(locator)
    discrepancies = list(modified)
    previous_discrepancies = list(modified)
    length = erasure_count
    scale = 1
    iterations = []

    for r in range(erasure_count, N_SYNDROMES):
        delta = discrepancies[r]
        next_locator = poly_add(poly_scale(locator, scale), poly_scale(poly_shift(previous_locator), delta))
        next_discrepancies = poly_add(poly_scale(discrepancies, scale),
                                      poly_scale(poly_shift(previous_discrepancies), delta))
        length_change = delta != 0 and 2 * length <= r + erasure_count
        if length_change:
            previous_locator = locator
            previous_discrepancies = discrepancies
            length = r + 1 + erasure_count - length
            scale = delta
        else:
            previous_locator = poly_shift(previous_locator)
            previous_discrepancies = poly_shift(previous_discrepancies)
        locator = next_locator
        discrepancies = next_discrepancies
        iterations.append((r, delta, length))

    return modified, locator, length, iterations


def forney_values(omega, psi, erasure_positions):
    results = []
    for stream_index in erasure_positions:
        y = gf_inv(locator_of(stream_index))
        numerator = poly_eval(omega, y)
        denominator = poly_derivative_at(psi, y)
        if denominator == 0:
            value = None
        elif numerator == 0:
            value = 0
        elif numerator == denominator:
            value = 1
        else:
            value = None
        results.append((numerator, denominator, value))
    return results


def chien_roots(psi, positions=range(N_BITS)):
    terms = [(k, LOG[coefficient]) for k, coefficient in enumerate(psi) if coefficient]
    roots = []
    for position in positions:
        total = 0
        for k, log_coefficient in terms:
            total ^= EXP[(log_coefficient - k * position) % FIELD_ORDER]
        if total == 0:
            roots.append(position)
    return roots


def padding_bits(lanes):
    groups = -(-N_BITS // lanes)
    return groups * lanes - N_BITS


def padded_positions(lanes):
    return list(range(N_BITS, N_BITS + padding_bits(lanes)))


def chien_start_coefficients(psi, lanes):
    first_position = N_BITS - 1 + padding_bits(lanes)
    return [gf_mul(coefficient, alpha_power(-k * first_position)) for k, coefficient in enumerate(psi)]


def grouped_chien_roots(psi, lanes, include_padding=False):
    """Chien search in groups of LANES bits from the scaled coefficients, stepped by alpha^(k*LANES) a group."""
    padding = padding_bits(lanes)
    registers = chien_start_coefficients(psi, lanes)
    lane_factors = [[alpha_power(k * lane) for k in range(len(psi))] for lane in range(lanes)]
    group_factors = [alpha_power(k * lanes) for k in range(len(psi))]
    roots = []
    for group in range((N_BITS + padding) // lanes):
        for lane in range(lanes):
            virtual_bit = lanes * group + lane
            if virtual_bit < padding and not include_padding:
                continue
            total = 0
            for register, factor in zip(registers, lane_factors[lane]):
                total ^= gf_mul(register, factor)
            if total == 0:
                roots.append(N_BITS - 1 + padding - virtual_bit)
        registers = [gf_mul(register, factor) for register, factor in zip(registers, group_factors)]
    return sorted(roots)


def unmasked_lane_roots(psi, lanes, unmasked_lanes):
    """Roots of the grouped search when the given padded lanes of the first group are left out of the mask.

    This is what a faulty Chien stage would count. Lane l of group 0 tests position 8527 + P - l.
    """
    padding = padding_bits(lanes)
    counted = {N_BITS - 1 + padding - lane for lane in unmasked_lanes if lane < padding}
    return [position for position in grouped_chien_roots(psi, lanes, include_padding=True)
            if position < N_BITS or position in counted]


def status_word(corrected=0, erasures=0, overflow=False, uncorrectable=False, framing=False, cause=CAUSE_NONE):
    return (corrected
            | erasures << STATUS_ERASURES_LSB
            | int(overflow) << STATUS_OVERFLOW
            | int(uncorrectable) << STATUS_UNCORRECTABLE
            | int(framing) << STATUS_FRAMING
            | cause << STATUS_CAUSE_LSB)


def decode(bits, flags, erasure_enable=True, search=chien_roots):
    syndromes = compute_syndromes(bits)
    erasure_positions, overflow, flag_count = select_erasures(flags, erasure_enable)
    erasure_count = len(erasure_positions)

    # Key equation
    gamma = erasure_locator(erasure_positions)
    modified, psi, length, iterations = berlekamp_massey(syndromes, gamma, erasure_count)
    degree = poly_degree(psi)
    length_fail = length > (N_SYNDROMES + erasure_count) // 2 or degree != length

    # Evaluator and Forney values at the erasures
    omega = poly_mul_mod(syndromes, psi, N_SYNDROMES)
    forney = forney_values(omega, psi, erasure_positions)
    forney_fail = any(value is None for _, _, value in forney)
    zero_erasures = [stream_index for stream_index, (_, _, value) in zip(erasure_positions, forney) if value == 0]

    # Chien search
    roots = search(psi)
    root_fail = len(roots) != degree

    # Correction and status
    corrected_bits = list(bits[:N_BITS])
    flips = []
    if not (length_fail or forney_fail):
        skipped = {position_of(stream_index) for stream_index in zero_erasures}
        flips = [position for position in roots if position not in skipped]
        # A root past the codeword, which only a faulty search reports, is counted but has no bit to flip
        for position in flips:
            if position < N_BITS:
                corrected_bits[N_BITS - 1 - position] ^= 1

    if length_fail:
        cause = CAUSE_LENGTH
    elif forney_fail:
        cause = CAUSE_FORNEY
    elif root_fail:
        cause = CAUSE_ROOTS
    else:
        cause = CAUSE_NONE
    uncorrectable = cause != CAUSE_NONE
    status = status_word(corrected=0 if uncorrectable else len(flips), erasures=erasure_count, overflow=overflow,
                         uncorrectable=uncorrectable, cause=cause)

    return Decoding(
        syndromes=syndromes, erasure_enable=erasure_enable, flag_count=flag_count, erasure_overflow=overflow,
        erasure_positions=erasure_positions, erasure_inverses=[gf_inv(locator_of(s)) for s in erasure_positions],
        gamma=gamma, modified_syndromes=modified, psi=psi, length=length, degree=degree, iterations=iterations,
        omega=omega, forney=forney, zero_erasures=zero_erasures, roots=roots, length_fail=length_fail,
        forney_fail=forney_fail, root_fail=root_fail, flips=flips, corrected_bits=corrected_bits, status=status)


# Streams

def input_beats(bits, flags, last_beat_high_data=0, last_beat_high_flags=0):
    beats = []
    for beat in range(N_BEATS_IN):
        first = BEAT_BITS * beat
        width = min(BEAT_BITS, N_BITS - first)
        data = sum(bits[first + j] << j for j in range(width))
        user = sum(flags[first + j] << j for j in range(width))
        if beat == N_BEATS_IN - 1:
            data |= (last_beat_high_data & 0xFFFF) << LAST_BEAT_BITS
            user |= (last_beat_high_flags & 0xFFFF) << LAST_BEAT_BITS
        beats.append((user, data))
    return beats


def output_beats(bits):
    return [sum(bits[BEAT_BITS * beat + j] << j for j in range(BEAT_BITS)) for beat in range(N_BEATS_OUT)]


def framing_status(flag_count, erasure_enable):
    overflow = erasure_enable and flag_count > MAX_ERASURES
    erasures = flag_count if erasure_enable and not overflow else 0
    return status_word(erasures=erasures, overflow=overflow, uncorrectable=True, framing=True)


def stream_model(beats, erasure_enable=True):
    """Split a beat stream of (tuser, tdata, tlast) into codewords and return (output beats, status) for each."""
    results = []
    bits, flags = [], []
    dropping = False
    for user, data, last in beats:
        if dropping:
            dropping = not last
            continue
        width = LAST_BEAT_BITS if len(bits) == BEAT_BITS * (N_BEATS_IN - 1) else BEAT_BITS
        bits += [(data >> j) & 1 for j in range(width)]
        flags += [(user >> j) & 1 for j in range(width)]
        complete = len(bits) == N_BITS
        if last and complete:
            decoding = decode(bits, flags, erasure_enable)
            results.append((output_beats(decoding.corrected_bits), decoding.status))
        elif last or complete:
            results.append(([0] * N_BEATS_OUT, framing_status(sum(flags), erasure_enable)))
            dropping = not last
        if last or complete:
            bits, flags = [], []
    return results


# Channel

@dataclass
class Case:
    description: str
    transmitted: list
    received: list
    flags: list
    error_positions: list = field(default_factory=list)
    erasure_positions: list = field(default_factory=list)
    wrong_erasures: list = field(default_factory=list)
    erasure_enable: bool = True
    last_beat_high_data: int = 0
    last_beat_high_flags: int = 0


def random_codeword(rng):
    return encode([rng.getrandbits(1) for _ in range(N_DATA_BITS)])


def make_case(rng, errors, erasures, wrong, description="", erasure_region=range(N_BITS), transmitted=None):
    """Flag `erasures` bits in `erasure_region`, flip `wrong` of them and `errors` other bits."""
    if transmitted is None:
        transmitted = random_codeword(rng)
    erasure_positions = sorted(rng.sample(erasure_region, erasures))
    wrong_erasures = sorted(rng.sample(erasure_positions, wrong))
    taken = set(erasure_positions)
    error_positions = []
    while len(error_positions) < errors:
        stream_index = rng.randrange(N_BITS)
        if stream_index not in taken:
            taken.add(stream_index)
            error_positions.append(stream_index)
    error_positions.sort()

    received = list(transmitted)
    for stream_index in error_positions + wrong_erasures:
        received[stream_index] ^= 1
    flags = [0] * N_BITS
    for stream_index in erasure_positions:
        flags[stream_index] = 1
    if not description:
        description = f"e={errors} f={erasures} wrong={wrong}"
    return Case(description, transmitted, received, flags, error_positions, erasure_positions, wrong_erasures)


def m47_pattern():
    """g(x) / m47(x): every syndrome but S_47 is zero, so L reaches 47."""
    return binary_div(GENERATOR, minimal_polynomial(47))


def padded_root_pattern(position):
    """x^position mod g(x): the syndromes of one error at a position past the codeword, all in the parity bits."""
    return binary_mod(1 << position, GENERATOR)


def shortened_root_pattern():
    """x^8528 mod g(x): the syndromes of one error at position 8528, which lies on a padded lane."""
    return padded_root_pattern(N_BITS)


def pattern_case(rng, pattern, description):
    transmitted = random_codeword(rng)
    received = poly_to_bits(bits_to_poly(transmitted) ^ pattern)
    return Case(description, transmitted, received, [0] * N_BITS)


def consistent_syndromes(odd):
    """S_1 .. S_48 from the 24 odd syndromes, with S_2j = S_j^2 as for any binary word."""
    syndromes = [0] * N_SYNDROMES
    for j in range(1, N_SYNDROMES + 1):
        if j % 2:
            syndromes[j - 1] = odd[j // 2]
        else:
            syndromes[j - 1] = gf_mul(syndromes[j // 2 - 1], syndromes[j // 2 - 1])
    return syndromes


def parity_pattern(syndromes):
    """The one error pattern in positions 0 to 335 whose odd syndromes are those given, as a binary polynomial.

    The 24 odd syndromes hold 336 independent bits and the parity-check map from the parity positions onto them is
    a bijection, so Gaussian elimination over GF(2) always finds the pattern.
    """
    rows = []
    for j in range(1, N_SYNDROMES, 2):
        for bit in range(FIELD_BITS):
            row = sum((EXP[j * position % FIELD_ORDER] >> bit & 1) << position for position in range(N_PARITY_BITS))
            rows.append(row | (syndromes[j - 1] >> bit & 1) << N_PARITY_BITS)

    for column in range(N_PARITY_BITS):
        pivot = next((r for r in range(column, len(rows)) if rows[r] >> column & 1), None)
        if pivot is None:
            raise ValueError(f"parity-check map is singular at position {column}")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(len(rows)):
            if r != column and rows[r] >> column & 1:
                rows[r] ^= rows[column]
    return sum((rows[position] >> N_PARITY_BITS & 1) << position for position in range(N_PARITY_BITS))


def quadratic_roots(points):
    """Every field element at which the polynomial of degree at most 2 through three points is zero."""
    (x0, y0), (x1, y1), (x2, y2) = points
    w0 = gf_mul(y0, gf_inv(gf_mul(x0 ^ x1, x0 ^ x2)))
    w1 = gf_mul(y1, gf_inv(gf_mul(x1 ^ x0, x1 ^ x2)))
    w2 = gf_mul(y2, gf_inv(gf_mul(x2 ^ x0, x2 ^ x1)))
    return [x for x in range(FIELD_ORDER + 1)
            if gf_mul(w0, gf_mul(x ^ x1, x ^ x2)) ^ gf_mul(w1, gf_mul(x ^ x0, x ^ x2))
            ^ gf_mul(w2, gf_mul(x ^ x0, x ^ x1)) == 0]


def short_locator_syndromes(rng, erasure_positions, attempts=50):
    """Consistent syndromes for which L ends at (48 + f) / 2 while deg(Psi) is lower, for an even f above 0.

    S_47 enters only the last two iterations, through T_46 and T_47, so the coefficient of Psi at x^((48 + f) / 2)
    is a polynomial of degree at most 2 in S_47 while L takes the same steps. Three trial runs give that
    polynomial and each of its roots is tried. The top coefficient can only cancel in the iteration that reads
    T_(2L - f - 1). With f = 0 that is an even syndrome, whose discrepancy is 0 for any binary word, so the case
    needs erasures. With an odd f it is not the last iteration, and a second condition would be needed.
    """
    erasures = len(erasure_positions)
    if erasures % 2 or not 0 < erasures <= MAX_ERASURES:
        raise ValueError(f"deg(Psi) < L at the limit is built for an even f from 2 to 16, not {erasures}")
    gamma = erasure_locator(erasure_positions)
    limit = (N_SYNDROMES + erasures) // 2

    def run(odd):
        _, psi, length, _ = berlekamp_massey(consistent_syndromes(odd), gamma, erasures)
        return psi, length

    for _ in range(attempts):
        odd = [rng.randrange(FIELD_ORDER + 1) for _ in range(N_SYNDROMES // 2)]
        points = []
        for trial in (0, 1, 2):
            odd[-1] = trial
            points.append((trial, run(odd)[0][limit]))
        roots = quadratic_roots(points)
        if len(roots) > 2:
            continue
        for root in roots:
            odd[-1] = root
            psi, length = run(odd)
            if length == limit and poly_degree(psi) < length:
                return consistent_syndromes(odd), length, poly_degree(psi)
    raise RuntimeError(f"no deg(Psi) < L case found for f={erasures} in {attempts} draws")


def short_locator_case(rng, erasures):
    """A codeword plus the parity pattern of short-locator syndromes, with f right erasures in the data."""
    transmitted = random_codeword(rng)
    erasure_positions = sorted(rng.sample(range(N_DATA_BITS), erasures))
    syndromes, length, degree = short_locator_syndromes(rng, erasure_positions)
    received = poly_to_bits(bits_to_poly(transmitted) ^ parity_pattern(syndromes))
    if compute_syndromes(received) != syndromes:
        raise RuntimeError("parity pattern does not give the chosen syndromes")

    flags = [0] * N_BITS
    for stream_index in erasure_positions:
        flags[stream_index] = 1
    errors = [s for s in range(N_BITS) if received[s] != transmitted[s]]
    description = (f"{len(errors)} parity bits solved for deg(Psi) < L, f={erasures} wrong=0, "
                   f"L={length} degree={degree}")
    return Case(description, transmitted, received, flags, errors, erasure_positions)


def decode_case(case):
    return decode(case.received, case.flags, case.erasure_enable)


# Self-check

class CheckFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


def check_field():
    expect(len(set(EXP[:FIELD_ORDER])) == FIELD_ORDER, "p(x) is not primitive")
    expect(all(EXP[LOG[a]] == a for a in range(1, FIELD_ORDER + 1)), "log and antilog tables disagree")
    expect(gf_mul(alpha_power(5000), gf_inv(alpha_power(5000))) == 1, "inverse is wrong")


def check_generator():
    expect(GENERATOR_DEGREE == N_PARITY_BITS, f"generator degree is {GENERATOR_DEGREE}, not {N_PARITY_BITS}")
    for j in range(1, N_SYNDROMES + 1):
        expect(binary_eval(GENERATOR, alpha_power(j)) == 0, f"alpha^{j} is not a root of g(x)")
    expect(binary_eval(GENERATOR, alpha_power(49)) != 0, "alpha^49 is a root of g(x), t would exceed 24")


def check_encoder(rng):
    data = [rng.getrandbits(1) for _ in range(N_DATA_BITS)]
    codeword = encode(data)
    expect(codeword[:N_DATA_BITS] == data, "encoder is not systematic")
    expect(binary_mod(bits_to_poly(codeword), GENERATOR) == 0, "codeword is not a multiple of g(x)")
    expect(not any(compute_syndromes(codeword)), "codeword has a nonzero syndrome")
    expect(poly_to_bits(bits_to_poly(codeword)) == codeword, "bit order round trip fails")


def true_errata_locator(erasure_positions, error_positions):
    locator = erasure_locator(erasure_positions) + [0] * PSI_TERMS
    for stream_index in error_positions:
        locator = poly_add(locator, poly_shift(poly_scale(locator, locator_of(stream_index))))
    return locator[:PSI_TERMS]


def check_correctable(case):
    """Decode a case with 2e + f <= 48 and f <= 16 and compare every result with the true pattern."""
    decoding = decode_case(case)
    erasures = case.erasure_positions if case.erasure_enable and len(case.erasure_positions) <= MAX_ERASURES else []
    where = f"{case.description}: "
    expect(decoding.erasure_positions == erasures, where + "wrong erasure list")
    expect(not decoding.uncorrectable, where + f"uncorrectable, cause {CAUSE_NAMES[decoding.cause]}, "
           f"L {decoding.length}, degree {decoding.degree}, roots {len(decoding.roots)}")
    expect(decoding.corrected_bits == case.transmitted, where + "decoded word differs from the transmitted one")

    flipped = set(case.error_positions) | set(case.wrong_erasures)
    errors = sorted(flipped - set(erasures))
    errata = flipped | set(erasures)
    expect(decoding.length == len(errata) and decoding.degree == len(errata), where + "wrong locator length")
    truth = true_errata_locator(erasures, errors)
    expect(decoding.psi == poly_scale(truth, decoding.psi[0]) and decoding.psi[0] != 0,
           where + "Psi is not a multiple of the true errata locator")
    expect(poly_degree(decoding.omega) < decoding.degree, where + "deg(Omega) is not below deg(Psi)")
    expect(decoding.roots == sorted(position_of(s) for s in errata), where + "wrong roots")
    right_erasures = [s for s in erasures if s not in case.wrong_erasures]
    expect(decoding.zero_erasures == right_erasures, where + "wrong zero erasures")

    overflow = case.erasure_enable and len(case.erasure_positions) > MAX_ERASURES
    expected = status_word(corrected=len(flipped), erasures=len(erasures), overflow=overflow)
    expect(decoding.status == expected, where + f"status {decoding.status:04x}, expected {expected:04x}")
    return decoding


def check_every_weight(rng, erasure_counts=range(MAX_ERASURES + 1)):
    count = 0
    for erasures in erasure_counts:
        for errors in range((N_SYNDROMES - erasures) // 2 + 1):
            wrong = rng.randint(0, erasures)
            check_correctable(make_case(rng, errors, erasures, wrong))
            count += 1
    return count


def check_review_patterns(rng):
    for errors, erasures, wrong in [(0, 1, 0), (0, 1, 1), (1, 1, 0), (1, 1, 1), (0, 16, 0), (0, 16, 16),
                                    (16, 16, 0), (16, 16, 16), (2, 16, 8), (8, 16, 8), (12, 12, 6), (20, 4, 2),
                                    (23, 2, 1), (24, 0, 0)]:
        check_correctable(make_case(rng, errors, erasures, wrong))


def check_parity_erasures(rng):
    check_correctable(make_case(rng, 16, 16, 8, erasure_region=range(N_DATA_BITS, N_BITS)))
    check_correctable(make_case(rng, 16, 16, 16, erasure_region=range(N_BITS - LAST_BEAT_BITS, N_BITS)))


def check_overflow(rng):
    decoding = check_correctable(make_case(rng, 16, 17, 8))
    expect(decoding.erasure_overflow and decoding.erasure_count == 0, "17 flags did not overflow")


def check_erasures_disabled(rng):
    case = make_case(rng, 16, 16, 16)
    check_correctable(case)
    case.erasure_enable = False
    decoding = decode_case(case)
    expect(decoding.uncorrectable and decoding.erasure_count == 0, "erasures disabled but still used")

    case = make_case(rng, 10, 20, 6)
    case.erasure_enable = False
    decoding = check_correctable(case)
    expect(not decoding.erasure_overflow, "overflow reported with erasures disabled")


def check_m47_pattern(rng):
    case = pattern_case(rng, m47_pattern(), "g/m47")
    decoding = decode_case(case)
    nonzero = [j + 1 for j, value in enumerate(decoding.syndromes) if value]
    expect(nonzero == [47], f"g/m47 pattern has nonzero syndromes {nonzero}")
    expect(decoding.length == 47, f"g/m47 pattern reaches L {decoding.length}, not 47")
    expected = status_word(uncorrectable=True, cause=CAUSE_LENGTH)
    expect(decoding.status == expected, f"g/m47 pattern status {decoding.status:04x}, expected {expected:04x}")
    expect(decoding.corrected_bits == case.received, "g/m47 pattern flipped bits")


def check_shortened_root(rng):
    decoding = decode_case(pattern_case(rng, shortened_root_pattern(), "root at 8528"))
    expect(decoding.degree == 1 and decoding.roots == [], "root at position 8528 was not left out")
    for lanes in (9, 10):
        expect(padded_positions(lanes)[0] == N_BITS, f"LANES {lanes}: position 8528 is not padded")
        found = grouped_chien_roots(decoding.psi, lanes, include_padding=True)
        expect(found == [N_BITS], f"LANES {lanes}: padded lane roots {found}, expected [{N_BITS}]")
        expect(grouped_chien_roots(decoding.psi, lanes) == [], f"LANES {lanes}: padded lane counted")
    expected = status_word(uncorrectable=True, cause=CAUSE_ROOTS)
    expect(decoding.status == expected, f"shortened root status {decoding.status:04x}, expected {expected:04x}")


def check_failure_rules(rng):
    """Heavy patterns: the cause order, no flips on a length or Forney failure, flips kept on a root failure."""
    transmitted = random_codeword(rng)
    causes = set()
    for _ in range(40):
        errors, erasures = rng.choice([(25, 0), (26, 0), (24, 1), (23, 3), (25, 2), (22, 8), (20, 16)])
        case = make_case(rng, errors, erasures, erasures // 2, transmitted=transmitted)
        decoding = decode_case(case)
        where = f"{case.description}: "
        limit = (N_SYNDROMES + erasures) // 2
        if decoding.length > limit or decoding.degree != decoding.length:
            cause = CAUSE_LENGTH
        elif any(value is None for _, _, value in decoding.forney):
            cause = CAUSE_FORNEY
        else:
            cause = CAUSE_ROOTS
        expected = status_word(erasures=erasures, uncorrectable=True, cause=cause)
        expect(decoding.status == expected, where + f"status {decoding.status:04x}, expected {expected:04x}")

        changed = sorted(position_of(s) for s in range(N_BITS) if decoding.corrected_bits[s] != case.received[s])
        if cause == CAUSE_ROOTS:
            kept = {position_of(s) for s in decoding.zero_erasures}
            expect(changed == [position for position in decoding.roots if position not in kept],
                   where + "flips of a root failure are not the roots")
            if changed:
                causes.add("roots with flips")
        else:
            expect(changed == [], where + "bits flipped after a length or Forney failure")
        causes.add(CAUSE_NAMES[cause])
        if len(causes) == 4:
            return
    raise CheckFailure(f"heavy patterns gave only {sorted(causes)}")


def textbook_massey(sequence):
    """Massey's original algorithm, with division: connection polynomial (C_0 = 1) and linear complexity."""
    connection, previous = [1], [1]
    length, shift, previous_discrepancy = 0, 1, 1
    for n, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, min(length, len(connection) - 1) + 1):
            discrepancy ^= gf_mul(connection[i], sequence[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        correction = [0] * shift + poly_scale(previous, factor)
        size = max(len(connection), len(correction))
        updated = poly_add(connection + [0] * (size - len(connection)), correction + [0] * (size - len(correction)))
        if 2 * length <= n:
            previous, previous_discrepancy = connection, discrepancy
            length, shift = n + 1 - length, 1
        else:
            shift += 1
        connection = updated
    return connection, length


def check_key_equation(rng):
    """The erasure-initialized run must equal Gamma times Massey's run on T_f .. T_47, for any syndromes."""
    for trial in range(200):
        erasures = rng.randint(0, MAX_ERASURES)
        gamma = erasure_locator(sorted(rng.sample(range(N_BITS), erasures)))
        if trial % 2:
            syndromes = [rng.randrange(FIELD_ORDER + 1) for _ in range(N_SYNDROMES)]
        else:
            syndromes = compute_syndromes(make_case(rng, rng.randint(0, 30), 0, 0, transmitted=[0] * N_BITS).received)
        modified, psi, length, _ = berlekamp_massey(syndromes, gamma, erasures)
        connection, complexity = textbook_massey(modified[erasures:])
        expected = poly_mul_mod(gamma, connection + [0] * PSI_TERMS, PSI_TERMS)
        where = f"trial {trial}, f={erasures}: "
        expect(length == erasures + complexity, where + f"L {length}, expected {erasures + complexity}")
        expect(psi[0] != 0 and psi == poly_scale(expected, psi[0]), where + "Psi differs from Gamma times C")
    return 200


def check_grouped_chien(rng):
    decoding = decode_case(make_case(rng, 20, 8, 4))
    for lanes in (8, 9, 10):
        found = grouped_chien_roots(decoding.psi, lanes)
        expect(found == decoding.roots, f"LANES {lanes}: grouped search disagrees with the plain one")


def check_streams(rng):
    case = make_case(rng, 3, 2, 1)
    beats = input_beats(case.received, case.flags, last_beat_high_data=0xBEEF, last_beat_high_flags=0xFFFF)
    expect(len(beats) == N_BEATS_IN and beats[-1][0] >> LAST_BEAT_BITS == 0xFFFF, "input beat layout")
    stream = [(user, data, beat == N_BEATS_IN - 1) for beat, (user, data) in enumerate(beats)]
    expected_status = status_word(corrected=4, erasures=2)
    expect(stream_model(stream) == [(output_beats(case.transmitted), expected_status)],
           "stream model of a good codeword")

    # Early TLAST, then a codeword without TLAST and its dropped tail
    early = [(user, data, index == 99) for index, (user, data, _) in enumerate(stream[:100])]
    late = [(user, data, False) for user, data, _ in stream] + [(0xFFFFFFFF, 0, False), (0, 0, True)]
    results = stream_model(early + late + stream)
    early_flags = sum(case.flags[:100 * BEAT_BITS])
    statuses = [status for _, status in results]
    expected = [status_word(erasures=early_flags, uncorrectable=True, framing=True),
                status_word(erasures=2, uncorrectable=True, framing=True), expected_status]
    expect(statuses == expected, f"framing statuses {[f'{status:04x}' for status in statuses]}")
    expect(results[0][0] == [0] * N_BEATS_OUT, "framing-error data is not zero")
    expect(framing_status(5, True) == 0x3140 and framing_status(5, False) == 0x3000, "framing erasure field")
    expect(framing_status(17, True) == 0x3800 and framing_status(17, False) == 0x3000, "framing overflow field")


def check_detects(rng):
    """The self-check must reject a wrong decoder result."""
    case = make_case(rng, 2, 2, 1)
    case.transmitted[0] ^= 1
    try:
        check_correctable(case)
    except CheckFailure:
        return
    raise CheckFailure("self-check accepted a wrong transmitted word")


SELFTEST_STEPS = [
    ("field", lambda rng: check_field()),
    ("generator", lambda rng: check_generator()),
    ("encoder", check_encoder),
    ("detects", check_detects),
    ("review patterns", check_review_patterns),
    ("parity erasures", check_parity_erasures),
    ("overflow", check_overflow),
    ("erasures disabled", check_erasures_disabled),
    ("g/m47 pattern", check_m47_pattern),
    ("shortened root", check_shortened_root),
    ("failure rules", check_failure_rules),
    ("key equation", check_key_equation),
    ("grouped chien", check_grouped_chien),
    ("streams", check_streams),
    ("every weight", check_every_weight),
]


def selftest(seed=1):
    rng = random.Random(f"selftest:{seed}")
    failures = 0
    for name, step in SELFTEST_STEPS:
        start = time.monotonic()
        try:
            result = step(rng)
        except CheckFailure as failure:
            failures += 1
            print(f"FAIL  {name}: {failure}")
            continue
        cases = f", {result} cases" if result else ""
        print(f"pass  {name} ({time.monotonic() - start:.1f} s{cases})")
    print(f"{len(SELFTEST_STEPS) - failures} passed, {failures} failed")
    return failures == 0


# Vector sets

@dataclass
class VectorSet:
    name: str
    description: str
    cases: list


def workload_set(rng):
    weights = [(0, 0), (24, 0), (16, 16), (23, 2), (21, 6), (1, 0), (12, 12), (4, 3), (22, 4), (8, 16), (10, 0),
               (18, 12), (0, 16), (24, 0), (5, 5), (17, 14), (20, 8), (13, 0), (2, 1), (19, 10), (16, 16), (9, 7),
               (0, 0), (15, 15)]
    cases = [make_case(rng, errors, erasures, rng.randint(0, erasures)) for errors, erasures in weights]
    return VectorSet("workload", "random data, correctable, for the sustained run", cases)


def review_set(rng):
    # The single-erasure patterns come once with the erased bit right and once wrong. Elsewhere half of the
    # erasures are wrong (rounded down).
    weights = [(0, 1, 0), (0, 1, 1), (1, 1, 0), (1, 1, 1)]
    weights += [(errors, erasures, erasures // 2)
                for errors, erasures in [(0, 16), (16, 16), (2, 16), (8, 16), (12, 12), (20, 4), (23, 2), (24, 0)]]
    cases = [make_case(rng, errors, erasures, wrong) for errors, erasures, wrong in weights]
    return VectorSet("review", "single erasures right and wrong, heavy erasure patterns, correctable", cases)


def sweep_set(rng):
    cases = [make_case(rng, (N_SYNDROMES - erasures) // 2, erasures, erasures // 2)
             for erasures in range(MAX_ERASURES + 1)]
    return VectorSet("sweep", "f = 0 to 16 with e = floor((48 - f) / 2), half of the erasures wrong", cases)


def find_failure(rng, weights, accept, attempts=200):
    """Draw heavy patterns until one decodes to a failure that `accept` takes."""
    transmitted = random_codeword(rng)
    for _ in range(attempts):
        errors, erasures = rng.choice(weights)
        case = make_case(rng, errors, erasures, erasures // 2, transmitted=transmitted)
        decoding = decode_case(case)
        if accept(decoding):
            case.description += f" L={decoding.length} degree={decoding.degree} roots={len(decoding.roots)}"
            return case
    raise RuntimeError(f"no failure found in {attempts} patterns of {weights}")


def uncorrectable_set(rng):
    length = find_failure(rng, [(24, 1), (23, 3), (22, 5), (26, 0)],
                          lambda decoding: decoding.cause == CAUSE_LENGTH)
    forney = find_failure(rng, [(25, 2), (22, 8), (20, 16), (24, 16)],
                          lambda decoding: decoding.cause == CAUSE_FORNEY)
    # A root failure with real roots, so that the flips already applied show in the data
    roots = find_failure(rng, [(25, 0), (26, 0), (30, 0)],
                         lambda decoding: decoding.cause == CAUSE_ROOTS and decoding.roots)
    m47 = pattern_case(rng, m47_pattern(), "codeword + g/m47, L=47")
    shortened = pattern_case(rng, shortened_root_pattern(), "codeword + x^8528 mod g, root on a padded lane")

    # deg(Psi) < L within the limit, which no random pattern gave
    short = [short_locator_case(rng, erasures) for erasures in (2, 16)]
    return VectorSet("uncorrectable", "one codeword per cause, the g/m47 pattern, a root outside the codeword "
                     "and deg(Psi) < L within the limit", [length, forney, roots, m47, shortened] + short)


def flags_set(rng):
    full = make_case(rng, 16, 16, 6, "16 flags, 6 wrong, e=16")
    overflow = make_case(rng, 16, 17, 8, "17 flags, 8 wrong, 16 other errors, decoded errors-only")
    ignored = make_case(rng, 16, 16, 8, "16 flags, 8 wrong, e=16, last beat bits 31:16 of TDATA and TUSER set")
    ignored.last_beat_high_data = rng.getrandbits(16)
    ignored.last_beat_high_flags = 0xFFFF
    parity = make_case(rng, 16, 16, 8, "16 flags in the parity bits, 8 wrong, e=16",
                       erasure_region=range(N_DATA_BITS, N_BITS))
    last_beat = make_case(rng, 16, 16, 8, "16 flags in the last beat, 8 wrong, e=16",
                          erasure_region=range(N_BITS - LAST_BEAT_BITS, N_BITS))
    return VectorSet("flags", "flag counts at and over 16, ignored flags, erasures in the parity",
                     [full, overflow, ignored, parity, last_beat])


def erasure_off_set(rng):
    corrects = make_case(rng, 12, 8, 4, "8 flags, 4 wrong, 12 other errors, corrects errors-only")
    fails = make_case(rng, 16, 16, 16, "16 flags, all wrong, 16 other errors, needs the erasures")
    many = make_case(rng, 10, 20, 6, "20 flags, 6 wrong, 10 other errors, no overflow when disabled")
    for case in (corrects, fails, many):
        case.erasure_enable = False
    return VectorSet("erasure_off", "expected results with CTRL.ERASURE_EN = 0", [corrects, fails, many])


def error_case(rng, stream_indices, description):
    case = make_case(rng, 0, 0, 0, description)
    for stream_index in stream_indices:
        case.received[stream_index] ^= 1
    case.error_positions = sorted(stream_indices)
    return case


def padded_root_case(rng, position, error=None):
    """A codeword plus x^position mod g, with one more error at stream bit `error` if given."""
    description = f"codeword + x^{position} mod g, root on padded position {position}"
    case = pattern_case(rng, padded_root_pattern(position), description)
    if error is not None:
        case.received[error] ^= 1
        case.error_positions = [error]
        case.description += f", error at stream bit {error}"
    return case


def padded_lanes_set(rng):
    # At LANES = 10 the first Chien group holds positions 8529 and 8528 on lanes 0 and 1, then stream bits 0 to
    # 7. Good codewords stand before, between and after the four padded cases, so that a codeword lost, repeated
    # or shifted in the pipeline shows too.
    cases = [
        error_case(rng, [0, 1, 2, 8527], "errors at stream bits 0, 1, 2 and 8527, the first real lanes and position 0"),
        padded_root_case(rng, 8529),
        padded_root_case(rng, 8529, error=0),
        make_case(rng, 12, 8, 4),
        padded_root_case(rng, 8528),
        padded_root_case(rng, 8528, error=8191),
        make_case(rng, 20, 8, 4),
    ]
    return VectorSet("padded_lanes", "roots on the padded positions 8529 and 8528 of LANES = 10 among good codewords",
                     cases)


VECTOR_SETS = [workload_set, review_set, sweep_set, uncorrectable_set, flags_set, erasure_off_set, padded_lanes_set]


def build_vector_set(builder, seed):
    return builder(random.Random(f"{seed}:{builder.__name__}"))


def vector_files(vector_set, decodings, header):
    """Lines of the four hex files of one set, keyed by suffix."""
    inputs, outputs, statuses = [], [], []
    for index, (case, decoding) in enumerate(zip(vector_set.cases, decodings)):
        for user, data in input_beats(case.received, case.flags, case.last_beat_high_data,
                                      case.last_beat_high_flags):
            inputs.append(f"{user:08x}{data:08x}")
        outputs += [f"{word:08x}" for word in output_beats(decoding.corrected_bits)]
        statuses.append(f"{decoding.status:04x}  // {index}: {case.description}")
    comment = [f"// {header}", f"// {vector_set.name}: {vector_set.description}"]
    return {
        "in.hex": comment + inputs,
        "out.hex": comment + outputs,
        "status.hex": comment + statuses,
        "count.hex": comment + [f"{len(vector_set.cases):08x}"],
    }


def set_summary(vector_set, decodings):
    causes = {}
    for decoding in decodings:
        causes[CAUSE_NAMES[decoding.cause]] = causes.get(CAUSE_NAMES[decoding.cause], 0) + 1
    listed = ", ".join(f"{name} {count}" for name, count in causes.items())
    return f"{vector_set.name:14s} {len(vector_set.cases):3d} codewords  causes: {listed}"


def write_vectors(out, seed):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"generated by model/bchd_model.py vectors --out {out} --seed {seed}, do not edit"
    for builder in VECTOR_SETS:
        vector_set = build_vector_set(builder, seed)
        decodings = [decode_case(case) for case in vector_set.cases]
        for suffix, lines in vector_files(vector_set, decodings, header).items():
            (out / f"{vector_set.name}.{suffix}").write_text("\n".join(lines) + "\n")
        print(set_summary(vector_set, decodings))


# Command line

USAGE = """\
commands:
  selftest                      check the model against known error patterns, exits 1 on any mismatch
  vectors --out DIR --seed N    write the hex files of every vector set into DIR

vector sets:
  workload       24 correctable codewords of mixed weight, for the sustained run
  review         single erasures right and wrong, heavy erasure patterns
  sweep          f = 0 to 16 with e = floor((48 - f) / 2)
  uncorrectable  each failure cause, the g/m47 pattern, a root outside the codeword, deg(Psi) < L
  flags          16 and 17 flags, ignored flags in the last beat, erasures in the parity
  erasure_off    flagged codewords decoded with CTRL.ERASURE_EN = 0 (every other set expects 1)
  padded_lanes   roots on positions 8529 and 8528, the padded lanes at LANES = 10, among good codewords

files per set:
  NAME.in.hex      one {tuser[31:0], tdata[31:0]} word per input beat, 267 beats per codeword
  NAME.out.hex     one word per expected output beat, 256 beats per codeword
  NAME.status.hex  the expected 16-bit status of each codeword
  NAME.count.hex   the number of codewords

as a module:
  decode(bits, flags, erasure_enable) takes 8,528 bits and flags in stream order and returns every
  intermediate value (syndromes, gamma, modified_syndromes, psi, length, degree, iterations, omega,
  forney, zero_erasures, roots, flips, corrected_bits, status). chien_start_coefficients(psi, lanes)
  gives Psi scaled for the first Chien group, and stream_model(beats) adds the framing rules. With
  search=lambda psi: unmasked_lane_roots(psi, lanes, [0]), decode stands for a Chien stage that counts
  roots on padded lane 0.

example:
  python3 model/bchd_model.py vectors --out tests/cases --seed 1
"""


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bchd_model.py", description=__doc__, epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    selftest_parser = commands.add_parser("selftest", help="check the model")
    selftest_parser.add_argument("--seed", type=int, default=1, help="seed of the random patterns")
    vectors_parser = commands.add_parser("vectors", help="write the testbench vectors")
    vectors_parser.add_argument("--out", required=True, help="folder for the hex files")
    vectors_parser.add_argument("--seed", type=int, required=True, help="seed of the random data and patterns")
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        return 0 if selftest(arguments.seed) else 1
    write_vectors(arguments.out, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
