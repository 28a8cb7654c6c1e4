import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ulc_model as m

TESTS = []


def test(fn):
    TESTS.append(fn)
    return fn


def check(cond, what):
    if not cond:
        raise AssertionError(what)


# Gold sequence, 3GPP TS 38.211 section 5.2.1, written out with lists

def gold_reference(c_init, start, count):
    length = start + count + 1600
    x1 = [1] + [0] * 30 + [0] * length
    x2 = [(c_init >> i) & 1 for i in range(31)] + [0] * length
    for n in range(length):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(start, start + count)]


@test
def gold_matches_definition():
    for c_init in (0, 1, 0x5A5A5, 2 ** 31 - 1, m.nr_c_init(0, 0, 2), m.nr_c_init(1007, 19, 3)):
        for start, count in ((0, 64), (3000, 300), (3270, 40), (5000, 50)):
            check(m.gold_bits(c_init, start, count) == gold_reference(c_init, start, count),
                  f"gold c_init={c_init:#x} start={start}")


def lfsr_value(taps, init_bits, n):
    p = (1 << 31) | sum(1 << j for j in taps)
    result, base, e = 1, 2, n
    while e:
        if e & 1:
            result = polymulmod(result, base, p)
        base = polymulmod(base, base, p)
        e >>= 1
    return sum((result >> i) & init_bits[i] for i in range(31)) % 2


def polymulmod(a, b, p):
    r = 0
    while b:
        if b & 1:
            r ^= a
        b >>= 1
        a <<= 1
        if a >> 31:
            a ^= p
    return r


@test
def gold_jump_ahead():
    for c_init in (0, 1, 0x5A5A5, 2 ** 31 - 1, m.nr_c_init(1007, 19, 3)):
        x2_init = [(c_init >> i) & 1 for i in range(31)]
        x1_init = [1] + [0] * 30
        bits = m.gold_bits(c_init, 0, 3300)
        for n in (0, 1, 2, 30, 31, 32, 777, 1600, 3275, 3299):
            c = lfsr_value((0, 3), x1_init, n + 1600) ^ lfsr_value((0, 1, 2, 3), x2_init, n + 1600)
            check(bits[n] == c, f"c({n}) for c_init {c_init:#x} by x**n mod p")


@test
def gold_first_bits():
    c_init = m.nr_c_init(0, 0, 2)
    check(c_init == 3 * 2 ** 17, "c_init of cell 0 slot 0 symbol 2")
    check(m.nr_c_init(1, 1, 2) == (2 ** 17 * 17 * 3 + 2) % 2 ** 31, "c_init of cell 1 slot 1 symbol 2")
    bits = "".join(str(b) for b in m.gold_bits(c_init, 0, 32))
    check(bits == "01100100011110000101000000111000", f"first bits {bits}")
    c0 = "".join(str(b) for b in m.gold_bits(0, 0, 32))
    check(c0 == "00000010000110100001001001111010", f"c_init 0 first bits {c0}")


@test
def nr_reference_values():
    c = m.gold_bits(m.nr_c_init(5, 7, 2), 12 * 10, 12)
    ref = m.nr_reference(5, 7, 2, 10)
    check(ref == [(1 - 2 * c[2 * i], 1 - 2 * c[2 * i + 1]) for i in range(6)], "r from c(2m), c(2m+1)")
    check(all(v in (1, -1) for pair in ref for v in pair), "reference values are +-1")


@test
def qw_table():
    check(len(m.QW) == 65, "QW has 65 entries")
    check((m.QW[0], m.QW[1], m.QW[16], m.QW[32], m.QW[48], m.QW[63], m.QW[64]) == (255, 255, 236, 180, 98, 6, 0),
          "QW known values")
    for k in range(65):
        x = 255 * math.cos(math.pi * k / 128)
        check(abs(m.QW[k] - x) < 0.5, f"QW[{k}]")
    check([m.table_cos_sin(a) for a in (0, 32, 64, 96, 128, 160, 192, 224)] ==
          [(255, 0), (180, 180), (0, 255), (-180, 180), (-255, 0), (-180, -180), (0, -255), (180, -180)],
          "cos/sin quadrants")
    for a in range(256):
        c, s = m.table_cos_sin(a)
        check(abs(c - 255 * math.cos(2 * math.pi * a / 256)) < 0.5 and
              abs(s - 255 * math.sin(2 * math.pi * a / 256)) < 0.5, f"cos/sin at {a}")


