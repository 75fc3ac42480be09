"""Lane arithmetic and vectors for the lane array bench."""

import argparse
import random
import sys

QAM_BITS = (2, 4, 6, 8)


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def usat(x, bits):
    return max(0, min((1 << bits) - 1, x))


def axis_level(bits):
    """Point of one axis from its bits b0, b2, ... (or b1, b3, ...), by the nested rule."""
    sign = [1 - 2 * b for b in bits]
    if len(sign) == 1:
        return sign[0]
    inner = 2 - sign[-1]
    for j in range(len(sign) - 2, 0, -1):
        inner = (1 << (len(sign) - j)) - sign[j] * inner
    return sign[0] * inner


def point(index, qam):
    md = QAM_BITS[qam]
    bits = [(index >> (md - 1 - i)) & 1 for i in range(md)]
    return (axis_level(bits[0::2]), axis_level(bits[1::2]))


def point_bits(value, qam):
    md = QAM_BITS[qam]
    for index in range(1 << md):
        if point(index, qam) == value:
            return [(index >> (md - 1 - i)) & 1 for i in range(md)]
    raise ValueError(value)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def candidate_count(rec):
    qd_size = 1 << QAM_BITS[rec['qd']]
    qe_size = (1 << QAM_BITS[rec['qi']]) if rec['enum_int'] else 1
    return (2 if rec['two_layers'] else 1) * qd_size * qe_size


