"""Reference arithmetic of DMRS, channel and covariance estimation for the unit tests."""

PAIRS = 306
RBS = 51

# covariance word
RESIDUAL_BITS = 16
SQUARE_BITS = 30
CROSS_BITS = 31
MANTISSA_BITS = 14
EXPONENT_MAX = 8
EXPONENT_LSB = 58
EXPONENT_BITS = 4

# residual parts seen by covariance_span, by magnitude
RESIDUAL_PARTS = {"within 14 bits": 0, "beyond 14 bits": 0, "at the 16-bit clamp": 0}


def sat(x, bits):
    lo = -(1 << (bits - 1))
    hi = (1 << (bits - 1)) - 1
    return max(lo, min(hi, x))


def usat(x, bits):
    return max(0, min((1 << bits) - 1, x))


def ceil_div(value, divisor):
    return -(-value // divisor)


def trunc_div(value, divisor):
    return value // divisor if value >= 0 else -(-value // divisor)


def c_init(slot, sym, nid):
    return ((1 << 17) * (14 * slot + sym + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def gold(cinit, length):
    """c(0 .. length-1) by direct LFSR stepping."""
    total = 1600 + length
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    while len(x1) < total:
        n = len(x1) - 31
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def dmrs(slot, sym, nid):
    """s_p for every pair of the carrier as (I, Q)."""
    c = gold(c_init(slot, sym, nid), 2 * PAIRS)
    return [(1 - 2 * c[2 * p], 1 - 2 * c[2 * p + 1]) for p in range(PAIRS)]


def field(word, index):
    v = (word >> (32 * index)) & 0xFFFFFFFF
    re = v & 0xFFFF
    im = v >> 16
    if re >= 0x8000:
        re -= 0x10000
    if im >= 0x8000:
        im -= 0x10000
    return re, im


def pack(values):
    word = 0
    for i, (re, im) in enumerate(values):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * i)
    return word


def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def channel_span(grid_words, s, pair_lo, pair_hi, two_layers, interferer):
    """Channel words {pair: word} of one span; grid_words[p] is the grid word of pair p."""
    groups = (pair_hi - pair_lo) // 2
    e0 = []
    e1 = []
    for n in range(groups):
        p = pair_lo + 2 * n
        d = [[conj_mul(s[q], field(grid_words[q], a)) for a in range(2)] for q in (p, p + 1)]
        e0.append([tuple((d[0][a][k] + d[1][a][k]) >> 1 for k in range(2)) for a in range(2)])
        if two_layers and not interferer:
            e1.append([tuple((d[0][a][k] - d[1][a][k]) >> 1 for k in range(2)) for a in range(2)])
        else:
            e1.append([(0, 0), (0, 0)])

    def smooth(e, n):
        left = e[max(n - 1, 0)]
        right = e[min(n + 1, groups - 1)]
        return [tuple(sat((left[a][k] + 2 * e[n][a][k] + right[a][k]) >> 2, 16) for k in range(2)) for a in range(2)]

    words = {}
    for n in range(groups):
        h0 = smooth(e0, n)
        h1 = smooth(e1, n)
        word = pack([h0[0], h0[1]]) if interferer else pack([h0[0], h0[1], h1[0], h1[1]])
        for q in (pair_lo + 2 * n, pair_lo + 2 * n + 1):
            words[q] = word
    return words


def covariance_span(grid_words, channel_words, s, rb_lo, rb_hi, two_layers):
    """Covariance words {rb: word} of one span; channel_words[p] is the desired channel word of pair p."""
    words = {}
    for rb in range(rb_lo, rb_hi):
        acc = [0, 0, 0, 0]
        for p in range(6 * rb, 6 * rb + 6):
            w = -1 if p & 1 else 1
            r = []
            for a in range(2):
                h0 = field(channel_words[p], a)
                h1 = field(channel_words[p], 2 + a)
                x = (h0[0] + w * h1[0], h0[1] + w * h1[1]) if two_layers else h0
                t = mul(x, s[p])
                y = field(grid_words[p], a)
                r.append(tuple(sat(y[k] - (t[k] >> 1), RESIDUAL_BITS) for k in range(2)))
                for part in r[-1]:
                    if part in (-(1 << 15), (1 << 15) - 1):
                        RESIDUAL_PARTS["at the 16-bit clamp"] += 1
                    elif -(1 << 13) <= part < 1 << 13:
                        RESIDUAL_PARTS["within 14 bits"] += 1
                    else:
                        RESIDUAL_PARTS["beyond 14 bits"] += 1
            cross_i = r[1][0] * r[0][0] + r[1][1] * r[0][1]
            cross_q = r[1][1] * r[0][0] - r[1][0] * r[0][1]
            acc[0] += ceil_div(r[0][0] * r[0][0] + r[0][1] * r[0][1], 16)
            acc[1] += ceil_div(r[1][0] * r[1][0] + r[1][1] * r[1][1], 16)
            acc[2] += trunc_div(cross_i, 16)
            acc[3] += trunc_div(cross_q, 16)

        # check the accumulators against their register widths
        assert all(0 <= v < 1 << SQUARE_BITS for v in acc[:2]), acc
        assert all(-(1 << (CROSS_BITS - 1)) <= v < 1 << (CROSS_BITS - 1) for v in acc[2:]), acc

        x = 0
        while ceil_div(max(acc[0], acc[1]), 4 ** x) >= 1 << MANTISSA_BITS:
            x += 1
        assert x <= EXPONENT_MAX, acc
        a = ceil_div(acc[0], 4 ** x)
        c = ceil_div(acc[1], 4 ** x)
        b_i = sat(trunc_div(acc[2], 4 ** x), MANTISSA_BITS + 1)
        b_q = sat(trunc_div(acc[3], 4 ** x), MANTISSA_BITS + 1)
        words[rb] = a | (c << 14) | ((b_i & 0x7FFF) << 28) | ((b_q & 0x7FFF) << 43) | (x << EXPONENT_LSB)
    return words


def exponent(word):
    """The exponent x of a covariance word."""
    return (word >> EXPONENT_LSB) & ((1 << EXPONENT_BITS) - 1)


ROUNDS = 3


def cancel(grid_words, channel_words, s, pair_lo, pair_hi, two_layers):
    """Grid words less the DMRS of the channel words on pairs [pair_lo, pair_hi), on the even subcarrier."""
    out = list(grid_words)
    for p in range(pair_lo, pair_hi):
        w = -1 if p & 1 else 1
        fields = [field(grid_words[p], k) for k in range(4)]
        for a in range(2):
            h0 = field(channel_words[p], a)
            h1 = field(channel_words[p], 2 + a)
            x = (h0[0] + w * h1[0], h0[1] + w * h1[1]) if two_layers else h0
            t = mul(x, s[p])
            fields[a] = tuple(sat(fields[a][k] - (t[k] >> 1), 16) for k in range(2))
        out[p] = pack(fields)
    return out


def shared_span(grid_words, s_des, s_int, pair_lo, pair_hi, int_lo, int_hi, two_layers):
    """Desired and interferer channel words of a shared symbol after the rounds."""
    desired = channel_span(grid_words, s_des, pair_lo, pair_hi, two_layers, False)
    interferer = {}
    if int_lo == int_hi:
        return desired, interferer
    for _ in range(ROUNDS):
        less_desired = cancel(grid_words, desired, s_des, pair_lo, pair_hi, two_layers)
        interferer = channel_span(less_desired, s_int, int_lo, int_hi, False, True)
        less_interferer = cancel(grid_words, interferer, s_int, int_lo, int_hi, False)
        desired = channel_span(less_interferer, s_des, pair_lo, pair_hi, two_layers, False)
    return desired, interferer


def shared_covariance_span(grid_words, channel_words, int_words, s, s_int, rb_lo, rb_hi, int_rb_lo, int_rb_hi,
                           two_layers):
    """Covariance words of a shared symbol, from the grid less the interferer's DMRS."""
    less_interferer = cancel(grid_words, int_words, s_int, 6 * int_rb_lo, 6 * int_rb_hi, False)
    return covariance_span(less_interferer, channel_words, s, rb_lo, rb_hi, two_layers)
