#!/usr/bin/env python3
"""Per-RE unit test vectors: REs in OCC groups, expected records from the reference model, comparison.

The script also carries its own copy of the unit's formulas and reports any RE where it and the reference model
disagree, as a check on both.
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import iad_model  # noqa: E402

K_Q = (16384, 7327, 3575, 1777)
ROM = [min(65535, math.floor(65536 * math.sqrt(128 / (j + 128.5)) + 0.5)) for j in range(384)]
LATENCY = 32
EXPONENT_MAX = 8

# packed layouts, most significant field first
RE_FIELDS = [("first", 1), ("last", 1), ("new_group", 1), ("llr_shift", 4), ("cycles", 10), ("two_layers", 1),
             ("fold", 1), ("enum_int", 1), ("qd", 2), ("qi", 2), ("cov", 64), ("hi1", 32), ("hi0", 32), ("h1a1", 32),
             ("h1a0", 32), ("h0a1", 32), ("h0a0", 32), ("y1", 32), ("y0", 32)]
ORDER_FIELDS = [("inv", 16), ("r11", 16), ("r22", 32), ("r12", 32), ("gi2", 32), ("gi1", 32), ("z2", 32),
                ("z1", 32)]
REC_HEAD = [("first", 1), ("last", 1), ("llr_shift", 4), ("cycles", 10), ("two_layers", 1), ("enum_int", 1),
            ("qd", 2), ("qi", 2)]
REC_WIDTH = sum(w for _, w in REC_HEAD) + 2 * sum(w for _, w in ORDER_FIELDS)
RE_WIDTH = sum(w for _, w in RE_FIELDS)


def sat(x, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, x))


def usat(x, bits):
    return max(0, min((1 << bits) - 1, x))


def rsq(x):
    assert x >= 1
    n = x.bit_length() - 1
    s = n - (n % 2)
    i = x >> (s - 7) if s >= 7 else x << (7 - s)
    return ROM[i - 128], s


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cjmul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def unpack_complex(word):
    return (signed16(word), signed16(word >> 16))


def pack_complex(c):
    return (c[0] & 0xFFFF) | ((c[1] & 0xFFFF) << 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cov_parts(word):
    """Covariance word fields: a, c, bI, bQ and the exponent x."""
    return (word & 0x3FFF, (word >> 14) & 0x3FFF, signed(word >> 28, 15), signed(word >> 43, 15), (word >> 58) & 0xF)


def cov_word(a, c, bi, bq, x):
    assert cov_written(a, c, bi, bq, x), (a, c, bi, bq, x)
    return a | (c << 14) | ((bi & 0x7FFF) << 28) | ((bq & 0x7FFF) << 43) | (x << 58)


def cov_written(a, c, bi, bq, x):
    """A word that the covariance estimator can write: determinant not negative and the smallest exponent."""
    return (0 <= a < 1 << 14 and 0 <= c < 1 << 14 and x <= EXPONENT_MAX and bi * bi + bq * bq <= a * c
            and (x == 0 or max(a, c) >= 1 << 12))


def normalized_b(re):
    """B of an RE after the fold and normalization, for the width check."""
    a, c, bi, bq, x = cov_parts(re["cov"])
    hi = [unpack_complex(re["hi0"]), unpack_complex(re["hi1"])]
    a <<= 2 * x
    c <<= 2 * x
    b = (bi << 2 * x, bq << 2 * x)
    if re["fold"]:
        a += (3 * (hi[0][0] ** 2 + hi[0][1] ** 2)) >> 4
        c += (3 * (hi[1][0] ** 2 + hi[1][1] ** 2)) >> 4
        cross = cjmul(hi[0], hi[1])
        b = (b[0] + ((3 * cross[0]) >> 4), b[1] + ((3 * cross[1]) >> 4))
    e = 0
    while max(a, c) >> e >= 1 << 16:
        e += 2
    return (b[0] >> e, b[1] >> e), max(a, c), e


def per_re(re):
    """Return the lane constants of one RE as a dict of rec_t fields (complex fields as (I, Q))."""
    y = [unpack_complex(re["y0"]), unpack_complex(re["y1"])]
    h0 = [unpack_complex(re["h0a0"]), unpack_complex(re["h0a1"])]
    h1 = [unpack_complex(re["h1a0"]), unpack_complex(re["h1a1"])]
    hi = [unpack_complex(re["hi0"]), unpack_complex(re["hi1"])]
    kd = K_Q[re["qd"]]
    ki = K_Q[re["qi"]]

    def scale(vec, k):
        return [((c[0] * k) >> 15, (c[1] * k) >> 15) for c in vec]

    f0 = scale(h0, kd)
    f1 = scale(h1, kd)
    fi = scale(hi, ki) if re["enum_int"] and not re["fold"] else [(0, 0), (0, 0)]

    a, c, bi, bq, x = cov_parts(re["cov"])
    a <<= 2 * x
    c <<= 2 * x
    b = (bi << 2 * x, bq << 2 * x)
    if re["fold"]:
        a += (3 * (hi[0][0] ** 2 + hi[0][1] ** 2)) >> 4
        c += (3 * (hi[1][0] ** 2 + hi[1][1] ** 2)) >> 4
        cross = cjmul(hi[0], hi[1])
        b = (b[0] + ((3 * cross[0]) >> 4), b[1] + ((3 * cross[1]) >> 4))
    e = 0
    while max(a, c) >> e >= 1 << 16:
        e += 2
    big_a = (a >> e) or 1
    big_c = c >> e
    big_b = (b[0] >> e, b[1] >> e)
    det = big_a * big_c - big_b[0] ** 2 - big_b[1] ** 2
    if det < 1:
        det = 1
    ta, sa = rsq(big_a)
    td, sd = rsq(big_a * det)

    def whiten(v):
        w0 = tuple(sat((p * ta) >> (11 + sa // 2 + e // 2), 16) for p in v[0])
        u = csub((big_a * v[1][0], big_a * v[1][1]), cmul(big_b, v[0]))
        w1 = tuple(sat((p * td) >> (11 + sd // 2 + e // 2), 16) for p in u)
        return [w0, w1]

    z = whiten(y)
    g0 = whiten(f0)
    g1 = whiten(f1)
    gi = whiten(fi)

    zero = {"inv": 0, "r11": 0, "r22": (0, 0), "r12": (0, 0), "gi2": (0, 0), "gi1": (0, 0), "z2": (0, 0),
            "z1": (0, 0)}
    if re["two_layers"]:
        orders = []
        for gs, ge in ((g0, g1), (g1, g0)):
            n = gs[0][0] ** 2 + gs[0][1] ** 2 + gs[1][0] ** 2 + gs[1][1] ** 2
            n = n or 1
            tn, sn = rsq(n)

            def big_x(p):
                return tuple(sat((q * tn) >> (16 + sn // 2), 16) for q in p)

            def dot1(t):
                return cadd(cjmul(gs[0], t[0]), cjmul(gs[1], t[1]))

            def dot2(t):
                return csub(cmul(gs[0], t[1]), cmul(gs[1], t[0]))

            orders.append({
                "r12": big_x(dot1(ge)), "r22": big_x(dot2(ge)),
                "z1": big_x(dot1(z)), "z2": big_x(dot2(z)),
                "gi1": big_x(dot1(gi)), "gi2": big_x(dot2(gi)),
                "r11": usat((n * tn) >> (16 + sn // 2), 16),
                "inv": usat((tn << 2) >> (sn // 2), 16),
            })
    else:
        orders = [{"z1": z[0], "z2": z[1], "r12": g0[0], "r22": g0[1], "gi1": gi[0], "gi2": gi[1], "r11": 0,
                   "inv": 0}, zero]
    rec = {name: re[name] for name, _ in REC_HEAD}
    rec["order0"] = orders[0]
    rec["order1"] = orders[1]
    return rec


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def unpack(fields, word):
    values = {}
    for name, width in reversed(fields):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


def pack_rec(rec):
    orders = []
    for order in (rec["order1"], rec["order0"]):
        values = {k: (pack_complex(v) if isinstance(v, tuple) else v) for k, v in order.items()}
        orders.append(pack(ORDER_FIELDS, values))
    word = pack(REC_HEAD, rec)
    order_width = sum(w for _, w in ORDER_FIELDS)
    return (((word << order_width) | orders[0]) << order_width) | orders[1]


def rec_fields(word):
    """Flatten a packed rec_t into named 16-bit parts for comparison."""
    order_width = sum(w for _, w in ORDER_FIELDS)
    mask = (1 << order_width) - 1
    flat = unpack(REC_HEAD, word >> (2 * order_width))
    for index, order_word in ((0, word & mask), (1, (word >> order_width) & mask)):
        for name, value in unpack(ORDER_FIELDS, order_word).items():
            if name in ("inv", "r11"):
                flat[f"order{index}.{name}"] = value
            else:
                flat[f"order{index}.{name}.I"] = signed16(value)
                flat[f"order{index}.{name}.Q"] = signed16(value >> 16)
    return flat


# RE generation
EXTREMES = (-32768, -32767, -16384, -1, 0, 1, 16383, 32767)


def random_part(rng, style):
    if style == "full":
        return rng.randint(-32768, 32767)
    if style == "extreme":
        return rng.choice(EXTREMES)
    if style == "small":
        return rng.randint(-64, 64)
    if style == "zero":
        return 0
    return sat(int(rng.gauss(0, 2900)), 16)


def random_complex(rng, style):
    return pack_complex((random_part(rng, style), random_part(rng, style)))


def random_cov(rng, style):
    if style == "zero":
        return 0
    if style == "small":
        a, c, x = rng.randint(0, 20), rng.randint(0, 20), 0
    elif style == "extreme":
        x = rng.choice((0, 1, 6, 7, 8))
        floor = 0 if x == 0 else 1 << 12
        a = rng.choice((floor, floor + 1, (1 << 14) - 1))
        c = rng.choice((0, 1, 1 << 12, (1 << 14) - 1)) if a >= 1 << 12 or x == 0 else (1 << 14) - 1
    elif style == "full":
        x = rng.randint(0, EXPONENT_MAX)
        a, c = rng.randint(0, (1 << 14) - 1), rng.randint(0, (1 << 14) - 1)
        if x and max(a, c) < 1 << 12:
            a = rng.randint(1 << 12, (1 << 14) - 1)
    else:
        # near the noise level of a typical grid
        x = rng.choice((0, 0, 1, 2))
        low = 1 if x == 0 else 1 << 12
        a, c = rng.randint(low, 8000), rng.randint(1, 8000)
    limit = math.isqrt(a * c)
    if style == "extreme" and rng.random() < 0.5:
        # a cross term on the determinant's limit
        bi = rng.choice((-limit, limit))
        bq = 0
        if rng.random() < 0.5:
            bi, bq = bq, bi
    else:
        bi = rng.randint(-limit, limit)
        rest = math.isqrt(a * c - bi * bi)
        bq = rng.randint(-rest, rest)
    return cov_word(a, c, bi, bq, x)


STYLES = ("full", "extreme", "small", "zero", "typical")


def random_re(rng):
    re = {
        "first": rng.randint(0, 1), "last": rng.randint(0, 1), "llr_shift": rng.randint(0, 15),
        "cycles": rng.randint(4, 64), "two_layers": rng.randint(0, 1), "qd": rng.randint(0, 3),
        "qi": rng.randint(0, 3),
    }
    interferer = rng.choice(("none", "present", "present", "zero_estimate", "pscch"))
    if interferer == "none":
        re["fold"] = 0
        re["enum_int"] = 0
    else:
        joint = (2 if re["two_layers"] else 1) * (4 << (2 * re["qd"])) * (4 << (2 * re["qi"]))
        re["fold"] = int(joint > 512)
        re["enum_int"] = 1 - re["fold"]
        # the interferer's PSCCH on a shared symbol's word: folded whatever the mode
        if interferer == "pscch":
            re["fold"] = 1
    style = rng.choice(STYLES)
    mixed = rng.random() < 0.3
    for name in ("y0", "y1", "h0a0", "h0a1", "h1a0", "h1a1", "hi0", "hi1"):
        re[name] = random_complex(rng, rng.choice(STYLES) if mixed else style)
    if interferer in ("none", "zero_estimate"):
        re["hi0"] = 0
        re["hi1"] = 0
    if not re["two_layers"] and rng.random() < 0.7:
        re["h1a0"] = 0
        re["h1a1"] = 0
    re["cov"] = random_cov(rng, rng.choice(STYLES) if mixed else style)
    return re


def directed_res():
    """Every layer count, modulation pair and interferer case with all-zero, extreme and full-scale values."""
    res = []
    edge = 11584
    fills = {
        "zero": (0, 0, cov_word(0, 0, 0, 0, 0)),
        "minimum": (pack_complex((-32768, -32768)), pack_complex((-32768, -32768)),
                    cov_word(16383, 16383, -edge, -edge, 8)),
        "maximum": (pack_complex((32767, 32767)), pack_complex((32767, 32767)), cov_word(16383, 16383, edge, edge, 8)),
        "mixed": (pack_complex((-32768, 32767)), pack_complex((32767, -32768)), cov_word(4096, 1, 64, 0, 1)),
    }
    for two_layers in (0, 1):
        for qd in range(4):
            for qi in range(4):
                for interferer in ("none", "present", "pscch"):
                    for fill, (part, other, cov) in fills.items():
                        joint = (2 if two_layers else 1) * (4 << (2 * qd)) * (4 << (2 * qi))
                        fold = int(interferer != "none" and joint > 512)
                        re = {"first": 1, "last": 0, "llr_shift": 2, "cycles": 4, "two_layers": two_layers,
                              "fold": int(fold or interferer == "pscch"),
                              "enum_int": int(interferer != "none" and not fold), "qd": qd, "qi": qi}
                        for name in ("y0", "y1", "h0a0", "h0a1", "h1a0", "h1a1", "hi0"):
                            re[name] = part
                        re["hi1"] = other
                        if interferer == "none":
                            re["hi0"] = re["hi1"] = 0
                        re["cov"] = cov
                        res.append(re)
    res.extend(widest_fold_res())
    return res


def widest_fold_res():
    """Folds at full scale, folds that drive B to its largest magnitude at each normalization shift, and the
    largest words without a fold."""
    res = []

    def folded(cov, hi0, hi1, enum_int=0, fold=1):
        qd, qi = (3, 0 if enum_int else 3) if fold else (1, 1)
        re = {"first": 0, "last": 1, "llr_shift": 0, "cycles": 8, "two_layers": 1, "fold": fold,
              "enum_int": enum_int, "qd": qd, "qi": qi}
        for name in ("y0", "y1", "h0a0", "h0a1", "h1a0", "h1a1"):
            re[name] = pack_complex((1000, -1000))
        re["hi0"] = pack_complex(hi0)
        re["hi1"] = pack_complex(hi1)
        re["cov"] = cov
        return re

    # the largest a', c' and |b'|: every part at full scale, the word at its largest
    for hi0 in ((-32768, -32768), (32767, -32768)):
        for hi1 in ((-32768, -32768), (32767, 32767), (-32768, 32767)):
            for cov in (cov_word(16383, 16383, 16383, 0, 8), cov_word(16383, 16383, -16383, 0, 8),
                        cov_word(16383, 16383, 0, -16383, 8), cov_word(16383, 16383, -16383, 0, 7),
                        cov_word(0, 0, 0, 0, 0)):
                res.append(folded(cov, hi0, hi1))
                res.append(folded(cov, hi0, hi1, enum_int=1))

    # at each e, a' just below the next shift with b' on the determinant's limit, both signs
    for e_half in range(EXPONENT_MAX + 1):
        top = (1 << (16 + 2 * e_half)) - 1
        for sign in (1, -1):
            for word_share in (0, 1):
                x, a = 0, 0
                if word_share:
                    for x in range(EXPONENT_MAX, -1, -1):
                        a = min((1 << 14) - 1, top >> (2 * x + 1))
                        if x == 0 or a >= 1 << 12:
                            break
                fold_room = top - (a << 2 * x)
                # 3 * (m^2 + m^2) / 16 = fold_room
                m = min(32767, math.isqrt(fold_room * 16 // 6))
                if m == 0:
                    continue
                cov = cov_word(a, a, sign * a, 0, x)
                res.append(folded(cov, (m, m), (sign * m, sign * m)))
                res.append(folded(cov, (m, -m), (sign * m, -sign * m)))

    # Without a fold a' stays below 2^30, so e/2 = 7 is the most these reach
    hi = (-32768, 32767)
    for x in (7, 8):
        for cov in (cov_word(16383, 16383, 16383, 0, x), cov_word(16383, 16383, 0, -16383, x),
                    cov_word(16383, 4096, -8191, 0, x), cov_word(4096, 16383, 0, 8191, x)):
            res.append(folded(cov, (0, 0), (0, 0), fold=0))
            res.append(folded(cov, hi, hi, enum_int=1, fold=0))
    return res


# Fields that every RE of a group shares; y, first and last are the RE's own
GROUP_FIELDS = ("llr_shift", "cycles", "two_layers", "fold", "enum_int", "qd", "qi", "cov", "hi1", "hi0", "h1a1",
                "h1a0", "h0a1", "h0a0")


MODEL_SKIPPED = [0]


def model_re(rng):
    """An RE from the reference model's generator whose covariance word the estimator could have written."""
    while True:
        word = iad_model.pack_re(iad_model.random_re(rng, 16))
        re = unpack(iad_model.RE_FIELDS, word)
        if cov_written(*cov_parts(re["cov"])):
            return re
        MODEL_SKIPPED[0] += 1