@test
def zc_params():
    check(m.lte_zc_params(0, 3)[0] == 31, "N_ZC(36)")
    check(m.lte_zc_params(0, 4)[0] == 47, "N_ZC(48)")
    check(m.lte_zc_params(0, 100)[0] == 1193, "N_ZC(1200)")
    check(m.lte_zc_params(0, 3) == (31, 1, 541201), "q, R for N_ZC 31, u 0")
    n_zc, q, R = m.lte_zc_params(29, 100)
    check(q == math.floor(1193 * 30 / 31 + 0.5) and R == round(2 ** 24 / 1193), "q, R for u 29")
    check(m.lte_zc_params(30, 3) == m.lte_zc_params(0, 3), "u = cell_id mod 30")


@test
def lte_reference_values():
    check(m.lte_reference(0, 3, 0, 0) == (255, 0), "n=0: phi 0, phase 0")
    # n=1, q=1: phi=1, Phi=-R mod 2**24 = 16236015, a=(16236015+32768)>>16=248
    check(m.lte_reference(0, 3, 0, 1) == m.table_cos_sin(248), "n=1 of N_ZC 31")
    check(m.lte_reference(0, 3, 6, 1) == m.table_cos_sin(120), "n=1 with shift 6")
    # N_ZC 239, q 8, R 70198, phi 82, Phi 8224774, a 126 (125 with T one less)
    check(m.lte_reference(0, 20, 10, 85) == (-255, 13), "n=85 of N_ZC 239 with shift 10")
    for n in range(36):
        a0 = m.lte_reference(7, 3, 0, n)
        a6 = m.lte_reference(7, 3, 6, n)
        if n % 2 == 0:
            check(a6 == a0, f"shift 6 equals shift 0 at even n={n}")
        else:
            check(abs(a6[0] + a0[0]) <= 7 and abs(a6[1] + a0[1]) <= 7, f"shift 6 negates at odd n={n}")


@test
def log2_examples():
    check(m.log2_fixed(0) == 0 and m.log2_fixed(1) == 0, "L(0), L(1)")
    check(m.log2_fixed(2) == 64 and m.log2_fixed(3) == 96, "L(2), L(3)")
    check(m.log2_fixed(255) == 7 * 64 + 63 and m.log2_fixed(256) == 8 * 64, "L(255), L(256)")
    check(m.log2_fixed(2 ** 55 + 2 ** 54) == 55 * 64 + 32, "L(3 * 2**54)")


@test
def weight_examples():
    check(m.weights([100]) == [32768], "one lane")
    check(m.weights([100, 100]) == [16384, 16384], "two equal")
    check(m.weights([100, 100, 100]) == [10922, 10922, 10922], "three equal")
    check(m.weights([0, 64]) == [21845, 10922], "6 dB apart")
    check(m.weights([0, 32, 4000]) == [18724, 14043, 0], "32 apart and one far")
    check(m.weights([0, 1]) == [16644, 16513], "S = 65280 truncated to 64512")


@test
def selection():
    stats = [[1, 500, 100], [1, 400, 100], [1, 500, 100], [0, 900, 0], [1, 700, 100], [1, 100, 300], [0, 0, 0],
             [1, 600, 100]]
    kept, w = m.select(stats, 0xFF, 3)
    check(kept == [4, 7, 0], f"rank {kept}")
    check(w == [10922, 10922, 10922], "equal sn")
    kept, w = m.select(stats, {0, 1, 2, 3}, 3)
    check(kept == [0, 2, 1], f"ties to the lower lane {kept}")
    kept, w = m.select(stats, {5}, 3)
    check((kept, w) == ([5], [32768]), "negative sinr still kept")
    kept, w = m.select(stats, {3, 6}, 3)
    check((kept, w) == ([3, 6], [16384, 16384]), "no valid word")
    invalid = [[0, 0, 0]] * 8
    check(m.select(invalid, {1, 3, 5, 6}, 3) == ([1, 3, 5], [10922] * 3), "no valid word: lowest lanes")
    kept, w = m.select(stats, {1, 3, 6, 7}, 2)
    check(kept == [7, 1], "invalid words are not candidates")
    check(m.select(stats, 0, 3) == ([], []), "empty mask")


