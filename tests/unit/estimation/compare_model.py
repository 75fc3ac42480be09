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
from run_estimation import interferer_span, make_grid, random_span  # noqa: E402

iad_model = model_adapter.iad_model


class Grid:
    def __init__(self, grid):
        self.grid = grid

    def symbol(self, l):
        return model_adapter._symbol_values(self.grid[(l - 1) * 306:l * 306])


def transmission_check(rng, report):
    """Run one transmission with shared DMRS symbols through the model and compare the channel, interferer and
    covariance fields of its REs with the adapter's rounds."""
    slot, nid, int_nid = rng.randrange(20), rng.randrange(1 << 16), rng.randrange(1 << 16)
    two_layers = rng.randrange(2)
    grid, _ = make_grid(rng, {sym: (slot, nid, two_layers) for sym in range(1, 13)},
                        {sym: int_nid for sym in range(1, 13)})
    config = dict(iad_model.DEFAULT_CONFIG)
    first, count = rng.choice([(0, 2), (1, 3), (0, 5)])
    int_first, int_count = rng.choice([(first, count), (first + 1, 2), (0, 1)])
    pattern, int_pattern = rng.choice([(0, 0), (2, 2), (0, 2), (2, 0), (3, 2)])
    desc = dict(slot=slot, des_first=first, des_count=count, int_first=int_first, int_count=int_count, psfch=0,
                two_layers=two_layers, des_mod=0, int_mod=0, des_pattern=pattern, int_pattern=int_pattern,
                des_nid=nid, int_nid=int_nid)
    res = iad_model.detect_transmission(config, desc, Grid(grid))
    rb0, rb1, _, irb0, irb1 = iad_model.decode_allocation(config, desc)
    last = iad_model.pssch_last(config, 0)
    des_symbols = iad_model.dmrs_symbols(config['pattern%d' % pattern], last)
    int_symbols = iad_model.dmrs_symbols(config['pattern%d' % int_pattern], last)
    expected = {}
    for l in des_symbols:
        lo, hi = iad_model.span_pairs(config, rb0, rb1, l)
        words = grid[(l - 1) * 306:l * 306]
        s = model_adapter.dmrs(slot, l, nid)
        s_int = model_adapter.dmrs(slot, l, int_nid)
        if l in int_symbols:
            ilo, ihi = iad_model.span_pairs(config, irb0, irb1, l)
            des, intf = model_adapter.shared_span(words, s, s_int, lo, hi, ilo, ihi, two_layers)
            cov = model_adapter.shared_covariance_span(words, des, intf, s, s_int, lo // 6, hi // 6, ilo // 6,
                                                       ihi // 6, two_layers)
        else:
            des = model_adapter.channel_span(words, s, lo, hi, two_layers, False)
            intf = {}
            cov = model_adapter.covariance_span(words, des, s, lo // 6, hi // 6, two_layers)
        expected[l] = (des, intf, cov)
    checked = 0
    differ = 0
    for re in res:
        p, rb = re['subcarrier'] // 2, re['subcarrier'] // 12
        in_pscch = rb0 <= rb < rb0 + min(config['pscch_rb'], rb1 - rb0)
        l = des_symbols[iad_model.nearest_dmrs(des_symbols, re['symbol'], in_pscch, config['pscch_sym'])]
        des, intf, cov = expected[l]
        if p not in des:
            continue
        got_h = sum(iad_model.pack_complex(re[k]) << (32 * i) for i, k in enumerate(('h0a0', 'h0a1', 'h1a0', 'h1a1')))
        got_hi = iad_model.pack_complex(re['hi0']) | iad_model.pack_complex(re['hi1']) << 32
        checked += 1
        bad = got_h != des[p] or iad_model.pack_cov(re['cov']) != cov[rb]
        if got_hi != 0 or p in intf:
            bad = bad or (got_hi != 0 and got_hi != intf.get(p))
        differ += bad
        if bad and differ <= 3:
            report(f"transmission {desc}: RE symbol {re['symbol']} subcarrier {re['subcarrier']} differs")
    shared_with_hi = sum(1 for re in res if re['hi0'] != (0, 0) or re['hi1'] != (0, 0))
    return checked, differ, shared_with_hi


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--grids", type=int, default=20)
    parser.add_argument("--spans", type=int, default=30)
    parser.add_argument("--transmissions", type=int, default=6)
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
            int_ids = {sym: rng.randrange(1 << 16) for sym in range(1, 13)}
            rb_lo, rb_hi = random_span(rng)
            int_lo, int_hi = interferer_span(rng, rb_lo, rb_hi)
            if rb_lo == rb_hi:
                continue
            s_int = ref.dmrs(slot, sym, int_ids[sym])
            checks += 1
            want = ref.shared_span(words, s_ref, s_int, 6 * rb_lo, 6 * rb_hi, 6 * int_lo, 6 * int_hi, two_layers)
            got = model_adapter.shared_span(words, s_ref, s_int, 6 * rb_lo, 6 * rb_hi, 6 * int_lo, 6 * int_hi,
                                            two_layers)
            if want != got:
                failures += 1
                print(f"shared rounds differ: sym {sym} rbs {rb_lo}..{rb_hi} interferer {int_lo}..{int_hi}")
                continue
            if int_lo < int_hi:
                checks += 1
                cov_ref = ref.shared_covariance_span(words, want[0], want[1], s_ref, s_int, rb_lo, rb_hi, int_lo,
                                                     int_hi, two_layers)
                cov_model = model_adapter.shared_covariance_span(words, want[0], want[1], s_ref, s_int, rb_lo,
                                                                 rb_hi, int_lo, int_hi, two_layers)
                if cov_ref != cov_model:
                    failures += 1
                    print(f"shared covariance differs: sym {sym} rbs {rb_lo}..{rb_hi} interferer {int_lo}..{int_hi}")
        print(f"grid {g + 1} of {args.grids}: {checks} checks, {failures} differences")

    # Check the adapter's rounds against the model's own transmission loop
    res_checked = 0
    res_differ = 0
    res_hi = 0
    for t in range(args.transmissions):
        checked, differ, with_hi = transmission_check(rng, print)
        res_checked += checked
        res_differ += differ
        res_hi += with_hi
        print(f"transmission {t + 1} of {args.transmissions}: {checked} REs compared, {differ} differ")
    if res_checked == 0 or res_hi == 0:
        print("transmission check compared no RE with an interferer estimate")
        failures += 1
    failures += res_differ
    checks += res_checked
    print(f"reference against model: {'PASS' if failures == 0 else 'FAIL'} ({failures} of {checks} differ)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