def group_sizes(rng, style):
    if style == "realistic":
        return rng.choice((2, 2, 4, 4, 4))
    return rng.randint(1, 6)


def transmissions(args):
    """Yield lists of groups; a group is a list of REs sharing the group fields."""
    rng = random.Random(args.seed)
    model_rng = random.Random(args.seed + 1000)
    directed = directed_res()
    # directed REs, each as a group of two with a second y
    for start in range(0, len(directed), 16):
        groups = []
        for re in directed[start:start + 16]:
            second = dict(re)
            second["y0"], second["y1"] = re["y1"], re["y0"]
            groups.append([dict(re), second])
        yield groups
    while True:
        style = rng.choice(("realistic", "realistic", "random"))
        source = rng.choice(("own", "model"))
        mode = random_re(rng) if source == "own" else model_re(model_rng)
        groups = []
        for _ in range(rng.randint(1, 12)):
            base = random_re(rng) if source == "own" else model_re(model_rng)
            for name in ("llr_shift", "cycles", "two_layers", "fold", "enum_int", "qd", "qi"):
                base[name] = mode[name]
            # a group in the interferer's PSCCH folds it, with no interferer column
            if mode["enum_int"] and rng.random() < 0.2:
                base["fold"] = 1
            if not base["fold"] and not base["enum_int"]:
                base["hi0"] = base["hi1"] = 0
            group = []
            for _ in range(group_sizes(rng, style)):
                other = random_re(rng) if source == "own" else model_re(model_rng)
                re = dict(base)
                re["y0"], re["y1"] = other["y0"], other["y1"]
                group.append(re)
            groups.append(group)
        yield groups