@test
def selection_single():
    stats = [[1, 500, 100], [1, 400, 100], [1, 500, 100], [0, 900, 0], [1, 700, 100], [1, 100, 300], [0, 0, 0],
             [1, 600, 100]]
    check(m.select(stats, 0xFF, 1) == ([4], [32768]), "first of the ranking")
    check(m.select(stats, {0, 1, 2, 3}, 1) == ([0], [32768]), "tie to the lower lane")
    check(m.select(stats, {1, 3, 6, 7}, 1) == ([7], [32768]), "an invalid word is no candidate")
    check(m.select(stats, {5, 6}, 1) == ([5], [32768]), "negative sinr still kept")
    check(m.select(stats, {3, 6}, 1) == ([3], [32768]), "no valid word: lowest lane of the mask")
    invalid = [[0, 0, 0]] * 8
    check(m.select(invalid, {6, 1, 5}, 1) == ([1], [32768]), "no valid word: lowest lane")
    check(m.select(stats, 0, 1) == ([], []) and m.select(stats, set(), 1) == ([], []), "empty mask")


@test
def compression_example():
    acc_i, acc_q, emax = m.combine_re([2], [32768], {2: (100, -37, 5)})
    check((acc_i, acc_q, emax) == (3276800, -1212416, 5), "one lane combine")
    mant, E = m.compress_prb([(acc_i, acc_q)] + [(0, 0)] * 11, emax)
    check(E == 4 and mant[0] == (200, -74), f"compress {mant[0]} E={E}")
    acc = m.combine_re([0, 1], [16384, 16384], [(10, 20, 3), (11, -5, 1)])
    check(acc == (10 * 16384 + ((11 * 16384) >> 2), 20 * 16384 + ((-5 * 16384) >> 2), 3), "align to emax")
    rnd = random.Random(3)
    prb_res = {l: ([rnd.randrange(-256, 256) for _ in range(12)], [rnd.randrange(-256, 256) for _ in range(12)],
                   rnd.randrange(16)) for l in (1, 4, 6)}
    accs, emax = m.combine_prb([4, 1, 6], [20000, 9000, 3768], prb_res)
    check(accs == [m.combine_re([4, 1, 6], [20000, 9000, 3768],
                                {l: (v[0][k], v[1][k], v[2]) for l, v in prb_res.items()})[:2] for k in range(12)]
          and emax == max(v[2] for v in prb_res.values()), "combine_prb is combine_re over 12 REs")
    mant, E = m.compress_prb([(3, -2)] * 12, 0)
    check((mant[0], E) == ((0, 0), 0), "E below 0, rounding")
    mant, E = m.compress_prb([(1 << 24, -(1 << 24)), (100 << 15, -3 << 14)] + [(0, 0)] * 10, 15)
    check((mant[0], mant[1], E) == ((255, -256), (100, -1), 15), "E above 15, saturation")
    mant, E = m.compress_prb([(-8388608, 8388607)] * 12, 7)
    check((mant[0], E) == ((-256, 255), 7), "full scale")


@test
def word_formats():
    w = m.re_word(-1, 1, 15, 1)
    check(w == 0x1FF | (1 << 9) | (15 << 18) | (1 << 22), "RE word bits")
    check(m.parse_re_word(w) == (-1, 1, 15, 1), "RE word parse")
    check(m.parse_re_word(m.re_word(-256, 255, 0, 0) | (0x1FF << 23)) == (-256, 255, 0, 0), "reserved ignored")
    s = m.Section(tag=0xA5, slot=19, symbol=13, first_prb=272, prb_count=273, dmrs_symbol=2, dmrs=True,
                  two_ports=True, shift=11)
    w = s.alloc_word()
    check(w == 0xA5 | 19 << 8 | 13 << 13 | 272 << 17 | 273 << 26 | 2 << 35 | 1 << 39 | 1 << 40 | 11 << 41,
          "allocation word bits")
    check(m.Section.from_word(w) == s, "allocation word round trip")


# End to end

def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def full_sections(slot, n_prb, symbols, dmrs_symbol, **kw):
    return [m.Section(tag=0x40 + x, slot=slot, symbol=x, first_prb=0, prb_count=n_prb, dmrs_symbol=dmrs_symbol,
                      dmrs=(x == dmrs_symbol), **kw) for x in range(symbols)]


