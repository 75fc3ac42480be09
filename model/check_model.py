# Blencathra-IAD model self-check

import argparse
import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import iad_model as m
import make_cases as mc

SNR_DB = 30.0
SLOTS = 3

# layers, desired modulation, interferer modulation, interferer gain (dB against a desired layer), interferer DMRS
# pattern, BER limit. Each limit is what a two-antenna receiver at 30 dB should meet, raised to about twice the genie
# BER where three streams on two antennas leave the detector itself short of it. Pattern 1 (symbols 1, 6, 11) shares
# no symbol with the desired pattern 0 (3, 10), pattern 0 shares both and pattern 2 (1, 4, 7, 10) shares symbol 10.
# A seventh place may set the desired pattern, the interferer's first subchannel and the grid's level (dB against the
# nominal power).
SETTINGS = [
    (1, 0, None, 0.0, 1, 1e-3),
    (1, 1, None, 0.0, 1, 1e-3),
    (2, 0, None, 0.0, 1, 5e-3),
    (2, 1, None, 0.0, 1, 5e-3),
    (1, 0, 0, 0.0, 1, 5e-3),
    (1, 1, 1, 0.0, 1, 2e-2),
    (2, 0, 0, 0.0, 1, 2e-2),
    (2, 1, 1, 0.0, 1, 1e-1),
    (1, 0, 0, 0.0, 0, 5e-3),
    (2, 0, 0, 0.0, 0, 2e-2),
    (1, 0, 0, 6.0, 2, 5e-3),
    (1, 0, 0, 0.0, 2, 5e-3, {'desired_pattern': 2, 'int_first': 1}),
    (1, 0, 0, 0.0, 1, 5e-3, {'level': -25.0}),
    (1, 1, 1, 0.0, 1, 4e-2, {'level': 12.0}),
]

# the same without a limit, and an interferer that the descriptor leaves out (gain in the fifth place)
REPORTED = [
    (1, 0, 0, -10.0, True),
    (1, 1, 1, -10.0, True),
    (1, 0, 0, 6.0, True),
    (1, 0, 0, 0.0, False),
    (1, 0, 0, 6.0, False),
    (1, 2, None, 0.0, True),
    (1, 1, 2, 0.0, True),
    (2, 0, 3, 0.0, True),
]
NAMES = ('QPSK', '16QAM', '64QAM', '256QAM')


def label(layers, mod, imod, gain, declared=True, pattern=1, options=None):
    options = options or {}
    text = '%dL %-6s' % (layers, NAMES[mod])
    if imod is None:
        return text + ' no interferer'
    count, fold, _ = m.candidate_count(layers == 2, mod, imod, True)
    mode = ' folded' if fold else ''
    if not declared:
        mode = ' undeclared'
    if pattern != 1:
        mode += ' pattern %d' % pattern
    if 'desired_pattern' in options:
        mode += ' on %d, RBs %d-%d' % (options['desired_pattern'], 10 * options['int_first'], 10 * options['int_first'] + 19)
    if 'level' in options:
        mode += ' at %+.0f dB' % options['level']
    return text + ' %-6s interferer %+3.0f dB%s' % (NAMES[imod], gain, mode)


def genie_cov(re, sent):
    power = round(6.0 * sent[0]['noise_power'] / (1 << m.COV_PRODUCT_SHIFT))
    exact = dict(re)
    exact['cov'] = m.covariance_word(power, power, 0, 0)
    return exact


def interferer_present(config, interferer, re):
    if interferer is None:
        return False
    rb = re['subcarrier'] // 12
    size = config['subch_size']
    rb0 = min(m.RBS, interferer['first'] * size)
    rb1 = min(m.RBS, (interferer['first'] + interferer['count']) * size)
    return rb0 <= rb < rb1


def genie_re(re, sent, present, layers):
    k = re['subcarrier']
    channel = sent[0]['channel']
    scale = math.sqrt(2.0)

    def estimate(value):
        return (m.sat(int(round(value.real * scale)), 16), m.sat(int(round(value.imag * scale)), 16))

    genie = dict(re)
    genie['h0a0'], genie['h0a1'] = estimate(channel[0][0][k]), estimate(channel[0][1][k])
    if layers == 2:
        genie['h1a0'], genie['h1a1'] = estimate(channel[1][0][k]), estimate(channel[1][1][k])
    if present:
        ichannel = sent[1]['channel']
        genie['fold'] = int(not re['enum_int'])
        genie['hi0'], genie['hi1'] = estimate(ichannel[0][0][k]), estimate(ichannel[0][1][k])
    return genie_cov(genie, sent)


def bit_errors(llrs, bits):
    errors = 0
    for bit, value in zip(bits, llrs):
        if value == 0 or (value < 0) != bool(bit):
            errors += 1
    return errors


