#!/usr/bin/env python3
"""Loads and expected hand-offs for the key-equation testbench."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import bchd_model as model  # noqa: E402

META_OVERFLOW = 1 << 5
META_FRAMING = 1 << 6
SEARCH_ATTEMPTS = 2000

# A take delay of SCHEDULE_RELATIVE + 16 + d means KE_CYCLES + d, so that the testbench places the take around the
# cycle in which the next result finds the hand-off register still full
SCHEDULE_RELATIVE = 0x8000
TIGHT_TAKE_OFFSETS = (-2, -1, 0, 1)
LONG_TAKE_DELAYS = (1000, 1500)


class Vector:
    def __init__(self, description, syndromes, erasures, lanes, overflow=False, framing=False):
        self.description = description
        self.syndromes = syndromes
        self.erasures = [] if overflow else list(erasures)
        f = len(self.erasures)
        self.gamma = model.erasure_locator(self.erasures)
        _, psi, length, _ = model.berlekamp_massey(syndromes, self.gamma, f)
        self.length = length
        self.degree = model.poly_degree(psi)
        self.length_fail = length > (model.N_SYNDROMES + f) // 2 or self.degree != length
        omega = model.poly_mul_mod(syndromes, psi, model.N_SYNDROMES)
        forney = model.forney_values(omega, psi, self.erasures)
        self.forney_fail = any(value is None for _, _, value in forney)
        self.derivative_zero = any(derivative == 0 for _, derivative, _ in forney)
        self.zero = sum(1 << e for e, (_, _, value) in enumerate(forney) if value == 0)
        self.psi = model.chien_start_coefficients(psi, lanes)
        padding = [0] * (model.MAX_ERASURES - f)
        self.inverse = [model.gf_inv(model.locator_of(s)) for s in self.erasures] + padding
        self.positions = self.erasures + padding
        self.meta = f | overflow * META_OVERFLOW | framing * META_FRAMING
        self.slot = 0
        self.load_gap = None
        self.take_delay = None

    def result(self):
        return self.zero << 8 | self.forney_fail << 7 | self.length_fail << 6 | self.degree

    def summary(self):
        return (f"{self.description}: L {self.length}, degree {self.degree}, length_fail {int(self.length_fail)}, "
                f"forney_fail {int(self.forney_fail)}, zero {self.zero:04x}, gap {self.load_gap}, "
                f"take {self.take_delay}")


def syndromes_of(stream_indices):
    syndromes = [0] * model.N_SYNDROMES
    for s in stream_indices:
        position = model.position_of(s)
        for j in range(1, model.N_SYNDROMES + 1):
            syndromes[j - 1] ^= model.alpha_power(position * j)
    return syndromes


def pattern(rng, errors, erasures, wrong):
    """Erased stream bits, `wrong` of them flipped, and `errors` other flipped bits."""
    erased = sorted(rng.sample(range(model.N_BITS), erasures))
    flipped = rng.sample(erased, wrong)
    taken = set(erased)
    while len(flipped) < wrong + errors:
        s = rng.randrange(model.N_BITS)
        if s not in taken:
            taken.add(s)
            flipped.append(s)
    return flipped, erased


def short_locator(rng, f):
    """Free syndromes for which L ends at (48 + f) / 2 while deg(Psi) is lower.

    The last iteration does not change L, and S_48 enters it only through delta, so the top coefficient of Psi is
    an affine function of S_48 that has one zero.
    """
    while True:
        _, erased = pattern(rng, 0, f, 0)
        gamma = model.erasure_locator(erased)
        syndromes = [rng.randrange(1 << model.FIELD_BITS) for _ in range(model.N_SYNDROMES)]
        top = []
        for last in (0, 1):
            syndromes[-1] = last
            _, psi, length, _ = model.berlekamp_massey(syndromes, gamma, f)
            top.append(psi[length] if length < model.PSI_TERMS else 0)
        slope = top[0] ^ top[1]
        if length != (model.N_SYNDROMES + f) // 2 or slope == 0:
            continue
        syndromes[-1] = model.gf_mul(top[0], model.gf_inv(slope))
        _, psi, length, _ = model.berlekamp_massey(syndromes, gamma, f)
        if length == (model.N_SYNDROMES + f) // 2 and model.poly_degree(psi) < length:
            return syndromes, erased


def make_vectors(rng, lanes):
    vectors = []

    def add(description, syndromes, erasures, **options):
        vectors.append(Vector(description, syndromes, erasures, lanes, **options))
        return vectors[-1]

    def add_pattern(errors, erasures, wrong, description=""):
        flipped, erased = pattern(rng, errors, erasures, wrong)
        return add(description or f"e={errors} f={erasures} wrong={wrong}", syndromes_of(flipped), erased)

    def search(errors, erasures, wrong, wanted, description):
        for _ in range(SEARCH_ATTEMPTS):
            flipped, erased = pattern(rng, errors, erasures, wrong)
            vector = Vector(description, syndromes_of(flipped), erased, lanes)
            if wanted(vector):
                vectors.append(vector)
                return vector
        raise SystemExit(f"no case for '{description}' in {SEARCH_ATTEMPTS} attempts")

    # Largest correctable error count for every erasure count
    for f in range(model.MAX_ERASURES + 1):
        for wrong in sorted({0, f // 2, f}):
            add_pattern((model.N_SYNDROMES - f) // 2, f, wrong)

    # Light and full mixes of errors and erasures, the erased bits right and wrong
    for errors, erasures, wrong in [(0, 1, 0), (0, 1, 1), (1, 1, 0), (1, 1, 1), (0, 16, 0), (0, 16, 16),
                                    (16, 16, 0), (16, 16, 16), (2, 16, 5), (8, 16, 9), (12, 12, 6), (20, 4, 2),
                                    (23, 2, 1), (24, 0, 0), (0, 0, 0)]:
        add_pattern(errors, erasures, wrong)

    # Forney failures
    search(18, 16, 4, lambda v: v.forney_fail and not v.length_fail, "Forney fail, 18 errors and 16 erasures")
    search(17, 16, 8, lambda v: v.forney_fail and not v.length_fail, "Forney fail, 17 errors and 16 erasures")
    search(22, 6, 3, lambda v: v.forney_fail and not v.length_fail, "Forney fail, 22 errors and 6 erasures")
    search(18, 16, 4, lambda v: v.derivative_zero and not v.length_fail, "Forney fail with Psi'(y) = 0")

    # Length failures, from g(x)/m_j(x) patterns whose only nonzero syndrome in S_1..S_48 is S_j, so L jumps to j
    # at r = j - 1, and from a locator whose degree stays below L = 24
    for j in (25, 33, 41, 45, 47):
        quotient = model.binary_div(model.GENERATOR, model.minimal_polynomial(j))
        lone = [model.binary_eval(quotient, model.alpha_power(i)) for i in range(1, model.N_SYNDROMES + 1)]
        assert [i + 1 for i, value in enumerate(lone) if value] == [j]
        vector = add(f"g(x)/m{j}(x)", lone, [])
        assert vector.length == j and vector.length_fail
        for erasures, wrong in ((3, 1), (16, 8)):
            flipped, erased = pattern(rng, 0, erasures, wrong)
            mixed = [a ^ b for a, b in zip(lone, syndromes_of(flipped))]
            add(f"g(x)/m{j}(x) with {erasures} erasures", mixed, erased)
    for f in (0, 4):
        add(f"deg(Psi) below L, f={f}", *short_locator(rng, f))

    # Syndromes of no binary word, to reach lengths and degrees no channel gives
    for f in (0, 1, 5, 9, 16):
        _, erased = pattern(rng, 0, f, 0)
        free = [rng.randrange(1 << model.FIELD_BITS) for _ in range(model.N_SYNDROMES)]
        add(f"random syndromes, f={f}", free, erased)

    # Metadata passes through unchanged
    flipped, erased = pattern(rng, 12, 17, 5)
    add("17 flags, erasure overflow", syndromes_of(flipped), erased, overflow=True)
    flipped, erased = pattern(rng, 10, 6, 2)
    add("framing error flag", syndromes_of(flipped), erased, framing=True)

    # Back-pressure, the next result waits for the hand-off register, loaded at once
    delays = [(SCHEDULE_RELATIVE + 16 + offset, f"KE_CYCLES{offset:+d}") for offset in TIGHT_TAKE_OFFSETS]
    delays += [(delay, str(delay)) for delay in LONG_TAKE_DELAYS]
    for delay, name in delays:
        vector = add_pattern(rng.randint(0, 16), 16, rng.randint(0, 16), f"take after {name} cycles")
        vector.take_delay = delay
        vector = add_pattern(rng.randint(0, 24), 0, 0)
        vector.load_gap = 0
        vector.take_delay = 0

    for vector in vectors:
        vector.slot = rng.randrange(8)
        if vector.take_delay is None:
            vector.take_delay = rng.choice((0, 0, 0, 1, 2, 7))
        if vector.load_gap is None:
            vector.load_gap = rng.choice((0, 0, 0, 0, 1, 3, 20))
    return vectors


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8, choices=(8, 9, 10))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, help="output folder (build/ke/lanesN)")
    args = parser.parse_args()

    out = args.out or Path(__file__).resolve().parents[2] / "build" / "ke" / f"lanes{args.lanes}"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(f"key_equation:{args.lanes}:{args.seed}")
    vectors = make_vectors(rng, args.lanes)

    write_hex(out / "config.hex", [args.lanes, len(vectors)], 4)
    write_hex(out / "control.hex", [w for v in vectors for w in (v.slot << 8 | v.meta, v.load_gap, v.take_delay)], 4)
    write_hex(out / "syndromes.hex", [s for v in vectors for s in v.syndromes], 4)
    write_hex(out / "gamma.hex", [g for v in vectors for g in v.gamma], 4)
    write_hex(out / "inverse.hex", [y for v in vectors for y in v.inverse], 4)
    write_hex(out / "position.hex", [p for v in vectors for p in v.positions], 4)
    write_hex(out / "psi.hex", [c for v in vectors for c in v.psi], 4)
    write_hex(out / "result.hex", [v.result() for v in vectors], 6)
    summary = "".join(f"{n:3d} {v.summary()}\n" for n, v in enumerate(vectors))
    (out / "cases.txt").write_text(summary)
    failures = sum(v.length_fail or v.forney_fail for v in vectors)
    print(f"{len(vectors)} loads ({failures} failing decodes) at LANES = {args.lanes} in {out}")


if __name__ == "__main__":
    main()