def lane_symbols(sections, n_prb, symbols, value, exp):
    out = {}
    for x in range(symbols):
        secs = sorted((s for s in sections if s.symbol == x), key=lambda s: s.first_prb)
        res = []
        for t in range(2):
            for s in secs:
                for p in range(s.first_prb, s.first_prb + s.prb_count):
                    for k in range(12):
                        i, q = value(x, t, p, k)
                        res.append((m.re_word(i, q, exp(x, t, p), t), s.tag))
        out[x] = res
    return out


def nr_dmrs_value(cell, slot, d, g, channel, noise=None, rnd=None):
    rnd = rnd or random.Random(0)

    def value(x, t, p, k):
        if x == d and k % 2 == g:
            y = cmul(m.nr_reference(cell, slot, d, p)[k // 2], channel(t, p, k // 2))
            if noise:
                y = (y[0] + noise[(x, t, p, k)][0], y[1] + noise[(x, t, p, k)][1])
            return y
        return rnd.randrange(-256, 256), rnd.randrange(-256, 256)
    return value


@test
def nr_noiseless_single_lane():
    cell, slot, d, n_prb = 101, 6, 2, 4
    cfg = m.Config(cell_id=cell, n_prb=n_prb, lane_enable=0x01)
    u = m.Ulc(cfg)
    check(all(w[0] == 0 for lane in u.stats for w in lane), "invalid after reset")
    secs = full_sections(slot, n_prb, 14, d)
    chan = {0: (37, -52), 1: (-90, 11)}
    exps = {0: 3, 1: 6}
    value = nr_dmrs_value(cell, slot, d, 0, lambda t, p, i: chan[t])
    lane = lane_symbols(secs, n_prb, 14, value, lambda x, t, p: exps[t])
    out = u.run_slot(slot, secs, [lane])
    P = sum((24 * (chan[t][0] ** 2 + chan[t][1] ** 2)) << (2 * exps[t]) for t in range(2))
    for p in range(n_prb):
        check(u.stats[0][p] == [1, m.log2_fixed(P), 0], f"PRB {p} stats {u.stats[0][p]}")
    check(len(out) == 14 * 24 * n_prb, "output length")
    for n, (word, tag) in enumerate(out):
        x, r = divmod(n, 24 * n_prb)
        t = r // (12 * n_prb)
        i, q, E, stream = m.parse_re_word(word)
        ii, qq, e, _ = m.parse_re_word(lane[x][r][0])
        check(tag == ((slot & 15) << 4 | x) and stream == t, "output order and tag")
        check(i * 2 ** E == ii * 2 ** e and q * 2 ** E == qq * 2 ** e, f"single lane passes RE {n} unchanged")
    check(u.live == [0] and u.zero_symbols == 0, "one live lane")


@test
def nr_two_ports_despread():
    cell, slot, d, n_prb = 3, 1, 2, 2
    rnd = random.Random(5)
    noise = {(d, t, p, k): (rnd.randint(-6, 6), rnd.randint(-6, 6)) for t in range(2) for p in range(n_prb)
             for k in range(12)}
    h0, h1 = (40, 25), (-30, 45)

    def two_port_channel(t, p, i):
        s = 1 if i % 2 == 0 else -1
        return h0[0] + s * h1[0], h0[1] + s * h1[1]

    def run(two_ports, channel):
        u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, lane_enable=0x01))
        secs = full_sections(slot, n_prb, 14, d, two_ports=two_ports, shift=1)
        lane = lane_symbols(secs, n_prb, 14, nr_dmrs_value(cell, slot, d, 1, channel, noise),
                            lambda x, t, p: 2)
        u.run_slot(slot, secs, [lane])
        return [w[2] for w in u.stats[0]]

    ln_two = run(True, two_port_channel)
    ln_noise_only = run(True, lambda t, p, i: (0, 0))
    ln_one = run(False, two_port_channel)
    check(ln_two == ln_noise_only, f"two ports: noise {ln_two} equals the noise alone {ln_noise_only}")
    h1_floor = m.log2_fixed(2 * 5 * (4 * (h1[0] ** 2 + h1[1] ** 2)) << 4)
    check(all(v > h1_floor for v in ln_one), f"one-port reading {ln_one} shows 2|h1|^2 (> {h1_floor})")
    check(all(v < h1_floor - 5 * 64 for v in ln_two), "two-port noise far below")
    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, lane_enable=0x01))
    secs = full_sections(slot, n_prb, 14, d, two_ports=True, shift=1)
    lane = lane_symbols(secs, n_prb, 14, nr_dmrs_value(cell, slot, d, 1, two_port_channel), lambda x, t, p: 2)
    u.run_slot(slot, secs, [lane])
    P = (2 * 3 * 16 * (h0[0] ** 2 + h0[1] ** 2 + h1[0] ** 2 + h1[1] ** 2)) << 4
    check(all(w == [1, m.log2_fixed(P), 0] for w in u.stats[0]), "noiseless two ports: a = 4 h0, b = 4 h1")


