import dataclasses
import math
from dataclasses import dataclass
from functools import lru_cache

KEEP_DEFAULT = 3
LANES = 8
IDENTITY = 0x554C4302
MAX_PRB = 273
NC = 1600
T = 1398101
GOLD_CACHE_BITS = 2 * 6 * MAX_PRB


def _round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


QW = [_round_half_away(255 * math.cos(math.pi * k / 128)) for k in range(65)]


def bitlen(x):
    return x.bit_length()


def sat9(x):
    return -256 if x < -256 else 255 if x > 255 else x


# Data formats

def re_word(i, q, exp, stream):
    return (i & 0x1FF) | ((q & 0x1FF) << 9) | ((exp & 0xF) << 18) | ((stream & 1) << 22)


def _signed9(x):
    return x - 512 if x & 0x100 else x


def parse_re_word(w):
    return (_signed9(w & 0x1FF), _signed9((w >> 9) & 0x1FF), (w >> 18) & 0xF, (w >> 22) & 1)


@dataclass
class Section:
    tag: int
    slot: int
    symbol: int
    first_prb: int
    prb_count: int
    dmrs_symbol: int
    dmrs: bool = False
    two_ports: bool = False
    shift: int = 0

    def alloc_word(self) -> int:
        return ((self.tag & 0xFF)
                | ((self.slot & 0x1F) << 8)
                | ((self.symbol & 0xF) << 13)
                | ((self.first_prb & 0x1FF) << 17)
                | ((self.prb_count & 0x1FF) << 26)
                | ((self.dmrs_symbol & 0xF) << 35)
                | (int(bool(self.dmrs)) << 39)
                | (int(bool(self.two_ports)) << 40)
                | ((self.shift & 0xF) << 41))

    @staticmethod
    def from_word(w):
        return Section(tag=w & 0xFF,
                       slot=(w >> 8) & 0x1F,
                       symbol=(w >> 13) & 0xF,
                       first_prb=(w >> 17) & 0x1FF,
                       prb_count=(w >> 26) & 0x1FF,
                       dmrs_symbol=(w >> 35) & 0xF,
                       dmrs=bool((w >> 39) & 1),
                       two_ports=bool((w >> 40) & 1),
                       shift=(w >> 41) & 0xF)


@dataclass
class Config:
    cell_id: int = 0
    lte: bool = False
    n_prb: int = 273
    symbols_per_slot: int = 14
    slots_per_frame: int = 20
    iir_shift: int = 2
    lane_enable: int = 0xFF
    keep: int = KEEP_DEFAULT
    single: bool = False


# NR reference

