#!/usr/bin/env python3
"""Slot images, erasure lists and expected results for the syndrome bank testbench."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import bchd_model as model  # noqa: E402

SLOT_WORDS = 256
WORD_BITS = 34
N_WORDS = 251
LIST_WORDS = 8
META_FRAMING = 1 << 6
META_OVERFLOW = 1 << 5
LAST = model.N_BITS - 1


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


# Entries past f, also in the last word's upper half, hold noise that the locator must ignore
def list_image(erasures, rng):
    entries = list(erasures) + [rng.randrange(1 << 14) for _ in range(2 * LIST_WORDS - len(erasures))]
    return [entries[2 * m] | entries[2 * m + 1] << 14 for m in range(LIST_WORDS)]


def random_erasures(rng, count, forced=()):
    chosen = set(forced)
    while len(chosen) < count:
        chosen.add(rng.randrange(model.N_BITS))
    return sorted(chosen)


def single_bit(stream_index):
    bits = [0] * model.N_BITS
    bits[stream_index] = 1
    return bits


def make_cases(rng):
    def random_bits():
        return [rng.getrandbits(1) for _ in range(model.N_BITS)]

    # (bits, erasure stream indices, extra meta flags)
    return [
        (random_bits(), [], 0),
        (random_bits(), [0], 0),
        (random_bits(), random_erasures(rng, 16, (0, LAST)), 0),
        (single_bit(0), [LAST], 0),
        (single_bit(LAST), [0, LAST], 0),
        ([1] * model.N_BITS, random_erasures(rng, 5), 0),
        ([0] * model.N_BITS, random_erasures(rng, 16), 0),
        (random_bits(), random_erasures(rng, 3), 0),
        (random_bits(), [], META_OVERFLOW),
        (random_bits(), random_erasures(rng, 7), META_FRAMING),
        (random_bits(), random_erasures(rng, 15, (LAST,)), 0),
        (random_bits(), random_erasures(rng, 16), 0),
        (random_bits(), random_erasures(rng, 4), 0),
        (random_bits(), random_erasures(rng, 16, (0, 1, LAST - 1, LAST)), 0),
        (random_bits(), [LAST], 0),
        (random_bits(), random_erasures(rng, 9), 0),
    ]


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/syndrome/vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    words, lists, metas = [], [], []
    syndromes, gammas, inverses, positions = [], [], [], []
    for bits, erasures, flags in make_cases(rng):
        f = len(erasures)
        words += slot_image(bits, rng)
        lists += list_image(erasures, rng)
        metas.append(flags | f)
        syndromes += model.compute_syndromes(bits)
        gammas += model.erasure_locator(erasures)
        inverses += [model.gf_inv(model.locator_of(s)) for s in erasures] + [0] * (model.MAX_ERASURES - f)
        positions += erasures + [0] * (model.MAX_ERASURES - f)

    count = len(metas)
    write_hex(out / "count.hex", [count], 8)
    write_hex(out / "words.hex", words, 9)
    write_hex(out / "list.hex", lists, 7)
    write_hex(out / "meta.hex", metas, 2)
    write_hex(out / "syndromes.hex", syndromes, 4)
    write_hex(out / "gamma.hex", gammas, 4)
    write_hex(out / "inverse.hex", inverses, 4)
    write_hex(out / "position.hex", positions, 4)
    print(f"{count} codewords written to {out}")


if __name__ == "__main__":
    main()
