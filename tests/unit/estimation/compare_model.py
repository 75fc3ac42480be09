#!/usr/bin/env python3
"""Compare the unit reference with the project model on random spans, without the RTL."""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import model_adapter  # noqa: E402
import ref_estimation as ref  # noqa: E402
from run_estimation import make_grid  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--grids", type=int, default=20)
    parser.add_argument("--spans", type=int, default=30)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    failures = 0
    checks = 0
    for g in range(args.grids):
        symbol_ids = {sym: (rng.randrange(20), rng.randrange(1 << 16), rng.randrange(2)) for sym in range(1, 13)}
        grid, _ = make_grid(rng, symbol_ids)
        for _ in range(args.spans):
            sym = rng.randrange(1, 13)
            slot, nid, two_layers = symbol_ids[sym]
            if rng.random() < 0.3:
                slot, nid = rng.randrange(20), rng.randrange(1 << 16)
            rb_lo = rng.randrange(51)
            rb_hi = rng.randrange(rb_lo + 1, 52)
            interferer = rng.randrange(2)
            words = grid[(sym - 1) * 306:sym * 306]
            s_ref = ref.dmrs(slot, sym, nid)
            s_model = model_adapter.dmrs(slot, sym, nid)
            checks += 1
            if list(s_ref) != list(s_model):
                failures += 1
                print(f"DMRS differs: slot {slot} sym {sym} nid {nid}")
                continue
            ch_ref = ref.channel_span(words, s_ref, 6 * rb_lo, 6 * rb_hi, two_layers, interferer)
            ch_model = model_adapter.channel_span(words, s_model, 6 * rb_lo, 6 * rb_hi, two_layers, interferer)
            checks += 1
            if ch_ref != ch_model:
                failures += 1
                print(f"channel differs: sym {sym} rbs {rb_lo}..{rb_hi} two_layers {two_layers} interferer {interferer}")
            if not interferer:
                cov_ref = ref.covariance_span(words, ch_ref, s_ref, rb_lo, rb_hi, two_layers)
                cov_model = model_adapter.covariance_span(words, ch_ref, s_ref, rb_lo, rb_hi, two_layers)
                checks += 1
                if cov_ref != cov_model:
                    failures += 1
                    print(f"covariance differs: sym {sym} rbs {rb_lo}..{rb_hi} two_layers {two_layers}")
        print(f"grid {g + 1} of {args.grids}: {checks} checks, {failures} differences")
    print(f"reference against model: {'PASS' if failures == 0 else 'FAIL'} ({failures} of {checks} differ)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
