#!/usr/bin/env python3
"""Check the generated Gold sequence jump against direct LFSR stepping."""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / "model"))

import gen_dmrs_jump  # noqa: E402
import ref_estimation  # noqa: E402


def hardware_sequence(cinit, pairs, x1_start, rows, skip8):
    """Bits as the generator's constants and the one- and eight-pair steps give them."""
    x1 = [(x1_start >> i) & 1 for i in range(31)]
    x2 = [bin(rows[i] & cinit).count("1") & 1 for i in range(31)]
    for _ in range(skip8):
        x1 = x1[16:] + [x1[j + 3] ^ x1[j] for j in range(16)]
        x2 = x2[16:] + [x2[j + 3] ^ x2[j + 2] ^ x2[j + 1] ^ x2[j] for j in range(16)]
    bits = []
    for _ in range(pairs):
        bits += [x1[0] ^ x2[0], x1[1] ^ x2[1]]
        x1 = x1[2:] + [x1[3] ^ x1[0], x1[4] ^ x1[1]]
        x2 = x2[2:] + [x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[4] ^ x2[3] ^ x2[2] ^ x2[1]]
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=200)
    parser.add_argument("--corrupt", action="store_true", help="flip one jump bit; the check must then fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    x1_start = gen_dmrs_jump.x1_start()
    rows = gen_dmrs_jump.x2_jump_rows()
    if args.corrupt:
        rows[7] ^= 1 << 12

    # Compare random slots, symbols and identities, and c_init = 0
    failures = 0
    cases = [(0, 0, 0)] + [(rng.randrange(20), rng.randrange(1, 13), rng.randrange(1 << 16)) for _ in range(args.cases)]
    for index, (slot, sym, nid) in enumerate(cases):
        cinit = ref_estimation.c_init(slot, sym, nid)
        expected = ref_estimation.gold(cinit, 2 * 306)
        skip8 = rng.randrange(0, 39)
        got = hardware_sequence(cinit, 306 - 8 * skip8, x1_start, rows, skip8)
        if got != expected[16 * skip8:]:
            failures += 1
            if failures <= 5:
                print(f"case {index}: slot {slot} sym {sym} nid {nid} skip8 {skip8}: mismatch")
        if index % 50 == 0:
            print(f"case {index} of {len(cases)}: {failures} failures so far")
    print(f"gold check: {len(cases)} cases, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
