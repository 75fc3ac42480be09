# Blencathra-IAD reference model

import argparse
import math
import os
import random
import sys

PAIRS = 306
RBS = 51
SUBCARRIERS = 612
SYMBOLS = 14
SLOT_BEATS = SYMBOLS * PAIRS
CREDITS = 16
LLRS_PER_BEAT = 16

QAM_SIZES = (4, 16, 64, 256)
QAM_BITS = (2, 4, 6, 8)
QAM_ENERGY = (2, 10, 42, 170)
K_Q = (16384, 7327, 3575, 1777)

REGISTER_ADDRESSES = {
    'subch_size': 0x01,
    'pssch_len': 0x02,
    'pscch_rb': 0x03,
    'pscch_sym': 0x04,
    'llr_shift': 0x05,
    'release_wait': 0x06,
    'pattern0': 0x08,
    'pattern1': 0x09,
    'pattern2': 0x0A,
    'pattern3': 0x0B,
}
COMMIT_ADDRESS = 0x0F


def symbol_mask(*symbols):
    return sum(1 << l for l in symbols)


DEFAULT_CONFIG = {
    'subch_size': 10,
    'pssch_len': 12,
    'pscch_rb': 10,
    'pscch_sym': 3,
    'llr_shift': 2,
    'release_wait': 256,
    'pattern0': symbol_mask(3, 10),
    'pattern1': symbol_mask(1, 6, 11),
    'pattern2': symbol_mask(1, 4, 7, 10),
    'pattern3': symbol_mask(4, 8),
}


# integer helpers