def _gold_run(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    out = []
    for n in range(NC + length):
        if n >= NC:
            out.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return out


@lru_cache(maxsize=64)
def _gold_cached(c_init):
    return tuple(_gold_run(c_init, GOLD_CACHE_BITS))


def gold_bits(c_init: int, start: int, count: int) -> list[int]:
    if start + count <= GOLD_CACHE_BITS:
        return list(_gold_cached(c_init)[start:start + count])
    return _gold_run(c_init, start + count)[start:]


def nr_c_init(cell_id, slot, dmrs_symbol) -> int:
    return (2 ** 17 * (14 * slot + dmrs_symbol + 1) * (2 * cell_id + 1) + 2 * cell_id) % 2 ** 31


def nr_reference(cell_id, slot, dmrs_symbol, prb) -> list[tuple[int, int]]:
    c = gold_bits(nr_c_init(cell_id, slot, dmrs_symbol), 12 * prb, 12)
    return [(1 - 2 * c[2 * i], 1 - 2 * c[2 * i + 1]) for i in range(6)]


# LTE reference

def _is_prime(n):
    if n < 2:
        return False
    k = 2
    while k * k <= n:
        if n % k == 0:
            return False
        k += 1
    return True


def lte_zc_params(cell_id, prb_count) -> tuple[int, int, int]:
    if prb_count < 1:
        raise ValueError("prb_count must be 1 or more")
    M = 12 * prb_count
    n_zc = M - 1
    while not _is_prime(n_zc):
        n_zc -= 1
    u = cell_id % 30
    q = (2 * n_zc * (u + 1) + 31) // 62
    R = (2 ** 25 + n_zc) // (2 * n_zc)
    return n_zc, q, R


def table_cos_sin(a):
    if a <= 64:
        return QW[a], QW[64 - a]
    if a <= 128:
        return -QW[128 - a], QW[a - 64]
    if a <= 192:
        return -QW[a - 128], -QW[192 - a]
    return QW[256 - a], -QW[a - 192]


def _lte_phase_index(n_zc, q, R, shift, n):
    m = n % n_zc
    phi = (q * m * (m + 1) // 2) % n_zc
    Phi = (-phi * R + ((shift * n) % 12) * T) % 2 ** 24
    return ((Phi + 2 ** 15) >> 16) % 256


def lte_reference(cell_id, prb_count, shift, n) -> tuple[int, int]:
    n_zc, q, R = lte_zc_params(cell_id, prb_count)
    return table_cos_sin(_lte_phase_index(n_zc, q, R, shift, n))


@lru_cache(maxsize=256)
def _lte_section_reference(cell_id, prb_count, shift):
    n_zc, q, R = lte_zc_params(cell_id, prb_count)
    return tuple(table_cos_sin(_lte_phase_index(n_zc, q, R, shift, n)) for n in range(12 * prb_count))


# Estimation

def log2_fixed(x: int) -> int:
    if x < 1:
        return 0
    b = bitlen(x)
    return 64 * (b - 1) + (((x << 6) >> (b - 1)) & 63)


def _prb_reference(lte, cell_id, slot, dmrs_symbol, section, prb):
    if lte:
        ref = _lte_section_reference(cell_id, section.prb_count, section.shift)
        base = 12 * (prb - section.first_prb)
        return ref[base:base + 12], range(12), 8
    g = section.shift & 1
    return nr_reference(cell_id, slot, dmrs_symbol, prb), [2 * i + g for i in range(6)], 0


def _power_noise(h, two_ports):
    if two_ports:
        a = [(h[2 * k][0] + h[2 * k + 1][0], h[2 * k][1] + h[2 * k + 1][1]) for k in range(len(h) // 2)]
        b = [(h[2 * k][0] - h[2 * k + 1][0], h[2 * k][1] - h[2 * k + 1][1]) for k in range(len(h) // 2)]
        P = sum(x * x + y * y for x, y in a) + sum(x * x + y * y for x, y in b)
        N = 0
        for k in range(len(a) - 1):
            N += (a[k + 1][0] - a[k][0]) ** 2 + (a[k + 1][1] - a[k][1]) ** 2
            N += (b[k + 1][0] - b[k][0]) ** 2 + (b[k + 1][1] - b[k][1]) ** 2
        return P, N
    P = sum(x * x + y * y for x, y in h)
    N = sum((h[k + 1][0] - h[k][0]) ** 2 + (h[k + 1][1] - h[k][1]) ** 2 for k in range(len(h) - 1))
    return P, N


def _estimate(ref, pos, gain, two_ports, res, exps):
    P = 0
    N = 0
    for t in range(2):
        h = []
        for (ri, rq), k in zip(ref, pos):
            yi, yq = res[t][k]
            h.append(((yi * ri + yq * rq) >> gain, (yq * ri - yi * rq) >> gain))
        P_t, N_t = _power_noise(h, two_ports)
        P += P_t << (2 * exps[t])
        N += N_t << (2 * exps[t])
    return log2_fixed(P), log2_fixed(N)


def estimate_prb(lte, cell_id, slot, dmrs_symbol, section, prb, res, exps) -> tuple[int, int]:
    ref, pos, gain = _prb_reference(lte, cell_id, slot, dmrs_symbol, section, prb)
    return _estimate(ref, pos, gain, section.two_ports, res, exps)


def is_estimated(section, dmrs_symbol, lte):
    return (section.symbol == dmrs_symbol and bool(section.dmrs)
            and (not lte or section.prb_count >= 3))


def smooth(word, LP, LN, s):
    valid, sp, sn = word
    if not valid:
        return [1, LP, LN]
    return [1, sp + ((LP - sp) >> s), sn + ((LN - sn) >> s)]


# Selection

def weights(sn_list: list[int]) -> list[int]:
    lmin = min(sn_list)
    r = []
    for sn in sn_list:
        d = sn - lmin
        r.append(((128 - (d & 63)) << 9) >> ((d >> 6) + 1))
    S = sum(r)
    inv = 2 ** 31 // ((S >> 10) << 10)
    return [(r_i * inv) >> 16 for r_i in r]


def _mask_lanes(mask, n_lanes):
    if isinstance(mask, int):
        return [l for l in range(n_lanes) if (mask >> l) & 1]
    return sorted(l for l in set(mask) if 0 <= l < n_lanes)


def select(stats, mask, keep) -> tuple[list[int], list[int]]:
    lanes = _mask_lanes(mask, len(stats))
    if not lanes:
        return [], []
    candidates = [l for l in lanes if stats[l][0]]
    if not candidates:
        kept = lanes[:keep]
        return kept, weights([0] * len(kept))
    ranked = sorted(candidates, key=lambda l: (stats[l][2] - stats[l][1], l))
    kept = ranked[:keep]
    return kept, weights([stats[l][2] for l in kept])


# Combining and compression

def combine_re(kept, weights, lane_res) -> tuple[int, int, int]:
    emax = max(lane_res[l][2] for l in kept)
    acc_i = 0
    acc_q = 0
    for l, w in zip(kept, weights):
        m_i, m_q, e = lane_res[l]
        acc_i += (w * m_i) >> (emax - e)
        acc_q += (w * m_q) >> (emax - e)
    return acc_i, acc_q, emax


def combine_prb(kept, weights, prb_res):
    emax = max(prb_res[l][2] for l in kept)
    acc_i = [0] * 12
    acc_q = [0] * 12
    for l, w in zip(kept, weights):
        m_i, m_q, e = prb_res[l]
        acc_i = [a + ((w * m) >> (emax - e)) for a, m in zip(acc_i, m_i)]
        acc_q = [a + ((w * m) >> (emax - e)) for a, m in zip(acc_q, m_q)]
    return list(zip(acc_i, acc_q)), emax


def compress_prb(accs: list[tuple[int, int]], emax: int) -> tuple[list[tuple[int, int]], int]:
    A = 0
    for acc_i, acc_q in accs:
        A |= (acc_i ^ (acc_i >> 25)) | (acc_q ^ (acc_q >> 25))
    s0 = max(0, bitlen(A) - 8)
    E = emax - 15 + s0
    if E < 0:
        E, s = 0, 15 - emax
    elif E > 15:
        E, s = 15, 30 - emax
    else:
        s = s0
    rnd = (1 << (s - 1)) if s > 0 else 0
    return [(sat9((acc_i + rnd) >> s), sat9((acc_q + rnd) >> s)) for acc_i, acc_q in accs], E


# Top

class _Symbol:
    __slots__ = ("m_i", "m_q", "exp")

    def __init__(self, m_i, m_q, exp):
        self.m_i = m_i
        self.m_q = m_q
        self.exp = exp


class Ulc:
    def __init__(self, config: Config):
        if config.keep not in (2, 3):
            raise ValueError("keep must be 2 or 3")
        if not 1 <= config.n_prb <= MAX_PRB:
            raise ValueError("n_prb out of range")
        if not 0 <= config.iir_shift <= 7:
            raise ValueError("iir_shift out of range")
        self.config = config
        self.stats = [[[0, 0, 0] for _ in range(config.n_prb)] for _ in range(LANES)]
        self.zero_symbols = 0
        self.dropped = [0] * LANES
        self.live = []
        self.masks = []
        self.run = True
        self.pending = {}

    def change(self, **fields):
        # A register write that reaches the strip while a slot is being combined
        # comes into force at the next slot start, so it applies to the next run_slot.
        # The carrier is set only while CONTROL.run is 0, and with a new model.
        for name in fields:
            if name not in ("lane_enable", "iir_shift", "run", "single"):
                raise ValueError(f"{name} is not changed in traffic")
        self.pending.update(fields)

    def _apply_pending(self):
        fields = dict(self.pending)
        self.pending = {}
        self.run = bool(fields.pop("run", self.run))
        if fields:
            config = dataclasses.replace(self.config, **fields)
            if not 0 <= config.iir_shift <= 7:
                raise ValueError("iir_shift out of range")
            self.config = config

    def _check_sections(self, slot, sections):
        cfg = self.config
        if not sections:
            raise ValueError("a slot needs at least one section")
        dmrs_symbol = sections[0].dmrs_symbol
        if not 0 <= dmrs_symbol < cfg.symbols_per_slot:
            raise ValueError("dmrs_symbol out of range")
        by_symbol = {}
        for s in sections:
            if s.dmrs_symbol != dmrs_symbol:
                raise ValueError("sections of one slot give different dmrs_symbol")
            if not 0 <= s.tag <= 0xFF:
                raise ValueError(f"section tag {s.tag} is not 8 bits")
            if s.slot != slot:
                raise ValueError(f"section tag {s.tag} names slot {s.slot}, not {slot}")
            if not 0 <= s.symbol < cfg.symbols_per_slot:
                raise ValueError(f"section tag {s.tag}: symbol out of range")
            if s.prb_count < 1 or s.first_prb + s.prb_count > cfg.n_prb:
                raise ValueError(f"section tag {s.tag}: PRBs outside the carrier")
            by_symbol.setdefault(s.symbol, []).append(s)
        for x, secs in by_symbol.items():
            entries = set()
            used = set()
            for s in secs:
                if s.tag & 15 in entries:
                    raise ValueError(f"symbol {x}: two sections share table entry {s.tag & 15}")
                entries.add(s.tag & 15)
                prbs = set(range(s.first_prb, s.first_prb + s.prb_count))
                if prbs & used:
                    raise ValueError(f"symbol {x}: sections overlap")
                used |= prbs
        return dmrs_symbol, by_symbol

    def _land(self, lane, x, delivered, secs, order):
        n_prb = self.config.n_prb
        words, tags = zip(*delivered) if delivered else ((), ())
        if tags != order:
            known = {s.tag for s in secs}
            accepted = [(word, tag) for word, tag in delivered if tag in known]
            self.dropped[lane] = min(self.dropped[lane] + len(delivered) - len(accepted), 0xFFFF)
            words, tags = zip(*accepted) if accepted else ((), ())
        if len(words) < 24 * n_prb:
            return None
        if len(words) > 24 * n_prb:
            raise ValueError(f"lane {lane} symbol {x}: more than 24 * n_prb REs")
        if tags != order:
            raise ValueError(f"lane {lane} symbol {x}: REs out of the specified order (tags)")
        if [(word >> 22) & 1 for word in words] != [0] * (12 * n_prb) + [1] * (12 * n_prb):
            raise ValueError(f"lane {lane} symbol {x}: REs out of the specified order (stream)")
        re_exp = [(word >> 18) & 0xF for word in words]
        exp = re_exp[::12]
        if re_exp != [e for e in exp for _ in range(12)]:
            raise ValueError(f"lane {lane} symbol {x}: exponent differs within a PRB")
        m_i = [((word & 0x1FF) ^ 0x100) - 0x100 for word in words]
        m_q = [(((word >> 9) & 0x1FF) ^ 0x100) - 0x100 for word in words]
        return _Symbol(m_i, m_q, exp)

    def _estimate_lane(self, lane, slot, dmrs_symbol, sections, buf):
        cfg = self.config
        n_prb = cfg.n_prb
        stats = self.stats[lane]
        for s in sections:
            if not is_estimated(s, dmrs_symbol, cfg.lte):
                continue
            for p in range(s.first_prb, s.first_prb + s.prb_count):
                res = []
                exps = []
                for t in range(2):
                    base = (t * n_prb + p) * 12
                    res.append(list(zip(buf.m_i[base:base + 12], buf.m_q[base:base + 12])))
                    exps.append(buf.exp[t * n_prb + p])
                LP, LN = estimate_prb(cfg.lte, cfg.cell_id, slot, dmrs_symbol, s, p, res, exps)
                stats[p] = smooth(stats[p], LP, LN, cfg.iir_shift)

    def run_slot(self, slot: int, sections: list, lanes: list, held_from=None) -> list[tuple[int, int]]:
        # From symbol held_from on, a register change waits and no lane accepts an RE
        # of the slot, so those symbols land nowhere.
        self._apply_pending()
        if not self.run:
            raise ValueError("no slot is combined while CONTROL.run is 0")
        cfg = self.config
        n_prb = cfg.n_prb
        if not 0 <= slot < cfg.slots_per_frame:
            raise ValueError("slot out of range")
        dmrs_symbol, by_symbol = self._check_sections(slot, sections)
        lanes = list(lanes) + [None] * (LANES - len(lanes))
        enabled = [l for l in range(LANES) if (cfg.lane_enable >> l) & 1 and lanes[l] is not None]
        accepted = cfg.symbols_per_slot if held_from is None else held_from
        # CONTROL.single keeps the first lane of the ranking alone, at weight 32768
        keep = 1 if cfg.single else cfg.keep

        bufs = {}
        for x in range(accepted):
            secs = by_symbol.get(x, [])
            per_stream = [s.tag for s in sorted(secs, key=lambda s: s.first_prb) for _ in range(12 * s.prb_count)]
            for l in enabled:
                delivered = lanes[l].get(x)
                if delivered is None:
                    continue
                buf = self._land(l, x, delivered, secs, tuple(per_stream + per_stream))
                if buf is not None:
                    bufs[(l, x)] = buf

        live = []
        for l in enabled:
            if (l, dmrs_symbol) in bufs:
                self._estimate_lane(l, slot, dmrs_symbol, sections, bufs[(l, dmrs_symbol)])
                live.append(l)
        self.live = live
        self.masks = []

        out = []
        for x in range(cfg.symbols_per_slot):
            du_tag = ((slot & 15) << 4) | (x & 15)
            mask = [l for l in live if (l, x) in bufs]
            self.masks.append(mask)
            if not mask:
                self.zero_symbols = min(self.zero_symbols + 1, 0xFFFF)
                for t in range(2):
                    out.extend([(re_word(0, 0, 0, t), du_tag)] * (12 * n_prb))
                continue
            for t in range(2):
                for p in range(n_prb):
                    kept, w = select([self.stats[l][p] for l in range(LANES)], mask, keep)
                    base = (t * n_prb + p) * 12
                    prb_res = {}
                    for l in kept:
                        b = bufs[(l, x)]
                        prb_res[l] = (b.m_i[base:base + 12], b.m_q[base:base + 12], b.exp[t * n_prb + p])
                    accs, emax = combine_prb(kept, w, prb_res)
                    mant, E = compress_prb(accs, emax)
                    out.extend((re_word(m_i, m_q, E, t), du_tag) for m_i, m_q in mant)
        return out