def evaluate(rec, c, wrap=None):
    """Metric and bits (layer 0's, then layer 1's) of candidate c. wrap = (part, side) lets u1's part (0 for I,
    1 for Q) wrap past that side (-1 or 1) of 16 bits instead of saturating, as a lane that lost that bound would."""
    qd, qi = rec['qd'], rec['qi']
    qd_size = 1 << QAM_BITS[qd]
    qe_size = (1 << QAM_BITS[qi]) if rec['enum_int'] else 1
    o = c // (qd_size * qe_size)
    ie = (c // qe_size) % qd_size
    ii = c % qe_size
    k = rec['order1'] if o else rec['order0']
    xe = point(ie, qd)
    xi = point(ii, qi) if rec['enum_int'] else (0, 0)
    gi1_xi = cmul(k['gi1'], xi)
    gi2_xi = cmul(k['gi2'], xi)
    r12_xe = cmul(k['r12'], xe)
    r22_xe = cmul(k['r22'], xe)
    u1_sum = tuple(k['z1'][p] - gi1_xi[p] - r12_xe[p] for p in range(2))
    u1 = tuple(sat(v, 16) for v in u1_sum)
    u1_e = list(u1)
    if wrap is not None:
        part, side = wrap
        if side * u1_sum[part] > 32767 + (side < 0):
            u1_e[part] = wrap16(u1_sum[part])
    u2 = tuple(sat(k['z2'][p] - gi2_xi[p] - r22_xe[p], 16) for p in range(2))
    md = QAM_BITS[qd]
    enumerated = [(ie >> (md - 1 - i)) & 1 for i in range(md)]
    if rec['two_layers']:
        m = 1 << (md // 2)
        xs = []
        for p in range(2):
            v = (u1[p] * k['inv']) >> 14
            xs.append(max(-(m - 1), min(m - 1, 2 * (v >> 5) + 1)))
        xs = tuple(xs)
        e1 = tuple(sat(u1_e[p] - k['r11'] * xs[p], 16) for p in range(2))
        sliced = point_bits(xs, qd)
        # ordering 0 slices layer 0 (gs = g0) and enumerates layer 1
        layers = (sliced, enumerated) if o == 0 else (enumerated, sliced)
    else:
        e1 = tuple(u1_e)
        layers = (enumerated,)
    metric = usat((e1[0] ** 2 + e1[1] ** 2 + u2[0] ** 2 + u2[1] ** 2) >> 10, 16)
    return metric, [b for layer in layers for b in layer]


def llrs(rec):
    return llr_values(rec, [evaluate(rec, c) for c in range(candidate_count(rec))])


def llr_values(rec, candidates):
    """LLRs from the metric and bits of every candidate."""
    md = QAM_BITS[rec['qd']]
    count = (2 if rec['two_layers'] else 1) * md
    minimum = [[65535, 65535] for _ in range(count)]
    for metric, bits in candidates:
        for j, b in enumerate(bits):
            minimum[j][b] = min(minimum[j][b], metric)
    return [max(-127, min(127, (m[1] - m[0]) >> rec['llr_shift'])) for m in minimum]


def wrap16(x):
    return ((x + 32768) & 0xFFFF) - 32768


# packing, field order of iad_pkg::rec_t and llr_rec_t (first field most significant)

def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def pack_order(k):
    word = 0
    for name, width in (('inv', 16), ('r11', 16), ('r22', 32), ('r12', 32), ('gi2', 32), ('gi1', 32),
                        ('z2', 32), ('z1', 32)):
        field = k[name] if width == 16 else pack_complex(k[name])
        word = (word << width) | (field & ((1 << width) - 1))
    return word


def pack_rec(rec):
    word = 0
    for name, width in (('first', 1), ('last', 1), ('llr_shift', 4), ('cycles', 10), ('two_layers', 1),
                        ('enum_int', 1), ('qd', 2), ('qi', 2)):
        word = (word << width) | (rec[name] & ((1 << width) - 1))
    word = (word << 224) | pack_order(rec['order1'])
    return (word << 224) | pack_order(rec['order0'])


def pack_llrs(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0xFF) << (8 * j)
    return word


def pack_llr_rec(rec, values):
    return (rec['first'] << 134) | (rec['last'] << 133) | (len(values) << 128) | pack_llrs(values)


def beats(values):
    """Beats of one transmission: 16 LLRs a beat, the last one zero padded."""
    chunks = [values[i:i + 16] for i in range(0, len(values), 16)]
    return [(i == 0, i == len(chunks) - 1, pack_llrs(chunk)) for i, chunk in enumerate(chunks)]


# random records

ZERO_ORDER = {'z1': (0, 0), 'z2': (0, 0), 'gi1': (0, 0), 'gi2': (0, 0), 'r12': (0, 0), 'r22': (0, 0),
              'inv': 0, 'r11': 0}


def random_complex(rng, scale):
    return (rng.randint(-scale, scale), rng.randint(-scale, scale))


def extreme(rng):
    return rng.choice((-32768, -32767, -1, 0, 1, 32767))


def random_order(rng, two_layers, qd, qi, enum_int, style):
    if style == 'wild':
        k = {name: random_complex(rng, 32767) for name in ('z1', 'z2', 'gi1', 'gi2', 'r12', 'r22')}
        k['inv'] = rng.randint(0, 65535)
        k['r11'] = rng.randint(0, 65535)
    elif style == 'edge':
        k = {name: (extreme(rng), extreme(rng)) for name in ('z1', 'z2', 'gi1', 'gi2', 'r12', 'r22')}
        k['inv'] = rng.choice((0, 1, 65535, 32768))
        k['r11'] = rng.choice((0, 1, 65535, 32768))
    else:
        # a plausible whitened RE: sizes like those the per-RE unit gives
        md = QAM_BITS[qd]
        top = (1 << (md // 2)) - 1
        gain = int(2 ** rng.uniform(4, 15)) // top
        noise = int(2 ** rng.uniform(0, 9))
        xe = point(rng.randrange(1 << md), qd)
        xs = point(rng.randrange(1 << md), qd)
        xi = point(rng.randrange(1 << QAM_BITS[qi]), qi) if enum_int else (0, 0)
        k = {name: random_complex(rng, gain) for name in ('gi1', 'gi2', 'r12', 'r22')}
        r11 = rng.randint(1, max(1, gain)) if two_layers else 0
        k['r11'] = r11
        k['inv'] = min(65535, (1 << 18) // r11 + rng.randint(-3, 3)) if two_layers else 0
        k['inv'] = max(0, k['inv'])
        z1 = [r11 * xs[p] + cmul(k['r12'], xe)[p] + cmul(k['gi1'], xi)[p] + rng.randint(-noise, noise)
              for p in range(2)]
        z2 = [cmul(k['r22'], xe)[p] + cmul(k['gi2'], xi)[p] + rng.randint(-noise, noise) for p in range(2)]
        k['z1'] = tuple(sat(v, 16) for v in z1)
        k['z2'] = tuple(sat(v, 16) for v in z2)
    if not two_layers:
        k['inv'] = 0
        k['r11'] = 0
    return k


def clamp_order(rng, two_layers, qd, qi, enum_int):
    """Terms that take u1 up to twice past 16 bits on either side, with u2 kept small."""
    top_d = (1 << (QAM_BITS[qd] // 2)) - 1
    top_i = (1 << (QAM_BITS[qi] // 2)) - 1
    k = {'z1': random_complex(rng, 32767), 'r12': random_complex(rng, min(32767, 49152 // top_d)),
         'gi1': random_complex(rng, min(32767, 49152 // top_i)) if enum_int else (0, 0)}
    for name in ('z2', 'gi2', 'r22'):
        k[name] = random_complex(rng, 64)
    k['r11'] = rng.randint(1, 65535 // top_d) if two_layers else 0
    k['inv'] = min(65535, (1 << 18) // k['r11']) if two_layers else 0
    return k


def clamp_effects(rec, lanes):
    """Lane, part and side of every saturation bound of u1 whose loss would change this RE's LLRs."""
    count = candidate_count(rec)
    base = [evaluate(rec, c) for c in range(count)]
    want = llr_values(rec, base)
    found = set()
    for part in (0, 1):
        for side in (-1, 1):
            changed = {}
            for c in range(count):
                metric = evaluate(rec, c, (part, side))[0]
                if metric != base[c][0]:
                    changed[c] = metric
            for lane in sorted({c % lanes for c in changed}):
                candidates = [(changed[c] if c in changed and c % lanes == lane else base[c][0], base[c][1])
                              for c in range(count)]
                if llr_values(rec, candidates) != want:
                    found.add((lane, part, side))
    return found


def clamp_plan(rng, lanes, tries=3000):
    """One-RE transmissions, kept while each finds a lane, part and side of u1's saturation not yet shown to
    matter; every lane must end with all four."""
    every = [mode for mode in modes() if mode[2] < 3 and candidate_count(
        {'two_layers': mode[0], 'qd': mode[1], 'qi': mode[2], 'enum_int': mode[3]}) >= lanes]
    wanted = {(lane, part, side) for lane in range(lanes) for part in (0, 1) for side in (-1, 1)}
    shown = set()
    out = []
    for _ in range(tries):
        if shown == wanted:
            break
        two_layers, qd, qi, enum_int = rng.choice(every)
        rec = {'first': 1, 'last': 1, 'llr_shift': rng.choice((0, 1, 2)), 'two_layers': two_layers,
               'enum_int': enum_int, 'qd': qd, 'qi': qi}
        rec['order0'] = clamp_order(rng, two_layers, qd, qi, enum_int)
        rec['order1'] = clamp_order(rng, two_layers, qd, qi, enum_int) if two_layers else dict(ZERO_ORDER)
        rec['cycles'] = cycles_for(candidate_count(rec), lanes)
        new = clamp_effects(rec, lanes) - shown
        if new:
            shown |= new
            out.append([rec])
    print(f'clamp suite: {len(shown)} of {len(wanted)} lane, part and side bounds of u1 change the LLRs of some RE')
    if shown != wanted:
        missing = sorted(wanted - shown)
        raise ValueError(f'no RE found whose LLRs depend on u1 bounds {missing[:8]}')
    return out


def modes():
    """Every mode: layers, desired and interferer modulation, interferer enumerated or not."""
    out = []
    for two_layers in (0, 1):
        for qd in range(4):
            for qi in range(4):
                for enum_int in (0, 1):
                    joint = (2 if two_layers else 1) * (1 << QAM_BITS[qd]) * (1 << QAM_BITS[qi])
                    if enum_int and joint > 512:
                        continue
                    out.append((two_layers, qd, qi, enum_int))
    return out


def cycles_for(count, lanes):
    return max(4, -(-count // lanes))


def transmission(rng, lanes, mode, length, styles):
    two_layers, qd, qi, enum_int = mode
    shift = rng.choice((0, 1, 2, 2, 3, 5, 9, 15))
    recs = []
    for n in range(length):
        style = rng.choice(styles)
        rec = {'first': int(n == 0), 'last': int(n == length - 1), 'llr_shift': shift,
               'two_layers': two_layers, 'enum_int': enum_int, 'qd': qd, 'qi': qi}
        rec['order0'] = random_order(rng, two_layers, qd, qi, enum_int, style)
        if two_layers:
            rec['order1'] = random_order(rng, two_layers, qd, qi, enum_int, style)
        else:
            rec['order1'] = dict(ZERO_ORDER)
            if style != 'plausible':
                # the lanes must ignore ordering 1 and r11/inv of one layer
                rec['order1'] = random_order(rng, 1, qd, qi, enum_int, 'wild')
                rec['order0']['r11'] = rng.randint(0, 65535)
                rec['order0']['inv'] = rng.randint(0, 65535)
        rec['cycles'] = cycles_for(candidate_count(rec), lanes)
        recs.append(rec)
    return recs


def plan(rng, lanes, suite):
    every = modes()
    styles = ['plausible', 'plausible', 'plausible', 'wild', 'edge']
    out = []
    if suite == 'modes':
        for mode in every:
            out.append(transmission(rng, lanes, mode, rng.randint(1, 6), styles))
    elif suite == 'random':
        for _ in range(60):
            out.append(transmission(rng, lanes, rng.choice(every), rng.randint(1, 12), styles))
    elif suite == 'steady':
        for mode in every:
            out.append(transmission(rng, lanes, mode, 24, ['plausible']))
    elif suite == 'clamp':
        out = clamp_plan(rng, lanes)
    else:
        raise ValueError(suite)
    return out


def write_vectors(args):
    rng = random.Random(args.seed)
    transmissions = plan(rng, args.lanes, args.suite)
    model = None
    if args.model:
        sys.path.insert(0, args.model)
        import iad_model as model
    record_lines, rec_lines, beat_lines = [], [], []
    mismatches = 0
    compared = 0
    for recs in transmissions:
        stream = []
        for rec in recs:
            values = llrs(rec)
            if model is not None:
                compared += 1
                expected_word = model.pack_rec(rec)
                if expected_word != pack_rec(rec):
                    print(f'FAIL pack_rec differs from the model for mode {mode_name(rec)}')
                    mismatches += 1
                if model.re_llrs(rec) != values:
                    print(f'FAIL LLRs differ from the model for mode {mode_name(rec)}: '
                          f'{model.re_llrs(rec)} != {values}')
                    mismatches += 1
            stream.extend(values)
            record_lines.append(f'{pack_rec(rec):0118x}')
            rec_lines.append(f'{pack_llr_rec(rec, values):034x}')
        for first, last, data in beats(stream):
            beat_lines.append(f'{(int(first) << 129) | (int(last) << 128) | data:033x}')
    prefix = args.out
    with open(prefix + '.records.hex', 'w') as f:
        f.write('\n'.join(record_lines) + '\n')
    with open(prefix + '.llr_recs.hex', 'w') as f:
        f.write('\n'.join(rec_lines) + '\n')
    with open(prefix + '.beats.hex', 'w') as f:
        f.write('\n'.join(beat_lines) + '\n')
    with open(prefix + '.counts', 'w') as f:
        f.write(f'{len(record_lines)} {len(beat_lines)}\n')
    print(f'vectors: suite {args.suite}, lanes {args.lanes}, {len(transmissions)} transmissions, '
          f'{len(record_lines)} REs, {len(beat_lines)} beats')
    if model is not None:
        print(f'model comparison: {compared - mismatches} passed, {mismatches} failed')
    return 1 if mismatches else 0


def mode_name(rec):
    return (f"{'two' if rec['two_layers'] else 'one'} layer(s) qd {rec['qd']} qi {rec['qi']} "
            f"enum_int {rec['enum_int']}")


def self_check():
    """Check the point tables against the specification's closed formulas."""
    failures = 0
    for qam in range(4):
        md = QAM_BITS[qam]
        for index in range(1 << md):
            b = [(index >> (md - 1 - i)) & 1 for i in range(md)]
            s = [1 - 2 * x for x in b]
            if qam == 0:
                want = (s[0], s[1])
            elif qam == 1:
                want = (s[0] * (2 - s[2]), s[1] * (2 - s[3]))
            elif qam == 2:
                want = (s[0] * (4 - s[2] * (2 - s[4])), s[1] * (4 - s[3] * (2 - s[5])))
            else:
                want = (s[0] * (8 - s[2] * (4 - s[4] * (2 - s[6]))), s[1] * (8 - s[3] * (4 - s[5] * (2 - s[7]))))
            if point(index, qam) != want:
                print(f'FAIL point {index} of QAM {1 << md}: {point(index, qam)} != {want}')
                failures += 1
    print(f'point table check: {failures} failed')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--lanes', type=int, default=16)
    parser.add_argument('--suite', default='random')
    parser.add_argument('--out', default='lanes')
    parser.add_argument('--model', default=None, help='folder of iad_model.py to compare against')
    parser.add_argument('--self-check', action='store_true')
    args = parser.parse_args()
    if args.self_check:
        return self_check()
    return write_vectors(args)


if __name__ == '__main__':
    sys.exit(main())