def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def usat(x, bits):
    return max(0, min((1 << bits) - 1, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cabs2(a):
    return a[0] * a[0] + a[1] * a[1]


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cshift(a, n):
    return (a[0] >> n, a[1] >> n)


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def cscale(a, k):
    return (a[0] * k, a[1] * k)


# Gold sequence and DMRS

def c_init_value(slot, symbol, nid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def gold_sequence(c_init, length):
    total = 1600 + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


_dmrs_cache = {}


def dmrs_values(slot, symbol, nid):
    key = (slot, symbol, nid)
    if key not in _dmrs_cache:
        c = gold_sequence(c_init_value(slot, symbol, nid), 2 * PAIRS)
        _dmrs_cache[key] = [(1 - 2 * c[2 * p], 1 - 2 * c[2 * p + 1]) for p in range(PAIRS)]
    return _dmrs_cache[key]


def cover(p):
    return 1 if p % 2 == 0 else -1


# constellations

def _axis_level(axis_bits):
    sign = [1 - 2 * x for x in axis_bits]
    m = len(sign)
    if m == 1:
        return sign[0]
    level = 2 - sign[m - 1]
    for j in range(m - 2, 0, -1):
        level = (1 << (m - j)) - sign[j] * level
    return sign[0] * level


def _build_tables():
    tables = []
    inverse = []
    for qam, bits in enumerate(QAM_BITS):
        points = []
        for index in range(1 << bits):
            b = [(index >> (bits - 1 - i)) & 1 for i in range(bits)]
            points.append((_axis_level(b[0::2]), _axis_level(b[1::2])))
        tables.append(points)
        inverse.append({point: index for index, point in enumerate(points)})
    return tables, inverse


_QAM_TABLES, _QAM_INDEX = _build_tables()


def qam_point(index, qam):
    return _QAM_TABLES[qam][index]


def qam_index(point, qam):
    return _QAM_INDEX[qam][point]


def index_bits(index, bits):
    return [(index >> (bits - 1 - i)) & 1 for i in range(bits)]


# reciprocal square root

def _rom_entry(j):
    twice = math.isqrt((1 << 42) // (2 * j + 257))
    return min(65535, (twice + 1) // 2)


RSQ_ROM = [_rom_entry(j) for j in range(384)]


def rsq(x):
    n = x.bit_length() - 1
    s = n - (n % 2)
    i = x >> (s - 7) if s >= 7 else x << (7 - s)
    return RSQ_ROM[i - 128], s


# configuration, DMRS symbols and allocations

def dmrs_symbols(pattern, last):
    return [l for l in range(1, 13) if (pattern >> l) & 1 and l <= last][:4]


def pssch_last(config, psfch):
    return config['pssch_len'] - 3 if psfch else config['pssch_len']


def pscch_rbs(config, rb0, rb1):
    if config['pscch_rb'] == 0 or config['pscch_sym'] == 0:
        return rb0, rb0
    return rb0, rb0 + min(config['pscch_rb'], rb1 - rb0)


def nearest_dmrs(symbols, l, in_pscch_rbs, pscch_sym):
    best = None
    for d, s in enumerate(symbols):
        if in_pscch_rbs and s <= pscch_sym:
            continue
        if best is None or abs(s - l) < abs(symbols[best] - l):
            best = d
    if best is None:
        raise ValueError('no DMRS symbol for symbol %d' % l)
    return best


def span_pairs(config, rb0, rb1, l):
    pscch_lo, pscch_hi = pscch_rbs(config, rb0, rb1)
    lo = pscch_hi if l <= config['pscch_sym'] and pscch_hi > pscch_lo else rb0
    return 6 * lo, 6 * rb1


def candidate_count(two_layers, qd, qi, interferer):
    joint = (2 if two_layers else 1) * QAM_SIZES[qd] * QAM_SIZES[qi]
    fold = interferer and joint > 512
    enum_int = interferer and not fold
    count = (2 if two_layers else 1) * QAM_SIZES[qd] * (QAM_SIZES[qi] if enum_int else 1)
    return count, fold, enum_int


def re_cycles(count, lanes):
    return max(4, -(-count // lanes))


# channel estimation

def estimate_span(symbol_values, dmrs, pair_lo, pair_hi, two_layers):
    groups = (pair_hi - pair_lo) // 2
    layers = 2 if two_layers else 1
    raw = [[[None] * groups for _ in range(2)] for _ in range(layers)]
    for g in range(groups):
        p = pair_lo + 2 * g
        for a in range(2):
            d0 = cmul_conj(dmrs[p], symbol_values[2 * p][a])
            d1 = cmul_conj(dmrs[p + 1], symbol_values[2 * p + 2][a])
            raw[0][a][g] = cshift(cadd(d0, d1), 1)
            if two_layers:
                raw[1][a][g] = cshift(csub(d0, d1), 1)
    channel = {}
    for g in range(groups):
        smooth = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        for layer in range(layers):
            for a in range(2):
                e = raw[layer][a]
                before = e[max(g - 1, 0)]
                after = e[min(g + 1, groups - 1)]
                total = cadd(cadd(before, cscale(e[g], 2)), after)
                smooth[layer][a] = csat(cshift(total, 2), 16)
        for p in (pair_lo + 2 * g, pair_lo + 2 * g + 1):
            channel[p] = (smooth[0][0], smooth[0][1], smooth[1][0], smooth[1][1])
    return channel


def estimate_interferer_span(symbol_values, dmrs, pair_lo, pair_hi):
    channel = estimate_span(symbol_values, dmrs, pair_lo, pair_hi, False)
    return {p: (h[0], h[1]) for p, h in channel.items()}


SHARED_PASSES = 3


def cancel_dmrs(symbol_values, pair_lo, pair_hi, channel, dmrs, two_layers):
    rows = list(symbol_values)
    for p in range(pair_lo, pair_hi):
        if p not in channel:
            continue
        h = channel[p]
        for_antenna = [(h[0], h[2]), (h[1], h[3])] if two_layers else [(h[0], None), (h[1], None)]
        parts = []
        for a, (h0, h1) in enumerate(for_antenna):
            x = cadd(h0, cscale(h1, cover(p))) if two_layers else h0
            parts.append(csat(csub(symbol_values[2 * p][a], cshift(cmul(x, dmrs[p]), 1)), 16))
        rows[2 * p] = tuple(parts)
    return rows


# covariance estimation

COV_PRODUCT_SHIFT = 4
COV_MANTISSA_BITS = 14
RESIDUAL_BITS = 16


def toward_zero(value, shift):
    return -((-value) >> shift) if value < 0 else value >> shift


# Round each pair's diagonal products up and its cross products toward zero, so that every pair's matrix, and so
# the sum, stays positive semidefinite
def covariance_products(r0, r1):
    ceiling = (1 << COV_PRODUCT_SHIFT) - 1
    return ((cabs2(r0) + ceiling) >> COV_PRODUCT_SHIFT, (cabs2(r1) + ceiling) >> COV_PRODUCT_SHIFT,
            toward_zero(r1[0] * r0[0] + r1[1] * r0[1], COV_PRODUCT_SHIFT),
            toward_zero(r1[1] * r0[0] - r1[0] * r0[1], COV_PRODUCT_SHIFT))


def covariance_word(acc11, acc22, acc21i, acc21q):
    half = 0
    while (max(acc11, acc22) + (1 << (2 * half)) - 1) >> (2 * half) >= 1 << COV_MANTISSA_BITS:
        half += 1
    shift = 2 * half
    ceiling = (1 << shift) - 1
    return (usat((acc11 + ceiling) >> shift, COV_MANTISSA_BITS), usat((acc22 + ceiling) >> shift, COV_MANTISSA_BITS),
            sat(toward_zero(acc21i, shift), COV_MANTISSA_BITS + 1), sat(toward_zero(acc21q, shift), COV_MANTISSA_BITS + 1),
            half)


def covariance_span(symbol_values, dmrs, channel, pair_lo, pair_hi, two_layers):
    words = {}
    for rb in range(pair_lo // 6, pair_hi // 6):
        acc11 = acc22 = acc21i = acc21q = 0
        for p in range(6 * rb, 6 * rb + 6):
            h0a0, h0a1, h1a0, h1a1 = channel[p]
            r = []
            for a, (h0, h1) in enumerate(((h0a0, h1a0), (h0a1, h1a1))):
                x = cadd(h0, cscale(h1, cover(p))) if two_layers else h0
                t = cmul(x, dmrs[p])
                r.append(csat(csub(symbol_values[2 * p][a], cshift(t, 1)), RESIDUAL_BITS))
            r0, r1 = r
            p11, p22, p21i, p21q = covariance_products(r0, r1)
            acc11 += p11
            acc22 += p22
            acc21i += p21i
            acc21q += p21q
        words[rb] = covariance_word(acc11, acc22, acc21i, acc21q)
    return words


# per-RE unit

def scale_column(h, k):
    return ((h[0] * k) >> 15, (h[1] * k) >> 15)


WHITEN_SHIFT = 14 - (10 - COV_PRODUCT_SHIFT) // 2


def whiten(v, A, B, TA, sA, TD, sD, e):
    w0 = csat(cshift(cscale(v[0], TA), WHITEN_SHIFT + sA // 2 + e // 2), 16)
    u = csub(cscale(v[1], A), cmul(B, v[0]))
    w1 = csat(cshift(cscale(u, TD), WHITEN_SHIFT + sD // 2 + e // 2), 16)
    return (w0, w1)


def triangular(gs, ge, z, gi):
    n = cabs2(gs[0]) + cabs2(gs[1])
    if n == 0:
        n = 1
    Tn, sn = rsq(n)
    shift = 16 + sn // 2

    def rotate(v):
        p1 = cadd(cmul_conj(gs[0], v[0]), cmul_conj(gs[1], v[1]))
        p2 = csub(cmul(gs[0], v[1]), cmul(gs[1], v[0]))
        return csat(cshift(cscale(p1, Tn), shift), 16), csat(cshift(cscale(p2, Tn), shift), 16)

    r12, r22 = rotate(ge)
    z1, z2 = rotate(z)
    gi1, gi2 = rotate(gi)
    return {
        'z1': z1, 'z2': z2, 'gi1': gi1, 'gi2': gi2, 'r12': r12, 'r22': r22,
        'r11': usat((n * Tn) >> shift, 16),
        'inv': usat((Tn << 2) >> (sn // 2), 16),
    }


ZERO_ORDER = {'z1': (0, 0), 'z2': (0, 0), 'gi1': (0, 0), 'gi2': (0, 0), 'r12': (0, 0), 'r22': (0, 0),
              'r11': 0, 'inv': 0}


def per_re_unit(re):
    a, c, bI, bQ, half = re['cov']
    a <<= 2 * half
    c <<= 2 * half
    b = (bI << 2 * half, bQ << 2 * half)
    if re['fold']:
        hi0, hi1 = re['hi0'], re['hi1']
        a += (3 * cabs2(hi0)) >> COV_PRODUCT_SHIFT
        c += (3 * cabs2(hi1)) >> COV_PRODUCT_SHIFT
        b = cadd(b, cshift(cscale(cmul_conj(hi0, hi1), 3), COV_PRODUCT_SHIFT))

    e = 0
    while max(a, c) >> e >= 1 << 16:
        e += 2
    A = a >> e
    if A == 0:
        A = 1
    C = c >> e
    B = cshift(b, e)
    det = A * C - cabs2(B)
    if det < 1:
        det = 1
    TA, sA = rsq(A)
    TD, sD = rsq(A * det)

    kd = K_Q[re['qd']]
    ki = K_Q[re['qi']]
    y = (re['y0'], re['y1'])
    f0 = (scale_column(re['h0a0'], kd), scale_column(re['h0a1'], kd))
    f1 = (scale_column(re['h1a0'], kd), scale_column(re['h1a1'], kd))
    if re['enum_int'] and not re['fold']:
        fi = (scale_column(re['hi0'], ki), scale_column(re['hi1'], ki))
    else:
        fi = ((0, 0), (0, 0))

    z = whiten(y, A, B, TA, sA, TD, sD, e)
    g0 = whiten(f0, A, B, TA, sA, TD, sD, e)
    g1 = whiten(f1, A, B, TA, sA, TD, sD, e)
    gi = whiten(fi, A, B, TA, sA, TD, sD, e)

    if re['two_layers']:
        order0 = triangular(g0, g1, z, gi)
        order1 = triangular(g1, g0, z, gi)
    else:
        order0 = {'z1': z[0], 'z2': z[1], 'gi1': gi[0], 'gi2': gi[1], 'r12': g0[0], 'r22': g0[1],
                  'r11': 0, 'inv': 0}
        order1 = dict(ZERO_ORDER)

    rec = {name: re[name] for name in ('first', 'last', 'llr_shift', 'cycles', 'two_layers', 'enum_int', 'qd', 'qi')}
    rec['order0'] = order0
    rec['order1'] = order1
    return rec


# lanes

def lane_metric(order, two_layers, qd, xe, xi):
    u1 = csat(csub(csub(order['z1'], cmul(order['gi1'], xi)), cmul(order['r12'], xe)), 16)
    u2 = csat(csub(csub(order['z2'], cmul(order['gi2'], xi)), cmul(order['r22'], xe)), 16)
    xs = None
    if two_layers:
        limit = math.isqrt(QAM_SIZES[qd]) - 1
        xs = tuple(clamp(2 * (((part * order['inv']) >> 14) >> 5) + 1, -limit, limit) for part in u1)
        e1 = csat(csub(u1, cscale(xs, order['r11'])), 16)
    else:
        e1 = u1
    metric = usat((cabs2(e1) + cabs2(u2)) >> 10, 16)
    return metric, xs


def candidate(rec, c):
    qd, qi = rec['qd'], rec['qi']
    Qd = QAM_SIZES[qd]
    Qe = QAM_SIZES[qi] if rec['enum_int'] else 1
    o = c // (Qd * Qe)
    ie = (c // Qe) % Qd
    ii = c % Qe
    xe = qam_point(ie, qd)
    xi = qam_point(ii, qi) if rec['enum_int'] else (0, 0)
    order = rec['order1'] if o else rec['order0']
    metric, xs = lane_metric(order, rec['two_layers'], qd, xe, xi)
    md = QAM_BITS[qd]
    enumerated = index_bits(ie, md)
    if not rec['two_layers']:
        return metric, enumerated
    sliced = index_bits(qam_index(xs, qd), md)
    layer0, layer1 = (sliced, enumerated) if o == 0 else (enumerated, sliced)
    return metric, layer0 + layer1


def rec_candidates(rec):
    Qe = QAM_SIZES[rec['qi']] if rec['enum_int'] else 1
    return (2 if rec['two_layers'] else 1) * QAM_SIZES[rec['qd']] * Qe


def re_llrs(rec):
    count = (2 if rec['two_layers'] else 1) * QAM_BITS[rec['qd']]
    min0 = [65535] * count
    min1 = [65535] * count
    for c in range(rec_candidates(rec)):
        metric, bits = candidate(rec, c)
        for j, bit in enumerate(bits):
            if bit:
                if metric < min1[j]:
                    min1[j] = metric
            elif metric < min0[j]:
                min0[j] = metric
    return [clamp((min1[j] - min0[j]) >> rec['llr_shift'], -127, 127) for j in range(count)]


def llr_record(rec):
    llrs = re_llrs(rec)
    return {'first': rec['first'], 'last': rec['last'], 'count': len(llrs), 'llr': llrs}


def pack_llr_beats(llrs):
    beats = []
    for start in range(0, len(llrs), LLRS_PER_BEAT):
        chunk = llrs[start:start + LLRS_PER_BEAT]
        data = 0
        for j, value in enumerate(chunk):
            data |= (value & 0xFF) << (8 * j)
        beats.append(data)
    return [(i == 0, i == len(beats) - 1, data) for i, data in enumerate(beats)]


# packed structs

RE_FIELDS = [('first', 1), ('last', 1), ('new_group', 1), ('llr_shift', 4), ('cycles', 10), ('two_layers', 1), ('fold', 1),
             ('enum_int', 1), ('qd', 2), ('qi', 2), ('cov', 64), ('hi1', 32), ('hi0', 32), ('h1a1', 32),
             ('h1a0', 32), ('h0a1', 32), ('h0a0', 32), ('y1', 32), ('y0', 32)]
ORDER_FIELDS = [('inv', 16), ('r11', 16), ('r22', 32), ('r12', 32), ('gi2', 32), ('gi1', 32), ('z2', 32),
                ('z1', 32)]
REC_FIELDS = [('first', 1), ('last', 1), ('llr_shift', 4), ('cycles', 10), ('two_layers', 1), ('enum_int', 1),
              ('qd', 2), ('qi', 2), ('order1', 224), ('order0', 224)]
LLR_REC_FIELDS = [('first', 1), ('last', 1), ('count', 5), ('llr', 128)]
DESC_FIELDS = [('reserved', 4), ('last', 1), ('psfch', 1), ('int_nid', 16), ('des_nid', 16), ('int_pattern', 2),
               ('des_pattern', 2), ('int_mod', 2), ('int_count', 3), ('int_first', 3), ('des_mod', 2),
               ('two_layers', 1), ('des_count', 3), ('des_first', 3), ('slot', 5)]
CFG_FIELDS = [('subch_size', 6), ('pssch_len', 4), ('pscch_rb', 6), ('pscch_sym', 2), ('llr_shift', 4),
              ('release_wait', 16), ('pattern3', 12), ('pattern2', 12), ('pattern1', 12), ('pattern0', 12)]

RE_BITS = sum(w for _, w in RE_FIELDS)
REC_BITS = sum(w for _, w in REC_FIELDS)
LLR_REC_BITS = sum(w for _, w in LLR_REC_FIELDS)


def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_complex(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


COV_FIELDS = [('half', 4), ('bQ', 15), ('bI', 15), ('c', 14), ('a', 14)]


def pack_cov(cov):
    return pack_fields(COV_FIELDS, dict(zip(('a', 'c', 'bI', 'bQ', 'half'), cov)))


def unpack_cov(word):
    values = unpack_fields(COV_FIELDS, word)
    return (values['a'], values['c'], to_signed(values['bI'], 15), to_signed(values['bQ'], 15), values['half'])


def pack_fields(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def unpack_fields(fields, word):
    values = {}
    for name, width in reversed(fields):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


COMPLEX_RE_FIELDS = ('hi1', 'hi0', 'h1a1', 'h1a0', 'h0a1', 'h0a0', 'y1', 'y0')
COMPLEX_ORDER_FIELDS = ('r22', 'r12', 'gi2', 'gi1', 'z2', 'z1')


def pack_re(re):
    values = dict(re)
    for name in COMPLEX_RE_FIELDS:
        values[name] = pack_complex(re[name])
    values['cov'] = pack_cov(re['cov'])
    return pack_fields(RE_FIELDS, values)


def unpack_re(word):
    values = unpack_fields(RE_FIELDS, word)
    for name in COMPLEX_RE_FIELDS:
        values[name] = unpack_complex(values[name])
    values['cov'] = unpack_cov(values['cov'])
    return values


def pack_order(order):
    values = dict(order)
    for name in COMPLEX_ORDER_FIELDS:
        values[name] = pack_complex(order[name])
    return pack_fields(ORDER_FIELDS, values)


def unpack_order(word):
    values = unpack_fields(ORDER_FIELDS, word)
    for name in COMPLEX_ORDER_FIELDS:
        values[name] = unpack_complex(values[name])
    return values


def pack_rec(rec):
    values = dict(rec)
    values['order0'] = pack_order(rec['order0'])
    values['order1'] = pack_order(rec['order1'])
    return pack_fields(REC_FIELDS, values)


def unpack_rec(word):
    values = unpack_fields(REC_FIELDS, word)
    values['order0'] = unpack_order(values['order0'])
    values['order1'] = unpack_order(values['order1'])
    return values


def pack_llr_rec(record):
    values = dict(record)
    values['llr'] = sum((v & 0xFF) << (8 * j) for j, v in enumerate(record['llr']))
    return pack_fields(LLR_REC_FIELDS, values)


def unpack_llr_rec(word):
    values = unpack_fields(LLR_REC_FIELDS, word)
    values['llr'] = [to_signed(values['llr'] >> (8 * j), 8) for j in range(values['count'])]
    return values


def pack_desc(desc):
    values = {name: 0 for name, _ in DESC_FIELDS}
    values.update(desc)
    return pack_fields(DESC_FIELDS, values)


def unpack_desc(word):
    return unpack_fields(DESC_FIELDS, word)


def pack_cfg(config):
    values = dict(config)
    for i in range(4):
        values['pattern%d' % i] = config['pattern%d' % i] >> 1
    return pack_fields(CFG_FIELDS, values)


def ring_writes(config):
    writes = [(address, config[name] & 0xFFFF) for name, address in REGISTER_ADDRESSES.items()]
    return writes + [(COMMIT_ADDRESS, 1)]


def config_from_ring(writes):
    masks = {'subch_size': 0x3F, 'pssch_len': 0xF, 'pscch_rb': 0x3F, 'pscch_sym': 0x3, 'llr_shift': 0xF,
             'release_wait': 0xFFFF}
    registers = dict(DEFAULT_CONFIG)
    committed = None
    names = {address: name for name, address in REGISTER_ADDRESSES.items()}
    for address, data in writes:
        if address in names:
            name = names[address]
            registers[name] = data & masks.get(name, 0x1FFE)
        elif address == COMMIT_ADDRESS and data & 1:
            committed = dict(registers)
    return committed


# grid beats

def pack_beat(values_2p, values_2p1):
    parts = [values_2p[0], values_2p[1], values_2p1[0], values_2p1[1]]
    return sum(pack_complex(v) << (32 * i) for i, v in enumerate(parts))


def unpack_beat(data):
    parts = [unpack_complex(data >> (32 * i)) for i in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


class SlotGrid:
    def __init__(self, slot):
        self.slot = slot
        self.beats = 0
        self.values = {}

    def add(self, data):
        l, p = divmod(self.beats, PAIRS)
        self.beats += 1
        if 1 <= l <= 12:
            row = self.values.setdefault(l, [None] * SUBCARRIERS)
            row[2 * p], row[2 * p + 1] = unpack_beat(data)

    def symbol(self, l):
        row = self.values.get(l)
        if row is None or any(v is None for v in row):
            raise ValueError('slot %d symbol %d is incomplete' % (self.slot, l))
        return row


# one transmission

def decode_allocation(config, desc):
    size = config['subch_size']
    rb0 = desc['des_first'] * size
    rb1 = (desc['des_first'] + desc['des_count']) * size
    interferer = desc['int_count'] > 0
    irb0 = min(RBS, desc['int_first'] * size)
    irb1 = min(RBS, (desc['int_first'] + desc['int_count']) * size)
    return rb0, rb1, interferer, irb0, irb1


def detect_transmission(config, desc, grid, lanes=16):
    rb0, rb1, interferer, irb0, irb1 = decode_allocation(config, desc)
    last = pssch_last(config, desc['psfch'])
    pscch_sym = config['pscch_sym']
    two_layers = desc['two_layers']
    qd, qi = desc['des_mod'], desc['int_mod']
    count, fold, enum_int = candidate_count(two_layers, qd, qi, interferer)
    cycles = re_cycles(count, lanes)
    slot = desc['slot']

    des_symbols = dmrs_symbols(config['pattern%d' % desc['des_pattern']], last)
    int_symbols = dmrs_symbols(config['pattern%d' % desc['int_pattern']], last) if interferer else []
    des_pscch = pscch_rbs(config, rb0, rb1)
    int_pscch = pscch_rbs(config, irb0, irb1) if interferer else (0, 0)

    des_channel = {}
    int_channel = {}
    covariance = {}

    def desired_dmrs(d):
        if d not in des_channel:
            l = des_symbols[d]
            lo, hi = span_pairs(config, rb0, rb1, l)
            values = grid.symbol(l)
            dmrs = dmrs_values(slot, l, desc['des_nid'])
            # Estimate each transmitter of a shared DMRS symbol from the grid less the other's DMRS, in turns
            if l in int_symbols:
                di = int_symbols.index(l)
                ilo, ihi = span_pairs(config, irb0, irb1, l)
                int_dmrs = dmrs_values(slot, l, desc['int_nid'])
                desired = estimate_span(values, dmrs, lo, hi, two_layers)
                values_clean = values
                for _ in range(SHARED_PASSES):
                    rows = cancel_dmrs(values, ilo, ihi, desired, dmrs, two_layers)
                    int_channel[di] = estimate_interferer_span(rows, int_dmrs, ilo, ihi)
                    values_clean = cancel_dmrs(values, lo, hi, int_channel[di], int_dmrs, False)
                    desired = estimate_span(values_clean, dmrs, lo, hi, two_layers)
                values = values_clean
                des_channel[d] = desired
            else:
                des_channel[d] = estimate_span(values, dmrs, lo, hi, two_layers)
            covariance[d] = covariance_span(values, dmrs, des_channel[d], lo, hi, two_layers)
        return des_channel[d], covariance[d]

    def interferer_dmrs(d):
        if d not in int_channel:
            l = int_symbols[d]
            if l in des_symbols:
                desired_dmrs(des_symbols.index(l))
                return int_channel[d]
            lo, hi = span_pairs(config, irb0, irb1, l)
            int_channel[d] = estimate_interferer_span(grid.symbol(l), dmrs_values(slot, l, desc['int_nid']), lo, hi)
        return int_channel[d]

    res = []
    for l in range(1, last + 1):
        values = None
        for k in range(12 * rb0, 12 * rb1):
            p, q = divmod(k, 2)
            rb = k // 12
            in_des_pscch = des_pscch[0] <= rb < des_pscch[1]
            if in_des_pscch and l <= pscch_sym:
                continue
            if q == 0 and l in des_symbols:
                continue
            if values is None:
                values = grid.symbol(l)
            d = nearest_dmrs(des_symbols, l, in_des_pscch, pscch_sym)
            channel, cov = desired_dmrs(d)
            h = channel[p]
            hi = ((0, 0), (0, 0))
            in_int_pscch = int_pscch[0] <= rb < int_pscch[1]
            # Take the interferer from the covariance word unless both transmitters sent DMRS on its REs
            shared = des_symbols[d] in int_symbols and not (in_int_pscch and des_symbols[d] <= pscch_sym)
            re_fold = fold
            if interferer and irb0 <= rb < irb1 and shared:
                hi = interferer_dmrs(int_symbols.index(des_symbols[d]))[p]
                # The interferer's PSCCH is absent from a shared symbol's word, so fold it in without enumerating it
                if in_int_pscch and l <= pscch_sym:
                    re_fold = True
            res.append({
                'symbol': l, 'subcarrier': k,
                'first': 0, 'last': 0, 'llr_shift': config['llr_shift'], 'cycles': cycles,
                'two_layers': two_layers, 'fold': int(re_fold), 'enum_int': int(enum_int), 'qd': qd, 'qi': qi,
                'cov': cov[rb], 'hi1': hi[1], 'hi0': hi[0], 'h1a1': h[3], 'h1a0': h[2], 'h0a1': h[1],
                'h0a0': h[0], 'y1': values[k][1], 'y0': values[k][0],
            })
    if res:
        res[0]['first'] = 1
        res[-1]['last'] = 1
    for index, re in enumerate(res):
        group = (re['symbol'], re['subcarrier'] // 4)
        before = res[index - 1] if index else None
        re['new_group'] = int(before is None or (before['symbol'], before['subcarrier'] // 4) != group)
    return res


def transmission_llrs(config, desc, grid, lanes=16):
    res = detect_transmission(config, desc, grid, lanes)
    return res, [re_llrs(per_re_unit(re)) for re in res]


# whole block

def run_block(config, beats, descriptors, lanes=16):
    beat_slot = []
    current = None
    for first, slot, data in beats:
        if first:
            current = SlotGrid(slot)
        if current is not None and current.beats < SLOT_BEATS:
            current.add(data)
        beat_slot.append(current)

    transmissions = []
    dropped = []
    open_slot = None
    for beat_index, desc in descriptors:
        writer = beat_slot[beat_index - 1] if beat_index > 0 else None
        rb0, rb1, _, _, _ = decode_allocation(config, desc)
        slot = desc['slot']
        if rb1 > RBS:
            dropped.append(desc)
            continue
        if open_slot is not None and slot == open_slot.slot:
            grid = open_slot
        elif writer is not None and slot == writer.slot:
            open_slot = writer
            grid = writer
        else:
            dropped.append(desc)
            continue
        if desc['des_count'] > 0:
            res, llrs = transmission_llrs(config, desc, grid, lanes)
            flat = [v for re_values in llrs for v in re_values]
            transmissions.append({'desc': desc, 'res': len(res), 'sites': [(re['symbol'], re['subcarrier']) for re in res],
                                  'llrs': flat, 'beats': pack_llr_beats(flat)})
        if desc['last']:
            open_slot = None
    return transmissions, dropped


# unit vectors

def random_re(rng, lanes):
    two_layers = rng.randrange(2)
    qd = rng.randrange(4)
    qi = rng.randrange(4)
    interferer = rng.randrange(4) != 0
    count, fold, enum_int = candidate_count(two_layers, qd, qi, interferer)
    re = {'first': rng.randrange(2), 'last': rng.randrange(2), 'new_group': 1, 'llr_shift': rng.randrange(16),
          'cycles': re_cycles(count, lanes), 'two_layers': two_layers, 'fold': int(fold),
          'enum_int': int(enum_int), 'qd': qd, 'qi': qi}
    if rng.random() < 0.25:
        full = lambda: (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        re['cov'] = (rng.randrange(1 << 14), rng.randrange(1 << 14), rng.randrange(-(1 << 14), 1 << 14),
                     rng.randrange(-(1 << 14), 1 << 14), rng.randrange(9))
        for name in COMPLEX_RE_FIELDS:
            re[name] = full()
        if not two_layers:
            re['h1a0'] = re['h1a1'] = (0, 0)
        return re

    snr = 10 ** (rng.uniform(-5, 40) / 10)
    power = 2 * 2048 * 2048 / 2
    noise = power / snr

    def gauss(scale):
        return complex(rng.gauss(0, math.sqrt(scale / 2)), rng.gauss(0, math.sqrt(scale / 2)))

    def grid_int(value):
        return (sat(round(value.real), 16), sat(round(value.imag), 16))

    layers = 2 if two_layers else 1
    h = [[gauss(power) for _ in range(2)] for _ in range(layers)]
    hi = [gauss(power) for _ in range(2)] if interferer else [0, 0]
    x = []
    for _ in range(layers):
        point = qam_point(rng.randrange(QAM_SIZES[qd]), qd)
        x.append(complex(*point) / math.sqrt(QAM_ENERGY[qd]))
    xi = complex(*qam_point(rng.randrange(QAM_SIZES[qi]), qi)) / math.sqrt(QAM_ENERGY[qi])
    y = [sum(h[L][a] * x[L] for L in range(layers)) + hi[a] * xi + gauss(noise) for a in range(2)]
    estimate = lambda value: grid_int(math.sqrt(2) * value + gauss(noise / 6))
    re['y0'], re['y1'] = grid_int(y[0]), grid_int(y[1])
    re['h0a0'], re['h0a1'] = estimate(h[0][0]), estimate(h[0][1])
    if two_layers:
        re['h1a0'], re['h1a1'] = estimate(h[1][0]), estimate(h[1][1])
    else:
        re['h1a0'] = re['h1a1'] = (0, 0)
    if interferer:
        re['hi0'], re['hi1'] = estimate(hi[0]), estimate(hi[1])
    else:
        re['hi0'] = re['hi1'] = (0, 0)

    residual_power = noise + (power if interferer and rng.random() < 0.3 else 0)
    residuals = [[csat(grid_int(gauss(residual_power)), RESIDUAL_BITS) for _ in range(2)] for _ in range(6)]
    products = [covariance_products(r0, r1) for r0, r1 in residuals]
    re['cov'] = covariance_word(*(sum(column) for column in zip(*products)))
    return re


def random_rec(rng, lanes):
    if rng.random() < 0.6:
        return per_re_unit(random_re(rng, lanes))
    two_layers = rng.randrange(2)
    qd = rng.randrange(4)
    qi = rng.randrange(4)
    count, _, enum_int = candidate_count(two_layers, qd, qi, rng.randrange(4) != 0)
    rec = {'first': rng.randrange(2), 'last': rng.randrange(2), 'llr_shift': rng.randrange(16),
           'cycles': re_cycles(count, lanes), 'two_layers': two_layers, 'enum_int': int(enum_int),
           'qd': qd, 'qi': qi}
    small = rng.random() < 0.5
    part = (lambda: rng.randrange(-4096, 4096)) if small else (lambda: rng.randrange(-32768, 32768))
    for name in ('order0', 'order1'):
        order = {field: (part(), part()) for field in COMPLEX_ORDER_FIELDS}
        order['r11'] = rng.randrange(4096) if small else rng.randrange(65536)
        order['inv'] = rng.randrange(65536)
        rec[name] = order
    return rec


def write_hex(path, words, bits, header):
    digits = -(-bits // 4)
    with open(path, 'w') as handle:
        handle.write('// %s\n' % header)
        for word in words:
            handle.write('%0*x\n' % (digits, word))


def command_vectors(args):
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    header = 'generated by model/iad_model.py vectors --unit %s --count %d --seed %d --lanes %d' % (
        args.unit, args.count, args.seed, args.lanes)
    inputs = []
    outputs = []
    for i in range(args.count):
        if args.unit == 'whitening':
            re = random_re(rng, args.lanes)
            inputs.append(pack_re(re))
            outputs.append(pack_rec(per_re_unit(re)))
        else:
            rec = random_rec(rng, args.lanes)
            inputs.append(pack_rec(rec))
            outputs.append(pack_llr_rec(llr_record(rec)))
    in_bits, out_bits = (RE_BITS, REC_BITS) if args.unit == 'whitening' else (REC_BITS, LLR_REC_BITS)
    write_hex(os.path.join(args.out, '%s_in.hex' % args.unit), inputs, in_bits, header)
    write_hex(os.path.join(args.out, '%s_out.hex' % args.unit), outputs, out_bits, header)
    print('wrote %d %s vectors to %s' % (args.count, args.unit, args.out))


def command_rom(args):
    lines = ['%04x' % value for value in RSQ_ROM]
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write('// generated by model/iad_model.py rom\n')
            handle.write('\n'.join(lines) + '\n')
    else:
        print('\n'.join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(prog='iad_model.py')
    commands = parser.add_subparsers(dest='command', required=True)
    vectors = commands.add_parser('vectors')
    vectors.add_argument('--unit', choices=('whitening', 'lanes'), required=True)
    vectors.add_argument('--count', type=int, default=1000)
    vectors.add_argument('--seed', type=int, default=1)
    vectors.add_argument('--lanes', type=int, default=16)
    vectors.add_argument('--out', required=True)
    vectors.set_defaults(run=command_vectors)
    rom = commands.add_parser('rom')
    rom.add_argument('--out')
    rom.set_defaults(run=command_rom)
    args = parser.parse_args(argv)
    args.run(args)


if __name__ == '__main__':
    main()