def lte_constant_estimate(cell, prb_count, shift):
    for H in [(h_i, h_q) for h_i in range(-90, 91, 15) for h_q in range(-90, 91, 15) if h_i or h_q]:
        ys = []
        for n in range(12 * prb_count):
            ri, rq = m.lte_reference(cell, prb_count, shift, n)
            mag = ri * ri + rq * rq
            ci = int((H[0] * ri - H[1] * rq) * 256 / mag)
            cq = int((H[0] * rq + H[1] * ri) * 256 / mag)
            found = [(yi, yq) for yi in range(ci - 4, ci + 5) for yq in range(cq - 4, cq + 5)
                     if -256 <= yi <= 255 and -256 <= yq <= 255
                     and ((yi * ri + yq * rq) >> 8, (yq * ri - yi * rq) >> 8) == H]
            if not found:
                break
            ys.append(found[0])
        else:
            return H, ys
    raise AssertionError("no exact LTE test vector")


@test
def lte_shift6():
    cell, slot, d, n_prb = 77, 4, 3, 4
    H, ys = lte_constant_estimate(cell, 3, 6)

    def run(shift):
        u = m.Ulc(m.Config(cell_id=cell, lte=True, n_prb=n_prb, symbols_per_slot=7, lane_enable=0x04))
        secs = []
        for x in range(7):
            secs.append(m.Section(tag=2 * x, slot=slot, symbol=x, first_prb=0, prb_count=1, dmrs_symbol=d,
                                  dmrs=(x == d)))
            secs.append(m.Section(tag=2 * x + 1, slot=slot, symbol=x, first_prb=1, prb_count=3, dmrs_symbol=d,
                                  dmrs=(x == d), shift=shift))
        lane = lane_symbols(secs, n_prb, 7, lambda x, t, p, k: ys[12 * (p - 1) + k] if x == d and p else (t, k),
                            lambda x, t, p: 4)
        u.run_slot(slot, secs, [None, None, lane])
        return u.stats[2]

    st6 = run(6)
    P = 2 * 12 * (H[0] ** 2 + H[1] ** 2) << 8
    check(st6[0] == [0, 0, 0], "one-PRB section not estimated")
    check(all(w == [1, m.log2_fixed(P), 0] for w in st6[1:]), f"matching shift 6: {st6}")
    st0 = run(0)
    check(all(w[0] == 1 and w[2] > w[1] for w in st0[1:]), f"shift-0 reference reads noise above power: {st0}")


@test
def lte_two_ports_shift_0_and_6():
    cell, slot, d, n_prb = 12, 8, 3, 4
    h0, h1 = (70, -20), (-35, 60)

    def value(x, t, p, k):
        if x != d:
            return 0, 0
        n = 12 * p + k
        r0 = m.lte_reference(cell, n_prb, 0, n)
        r6 = m.lte_reference(cell, n_prb, 6, n)
        y = [a + b for a, b in zip(cmul(r0, h0), cmul(r6, h1))]
        return y[0] >> 8, y[1] >> 8

    def run(two_ports):
        u = m.Ulc(m.Config(cell_id=cell, lte=True, n_prb=n_prb, symbols_per_slot=7, lane_enable=0x80))
        secs = full_sections(slot, n_prb, 7, d, two_ports=two_ports, shift=0)
        lane = lane_symbols(secs, n_prb, 7, value, lambda x, t, p: 0)
        u.run_slot(slot, secs, [None] * 7 + [lane])
        return u.stats[7][0]

    two, one = run(True), run(False)
    check(two[1] - two[2] > 8 * 64, f"two ports despread: sp - sn = {two[1] - two[2]}")
    check(one[2] > one[1], f"one port reads h1 as noise: {one}")


