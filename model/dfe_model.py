#!/usr/bin/env python3
"""Bit-exact reference model of the arete-dfe coefficient solver.

python3 model/dfe_model.py --cases tests/cases   writes the test vectors
python3 model/dfe_model.py --cycles              prints the solve cycle table
python3 model/dfe_model.py --accuracy            prints the error of every case
python3 model/dfe_model.py --drain               prints the drain hold thresholds
python3 model/dfe_model.py --range               prints the range of the arithmetic over the cases
python3 model/dfe_model.py --criterion FILE...    checks that each range case's change reaches its packet
"""

import argparse
import math
import os
import sys

import numpy as np

LANES = 7
TAPS = 512
NF_MAX = 64
NB_MAX = 448
LOAD_MAX = 32               # 1.0 in Q5, so that delta = noise * load stays below 1.0
PROW = 64                   # row of the bordered matrix that holds p, then y
FLOOR = 1 << 14             # 2^-16 in Q30
CORE_BUDGET = 33088 - 200   # minimum CIR spacing less handshakes
ACCURACY_TARGET = 16        # output LSBs, noise-loaded cases

STATUS_FLOOR = 0x10
STATUS_OVERFLOW = 0x20

SEED_BITS = 9               # seed index taken from xn[30:22]
SEED_FRAC = 13


def config_legal(nf, nb, d, load):
    """Range rule of a configuration packet, each field read as a 16-bit unsigned word."""
    return 1 <= nf <= NF_MAX and nb <= NB_MAX and d <= nf + 62 and load <= LOAD_MAX


def configure(in_force, packet):
    """A configuration packet replaces the one in force only if every field is legal.
    Returns the configuration in force after it and whether it was rejected."""
    if config_legal(*packet):
        return tuple(packet), False
    return tuple(in_force), True


def transmit(coefs, status):
    """The packet that leaves at the deadline: none for a solve that saturated."""
    if status & STATUS_OVERFLOW:
        return None
    return coefs


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top, True
    if value < -top - 1:
        return -top - 1, True
    return value, False


def wrap(value, bits=40):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def mul_q30(a, b):
    """18x18 product of two Q16 operands, shifted right by 2 with floor."""
    assert -(1 << 17) <= a < (1 << 17) and -(1 << 17) <= b < (1 << 17)
    return (a * b) >> 2


def isqrt(n):
    return math.isqrt(n)