def run_setting(layers, mod, imod, gain, seed, declared=True, pattern=1, options=None):
    options = options or {}
    errors = cov_errors = genie_errors = total = 0
    llr_sum = 0
    saturated = 0
    for s in range(SLOTS):
        case = mc.Case('check', {'pscch_rb': 10}, seed * 100 + s)
        transmitters = [mc.transmitter(0, 2, layers, mod, options.get('desired_pattern', 0), 100 + s)]
        if imod is not None:
            transmitters.append(mc.transmitter(options.get('int_first', 0), 2, 1, imod, pattern, 200 + s, gain))
        handle = case.slot(s, transmitters, SNR_DB, level_db=options.get('level', 0.0))
        interferer = transmitters[1] if imod is not None and declared else None
        desc = mc.descriptor(case.config, s, 0, transmitters[0], interferer, 1)
        grid = m.SlotGrid(s)
        for _, _, data in case.beats:
            grid.add(data)
        md = m.QAM_BITS[mod]
        for re in m.detect_transmission(case.config, desc, grid):
            sent_index = handle['sent'][0]['indices'][(re['symbol'], re['subcarrier'])]
            bits = [b for index in sent_index for b in m.index_bits(index, md)]
            llrs = m.re_llrs(m.per_re_unit(re))
            exact = m.re_llrs(m.per_re_unit(genie_cov(re, handle['sent'])))
            present = interferer_present(case.config, interferer, re)
            genie = m.re_llrs(m.per_re_unit(genie_re(re, handle['sent'], present, layers)))
            errors += bit_errors(llrs, bits)
            cov_errors += bit_errors(exact, bits)
            genie_errors += bit_errors(genie, bits)
            total += len(bits)
            llr_sum += sum(abs(v) for v in llrs)
            saturated += sum(abs(v) == 127 for v in llrs)
    return errors / total, cov_errors / total, genie_errors / total, total, llr_sum / total, saturated / total


def main():
    parser = argparse.ArgumentParser(prog='check_model.py')
    parser.add_argument('--quick', action='store_true')
    parser.add_argument('--settings', help='comma-separated indices of the limited settings to run, none reported')
    args = parser.parse_args()
    chosen = None if args.settings is None else {int(index) for index in args.settings.split(',')}
    global SLOTS
    if args.quick:
        SLOTS = 1

    print('self-check at %.0f dB SNR per desired layer, %d slots of 2 subchannels per setting' % (SNR_DB, SLOTS))
    print('interferer on the same 2 subchannels with DMRS pattern 1 against the desired pattern 0 unless labelled')
    print('BER is the model on the generated grid; exact-cov BER replaces the covariance word by the true noise')
    print('covariance; genie BER also replaces the channel estimates by the true channels. Neither applies where')
    print('the descriptor leaves the interferer out, since its power then belongs in the covariance. Where the RE')
    print('takes its covariance from a DMRS symbol that the interferer does not share, the model leaves the interferer')
    print('to the covariance word, so exact-cov BER there detects without the interferer.')
    print('%-52s %10s %10s %10s %8s %9s %6s' % ('setting', 'BER', 'exact-cov', 'genie', 'bits', 'mean|LLR|',
                                              'sat'))
    failures = 0
    passes = 0
    for seed, setting in enumerate(SETTINGS):
        layers, mod, imod, gain, pattern, limit = setting[:6]
        options = setting[6] if len(setting) > 6 else {}
        if chosen is not None and seed not in chosen:
            continue
        start = time.time()
        ber, exact, genie, bits, mean, saturated = run_setting(layers, mod, imod, gain, seed + 1, True, pattern,
                                                               options)
        ok = ber <= limit
        passes += ok
        failures += not ok
        print('%-52s %10.2e %10.2e %10.2e %8d %9.1f %6.3f  limit %.0e %s (%.0f s)' % (
            label(layers, mod, imod, gain, True, pattern, options), ber, exact, genie, bits, mean, saturated, limit,
            'pass' if ok else 'FAIL',
            time.time() - start), flush=True)
    print('reported without a limit:')
    for seed, (layers, mod, imod, gain, declared) in enumerate(REPORTED if chosen is None else []):
        start = time.time()
        ber, exact, genie, bits, mean, saturated = run_setting(layers, mod, imod, gain, seed + 51, declared)
        exact_text = '%10.2e %10.2e' % (exact, genie) if declared else '%10s %10s' % ('n/a', 'n/a')
        print('%-52s %10.2e %s %8d %9.1f %6.3f  (%.0f s)' % (
            label(layers, mod, imod, gain, declared), ber, exact_text, bits, mean, saturated, time.time() - start),
            flush=True)
    print('%d passed, %d failed' % (passes, failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