@test
def lte_small_sections_not_estimated():
    cell, slot, d, n_prb = 9, 0, 3, 6
    secs = []
    for x in range(7):
        for j, (f, c) in enumerate(((0, 1), (1, 2), (3, 3))):
            secs.append(m.Section(tag=3 * x + j, slot=slot, symbol=x, first_prb=f, prb_count=c, dmrs_symbol=d,
                                  dmrs=(x == d)))
    rnd = random.Random(2)
    lane = lane_symbols(secs, n_prb, 7, lambda x, t, p, k: (rnd.randrange(-256, 256), rnd.randrange(-256, 256)),
                        lambda x, t, p: 1)
    u = m.Ulc(m.Config(cell_id=cell, lte=True, n_prb=n_prb, symbols_per_slot=7, lane_enable=0x01))
    u.run_slot(slot, secs, [lane])
    check([w[0] for w in u.stats[0]] == [0, 0, 0, 1, 1, 1], f"one and two PRB sections keep stats {u.stats[0]}")


@test
def smoothing_and_loss():
    cell, d, n_prb = 0, 2, 1
    cfg = m.Config(cell_id=cell, n_prb=n_prb, lane_enable=0x03, iir_shift=2)
    u = m.Ulc(cfg)
    exps = [0]

    def lanes(slot, with_lane1):
        secs = full_sections(slot, n_prb, 14, d)
        value = nr_dmrs_value(cell, slot, d, 0, lambda t, p, i: (100, 0))
        l0 = lane_symbols(secs, n_prb, 14, value, lambda x, t, p: exps[0])
        l1 = lane_symbols(secs, n_prb, 14, value, lambda x, t, p: 0) if with_lane1 else None
        return secs, [l0, l1]

    secs, ls = lanes(0, True)
    u.run_slot(0, secs, ls)
    lp0 = u.stats[0][0][1]
    check(u.stats[0][0] == u.stats[1][0] == [1, lp0, 0], "first update takes LP")
    exps[0] = 3
    secs, ls = lanes(1, False)
    out = u.run_slot(1, secs, ls)
    lp1 = m.log2_fixed((48 * 10000) << 6)
    check(u.stats[0][0] == [1, lp0 + ((lp1 - lp0) >> 2), 0], "IIR with shift 2")
    check(u.stats[1][0] == [1, lp0, 0] and u.live == [0], "lost lane keeps its stats")
    del ls[0][5]
    out = u.run_slot(1, secs, ls)
    check(u.masks[5] == [] and u.zero_symbols == 1, "symbol 5 not landed: zero symbol")
    check([w for w, _ in out[5 * 24:6 * 24]] == [m.re_word(0, 0, 0, n // 12) for n in range(24)], "zero symbol words")
    ls[0][3] = [(w, 0x99) for w, _ in ls[0][3][:1]] + ls[0][3]
    out = u.run_slot(1, secs, ls)
    check(u.dropped[0] == 1 and u.masks[3] == [0], "unknown tag dropped, symbol still lands")
    ls[0][4] = ls[0][4][:-1]
    out = u.run_slot(1, secs, ls)
    check(u.masks[4] == [], "a short symbol does not land")
    check(u.zero_symbols == 1 + 1 + 2, "zero symbols counted")
    del ls[0][d]
    out = u.run_slot(1, secs, ls)
    check(u.live == [] and u.zero_symbols == 4 + 14, "no live lane: every symbol zero")


@test
def combining_three_lanes():
    cell, slot, d, n_prb = 4, 2, 2, 1
    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb))
    secs = full_sections(slot, n_prb, 14, d)
    rnd = random.Random(11)
    gains = [(20, 0), (60, 10), (5, 5), (50, -50), (0, 0), (30, 30), (70, 0), (1, 1)]
    lanes = []
    for l in range(8):
        noise = {(d, t, 0, k): (rnd.randint(-3, 3), rnd.randint(-3, 3)) for t in range(2) for k in range(12)}
        value = nr_dmrs_value(cell, slot, d, 0, lambda t, p, i, g=gains[l]: g, noise, random.Random(l))
        lanes.append(lane_symbols(secs, n_prb, 14, value, lambda x, t, p, l=l: l % 4))
    out = u.run_slot(slot, secs, lanes)
    stats = [u.stats[l][0] for l in range(8)]
    kept, w = m.select(stats, 0xFF, 3)
    check(len(kept) == 3 and sum(w) <= 32768 + 1024, "three kept")
    x = 0
    for t in range(2):
        accs = []
        for k in range(12):
            res = {l: m.parse_re_word(lanes[l][x][t * 12 + k][0])[:3] for l in kept}
            emax = max(r[2] for r in res.values())
            acc = [sum((wi * res[l][j]) >> (emax - res[l][2]) for l, wi in zip(kept, w)) for j in range(2)]
            accs.append(tuple(acc))
        mant, E = m.compress_prb(accs, emax)
        check([w_ for w_, _ in out[t * 12:t * 12 + 12]] == [m.re_word(a, b, E, t) for a, b in mant],
              f"stream {t} combined")


@test
def changes_in_traffic():
    cell, d, n_prb = 9, 2, 2
    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, lane_enable=0x03, iir_shift=1))

    def lanes(slot, gains):
        secs = full_sections(slot, n_prb, 14, d)
        result = []
        for gain in gains:
            value = nr_dmrs_value(cell, slot, d, 0, lambda t, p, i, gain=gain: (gain, 0), rnd=random.Random(slot))
            result.append(lane_symbols(secs, n_prb, 14, value, lambda x, t, p: 0))
        return secs, result

    secs, ls = lanes(0, (90, 40))
    u.run_slot(0, secs, ls, held_from=6)
    check(u.masks[:6] == [[0, 1]] * 6 and u.masks[6:] == [[]] * 8, "held symbols land in no lane")
    check(u.zero_symbols == 8, "held symbols counted as zero symbols")
    lane1 = [list(w) for w in u.stats[1]]

    u.change(lane_enable=0x01)
    check(u.config.lane_enable == 0x03, "a change waits for the next slot")
    secs, ls = lanes(1, (90, 40))
    u.run_slot(1, secs, ls)
    check(u.live == [0] and u.stats[1] == lane1, "a disabled lane keeps its statistics")

    u.change(run=False)
    secs, ls = lanes(2, (90, 40))
    try:
        u.run_slot(2, secs, ls)
    except ValueError:
        pass
    else:
        raise AssertionError("a slot ran with CONTROL.run cleared")
    u.change(run=True, lane_enable=0x03)
    secs, ls = lanes(2, (90, 70))
    u.run_slot(2, secs, ls)
    fresh = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, lane_enable=0x02, iir_shift=1))
    fresh.run_slot(2, secs, ls)
    smoothed = [m.smooth(lane1[p], fresh.stats[1][p][1], fresh.stats[1][p][2], 1) for p in range(n_prb)]
    check(u.live == [0, 1] and u.stats[1] == smoothed and lane1 != smoothed,
          "the lane comes back and smooths on its old statistics")
    for bad in ({"n_prb": 4}, {"cell_id": 1}):
        try:
            u.change(**bad)
        except ValueError:
            continue
        raise AssertionError(f"accepted {bad} in traffic")


