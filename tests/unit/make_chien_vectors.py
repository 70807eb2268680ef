#!/usr/bin/env python3
"""Hand-offs, slot images and expected output for the Chien search and correction testbench."""

import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import bchd_model as model  # noqa: E402

SLOT_WORDS = 256
WORD_BITS = 34
META_FRAMING = 1 << 6
META_OVERFLOW = 1 << 5
SUSTAINED_CODEWORDS = 8
SEARCH_ATTEMPTS = 400


class Vector:
    def __init__(self, description, received, flags, framing=False, lanes=8, locator=None):
        self.description = description
        decoding = model.decode(received, flags)
        if locator is not None:
            decoding = with_locator(decoding, received, locator)
        self.decoding = decoding
        self.received = received
        self.psi = model.chien_start_coefficients(decoding.psi, lanes)
        self.positions = decoding.erasure_positions + [0] * (model.MAX_ERASURES - decoding.erasure_count)
        self.zero = sum(1 << e for e, s in enumerate(decoding.erasure_positions) if s in decoding.zero_erasures)
        self.meta = decoding.erasure_count | decoding.erasure_overflow * META_OVERFLOW | framing * META_FRAMING
        if framing:
            self.beats = [0] * model.N_BEATS_OUT
            self.status = model.framing_status(decoding.flag_count, True)
        else:
            self.beats = model.output_beats(decoding.corrected_bits)
            self.status = decoding.status

    def info(self):
        d = self.decoding
        return self.meta << 24 | self.zero << 8 | d.forney_fail << 7 | d.length_fail << 6 | d.degree

    def summary(self):
        d = self.decoding
        return (f"{self.description}: degree {d.degree}, roots {len(d.roots)}, flips {len(d.flips)}, "
                f"zero erasures {len(d.zero_erasures)}, status {self.status:04x}")


def with_locator(decoding, received, psi):
    """An errors-only result with the locator replaced and the key-equation checks passed."""
    roots = model.chien_roots(psi)
    degree = model.poly_degree(psi)
    corrected = flipped(received, [model.N_BITS - 1 - i for i in roots])
    root_fail = len(roots) != degree
    status = model.status_word(corrected=0 if root_fail else len(roots), uncorrectable=root_fail,
                               cause=model.CAUSE_ROOTS if root_fail else model.CAUSE_NONE)
    return replace(decoding, erasure_positions=[], erasure_overflow=False, psi=psi, degree=degree, zero_erasures=[],
                   roots=roots, length_fail=False, forney_fail=False, root_fail=root_fail, flips=roots,
                   corrected_bits=corrected, status=status)


def slot_image(bits, rng):
    words = []
    for w in range(SLOT_WORDS):
        word = 0
        for b in range(WORD_BITS):
            s = WORD_BITS * w + b
            bit = bits[s] if s < model.N_BITS else rng.getrandbits(1)
            word |= bit << b
        words.append(word)
    return words


def flipped(bits, stream_indices):
    result = list(bits)
    for s in stream_indices:
        result[s] ^= 1
    return result


def flag_list(stream_indices):
    flags = [0] * model.N_BITS
    for s in stream_indices:
        flags[s] = 1
    return flags


def pattern_case(rng, pattern, errors=0, erasures=0, wrong=0):
    """A case whose received word also carries a binary pattern below x^336 (so only parity bits change)."""
    case = model.make_case(rng, errors, erasures, wrong)
    received = model.poly_to_bits(model.bits_to_poly(case.received) ^ pattern)
    return received, case.flags


def search(rng, errors, erasures, wrong, wanted):
    for _ in range(SEARCH_ATTEMPTS):
        case = model.make_case(rng, errors, erasures, wrong)
        if wanted(model.decode_case(case)):
            return case.received, case.flags
    raise SystemExit(f"no case with e={errors} f={erasures} found in {SEARCH_ATTEMPTS} attempts")