def seed_table():
    """y0 = 2 / (sqrt(a) + sqrt(b)) in Q13 for the index interval [a, b) of M,
    with integer square roots so that the RTL can build the same table."""
    table = []
    for index in range(1 << (SEED_BITS - 2), 1 << SEED_BITS):
        lo = isqrt(index << 40)
        hi = isqrt((index + 1) << 40)
        table.append(((1 << 39) // (lo + hi) + 1) >> 1)
    return table


SEED = seed_table()


def rsqrt(x):
    """Reciprocal square root of a Q30 value x in [2^14, 2^31 - 1].

    Returns (ry, e) with 1/sqrt(x * 2^-30) ~= ry * 2^-17 * 2^e."""
    assert FLOOR <= x < (1 << 31)
    e = 0
    while (x << (2 * e)) < (1 << 29):
        e += 1
    xn = x << (2 * e)
    y0 = SEED[(xn >> 22) - (1 << (SEED_BITS - 2))]
    ysq = (y0 * y0) >> 4                   # Q22
    t = ((xn >> 9) * ysq) >> 21            # Q22
    u = 3 * (1 << 22) - t                  # Q22
    ry = (y0 * u + (1 << 18)) >> 19        # Q17
    return ry, e


def scale(v, r):
    """Pivot scaling: sat18(round(v * ry * 2^e / 2^31)), v in Q30, result Q16."""
    ry, e = r
    v32, ovf_in = sat(v, 32)
    shift = 31 - e
    out, ovf_out = sat((v32 * ry + (1 << (shift - 1))) >> shift, 18)
    return out, ovf_in or ovf_out


def pivot_diag(s, pivot_set=0):
    floor = False
    ovf = False
    if s <= FLOOR:
        x = FLOOR
        floor = True
    elif s > (1 << 31) - 1:
        x = (1 << 31) - 1
        ovf = True
    else:
        x = s
    r = rsqrt(x | pivot_set)
    ljj, ovf2 = scale(x, r)
    return r, ljj, floor, ovf or ovf2


def offset(q, lanes):
    return 65 * q - lanes * q * (q + 1) // 2


def solve_fixed(cfg, taps, lanes=LANES, pivot_set=0, column_set=None):
    """Fixed-point solve. taps: 512 signed Q15 integers. Returns (coefs, status, trace).
    pivot_set: bits set in every pivot's input to its reciprocal; column_set: (lag, bits)
    set in that first-column sum before it is stored."""
    nf, nb, d, load, noise, ntaps = cfg
    h = [taps[k] if 0 <= k < ntaps else 0 for k in range(TAPS)]

    def tap(k):
        return h[k] if 0 <= k < TAPS else 0

    ovf = False
    floor = False

    # diagonal load
    delta, flag = sat((noise * load) << 9, 32)
    ovf |= flag

    # pairs
    pa = [tap(d - n) for n in range(64)]
    pb = [tap(d + nb - n) for n in range(64)]

    # first column by the lag line, one lag per lane and pass
    masked = [d + 1 <= k <= d + nb for k in range(TAPS)]
    col0 = [0] * 64
    passes = -(-nf // lanes)
    for g in range(passes * lanes):
        acc = 0
        for k in range(TAPS):
            if not masked[k]:
                acc = wrap(acc + mul_q30(h[k] << 1, tap(k - g) << 1))
        if g == 0:
            acc = wrap(acc + delta)
        if column_set and g == column_set[0]:
            acc |= column_set[1]
        if g < nf:
            col0[g], flag = sat(acc, 32)
            ovf |= flag

    # columns by the recurrence: lane l builds column q*lanes + l from its own
    # column (q-1)*lanes + l, or column l from column 0 when q = 0
    rmat = {}
    for c in range(nf):
        q, l = divmod(c, lanes)
        step = l if q == 0 else lanes
        for i in list(range(c, nf)) + [PROW]:
            if i == PROW:
                rmat[(i, c)] = pa[c] << 15
                continue
            acc = col0[i - l] if q == 0 else rmat[(i - lanes, c - lanes)]
            for s in range(step):
                x = i - step + s
                y = c - step + s
                acc = wrap(acc + mul_q30(pb[x] << 1, pb[y] << 1))
                acc = wrap(acc - mul_q30(pa[x] << 1, pa[y] << 1))
            rmat[(i, c)], flag = sat(acc, 32)
            ovf |= flag

    build_ovf = ovf

    # left-looking Cholesky of the bordered matrix; row PROW gives y
    lmat = {}
    rinv = [None] * nf
    diag = [None] * nf
    for j in range(nf):
        for i in [r for r in range(j, nf)] + [PROW]:
            acc = rmat[(i, j)]
            for k in range(j):
                acc = wrap(acc - mul_q30(lmat[(i, k)], lmat[(j, k)]))
            if i == j:
                diag[j] = acc
                rinv[j], lmat[(j, j)], fl, flag = pivot_diag(acc, pivot_set)
                floor |= fl
            else:
                lmat[(i, j)], flag = scale(acc, rinv[j])
            ovf |= flag
    y = [lmat[(PROW, j)] for j in range(nf)]

    # back substitution
    w = [0] * nf
    back = [0] * nf
    for j in range(nf - 1, -1, -1):
        acc = y[j] << 14
        for i in range(nf - 1, j, -1):
            acc = wrap(acc - mul_q30(lmat[(i, j)], w[i]))
        back[j] = acc
        w[j], flag = scale(acc, rinv[j])
        ovf |= flag

    coefs = []
    for j in range(nf):
        value, flag = sat((w[j] + 2) >> 2, 16)
        ovf |= flag
        coefs.append(value)

    # feedback convolution
    bvals = []
    for m in range(1, nb + 1):
        acc = 0
        for i in range(nf):
            acc = wrap(acc + mul_q30(w[i], tap(d + m - i) << 1))
        bvals.append(acc)
        value, flag = sat((acc + (1 << 15)) >> 16, 16)
        ovf |= flag
        coefs.append(value)

    status = (STATUS_FLOOR if floor else 0) | (STATUS_OVERFLOW if ovf else 0)
    trace = {"build_ovf": build_ovf, "col0": col0, "r": rmat, "l": lmat, "y": y, "w": w, "rinv": rinv, "b": bvals,
             "diag": diag, "back": back}
    return coefs, status, trace


def solve_float(cfg, taps):
    nf, nb, d, load, noise, ntaps = cfg
    h = np.zeros(TAPS + 2 * NF_MAX + NB_MAX + 64)
    base = NF_MAX
    for k in range(ntaps):
        h[base + k] = taps[k] / 32768.0

    def tap(k):
        return h[base + k] if -base <= k < len(h) - base else 0.0

    delta = noise / 65536.0 * load / 32.0
    keep = [k for k in range(-NF_MAX, TAPS + NF_MAX) if not (d + 1 <= k <= d + nb)]
    hm = np.array([[tap(k - i) for k in keep] for i in range(nf)])
    rmat = hm @ hm.T + delta * np.eye(nf)
    p = np.array([tap(d - i) for i in range(nf)])
    w = np.linalg.lstsq(rmat, p, rcond=None)[0]
    b = [sum(w[i] * tap(d + m - i) for i in range(nf)) for m in range(1, nb + 1)]
    return list(w) + b


def check_build(cfg, taps, trace):
    """The recurrence must give the direct masked correlation when nothing in the build saturates."""
    nf, nb, d, load, noise, ntaps = cfg
    if trace["build_ovf"]:
        return
    h = np.zeros(TAPS + 2 * NF_MAX, dtype=np.int64)
    for k in range(ntaps):
        h[NF_MAX + k] = taps[k]
    keep = np.array([k for k in range(0, TAPS + NF_MAX) if not (d + 1 <= k <= d + nb)])
    delta = min((noise * load) << 9, (1 << 31) - 1)
    for j in range(nf):
        for i in range(j, nf):
            direct = int(np.dot(h[NF_MAX + keep - i], h[NF_MAX + keep - j])) + (delta if i == j else 0)
            if -(1 << 31) <= direct < (1 << 31):
                assert trace["r"][(i, j)] == direct, (i, j, trace["r"][(i, j)], direct)


# solve schedule, in core cycles; the constants are the pipeline depths of the RTL

def tree_levels(lanes):
    return max(1, math.ceil(math.log2(lanes)))


def latencies(lanes):
    lev = tree_levels(lanes)
    return {
        "start": 0,             # cir_end to the first slot, less the build gap count
        "col0_gap": lanes + lev + 24,
        "cols_gap": 8,
        "fact_gap": lev + 21,
        "w_wait": lev + 24,     # last slot of a back step to its w usable in a slot
        "feed_wait": 3,         # w[0] written into every bank
        "end_back": lev + 25,   # last back substitution slot to the last coefficient written
        "end_feed": lev + 26,   # last feedback dump slot to the last coefficient written
    }


def cycles(nf, nb, lanes=LANES):
    lat = latencies(lanes)
    pairs = 128
    col0 = -(-nf // lanes) * TAPS + lat["col0_gap"]
    cols = sum((nf - q * lanes + 1) * (2 * lanes + 2) for q in range(-(-nf // lanes))) + lat["cols_gap"]
    fact = sum((nf - j + 1) * (j // lanes + 2) + lat["fact_gap"] for j in range(nf))
    back = 2 + sum(max(2 * (nf - 1 - j) + 3, lat["w_wait"]) for j in range(nf - 1))
    if nb:
        groups = -(-nb // lanes)
        last_dump = (nb - 1) % lanes + 1
        feed = lat["w_wait"] + lat["feed_wait"] + groups * (nf + lanes - 1) + last_dump + lat["end_feed"]
    else:
        feed = lat["end_back"]
    build = lat["start"] + pairs + col0 + cols
    total = build + fact + back + feed
    return {"build": build, "fact": fact, "back": back, "feed": feed, "total": total}


# coefficient drain: words ahead of the pins as the core counts them

TX_FIFO = 32
DRAIN_QUEUE = 4
READ_AHEAD = TX_FIFO + DRAIN_QUEUE   # words read before the deadline
CLOCK_RANGE = 0.005                 # each clock's tolerance, integration notes
LINK_WORD = 23.228 / 8.447          # core cycles a link word takes, nominal
HOLD_MARGIN = 4                     # words above the bound
HOLD_HYSTERESIS = 6                 # release above the hold


def drain_hold(lanes):
    """Thresholds of the drain hold. Dumps already started block reads for the dump
    latency and their own lanes, a word read after them is in the FIFO 5 cycles later,
    and leaves at the fourth link edge after that; the core's copy of the read
    pointer misses at most one word, and the hold register lets one more dump start."""
    blocked = tree_levels(lanes) + 23 + lanes + 5
    ratio = LINK_WORD * (1 - CLOCK_RANGE) / (1 + CLOCK_RANGE)
    bound = math.ceil(blocked / ratio) + 6
    hold_on = bound + HOLD_MARGIN
    hold_off = hold_on + HOLD_HYSTERESIS
    return {"blocked": blocked, "ratio": ratio, "bound": bound, "on": hold_on, "off": hold_off}


def hold_limit(nf, lanes=LANES):
    """Largest hold_cycles: 1,792 link clocks after the next CIR at the minimum
    spacing the previous packet is read, and no solve is held before its back
    substitution."""
    count = cycles(nf, 1, lanes)
    return 4928 - count["build"] - count["fact"]


# test vectors

def multipath_cir(rng, ntaps=TAPS, cursor=30, energy=1.0):
    h = np.zeros(ntaps)
    h[cursor] = 1.0
    for _ in range(6):
        pos = int(rng.integers(0, ntaps))
        h[pos] += rng.normal() * 0.35 * math.exp(-abs(pos - cursor) / 200.0)
    h += rng.normal(size=ntaps) * 0.01 * np.exp(-np.arange(ntaps) / 150.0)
    h *= math.sqrt(energy / float(np.dot(h, h)))
    return [int(max(-32768, min(32767, round(v * 32768)))) for v in h]


def pad_taps(taps):
    return list(taps) + [0] * (TAPS - len(taps))


def case_list():
    rng = np.random.default_rng(20240611)
    full = multipath_cir(rng)
    other = multipath_cir(rng, cursor=12)
    cfg_cir = multipath_cir(rng, cursor=40)
    short = multipath_cir(rng, ntaps=40, cursor=6)
    unit = multipath_cir(rng, cursor=20, energy=0.999)
    noise = 655                                   # 0.01 in Q16
    # near-singular: two equal echoes with a null at Nyquist and no loading
    near = [0] * 6 + [16384, 16384]
    # two full-scale paths: R[0][0], about 2 - 2^-13 + delta, saturates
    two_path = [32767, 0, 0, 0, 0, 32767]
    # Weak CIRs under light loading, whose pivots take a normalizing shift of 12 to 16 bits, and
    # CIRs whose coefficients lie near a rounding edge. Each seed gives a packet that changes when
    # bit 1 of every pivot's input (weak) or bit 5 of R[2][0] (edge) is set, as --criterion checks.
    weak_a = multipath_cir(np.random.default_rng(2389), ntaps=24, cursor=5, energy=2.0 ** -9)
    weak_b = multipath_cir(np.random.default_rng(46544), ntaps=32, cursor=9, energy=2.0 ** -10.5)
    weak_c = multipath_cir(np.random.default_rng(45301), ntaps=12, cursor=8, energy=2.0 ** -8)
    edge_a = multipath_cir(np.random.default_rng(50340), ntaps=32, cursor=3, energy=0.5)
    edge_b = multipath_cir(np.random.default_rng(62870), ntaps=48, cursor=7, energy=2.0 ** -5.5)
    return [
        ("full_d0", (64, 448, 0, 32, noise, 512), full),
        ("full_d63", (64, 448, 63, 32, noise, 512), full),
        ("full_d126", (64, 448, 126, 32, noise, 512), full),
        ("nf2_nb448_a", (2, 448, 1, 32, noise, 512), full),
        ("nf2_nb448_b", (2, 448, 0, 32, noise, 512), other),
        ("cfg_a", (32, 200, 20, 32, noise, 512), cfg_cir),
        ("cfg_b", (48, 64, 90, 32, noise, 512), cfg_cir),
        ("zero_cir", (64, 448, 63, 0, 0, 512), [0] * TAPS),
        ("near_singular", (64, 16, 70, 0, 0, len(near)), near),
        ("short_cir", (16, 24, 10, 32, noise, 40), short),
        ("load_reject", (1, 0, 0, 32, 0xFFFF, 1), [16384], 255),
        ("load_max", (64, 448, 63, LOAD_MAX, 0xFFFF, 512), unit),
        ("two_path", (16, 24, 5, 32, noise, len(two_path)), two_path),
        ("weak_a", (4, 24, 0, 2, 64, 24), weak_a),
        ("weak_b", (6, 8, 4, 4, 12, 32), weak_b),
        ("weak_c", (8, 12, 0, 4, 12, 12), weak_c),
        ("edge_a", (8, 8, 6, 1, 512, 32), edge_a),
        ("edge_b", (8, 16, 4, 4, 6, 48), edge_b),
    ]


# range of the arithmetic over the test vectors

def coef_edge_distance(t, r):
    """Steps of 2^-30 that move a back substitution sum t to the next value at which its
    output coefficient floor((scale(t) + 2) / 4) changes. The two roundings combine into
    floor((t ry + 5 2^(s-1)) / 2^(s+2)) with s = 31 - e."""
    ry, e = r
    shift = 31 - e
    step = 1 << (shift + 2)
    rest = (t * ry + 5 * (1 << (shift - 1))) % step
    return min(-(-(step - rest) // ry), rest // ry + 1)


def feed_edge_distance(b):
    """Steps of 2^-30 that move a feedback sum b to the next value at which
    floor((b + 2^15) / 2^16) changes."""
    rest = (b + (1 << 15)) % (1 << 16)
    return min((1 << 16) - rest, rest + 1)


def measure_range(lanes):
    """Least and largest of each quantity over the test vectors, with the first case that gives
    it. Reciprocals count for diagonals above the floor, sums only for packets that are sent."""
    seen = {}

    def note(key, value, name):
        low, high = seen.setdefault(key, [(value, name), (value, name)])
        if value < low[0]:
            seen[key][0] = (value, name)
        if value > high[0]:
            seen[key][1] = (value, name)

    for name, cfg, taps, *extra in case_list():
        coefs, status, trace = solve_fixed(cfg, pad_taps(taps), lanes)
        for j, s in enumerate(trace["diag"]):
            ry, e = trace["rinv"][j]
            note("diagonal s (2^-30)", s, name)
            if s > FLOOR:
                note("diagonal s above the floor (2^-30)", s, name)
                note("reciprocal mantissa ry (2^-17)", ry, name)
                note("normalizing shift 2e (bits)", 2 * e, name)
        if transmit(coefs, status) is None:
            continue
        for j, t in enumerate(trace["back"]):
            note("coefficient sum |t| (2^-30)", abs(t), name)
            note("coefficient sum to its edge (2^-30)", coef_edge_distance(t, trace["rinv"][j]), name)
        for b in trace["b"]:
            note("feedback sum |b| (2^-30)", abs(b), name)
            note("feedback sum to its edge (2^-30)", feed_edge_distance(b), name)
    return seen


def packet_words(packet):
    sent = [c & 0xFFFF for c in packet] if packet is not None else []
    return sent + [0] * (TAPS - len(sent))


def write_case(path, name, cfg, taps, packet, status, reject_load, option="--cases"):
    """Word 7 is the load of a configuration packet that follows the one in force with
    the same Nf, Nb and d and is rejected; a withheld packet's words are zero."""
    nf, nb, d, load, noise, ntaps = cfg
    words = [nf, nb, d, load, noise, ntaps, status, reject_load]
    words += [t & 0xFFFF for t in pad_taps(taps)]
    words += packet_words(packet)
    with open(path, "w") as out:
        out.write("// %s: generated by model/dfe_model.py %s, do not edit\n" % (name, option))
        for word in words:
            out.write("%04x\n" % word)


def read_case(path):
    """Name, configuration, signed taps, status and packet words of a case file."""
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("// ") or ":" not in lines[0]:
        raise ValueError("no title line")
    name = lines[0][3:].split(":", 1)[0]
    words = []
    for number, line in enumerate(lines[1:], 2):
        if len(line) != 4 or any(c not in "0123456789abcdef" for c in line):
            raise ValueError("line %d is not a 16-bit word: %r" % (number, line))
        words.append(int(line, 16))
    if len(words) != 8 + 2 * TAPS:
        raise ValueError("%d words, not %d" % (len(words), 8 + 2 * TAPS))
    cfg = tuple(words[:6])
    if not config_legal(*cfg[:4]) or cfg[5] > TAPS:
        raise ValueError("configuration %s is out of range" % (cfg,))
    taps = [w - 0x10000 if w & 0x8000 else w for w in words[8:8 + TAPS]]
    if any(taps[cfg[5]:]):
        raise ValueError("taps beyond the CIR length %d" % cfg[5])
    return name, cfg, taps, words[6], words[8 + TAPS:]


# The change that a range case must carry into its coefficient packet, by the first word of
# the case name. Lag 2 is the first-column sum that lane 2 forms at seven lanes, for which the
# edge cases were picked.
RANGE_CRITERION = {
    "weak": ("pivot inputs x", 1, {"pivot_set": 1 << 1}),
    "edge": ("first column R[2][0]", 5, {"column_set": (2, 1 << 5)}),
}


def pivot_input(s):
    return min(max(s, FLOOR), (1 << 31) - 1)


def check_criterion(path, lanes):
    """Solves a range case as it stands and with its criterion's bit set, and returns a line
    on where the packets differ and whether the case counts."""
    base = os.path.basename(path)
    try:
        name, cfg, taps, status, words = read_case(path)
    except (OSError, ValueError) as error:
        return "%-12s cannot be read: %s" % (base, error), False
    if name + ".hex" != base:
        return "%-12s titled %s, not after its file" % (base, name), False
    if name.split("_")[0] not in RANGE_CRITERION:
        return "%-12s no range criterion for its name" % name, False
    quantity, bit, change = RANGE_CRITERION[name.split("_")[0]]
    nf = cfg[0]

    coefs, model_status, trace = solve_fixed(cfg, taps, lanes)
    packet = transmit(coefs, model_status)
    if model_status != status or packet_words(packet) != words:
        return "%-12s %-22s the file's packet or status is not the model's" % (name, quantity), False
    if packet is None:
        return "%-12s %-22s no packet is sent" % (name, quantity), False

    if "pivot_set" in change:
        moved = sum(1 for s in trace["diag"] if not pivot_input(s) & change["pivot_set"])
        perturbation = "bit 1 set in %d of %d" % (moved, nf)
    else:
        lag, bits = change["column_set"]
        if lag >= nf:
            return "%-12s %-22s Nf %d has no lag %d" % (name, quantity, nf, lag), False
        moved = 0 if trace["col0"][lag] & bits else 1
        perturbation = "bit %d set" % bit if moved else "bit %d already set" % bit
    perturbation += " (2^-%d)" % (30 - bit)

    changed = packet_words(transmit(*solve_fixed(cfg, taps, lanes, **change)[:2]))
    differ = [k for k in range(TAPS) if changed[k] != words[k]]
    if not differ:
        return "%-12s %-22s %-28s packet unchanged, misses" % (name, quantity, perturbation), False
    first = differ[0]
    where = "w[%d]" % first if first < nf else "b[%d]" % (first - nf + 1)
    return ("%-12s %-22s %-28s %d of %d words change, first word %d (%s)"
            % (name, quantity, perturbation, len(differ), nf + cfg[1], first, where)), True


def strong_case():
    """weak_a's seed at energy 0.5, solved at d 5 and Nb 8. Its least diagonal is above 2^27,
    so the normalizing shift is at most 2 bits and bit 1 of a pivot's input stays below bit 9
    of xn, the lowest that the reciprocal reads."""
    return (4, 8, 5, 2, 64, 24), multipath_cir(np.random.default_rng(2389), ntaps=24, cursor=5, energy=0.5)


def run_case(name, cfg, taps, lanes):
    full = pad_taps(taps)
    coefs, status, trace = solve_fixed(cfg, full, lanes)
    check_build(cfg, full, trace)
    ref = solve_float(cfg, full)
    err = max(abs(c / 16384.0 - r) * 16384.0 for c, r in zip(coefs, ref))
    return coefs, status, err


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", metavar="DIR", help="write the test vectors into DIR")
    parser.add_argument("--cycles", action="store_true", help="print the solve cycle table")
    parser.add_argument("--accuracy", action="store_true", help="print every case's error")
    parser.add_argument("--drain", action="store_true", help="print the drain hold thresholds")
    parser.add_argument("--range", action="store_true", help="print the range of the arithmetic over the cases")
    parser.add_argument("--criterion", nargs="+", metavar="FILE",
                        help="check that each range case's change reaches its coefficient packet")
    parser.add_argument("--strong-case", metavar="FILE", help="write a weak case with a strong CIR into FILE")
    parser.add_argument("--lanes", type=int, default=LANES)
    args = parser.parse_args()
    if not (args.cases or args.cycles or args.accuracy or args.drain or args.range or args.criterion
            or args.strong_case):
        parser.error("nothing to do")

    if args.strong_case:
        cfg, taps = strong_case()
        coefs, status, trace = solve_fixed(cfg, pad_taps(taps), args.lanes)
        name = os.path.splitext(os.path.basename(args.strong_case))[0]
        write_case(args.strong_case, name, cfg, taps, transmit(coefs, status), status, 0, "--strong-case")
        print("%s: least diagonal %d, normalizing shift up to %d bits"
              % (args.strong_case, min(trace["diag"]), 2 * max(e for ry, e in trace["rinv"])))

    if args.criterion:
        missed = []
        for path in args.criterion:
            line, counts = check_criterion(path, args.lanes)
            print(line)
            if not counts:
                missed.append(os.path.basename(path))
        count = len(args.criterion)
        print("range criterion: %d of %d cases change their packet%s"
              % (count - len(missed), count, "; failed: " + " ".join(missed) if missed else ""))
        if missed:
            return 1

    if args.cases or args.accuracy:
        worst = 0.0
        for name, cfg, taps, *extra in case_list():
            reject_load = extra[0] if extra else 0
            assert config_legal(*cfg[:4]), name
            if reject_load:
                in_force, rejected = configure(cfg[:4], cfg[:3] + (reject_load,))
                assert rejected and in_force == cfg[:4], name
            coefs, status, err = run_case(name, cfg, taps, args.lanes)
            packet = transmit(coefs, status)
            nf, nb = cfg[0], cfg[1]
            outcome = "error %8.3f LSB" % err if packet is not None else "no packet"
            print("%-14s nf %2d nb %3d d %3d load %3d noise %04x status %02x %s cycles %d"
                  % (name, nf, nb, cfg[2], cfg[3], cfg[4], status, outcome, cycles(nf, nb, args.lanes)["total"]))
            if cfg[3] * cfg[4] > 0 and packet is not None:
                worst = max(worst, err)
            if args.cases:
                os.makedirs(args.cases, exist_ok=True)
                write_case(os.path.join(args.cases, name + ".hex"), name, cfg, taps, packet, status, reject_load)
        print("largest error of the noise-loaded cases: %.3f LSB (target %d)" % (worst, ACCURACY_TARGET))
        if worst > ACCURACY_TARGET:
            return 1

    if args.drain:
        for lanes in (7, 8, 9):
            hold = drain_hold(lanes)
            print("lanes %d: %d blocked cycles, a word every %.4f cycles, bound %d words, hold below %d, "
                  "release at %d, margin %d words" % (lanes, hold["blocked"], hold["ratio"], hold["bound"],
                                                       hold["on"], hold["off"], hold["on"] - hold["bound"]))
            if hold["off"] > READ_AHEAD:
                print("release above the %d words that the FIFO and queue hold" % READ_AHEAD)
                return 1
        print("hold_cycles at most %d, at Nf 1" % max(hold_limit(nf) for nf in range(1, NF_MAX + 1)))

    if args.accuracy:
        # every legal load but zero at the largest noise, and a lighter noise for comparison
        name, cfg, taps = [case for case in case_list() if case[0] == "load_max"][0][:3]
        top = 0.0
        for noise, loads in [(0xFFFF, range(1, LOAD_MAX + 1)), (0x1000, [1, 2, 4, 8, 16, 32])]:
            errors = []
            for load in loads:
                coefs, status, err = run_case(name, cfg[:3] + (load, noise) + cfg[5:], taps, args.lanes)
                if status & STATUS_OVERFLOW:
                    print("load sweep: noise %04x load %d saturates" % (noise, load))
                    return 1
                errors.append((load, err))
            print("load sweep on %s, noise %04x: %s" % (name, noise, " ".join("%d:%.1f" % pair for pair in errors)))
            if noise == 0xFFFF:
                top = max(err for load, err in errors)
        print("largest error at noise ffff over loads 1 to %d: %.3f LSB (target %d)" % (LOAD_MAX, top, ACCURACY_TARGET))
        if top > ACCURACY_TARGET:
            return 1

    if args.range:
        seen = measure_range(args.lanes)
        print("%-38s %12s  %-14s %12s  %s" % ("quantity (unit)", "least", "case", "largest", "case"))
        for key, ((low, low_case), (high, high_case)) in seen.items():
            print("%-38s %12d  %-14s %12d  %s" % (key, low, low_case, high, high_case))

    if args.cycles:
        worst = None
        for nf in range(1, NF_MAX + 1):
            for nb in range(0, NB_MAX + 1):
                count = cycles(nf, nb, args.lanes)
                if worst is None or count["total"] > worst[2]["total"]:
                    worst = (nf, nb, count)
        nf, nb, count = worst
        print("lanes %d: worst case nf %d nb %d: build %d factor %d back %d feedback %d total %d"
              % (args.lanes, nf, nb, count["build"], count["fact"], count["back"], count["feed"], count["total"]))
        print("budget %d: %s" % (CORE_BUDGET, "met" if count["total"] < CORE_BUDGET else "MISSED"))
        for nf, nb in [(64, 448), (64, 0), (32, 200), (48, 64), (16, 24), (2, 448), (1, 0)]:
            print("  nf %2d nb %3d  %6d" % (nf, nb, cycles(nf, nb, args.lanes)["total"]))
        if count["total"] >= CORE_BUDGET:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