def single_lanes(cell, slot, d, n_prb, gains, sections=None):
    secs = sections or full_sections(slot, n_prb, 14, d)
    lanes = []
    for l, gain in enumerate(gains):
        if gain is None:
            lanes.append(None)
            continue
        value = nr_dmrs_value(cell, slot, d, 0, lambda t, p, i, gain=gain: (gain[p % len(gain)], 0),
                              rnd=random.Random(40 + l))
        lanes.append(lane_symbols(secs, n_prb, 14, value, lambda x, t, p, l=l: (l + p + t) % 3))
    return secs, lanes


def passed_through(out, lanes, expected_lane, n_prb, symbols):
    # one kept lane at weight 32768 reaches the DU port unchanged, up to the exponent
    for x in symbols:
        for r in range(24 * n_prb):
            i, q, E, _ = m.parse_re_word(out[x * 24 * n_prb + r][0])
            lane = expected_lane(x, (r % (12 * n_prb)) // 12)
            ii, qq, e, _ = m.parse_re_word(lanes[lane][x][r][0])
            if i * 2 ** E != ii * 2 ** e or q * 2 ** E != qq * 2 ** e:
                return False
    return True


@test
def single_keeps_first_lane():
    cell, slot, d, n_prb = 21, 3, 2, 3
    gains = [(30, 90, 10), None, (80, 20, 40), (60, 60, 95), None, (10, 40, 70)]
    secs, lanes = single_lanes(cell, slot, d, n_prb, gains)
    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2, single=True))
    out = u.run_slot(slot, secs, lanes)
    first = [m.select([u.stats[l][p] for l in range(8)], u.live, 2)[0][0] for p in range(n_prb)]
    check(u.live == [0, 2, 3, 5] and len(set(first)) == 3, f"each PRB ranks another lane first: {first}")
    check(passed_through(out, lanes, lambda x, p: first[p], n_prb, range(14)), "the first lane passes alone")
    both = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2)).run_slot(slot, secs, lanes)
    check(both != out and not passed_through(both, lanes, lambda x, p: first[p], n_prb, range(14)),
          "with single at 0 two lanes are combined")