def make_vectors(rng, lanes):
    vectors = []

    def add(description, received, flags, framing=False, locator=None):
        vectors.append(Vector(description, received, flags, framing, lanes, locator))

    def add_case(errors, erasures, wrong, **options):
        case = model.make_case(rng, errors, erasures, wrong, **options)
        add(case.description, case.received, case.flags)

    # Correctable codewords for the sustained run, with zero erasures among the roots
    add_case(12, 8, 3)
    add_case(24, 0, 0)
    add_case(16, 16, 6)
    add_case(0, 0, 0)
    add_case(5, 16, 0)
    add_case(20, 8, 8)
    add_case(1, 1, 0)
    add_case(9, 12, 5)
    assert len(vectors) == SUSTAINED_CODEWORDS

    # First and last positions, the parity bits of word 240, and zero erasures packed into one group
    transmitted = model.random_codeword(rng)
    edges = [0, 8191, 8192, 8193, model.N_BITS - 1]
    add("errors at stream bits 0, 8191, 8192, 8193, 8527", flipped(transmitted, edges), flag_list([]))
    transmitted = model.random_codeword(rng)
    erased = [0, 1, 2, 1000, 1001, 1002, 1003, 1005, 8191, model.N_BITS - 1]
    add("ten erasures, seven right, packed into few groups", flipped(transmitted, [2, 1003, 8191, 4000]),
        flag_list(erased))
    add_case(10, 8, 2, erasure_region=range(4096, 4104))

    # Failures, each cause and the priority between them
    m47 = model.m47_pattern()
    received, flags = pattern_case(rng, m47, errors=5)
    add("length fail, 5 errors over the g/m47 pattern, roots match the degree", received, flags)
    received, flags = search(rng, 18, 16, 4, lambda d: d.forney_fail and not d.length_fail)
    add("Forney fail, 18 errors and 16 erasures", received, flags)
    received, flags = pattern_case(rng, m47, errors=5, erasures=6, wrong=2)
    add("length and Forney fail together", received, flags)
    received, flags = search(rng, 25, 0, 0, lambda d: d.root_fail and len(d.roots) > 0)
    add("root fail, 25 errors", received, flags)

    # Erasure overflow and framing
    add_case(12, 17, 5)
    case = model.make_case(rng, 10, 6, 2)
    add("framing error over a correctable word", case.received, case.flags, framing=True)
    case = model.make_case(rng, 30, 0, 0)
    add("framing error over an uncorrectable word", case.received, case.flags, framing=True)
    add_case(14, 12, 7)

    # A root past position 8527, on a padded lane when LANES leaves padding
    shortened = model.binary_mod(1 << model.N_BITS, model.GENERATOR)
    received, flags = pattern_case(rng, shortened)
    add("root at position 8528 only", received, flags)
    received, flags = pattern_case(rng, shortened, errors=10, erasures=6, wrong=3)
    add("root at position 8528 with 13 real errata", received, flags)
    if model.padding_bits(lanes):
        first_padded = model.N_BITS - 1 + model.padding_bits(lanes)
        received, flags = pattern_case(rng, model.binary_mod(1 << first_padded, model.GENERATOR), errors=4)
        add(f"root at position {first_padded} with 4 real errors", received, flags)

    # Degree 32 and no root at any real position, so the count must keep all six bits
    transmitted = model.random_codeword(rng)
    outside = [model.N_BITS - 1 - i for i in range(model.N_BITS, model.N_BITS + 32)]
    add("locator of degree 32 with every root past position 8527", flipped(transmitted, [5, 77]), flag_list([]),
        locator=model.true_errata_locator([], outside))

    add_case(3, 2, 1)
    return vectors


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8, choices=(8, 9, 10))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, help="output folder (build/chien/lanesN)")
    args = parser.parse_args()

    out = args.out or Path(__file__).resolve().parents[2] / "build" / "chien" / f"lanes{args.lanes}"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(f"chien:{args.lanes}:{args.seed}")
    vectors = make_vectors(rng, args.lanes)

    write_hex(out / "config.hex", [args.lanes, len(vectors), SUSTAINED_CODEWORDS], 4)
    write_hex(out / "psi.hex", [c for v in vectors for c in v.psi], 4)
    write_hex(out / "position.hex", [p for v in vectors for p in v.positions], 4)
    write_hex(out / "info.hex", [v.info() for v in vectors], 8)
    write_hex(out / "slot.hex", [w for v in vectors for w in slot_image(v.received, rng)], 9)
    write_hex(out / "beats.hex", [b for v in vectors for b in v.beats], 8)
    write_hex(out / "status.hex", [v.status for v in vectors], 4)
    summary = "".join(f"{n:2d} {v.summary()}\n" for n, v in enumerate(vectors))
    (out / "cases.txt").write_text(summary)
    print(summary, end="")
    print(f"{len(vectors)} codewords at LANES = {args.lanes} in {out}")


if __name__ == "__main__":
    main()