def spacing(rng, dense):
    if dense:
        return 4
    return rng.choice((4, 4, 4, 5, 6, 7, 8, 9, 13, 32))


def generate(args):
    rng = random.Random(args.seed + 2000)
    args.out.mkdir(parents=True, exist_ok=True)
    res = []
    gaps = []
    sizes = []
    for groups in transmissions(args):
        if len(res) >= args.count:
            break
        dense = rng.random() < 0.4
        flat = []
        for group in groups:
            for index, re in enumerate(group):
                re["new_group"] = int(index == 0)
                flat.append(re)
            sizes.append(len(group))
        for re in flat:
            re["first"] = 0
            re["last"] = 0
        flat[0]["first"] = 1
        flat[-1]["last"] = 1
        for re in flat:
            res.append(re)
            gaps.append(spacing(rng, dense))
        # Groups start at least eight cycles apart: stretch the gap after a lone RE.
        position = len(res) - len(flat)
        for group in groups:
            if len(group) == 1 and gaps[position] < 8:
                gaps[position] = 8
            position += len(group)
    res = res[:args.count]
    gaps = gaps[:args.count]
    words = [pack(RE_FIELDS, re) for re in res]
    widest = [0, 0, 0]
    too_wide = 0
    shifts = {fold: [0] * (EXPONENT_MAX + 1) for fold in (0, 1)}
    exponents = [0] * (EXPONENT_MAX + 1)
    for re in res:
        b, top, e = normalized_b(re)
        widest = [max(widest[0], top), max(widest[1], abs(b[0]), abs(b[1])), max(widest[2], e)]
        if not all(-(1 << 17) <= part < 1 << 17 for part in b):
            too_wide += 1
        shifts[re["fold"]][e // 2] += 1
        exponents[cov_parts(re["cov"])[4]] += 1
    print(f"widest fold: max(a', c') {widest[0]} ({widest[0].bit_length()} bits), |B| up to {widest[1]}, "
          f"e up to {widest[2]}, {too_wide} REs with B beyond 18 bits")
    print("REs by the word's x: " + ", ".join(f"{x}: {n}" for x, n in enumerate(exponents)))
    for fold, label in ((0, "without"), (1, "with")):
        print(f"REs by e/2 {label} a fold: " + ", ".join(f"{h}: {n}" for h, n in enumerate(shifts[fold])))

    # e/2 = 8 needs a fold on a word at x = 8
    top_shift = shifts[0][EXPONENT_MAX] + shifts[1][EXPONENT_MAX]
    if not top_shift:
        print(f"no RE reached e/2 = {EXPONENT_MAX}")
    print(f"model REs with a word the estimator never writes, drawn again: {MODEL_SKIPPED[0]}")
    folds = sum(1 for re in res if re["fold"] and re["enum_int"])
    print(f"REs that fold an enumerated interferer: {folds}")
    disagreements = 0
    expected = []
    for index, re in enumerate(res):
        model_word = iad_model.pack_rec(iad_model.per_re_unit(iad_model.unpack_re(pack(iad_model.RE_FIELDS, re))))
        own_word = pack_rec(per_re(re))
        if own_word != model_word:
            disagreements += 1
            if disagreements <= args.show:
                print(f"RE {index}: the reference model and the unit's formulas disagree")
        expected.append(model_word)
    with open(args.out / "re.hex", "w") as handle:
        for word in words:
            handle.write(f"{word:0{(RE_WIDTH + 3) // 4}x}\n")
    with open(args.out / "gap.hex", "w") as handle:
        for gap in gaps:
            handle.write(f"{gap:02x}\n")
    with open(args.out / "expected.hex", "w") as handle:
        for word in expected:
            handle.write(f"{word:0{(REC_WIDTH + 3) // 4}x}\n")
    groups = sum(1 for re in res if re["new_group"])
    tight = sum(1 for index in range(1, len(res)) if res[index]["new_group"] and gaps[index - 1] == 4 and
                index >= 2 and res[index - 2]["new_group"] and gaps[index - 2] == 4)
    print(f"generated {len(res)} REs in {groups} groups with seed {args.seed} in {args.out}, "
          f"{sum(1 for g in gaps if g == 4)} gaps of 4 cycles, {tight} groups 8 cycles after the one before")
    print(f"group sizes: " + ", ".join(f"{n}: {sizes.count(n)}" for n in sorted(set(sizes))))
    print(f"reference model against the unit's formulas: {disagreements} disagreements")
    return 1 if disagreements or too_wide or not top_shift else 0


def compare(args):
    expected = [int(line, 16) for line in (args.out / "expected.hex").read_text().split()]
    inputs = [int(line, 16) for line in (args.out / "re.hex").read_text().split()]
    observed = []
    for line in (args.out / "observed.txt").read_text().splitlines():
        latency, word = line.split()
        observed.append((int(latency), int(word, 16)))
    failed = 0
    shown = 0
    failed_by = {}
    if len(observed) != len(expected):
        print(f"FAIL: {len(observed)} outputs for {len(expected)} REs")
        failed += abs(len(observed) - len(expected))
    for index, (want, (latency, got)) in enumerate(zip(expected, observed)):
        problems = []
        if latency != LATENCY:
            problems.append(f"latency {latency}, expected {LATENCY}")
        want_fields = rec_fields(want)
        got_fields = rec_fields(got)
        for name, value in want_fields.items():
            if got_fields[name] != value:
                problems.append(f"{name}: got {got_fields[name]}, expected {value}")
        if problems:
            failed += 1
            re = unpack(RE_FIELDS, inputs[index])
            key = (cov_parts(re["cov"])[4], normalized_b(re)[2] // 2, re["fold"])
            failed_by[key] = failed_by.get(key, 0) + 1
            if shown < args.show:
                shown += 1
                print(f"RE {index}: " + ", ".join(f"{k}={v:#x}" for k, v in re.items()))
                for problem in problems:
                    print(f"  {problem}")
    passed = len(expected) - failed if failed <= len(expected) else 0
    if failed_by:
        print("failed REs by x, e/2 and fold: " + ", ".join(f"{x}/{h}/{f}: {n}" for (x, h, f), n in sorted(failed_by.items())))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("generate", "compare"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    if args.command == "generate":
        return generate(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