@test
def single_without_valid_statistics():
    cell, slot, d, n_prb = 5, 7, 2, 3
    # PRB 2 has no DMRS section, so no lane of the mask has a valid word for it
    secs = [m.Section(tag=2 * x, slot=slot, symbol=x, first_prb=0, prb_count=2, dmrs_symbol=d, dmrs=(x == d))
            for x in range(14)]
    secs += [m.Section(tag=2 * x + 1, slot=slot, symbol=x, first_prb=2, prb_count=1, dmrs_symbol=d)
             for x in range(14)]
    gains = [None, (20, 20, 20), None, (90, 90, 90), (50, 50, 50)]
    _, lanes = single_lanes(cell, slot, d, n_prb, gains, secs)
    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2, single=True))
    out = u.run_slot(slot, secs, lanes)
    check([u.stats[l][2][0] for l in (1, 3, 4)] == [0, 0, 0], "PRB 2 has no valid word")
    first = [m.select([u.stats[l][p] for l in range(8)], u.live, 2)[0][0] for p in range(n_prb)]
    check(first[:2] != [1, 1] and first[2] == 1, f"first lanes {first}")
    check(passed_through(out, lanes, lambda x, p: first[p], n_prb, range(14)),
          "PRB 2 takes lane 1, the lowest of the mask")


@test
def single_empty_mask():
    cell, slot, d, n_prb = 5, 8, 2, 2
    secs, lanes = single_lanes(cell, slot, d, n_prb, [(70,), (30,)])
    del lanes[0][6]
    del lanes[1][6]
    del lanes[1][9]
    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2, single=True))
    out = u.run_slot(slot, secs, lanes)
    check(u.masks[6] == [] and u.masks[9] == [0] and u.zero_symbols == 1, "symbol 6 lands in no lane")
    check([w for w, _ in out[6 * 24 * n_prb:7 * 24 * n_prb]] == [m.re_word(0, 0, 0, n // (12 * n_prb))
                                                                for n in range(24 * n_prb)], "zero symbol words")
    check(passed_through(out, lanes, lambda x, p: 0, n_prb, [x for x in range(14) if x != 6]),
          "the stronger lane alone elsewhere")


@test
def single_changes_between_slots():
    cell, d, n_prb = 9, 2, 2
    gains = [(40, 90), (90, 40), (60, 60)]
    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2))
    secs, lanes = single_lanes(cell, 0, d, n_prb, gains)
    u.run_slot(0, secs, lanes)
    u.change(single=True)
    check(not u.config.single, "a change of single waits for the next slot")
    secs, lanes = single_lanes(cell, 1, d, n_prb, gains)
    out = u.run_slot(1, secs, lanes)
    check(u.config.single, "single in force from the next slot")
    first = [m.select([u.stats[l][p] for l in range(8)], u.live, 2)[0][0] for p in range(n_prb)]
    check(first == [1, 0], f"first lanes {first}")
    check(passed_through(out, lanes, lambda x, p: first[p], n_prb, range(14)), "one lane under single")
    u.change(single=False, lane_enable=0x05)
    secs, lanes = single_lanes(cell, 2, d, n_prb, gains)
    out = u.run_slot(2, secs, lanes)
    check(not u.config.single and u.live == [0, 2], "single cleared with a lane change")
    check(not passed_through(out, lanes, lambda x, p: 2 if p else 0, n_prb, range(14)), "two lanes again")


@test
def run_slot_rejects_bad_input():
    u = m.Ulc(m.Config(n_prb=2))
    for bad in ([], [m.Section(1, 0, 0, 0, 2, 2), m.Section(2, 0, 1, 0, 2, 3)],
                [m.Section(1, 0, 0, 0, 2, 2), m.Section(17, 0, 0, 1, 1, 2)]):
        try:
            u.run_slot(0, bad, [])
        except ValueError:
            continue
        raise AssertionError(f"accepted {bad}")


def main():
    passed = failed = 0
    for fn in TESTS:
        try:
            fn()
            passed += 1
        except Exception as e:
            failed += 1
            print(f"FAIL {fn.__name__}: {type(e).__name__}: {e}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
