#!/usr/bin/env python3
import cmath
import dataclasses
import math
import random
import re
import sys
import time
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ulc_model  # noqa: E402
from ulc_model import (  # noqa: E402
    Config,
    Section,
    Ulc,
    lte_reference,
    nr_reference,
    re_word,
)

OUT = ROOT / "build" / "vectors"
KEEP = int(re.search(r"localparam int KEEP = (\d+);", (ROOT / "rtl" / "ulc_pkg.sv").read_text()).group(1))
LANES = 8
MASK32 = 0xFFFFFFFF

# register map
ID = 0x000
CONTROL = 0x004
LANE_ENABLE = 0x008
CELL = 0x00C
CARRIER = 0x010
SMOOTHING = 0x014
FREE_THRESHOLD = 0x018
SYMBOL_DEADLINE = 0x01C
SLOT_DEADLINE = 0x020
STATUS = 0x024
ZERO_SYMBOLS = 0x028
LANE_STATUS = 0x040

# longest wait of a status read, in pclk cycles
STATUS_WAITS = 21

RESET_VALUES = {
    ID: ulc_model.IDENTITY, CONTROL: 0, LANE_ENABLE: 0, CELL: 0, CARRIER: 0x140E0111,
    SMOOTHING: 2, FREE_THRESHOLD: 64, SYMBOL_DEADLINE: 0x10000, SLOT_DEADLINE: 0x40000,
    STATUS: 0, ZERO_SYMBOLS: 0,
}
RW_MASKS = {
    CONTROL: 0x3, LANE_ENABLE: 0xFF, CELL: 0x103FF, CARRIER: 0x1F0F01FF,
    SMOOTHING: 0x7, FREE_THRESHOLD: 0x1FFF, SYMBOL_DEADLINE: 0xFFFFF, SLOT_DEADLINE: 0xFFFFF,
}

# script commands
C_END = 0x00
C_WRITE = 0x01
C_WRITE_ERR = 0x02
C_READ = 0x03
C_READ_ERR = 0x04
C_POLL = 0x05
C_WAIT_CLK = 0x06
C_RESET = 0x07
C_WAIT_READY = 0x08
C_GO = 0x09
C_WAIT_EXPECT = 0x0A
C_ABORT = 0x0B
C_WAIT_QUIET = 0x0D
C_DU_READY = 0x0E
C_FIGURE = 0x0F
C_WAIT_DONE = 0x10
C_WATCHDOG = 0x11
C_READ_NZ = 0x12
C_SAY = 0x13
C_WAIT_PCLK = 0x14
C_NOT_READY = 0x15
C_CUT = 0x16
C_INTERRUPT = 0x17
C_HOLD = 0x18

# lane operations
OP_END = 0x0
OP_EVENT = 0x1
OP_RE = 0x2
OP_RUN = 0x3
OP_IDLE = 0x4
OP_PAIR = 0x5

EVENT_WORDS = 16
# items of twelve words that the egress FIFO of 64 words holds
EGRESS_ITEMS = 64 // 12
UNKNOWN_TAG = 0x0E

RESET_RST = 1
RESET_PRESET = 2
RESET_PROBE = 4
RESET_HELD = 8


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def signed9(value):
    value &= 0x1FF
    return value - 512 if value & 0x100 else value


def clip9(value):
    return max(-256, min(255, int(round(value))))


def carrier_word(n_prb, symbols, slots):
    return n_prb | (symbols << 16) | (slots << 24)


class Channel:

    def __init__(self, rng, strength=(20.0, 150.0), noise=(0.5, 30.0), exps=(0, 3)):
        self.rng = rng
        self.strength = strength
        self.noise = noise
        self.exps = exps
        self.table = {}

    def draw(self, key):
        if key not in self.table:
            rng = self.rng
            gain = cmath.rect(rng.uniform(*self.strength), rng.uniform(0, 2 * math.pi))
            second = cmath.rect(rng.uniform(*self.strength) * 0.7, rng.uniform(0, 2 * math.pi))
            sigma = math.exp(rng.uniform(math.log(self.noise[0]), math.log(self.noise[1])))
            exps = (rng.randint(*self.exps), rng.randint(*self.exps))
            self.table[key] = (gain, second, sigma, exps)
        return self.table[key]


class Lane:

    def __init__(self, channel, lost=(), partial=None, delay=0, gap=0, junk=False,
                 unknown=None, pause=None, data_bits=9, exp_base=0, exp_bits=2, silent_after=None, twin=None,
                 missed=(), spacing=None):
        self.channel = channel
        self.lost = set(lost)
        self.partial = dict(partial or {})
        self.delay = delay
        self.gap = gap
        self.junk = junk
        self.unknown = dict(unknown or {})
        self.pause = dict(pause or {})
        self.data_bits = data_bits
        self.exp_base = exp_base
        self.exp_bits = exp_bits
        self.silent_after = silent_after
        self.twin = twin
        self.missed = set(missed)
        self.spacing = dict(spacing or {})
        self.pilots = {}

    def delay_for(self, symbol):
        if callable(self.delay):
            return self.delay(symbol)
        return self.delay


class Run:
    def __init__(self, name, config, free_threshold=64, symbol_deadline=None, slot_deadline=None,
                 watchdog=None):
        self.name = name
        self.cfg = config
        self.key = zlib.crc32(name.encode())
        self.rng = random.Random(self.key)
        self.script = []
        self.events = []
        self.lane_ops = [[] for _ in range(LANES)]
        self.expect = []
        self.model = None
        self.tag_count = 0
        self.entries = 14
        self.entry_event = {}
        self.symbol_index = []
        self.segment_slots = 0
        self.pause_next = True
        self.zero_symbols = 0
        self.dropped = [0] * LANES
        period = 24 * config.n_prb
        self.period = period
        self.free_threshold = free_threshold
        self.symbol_deadline = symbol_deadline or (6 * period + 2000)
        self.slot_deadline = slot_deadline or (12 * period + 4000)
        self.watchdog = watchdog or (2 * self.slot_deadline + 20000)
        self.notes = []

    # script
    def cmd(self, op, arg=0, *extra):
        self.script.append((op << 56) | arg)
        self.script.extend(extra)

    def say(self, text):
        data = text.encode()[:120]
        data += b" " * (-len(data) % 8)
        words = [int.from_bytes(data[k:k + 8], "big") for k in range(0, len(data), 8)]
        self.cmd(C_SAY, len(words), *words)

    def write(self, addr, value, error=False):
        self.cmd(C_WRITE_ERR if error else C_WRITE, (addr << 32) | (value & MASK32))

    def read(self, addr, value, mask=MASK32, waits=False, most=0):
        self.cmd(C_READ, (addr << 32) | (value & MASK32), (most << 40) | (int(waits) << 32) | (mask & MASK32))

    def read_error(self, addr):
        self.cmd(C_READ_ERR, addr << 32)

    def read_nonzero(self, addr, mask):
        self.cmd(C_READ_NZ, addr << 32, mask)

    def poll(self, addr, value, mask, timeout=300):
        self.cmd(C_POLL, (addr << 32) | value, (timeout << 32) | mask)

    def wait_clk(self, cycles):
        self.cmd(C_WAIT_CLK, cycles)

    def wait_pclk(self, cycles):
        self.cmd(C_WAIT_PCLK, cycles)

    def reset(self, rst=True, preset=True, rst_cycles=32, preset_cycles=6, offset=0, probe=False, held=False):
        # a held reset is rst_n alone, and the script goes on while it is asserted
        assert not (held and preset)
        mode = (RESET_RST if rst else 0) | (RESET_PRESET if preset else 0) | (RESET_PROBE if probe else 0)
        mode |= RESET_HELD if held else 0
        self.cmd(C_RESET, (mode << 52) | (offset << 40) | (rst_cycles << 20) | preset_cycles)

    def wait_ready(self, lanes, timeout=40000):
        self.cmd(C_WAIT_READY, (timeout << 16) | (1 << 8) | lanes)

    def program(self, lane_enable, run=True):
        cfg = self.cfg
        self.write(CELL, cfg.cell_id | (int(cfg.lte) << 16))
        self.write(CARRIER, carrier_word(cfg.n_prb, cfg.symbols_per_slot, cfg.slots_per_frame))
        self.write(SMOOTHING, cfg.iir_shift)
        self.write(FREE_THRESHOLD, self.free_threshold)
        self.write(SYMBOL_DEADLINE, self.symbol_deadline)
        self.write(SLOT_DEADLINE, self.slot_deadline)
        self.write(LANE_ENABLE, lane_enable)
        if run:
            self.write(CONTROL, 1 | (int(cfg.single) << 1))

    def come_up(self, lane_enable):
        self.poll(STATUS, 1, 1)
        self.wait_ready(lane_enable)

    def bring_up(self, lane_enable):
        self.cmd(C_WATCHDOG, self.watchdog)
        self.reset()
        self.wait_clk(20)
        self.read(ID, RESET_VALUES[ID])
        self.program(lane_enable)
        self.come_up(lane_enable)

    # timeline
    def new_segment(self, fresh_model=True):
        if fresh_model or self.model is None:
            # lanes given as None stand for disabled ones
            self.model = Ulc(dataclasses.replace(self.cfg, lane_enable=0xFF))
        self.segment_slots = 0
        self.segment_symbols = []
        self.pause_next = True

    def go(self):
        self.cmd(C_GO)

    def end_segment(self, settle=1000):
        self.expect.append(1 << 63)
        self.cmd(C_WAIT_DONE, settle)

    def next_tag(self):
        entry = self.tag_count % self.entries
        high = (self.tag_count // self.entries) % 16
        self.tag_count += 1
        return (high << 4) | entry

    def sections(self, slot, layout, dmrs_symbol):
        result = []
        for x, row in enumerate(layout):
            for first, count, dmrs, two_ports, shift in row:
                result.append(Section(tag=self.next_tag(), slot=slot, symbol=x, first_prb=first,
                                      prb_count=count, dmrs_symbol=dmrs_symbol, dmrs=dmrs,
                                      two_ports=two_ports, shift=shift))
        return result

    def whole(self, dmrs_symbol, shift=0, two_ports=False, dmrs_symbols=None):
        marks = dmrs_symbols if dmrs_symbols is not None else {dmrs_symbol}
        cfg = self.cfg
        return [[(0, cfg.n_prb, x in marks, two_ports and x in marks, shift)]
                for x in range(cfg.symbols_per_slot)]

    def pilot_prb(self, lane, slot, symbol, section, prb, stream, pilot_symbol):
        cfg = self.cfg
        gain, second, sigma, exps = lane.channel.draw((slot, prb, stream, symbol if symbol != pilot_symbol else -1))
        rng = self.rng
        values = []
        for k in range(12):
            noise = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            if cfg.lte:
                n = 12 * (prb - section.first_prb) + k
                c, s = lte_reference(cfg.cell_id, section.prb_count, section.shift, n)
                y = gain * complex(c, s) / 255
                if section.two_ports:
                    c, s = lte_reference(cfg.cell_id, section.prb_count, (section.shift + 6) % 12, n)
                    y += second * complex(c, s) / 255
                values.append(y + noise)
            elif k % 2 == (section.shift & 1):
                i = k // 2
                ri, rq = nr_reference(cfg.cell_id, slot, symbol, prb)[i]
                y = gain * complex(ri, rq)
                if section.two_ports:
                    y += second * complex(ri, rq) * (1 if i % 2 == 0 else -1)
                values.append(y + noise)
            else:
                values.append(complex(rng.uniform(-200, 200), rng.uniform(-200, 200)))
        exp = exps[stream]
        return [re_word(clip9(v.real), clip9(v.imag), exp, stream) for v in values]

    def lane_symbol(self, lane_no, lane, slot, symbol, sections, dmrs_symbol, event, is_pilot):
        ops = []
        delivered = []
        seed = ((self.key * 1000003 + lane_no * 7919 + event * 104729) & MASK32) | 1
        state = seed
        ops.append((OP_EVENT << 60) | ((lane.delay_for(symbol) & 0xFFFF) << 44) | ((event & 0xFFF) << 32) | seed)
        if symbol in lane.lost:
            return ops, None
        limit = lane.partial.get(symbol)
        unknown = lane.unknown.get(symbol, 0)
        taken = 0
        ordered = sorted(sections, key=lambda s: s.first_prb)
        for stream in range(2):
            if stream == 1 and symbol in lane.pause:
                ops.append((OP_IDLE << 60) | lane.pause[symbol])
            for section in ordered:
                if unknown and stream == 1:
                    for _ in range(unknown):
                        word = re_word(self.rng.randint(-256, 255), self.rng.randint(-256, 255), 3, 1)
                        ops.append((OP_RE << 60) | (UNKNOWN_TAG << 40) | word)
                        delivered.append((word, UNKNOWN_TAG))
                    unknown = 0
                pilot = is_pilot(section)
                if pilot:
                    words = []
                    for prb in range(section.first_prb, section.first_prb + section.prb_count):
                        key = (slot, symbol, prb, stream)
                        if lane.twin is not None:
                            lane.pilots[key] = lane.twin.pilots[key]
                        else:
                            lane.pilots[key] = self.pilot_prb(lane, slot, symbol, section, prb, stream, dmrs_symbol)
                        words.extend(lane.pilots[key])
                    if limit is not None:
                        words = words[:max(0, limit - taken)]
                    taken += len(words)
                    for k in range(0, len(words) - 1, 2):
                        ops.append((OP_PAIR << 60) | (section.tag << 52)
                                   | ((words[k + 1] & 0x7FFFFF) << 23) | (words[k] & 0x7FFFFF))
                    if len(words) % 2:
                        ops.append((OP_RE << 60) | (section.tag << 40) | words[-1])
                    delivered.extend((w, section.tag) for w in words)
                else:
                    count = 12 * section.prb_count
                    if limit is not None:
                        count = min(count, max(0, limit - taken))
                    taken += count
                    if count == 0:
                        continue
                    bits = lane.data_bits
                    exp_mask = (1 << lane.exp_bits) - 1
                    ops.append((OP_RUN << 60) | (section.tag << 52) | (stream << 51) | (int(lane.junk) << 50)
                               | ((lane.gap & 7) << 47) | ((bits & 15) << 43) | ((lane.exp_base & 15) << 39)
                               | ((lane.exp_bits & 7) << 36) | count)
                    exp = 0
                    for k in range(count):
                        if k % 12 == 0:
                            state = xorshift(state)
                            exp = lane.exp_base + (state & exp_mask)
                        state = xorshift(state)
                        i = signed9(state) >> (9 - bits)
                        q = signed9(state >> 9) >> (9 - bits)
                        delivered.append((re_word(i, q, exp, stream), section.tag))
        # one RE at a time, each followed by an idle of the symbol's spacing
        if symbol in lane.spacing:
            ops = ops[:1]
            for word, tag in delivered:
                ops.append((OP_RE << 60) | (tag << 40) | word)
                ops.append((OP_IDLE << 60) | (lane.spacing[symbol] - 1))
        return ops, delivered

    def slot(self, slot, lanes, layout=None, dmrs_symbol=None, ahead=None, min_gap=None,
             pause_at=(), pilot_symbols=(), held_from=None, strobe_with_alloc=False, given_up=None,
             combined=True):
        cfg = self.cfg
        if dmrs_symbol is None:
            dmrs_symbol = 3 if cfg.lte else 2
        if layout is None:
            layout = self.whole(dmrs_symbol)
        sections = self.sections(slot, layout, dmrs_symbol)
        by_symbol = {x: [s for s in sections if s.symbol == x] for x in range(cfg.symbols_per_slot)}
        first_event = len(self.events)

        model_lanes = []
        for lane_no in range(LANES):
            lane = lanes[lane_no] if lane_no < len(lanes) else None
            if lane is None:
                for x in range(cfg.symbols_per_slot):
                    event = first_event + x
                    self.lane_ops[lane_no].append((OP_EVENT << 60) | ((event & 0xFFF) << 32) | 1)
                model_lanes.append(None)
                continue
            received = {}
            for x in range(cfg.symbols_per_slot):
                event = first_event + x

                def is_pilot(section, x=x):
                    return ((x == dmrs_symbol and section.dmrs) or x in pilot_symbols)

                ops, delivered = self.lane_symbol(lane_no, lane, slot, x, by_symbol[x], dmrs_symbol, event, is_pilot)
                if lane.silent_after is not None and (self.segment_slots, x) > lane.silent_after:
                    ops = ops[:1]
                    delivered = None
                # the timeline pauses there, and the RUs send nothing more of the slot
                if held_from is not None and x >= held_from:
                    ops = ops[:1]
                    delivered = None
                # sent in full, but only after the top has started the symbol
                if x in lane.missed:
                    delivered = None
                self.lane_ops[lane_no].extend(ops)
                if delivered is not None:
                    received[x] = delivered
            model_lanes.append(received)

        zero_before = self.model.zero_symbols
        dropped_before = list(self.model.dropped)
        base = len(self.expect)
        out = self.model.run_slot(slot, sections, model_lanes, held_from=held_from)
        # the top gives a symbol up two slots less one behind the strobes, and its PRBs that are read
        # after that, from item first on, are sent as zeros
        for x, first in (given_up or {}).items():
            begin = x * 24 * cfg.n_prb
            for item in range(first, 2 * cfg.n_prb):
                stream = item // cfg.n_prb
                for k in range(12):
                    out[begin + 12 * item + k] = (re_word(0, 0, 0, stream), out[begin + 12 * item + k][1])
        for lane in range(LANES):
            self.dropped[lane] += self.model.dropped[lane] - dropped_before[lane]
        # a slot that the top never starts, because a stop comes into force before it, is estimated
        # in the lanes that landed its DMRS symbol and sends nothing
        if combined:
            self.zero_symbols += self.model.zero_symbols - zero_before
            self.expect.extend(((tag & 0xFF) << 32) | (data & MASK32) for data, tag in out)
        else:
            self.model.zero_symbols = zero_before
        words = 24 * cfg.n_prb
        starts = [base + x * words for x in range(cfg.symbols_per_slot)]

        for x in range(cfg.symbols_per_slot):
            event = first_event + x
            hold = -1
            for section in by_symbol[x]:
                entry = section.tag & 15
                hold = max(hold, self.entry_event.get(entry, -1))
                self.entry_event[entry] = event
            gate = 0
            if ahead is not None:
                position = len(self.segment_symbols)
                target = position - ahead
                if target >= 0:
                    slot_begin = position - x
                    if target >= slot_begin and x <= dmrs_symbol:
                        target = slot_begin - 1
                    if target >= 0 and target < position:
                        gate = self.segment_symbols[target] + 1 if target < len(self.segment_symbols) else 0
            self.segment_symbols.append(starts[x])
            pause = self.pause_next or x in pause_at or x == held_from
            self.pause_next = False
            # the strobe of symbol 0 may come with its first allocation word, in one cycle
            self.events.append(dict(slot_strobe=(x == 0), pause=pause, allocs=[s.alloc_word() for s in by_symbol[x]],
                                    hold=hold, gate=gate, min_gap=min_gap or 0,
                                    with_alloc=strobe_with_alloc and x == 0 and bool(by_symbol[x])))
        self.segment_slots += 1
        return out

    def expected_index(self):
        return len(self.expect)

    def abort(self, strobe_until=0):
        self.expect.append(1 << 63)
        self.cmd(C_ABORT, ((strobe_until & 0xFFF) << 44) | ((len(self.events) & 0xFFF) << 32) | len(self.expect))

    def cut(self):
        # the output is compared up to rst_n, and from the next segment after it
        self.expect.append(1 << 63)
        self.cmd(C_CUT, ((len(self.events) & 0xFFF) << 32) | len(self.expect))

    def interrupt(self):
        # The RUs stop, strobes alone carry the top to the end of the slot, and the
        # output goes on being compared.
        self.cmd(C_INTERRUPT, ((len(self.events) & 0xFFF) << 44) | ((len(self.events) & 0xFFF) << 32)
                 | len(self.expect))

    def skip(self):
        # the rest of the timeline's events and the RUs' traffic of the segment are dropped, and
        # the output goes on being compared
        self.cmd(C_INTERRUPT, ((len(self.events) & 0xFFF) << 32) | len(self.expect))

    def hold(self, slot, ready_after, run=True):
        # the ports stay closed until the slot's last symbol is sent, and those of ready_after are open
        # again by its last word
        words = 24 * self.cfg.n_prb
        self.cmd(C_HOLD, (words << 32) | (int(run) << 16) | ((ready_after & 0xFF) << 8)
                 | ((slot & 15) << 4) | ((self.cfg.symbols_per_slot - 1) & 15))

    def finish(self):
        self.cmd(C_END)

    # files
    def write_files(self):
        folder = OUT / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by tests/cases/make_vectors.py for run {self.name}\n"
        sizes = {}

        def dump(name, words):
            text = header + "".join(f"{w & 0xFFFFFFFFFFFFFFFF:016x}\n" for w in words)
            (folder / name).write_text(text)
            sizes[name] = len(text)

        dump("script.hex", self.script)
        event_words = []
        for ev in self.events:
            assert len(ev["allocs"]) <= EVENT_WORDS - 2
            head = ((int(ev["slot_strobe"]) << 63) | (int(ev["pause"]) << 62) | (1 << 61)
                    | (int(ev["with_alloc"]) << 60)
                    | (len(ev["allocs"]) << 56) | (((ev["hold"] + 1) & 0xFFF) << 44)
                    | ((ev["min_gap"] & 0xFFFFF) << 20))
            record = [head, ev["gate"] & MASK32] + ev["allocs"]
            record += [0] * (EVENT_WORDS - len(record))
            event_words.extend(record)
        event_words.extend([0] * EVENT_WORDS)
        dump("events.hex", event_words)
        lane_words = []
        offsets = []
        position = LANES
        for ops in self.lane_ops:
            offsets.append(position)
            position += len(ops) + 1
        lane_words.extend(offsets)
        for ops in self.lane_ops:
            lane_words.extend(ops)
            lane_words.append(OP_END << 60)
        dump("lanes.hex", lane_words)
        dump("expect.hex", self.expect + [1 << 63])
        return sizes, len(self.events), len(lane_words), len(self.expect)


def make_lanes(run, mask, **options):
    return [Lane(Channel(run.rng), **options) if (mask >> lane) & 1 else None for lane in range(LANES)]


def split_layout(run, parts, dmrs_symbol, shifts=None, two_ports=()):
    layout = []
    for x in range(run.cfg.symbols_per_slot):
        row = []
        first = 0
        for k, count in enumerate(parts):
            dmrs = x == dmrs_symbol
            shift = shifts[k] if shifts else 0
            row.append((first, count, dmrs, dmrs and k in two_ports, shift))
            first += count
        layout.append(row)
    return layout


def check_counters(run, lanes_mask, zero=None, most=0):
    if zero is not None:
        run.read(ZERO_SYMBOLS, zero, 0xFFFF, waits=True, most=most)
    for lane in range(LANES):
        if (lanes_mask >> lane) & 1:
            run.read(LANE_STATUS + 4 * lane, min(run.dropped[lane], 0xFFFF) << 16, waits=True, most=most)


def count_upper_clamps(action):
    compress = ulc_model.compress_prb
    count = 0

    def counted(accs, emax):
        nonlocal count
        bits = 0
        for acc_i, acc_q in accs:
            bits |= (acc_i ^ (acc_i >> 25)) | (acc_q ^ (acc_q >> 25))
        if emax - 15 + max(0, bits.bit_length() - 8) > 15:
            count += 1
        return compress(accs, emax)

    ulc_model.compress_prb = counted
    try:
        action()
    finally:
        ulc_model.compress_prb = compress
    return count


def kept_set_changes(run):
    from ulc_model import select
    model = run.model
    n_prb = run.cfg.n_prb
    mask = model.live
    changed = 0
    previous = None
    for p in range(n_prb):
        kept, weights = select([model.stats[lane][p] for lane in range(LANES)], mask, run.cfg.keep)
        if previous is not None and (kept, weights) != previous:
            changed += 1
        previous = (kept, weights)
    return changed, n_prb - 1


def restart(run, cfg, lane_enable, symbol_deadline=None, slot_deadline=None):
    # rst_n alone clears the counters, and the carrier changes while CONTROL.run is 0
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.write(CONTROL, 0)
    run.cfg = cfg
    run.period = 24 * cfg.n_prb
    run.free_threshold = 64
    run.symbol_deadline = symbol_deadline or (6 * run.period + 2000)
    run.slot_deadline = slot_deadline or (12 * run.period + 4000)
    run.zero_symbols = 0
    run.dropped = [0] * LANES
    run.cmd(C_DU_READY, 0)
    run.program(lane_enable)
    run.come_up(lane_enable)


def strobes_alone(run, count, min_gap, symbol=0):
    # strobes of symbols without sections, which the RUs do not send and the top does not combine,
    # from symbol `symbol` of a slot on
    for x in range(count):
        event = len(run.events)
        for ops in run.lane_ops:
            ops.append((OP_EVENT << 60) | ((event & 0xFFF) << 32) | 1)
        run.events.append(dict(slot_strobe=((symbol + x) % run.cfg.symbols_per_slot == 0), pause=run.pause_next,
                               allocs=[], hold=-1, gate=0, min_gap=min_gap, with_alloc=False))
        run.pause_next = False


def lead_allocations(run, first, lead):
    # The C-plane runs `lead` symbol periods ahead: from event `first` on, each event's allocations
    # and the wait for their table entries move to the event `lead` before it, or to event `first`.
    events = run.events
    for index in range(first, len(events)):
        target = max(first, index - lead)
        if target == index or not events[index]["allocs"]:
            continue
        events[target]["allocs"] = events[target]["allocs"] + events[index]["allocs"]
        events[target]["hold"] = max(events[target]["hold"], events[index]["hold"])
        events[index]["allocs"] = []
        events[index]["hold"] = -1
        events[index]["with_alloc"] = False


def credit_stall(run):
    # The DU holds du_ready low for 72 symbol periods while the strobes go on and the RUs are silent.
    # The slots after it are gated on the output, so a top that dropped a strobe never sends them.
    cfg = Config(keep=KEEP, cell_id=77, lte=False, n_prb=4, symbols_per_slot=14, slots_per_frame=20, iir_shift=0,
                 lane_enable=0xFF)
    run.say("credit_stall: du_ready low for 72 symbol periods, the strobes going on")
    restart(run, cfg, 0xFF)
    gap = 400
    run.new_segment()
    lanes = make_lanes(run, 0xFF)
    run.slot(6, lanes, ahead=2)
    base = run.expected_index()
    cut = make_lanes(run, 0xFF, lost=range(2, 14))
    for lane in range(LANES):
        cut[lane].channel = lanes[lane].channel
    run.slot(7, cut, dmrs_symbol=0, min_gap=gap)
    silent = make_lanes(run, 0xFF, lost=range(14))
    for slot in range(8, 15):
        run.slot(slot, silent, min_gap=gap)
    # every lane is lost since slot 8, so slot 15 opens before any lane reports it
    late = make_lanes(run, 0xFF, missed=range(14))
    for lane in range(LANES):
        late[lane].channel = lanes[lane].channel
    run.slot(15, late, ahead=2)
    run.slot(16, lanes, ahead=2)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 24 * cfg.n_prb + 12 * cfg.n_prb)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(72 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0xFF, zero=run.zero_symbols)


# the stall of the credit_overflow segments: slot 6 at a gap of 160 cycles, du_ready low from symbol
# 2 of slot 7, and slots 8 to 26 at 24 cycles
OVERFLOW_GAP = 160
OVERFLOW_QUICK = 24


def overflow_start(run, name, cell_id, text, slots_per_frame=20):
    cfg = Config(keep=KEEP, cell_id=cell_id, lte=False, n_prb=2, symbols_per_slot=14, slots_per_frame=slots_per_frame,
                 iir_shift=0, lane_enable=0xFF)
    run.say(f"{name}: du_ready low while 19 slots of strobes come, {text}")
    restart(run, cfg, 0xFF)
    run.new_segment()
    lanes = make_lanes(run, 0xFF)
    run.slot(6 % slots_per_frame, lanes, dmrs_symbol=1, min_gap=OVERFLOW_GAP)
    base = run.expected_index()
    cut = make_lanes(run, 0xFF, lost=range(2, 14))
    return cfg, lanes, cut, base


def overflow_end(run, cfg, base):
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 2 * 24 * cfg.n_prb)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(12 * OVERFLOW_GAP + 19 * 14 * OVERFLOW_QUICK + 2000)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0xFF, zero=run.zero_symbols)


def credit_overflow(run):
    # The DU holds du_ready low from symbol 2 of slot 7 while the strobes of 19 more slots come and the
    # RUs are silent, which leaves 269 to 278 credits pending. The strobe that finds 255 drops two
    # slots' credits, so the top sends slot 7 in full, skips slots 8 and 9 and walks on from slot 10.
    # The slots after it are gated on the output, so a top out of step with the strobes never sends
    # them. Every lane is lost since slot 10, so slot 11 of the next frame opens before any lane
    # reports it.
    cfg, lanes, cut, base = overflow_start(run, "credit_overflow", 93, "two slots skipped")
    for lane in range(LANES):
        cut[lane].channel = lanes[lane].channel
    run.slot(7, cut, dmrs_symbol=1, min_gap=OVERFLOW_GAP)
    silent = make_lanes(run, 0xFF, lost=range(14))
    for slot in range(8, 27):
        run.slot(slot % 20, silent, min_gap=OVERFLOW_QUICK, combined=slot >= 10)
    for slot in range(27, 31):
        run.slot(slot % 20, silent, ahead=2)
    late = make_lanes(run, 0xFF, missed=range(14))
    for lane in range(LANES):
        late[lane].channel = lanes[lane].channel
    run.slot(11, late, dmrs_symbol=1, ahead=2)
    run.slot(12, lanes, dmrs_symbol=1, ahead=2)
    overflow_end(run, cfg, base)


def credit_overflow_two_slot(run, name, cell_id, text, back):
    # The stall of credit_overflow with two slots a frame. The slots are counted as there and
    # numbered by the count modulo 2: slots 8 and 9 are skipped, every lane is lost from slot 10, and
    # the RUs come back in slot back, which opens before any lane reports it. A lane's report of it
    # names the number of the slot in which the lane was lost, and the two slots after it must be
    # combined with every lane. Slot 30's number differs from that of slot 7, the last DMRS symbol
    # before the stall, so each lane owes one release before it estimates slot 31. Slot 31's number
    # is slot 7's, so each lane takes it for the slot two after slot 7, although the top has
    # released every slot in between, and must still estimate slot 32 once slot 31 is released.
    cfg, lanes, cut, base = overflow_start(run, name, cell_id, text, 2)
    for lane in range(LANES):
        cut[lane].channel = lanes[lane].channel
    run.slot(1, cut, dmrs_symbol=1, min_gap=OVERFLOW_GAP)
    silent = make_lanes(run, 0xFF, lost=range(14))
    for slot in range(8, 27):
        run.slot(slot % 2, silent, min_gap=OVERFLOW_QUICK, combined=slot >= 10)
    for slot in range(27, back):
        run.slot(slot % 2, silent, ahead=2)
    late = make_lanes(run, 0xFF, missed=range(14))
    for lane in range(LANES):
        late[lane].channel = lanes[lane].channel
    run.slot(back % 2, late, dmrs_symbol=1, ahead=2)
    run.slot((back + 1) % 2, lanes, dmrs_symbol=1, ahead=2)
    run.slot(back % 2, lanes, dmrs_symbol=1, ahead=2)
    overflow_end(run, cfg, base)


def credit_overflow_dmrs(run):
    # The stall of credit_overflow, but the RUs send the DMRS symbol of every slot, which the top
    # skips or gives up, so each lane counts slots 8 and 9 among the releases owed. Slots 27 to 30
    # come four slots ahead of the output, so the top gives up slots 25 and 26 too, and their DMRS
    # symbol is cut short: it begins a list, which keeps the count, and lands nowhere. No lane
    # reports a slot before slot 11 of the next frame, which opens before any lane reports it.
    # Slots 12 to 14 are combined with every lane only if the top releases the slots that it skips.
    cfg, lanes, cut, base = overflow_start(run, "credit_overflow_dmrs", 41, "the RUs sending the DMRS symbols")
    dmrs = make_lanes(run, 0xFF, lost=set(range(14)) - {1}, missed={1})
    short = make_lanes(run, 0xFF, lost=set(range(14)) - {1}, partial={1: 10})
    late = make_lanes(run, 0xFF, missed=range(14))
    for lane in range(LANES):
        for other in (cut, dmrs, short, late):
            other[lane].channel = lanes[lane].channel
    run.slot(7, cut, dmrs_symbol=1, min_gap=OVERFLOW_GAP)
    for slot in range(8, 27):
        run.slot(slot % 20, dmrs, dmrs_symbol=1, min_gap=OVERFLOW_QUICK, combined=slot >= 10)
    for slot in range(27, 31):
        run.slot(slot % 20, short, dmrs_symbol=1, ahead=4 * cfg.symbols_per_slot, min_gap=OVERFLOW_QUICK)
    run.slot(11, late, dmrs_symbol=1, ahead=2, min_gap=run.period)
    for slot in (12, 13, 14):
        run.slot(slot, lanes, dmrs_symbol=1, ahead=2, min_gap=run.period)
    overflow_end(run, cfg, base)


def workload(n_prb):
    cfg = Config(keep=KEEP, cell_id=17, lte=False, n_prb=n_prb, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0xFF)
    run = Run("workload", cfg)
    run.say(f"workload: NR {n_prb} PRBs, eight lanes, two slots")
    run.bring_up(0xFF)
    run.new_segment()
    lanes = make_lanes(run, 0xFF)
    half = n_prb // 2
    layout = split_layout(run, [half, n_prb - half], 2, shifts=[0, 1])
    # the second slot's first symbols land while the first slot's last two are sent
    for slot in (6, 7):
        run.slot(slot, lanes, layout, ahead=2, min_gap=run.period)
        changed, pairs = kept_set_changes(run)
        run.notes.append(f"slot {slot}: kept set or weights change at {changed} of {pairs} PRB boundaries")
    run.go()
    run.end_segment()
    run.cmd(C_FIGURE)
    check_counters(run, 0xFF, zero=0)
    silent_wide(run)
    run.finish()
    return run


def lte():
    cfg = Config(keep=KEEP, cell_id=93, lte=True, n_prb=12, symbols_per_slot=7, slots_per_frame=20, iir_shift=1,
                 lane_enable=0x7F)
    run = Run("lte", cfg)
    run.say("lte: sections of one, two and three PRBs, cyclic shifts, two ports, lane 6 strongest")
    run.bring_up(0x7F)
    run.new_segment()
    lanes = make_lanes(run, 0x7F)
    lanes[1].unknown = {4: 5}
    lanes[3].junk = True
    lanes[4].gap = 2
    lanes[6].channel = Channel(run.rng, strength=(100.0, 150.0), noise=(0.5, 2.0))
    run.slot(18, lanes, ahead=2, min_gap=run.period)

    # small sections keep the statistics of the slot before
    layout = []
    for x in range(7):
        if x == 3:
            layout.append([(0, 1, True, False, 0), (1, 2, True, False, 6), (3, 3, True, False, 0),
                           (6, 3, True, False, 6), (9, 3, True, True, 2)])
        else:
            layout.append([(0, 5, False, False, 0), (5, 7, False, False, 0)])
    run.slot(19, lanes, layout, ahead=2, min_gap=run.period)

    layout = []
    for x in range(7):
        if x == 3:
            layout.append([(0, 4, True, False, 3), (4, 4, True, True, 5), (8, 4, True, False, 11)])
        else:
            layout.append([(0, 12, False, False, 0)])
    late = make_lanes(run, 0x7F)
    for lane in range(7):
        late[lane].channel = lanes[lane].channel
    late[2].lost = {6}
    run.slot(0, late, layout, ahead=2, min_gap=run.period)
    run.slot(1, lanes, ahead=2, min_gap=run.period)
    run.go()
    run.end_segment()
    check_counters(run, 0x7F, zero=run.zero_symbols)

    # the 45 PRBs estimated so far leave every estimator's result pointer at 1, and only rst_n clears it
    run.say("lte: traffic after rst_n")
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.come_up(0x7F)
    run.new_segment()
    run.slot(2, lanes, ahead=2, min_gap=run.period)
    run.go()
    run.end_segment()
    first_release_ahead(run)
    first_release_ahead(run, silent=True)
    lead_past_two_slots(run)
    run.finish()
    return run


def first_release_ahead(run, silent=False):
    # Lane 7 loses the DMRS symbol of the first slot after a start, and lane 2 symbol 0 of it, or with
    # silent every symbol up to symbol 4 of the next slot. The top waits for the slot deadline, so at
    # the release of symbol 0, which lane 2 never took, the lane holds the rest of the slot and the next
    # slot's first symbols, or it has nothing yet and takes symbol 5 of the next slot more than a slot
    # ahead of the releases. No region of lane 2 may be freed before its own release, and no read of
    # it may count an overwrite.
    cfg = Config(keep=KEEP, cell_id=93, lte=True, n_prb=12, symbols_per_slot=7, slots_per_frame=20, iir_shift=0,
                 lane_enable=0xFF)
    period = 610
    lost = set(range(7)) if silent else {0}
    run.say(f"first_release_ahead: lane 2 loses symbols {sorted(lost)} and lane 7 symbol 3 of the first slot "
            f"after a start{', lane 2 then symbols 0 to 4 of the next' if silent else ''}")
    restart(run, cfg, 0xFF, symbol_deadline=3 * period, slot_deadline=11 * period)
    run.new_segment()
    lanes = make_lanes(run, 0xFF)
    first = make_lanes(run, 0xFF)
    second = make_lanes(run, 0xFF)
    for lane in range(LANES):
        first[lane].channel = lanes[lane].channel
        second[lane] = lanes[lane]
    first[2].lost = lost
    first[7].lost = {3}
    if silent:
        second[2] = Lane(lanes[2].channel, lost=set(range(5)))
    run.slot(4, first, min_gap=period)
    run.slot(5, second, min_gap=period)
    for slot in (6, 7):
        run.slot(slot, lanes, min_gap=period)
    run.go()
    run.end_segment()
    check_counters(run, 0xFF, zero=run.zero_symbols)


def backpressure():
    cfg = Config(keep=KEEP, cell_id=511, lte=False, n_prb=16, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0xF7)
    run = Run("backpressure", cfg, symbol_deadline=20000, slot_deadline=60000)
    run.say("backpressure: random du_ready, gaps on every RU")
    run.bring_up(0xF7)
    run.cmd(C_DU_READY, 110)
    run.new_segment()
    lanes = make_lanes(run, 0xF7, gap=1, junk=True)
    for lane, gap in zip(range(8), (0, 1, 2, 0, 3, 1, 2, 1)):
        if lanes[lane]:
            lanes[lane].gap = gap
    # amplitudes and exponents from the lower exponent clamp of the compressor up to exponent 15
    for lane, bits, base, spread in ((0, 2, 0, 2), (1, 9, 15, 0), (2, 4, 0, 2), (4, 9, 12, 2), (5, 3, 1, 2), (6, 9, 6, 2)):
        lanes[lane].data_bits = bits
        lanes[lane].exp_base = base
        lanes[lane].exp_bits = spread
    lanes[2].pause = {5: 700, 12: 300}
    layout = split_layout(run, [3, 9, 4], 2, shifts=[1, 0, 1], two_ports=(1,))
    for slot in (3, 4):
        run.slot(slot, lanes, layout, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0xF7, zero=0)
    credit_stall(run)
    credit_overflow(run)
    credit_overflow_dmrs(run)
    credit_overflow_two_slot(run, "credit_overflow_two_slot_frame", 29, "two slots a frame", 30)
    credit_overflow_two_slot(run, "credit_overflow_two_slot_same", 31, "the RUs back in slot 7's number", 31)
    run.finish()
    return run


def apb():
    cfg = Config(keep=KEEP, cell_id=7, lte=False, n_prb=4, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x0F)
    run = Run("apb", cfg)
    run.say("apb: reset values, read and write, unmapped addresses")
    run.cmd(C_WATCHDOG, run.watchdog)
    run.reset()
    run.wait_clk(20)
    for addr, value in RESET_VALUES.items():
        # in_force rises as soon as the first copy lands, so only the reserved bits are fixed
        mask = 0xFFFFFFFE if addr == STATUS else MASK32
        run.read(addr, value, mask, waits=addr in (STATUS, ZERO_SYMBOLS))
    for lane in range(LANES):
        run.read(LANE_STATUS + 4 * lane, 0, waits=True)

    for pattern in (0xFFFFFFFF, 0x55555555, 0xAAAAAAAA, 0):
        for addr, mask in RW_MASKS.items():
            if addr != CONTROL:
                run.write(addr, pattern)
        for addr, mask in RW_MASKS.items():
            if addr != CONTROL:
                run.read(addr, pattern & mask)
    # single reads back, and run stays 0 with the carrier at the last pattern
    run.write(CONTROL, 0xFFFFFFFE)
    run.read(CONTROL, 2)

    for addr in (0x002, 0x02C, 0x030, 0x03C, 0x060, 0x07C, 0x100, 0x800, 0xFFC):
        run.read_error(addr)
        run.write(addr, 0xFFFFFFFF, error=True)
    for addr in (ID, STATUS, ZERO_SYMBOLS, LANE_STATUS + 12):
        run.write(addr, 0x12345678)
    run.read(ID, RESET_VALUES[ID])
    for addr in RW_MASKS:
        run.read(addr, 2 if addr == CONTROL else 0)

    # traffic that moves the counters
    run.program(0x0F)
    run.come_up(0x0F)
    run.new_segment()
    lanes = make_lanes(run, 0x0F)
    lanes[0].unknown = {1: 3, 9: 2}
    lanes[2].unknown = {5: 7}
    run.slot(2, lanes, ahead=2)
    silent = make_lanes(run, 0x0F)
    for lane in silent[:4]:
        lane.lost = set(range(14))
    run.slot(3, silent, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x0F, zero=run.zero_symbols)
    run.read(STATUS, 1, waits=True)

    # a stalled DU port lets the RUs overrun the ring within one slot, where the symbol keys still differ
    run.say("apb: DU port stalled until the rings wrap")
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.write(CONTROL, 0)
    run.cfg = dataclasses.replace(cfg, n_prb=100)
    run.period = 2400
    run.symbol_deadline = 6 * run.period + 2000
    run.slot_deadline = 12 * run.period + 4000
    run.program(0x0F)
    run.come_up(0x0F)
    run.cmd(C_DU_READY, 0xFF)
    run.new_segment()
    symbols = 4096 // (4 * run.cfg.n_prb) + 2
    run.slot(4, make_lanes(run, 0x0F), min_gap=run.period + 8)
    run.go()
    run.cmd(C_WAIT_CLK, symbols * run.period)
    run.abort()
    run.cmd(C_DU_READY, 0)
    run.wait_clk(3000)
    for lane in range(4):
        run.read_nonzero(LANE_STATUS + 4 * lane, 0xFFFF)

    # A CPU may poll status while the datapath is held in reset. Each read must still complete in
    # the bound of a status read, with the counters that rst_n has cleared.
    run.say("apb: status reads while rst_n is held")
    held = 3000
    run.reset(rst=True, preset=False, rst_cycles=held, held=True)
    run.wait_clk(50)
    run.new_segment()
    run.zero_symbols = run.model.zero_symbols
    run.dropped = list(run.model.dropped)
    check_counters(run, 0x0F, zero=run.zero_symbols, most=STATUS_WAITS)
    run.read(STATUS, 0, waits=True, most=STATUS_WAITS)
    run.read(CELL, cfg.cell_id)
    run.wait_clk(held)
    run.come_up(0x0F)

    run.reset(rst=True, preset=False, rst_cycles=20)
    run.come_up(0x0F)
    run.finish()
    return run


def reset_each():
    cfg = Config(keep=KEEP, cell_id=301, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=0,
                 lane_enable=0x0F)
    run = Run("reset_each", cfg)
    run.say("reset_each: rst_n alone in mid-traffic")
    run.bring_up(0x0F)
    lanes = make_lanes(run, 0x0F)
    words = 24 * cfg.n_prb * 14

    run.new_segment()
    base = run.expected_index()
    for slot in (2, 3, 4):
        run.slot(slot, lanes, ahead=2)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + words + words // 2)
    run.cut()
    run.reset(rst=True, preset=False, rst_cycles=40, probe=True)
    run.read(CELL, cfg.cell_id)
    run.read(CARRIER, carrier_word(cfg.n_prb, 14, 20))
    run.come_up(0x0F)

    # The RUs stop at symbol 7 of slot 6, lane 1's inside symbol 6, and presetn falls while symbol 6 is
    # sent. The reset register file then waits for the end of the slot, which the strobes carry on.
    held = 7
    run.say(f"reset_each: traffic after rst_n, then presetn alone with the RUs stopped at symbol {held}")
    run.new_segment()
    run.slot(5, lanes, ahead=2)
    stopped = make_lanes(run, 0x0F)
    for lane in range(4):
        stopped[lane].channel = lanes[lane].channel
    stopped[1].partial = {held - 1: 100}
    zero_before = run.model.zero_symbols
    base = run.expected_index()
    run.slot(6, stopped, ahead=2, held_from=held)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + (held - 1) * 24 * cfg.n_prb + 1)
    run.reset(rst=False, preset=True, preset_cycles=8, probe=True)
    for addr in (CONTROL, LANE_ENABLE, CELL, CARRIER, SMOOTHING):
        run.read(addr, RESET_VALUES[addr])
    run.hold(6, 0, run=False)
    run.interrupt()
    run.end_segment(settle=2 * run.symbol_deadline)
    run.cmd(C_NOT_READY)
    run.read(ZERO_SYMBOLS, run.model.zero_symbols - zero_before, 0xFFFF, waits=True)
    run.program(0x0F)
    run.come_up(0x0F)

    run.say("reset_each: traffic after presetn, lanes 2 and 3 tied")
    run.new_segment(fresh_model=False)
    run.slot(8, lanes, ahead=2)
    # lane 3 repeats lane 2's DMRS symbol below KEEP - 1 strong lanes, so lane 2 holds the last kept place
    # of each PRB on an exact tie that an LP one step low would lose
    tied = make_lanes(run, 0x0F)
    for lane in range(2):
        strong = lane < KEEP - 1
        tied[lane].channel = Channel(run.rng, strength=(100.0, 150.0) if strong else (5.0, 10.0),
                                     noise=(0.3, 0.6) if strong else (20.0, 30.0))
    tied[2].channel = Channel(run.rng, strength=(3.0, 6.0), noise=(0.3, 0.6))
    tied[3].twin = tied[2]
    run.slot(9, tied, ahead=2)
    run.go()
    run.end_segment()

    # A stalled DU lets the RUs run four symbols ahead, so that slot 12's DMRS symbol lands before
    # slot 11 ends and its estimation starts at the release of slot 11. presetn falls while slot
    # 11's last symbols are sent, and the reset register file (n_prb 273, cell_id 0) comes into
    # force with that estimation under way. The top then stops and never starts slot 12.
    run.say("reset_each: presetn alone while the lanes estimate the next slot's DMRS symbol")
    run.new_segment(fresh_model=False)
    base = run.expected_index()
    run.slot(10, lanes, dmrs_symbol=0, ahead=4)
    run.slot(11, lanes, dmrs_symbol=0, ahead=4)
    run.slot(12, lanes, dmrs_symbol=0, ahead=4, held_from=1, combined=False)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 14 * 24 * cfg.n_prb)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(4 * 24 * cfg.n_prb)
    run.cmd(C_DU_READY, 0)
    run.cmd(C_WAIT_EXPECT, base + (14 + 12) * 24 * cfg.n_prb)
    run.reset(rst=False, preset=True, preset_cycles=4)
    run.skip()
    run.end_segment(settle=2000)
    run.cmd(C_NOT_READY)

    run.say("reset_each: the same file written again, then a restart at slot 5")
    run.program(0x0F)
    run.come_up(0x0F)
    run.new_segment(fresh_model=False)
    run.slot(5, lanes, dmrs_symbol=0, ahead=2)
    run.slot(6, lanes, dmrs_symbol=0, ahead=2)
    run.go()
    run.end_segment()
    for lane in range(4):
        run.read(LANE_STATUS + 4 * lane, 0, 0xFFFF, waits=True)

    # The same timing with CONTROL.run 0 in place of presetn, so that each stop comes into force
    # while the lanes estimate the next slot's DMRS symbol. The first restart names that slot
    # again, on other channels, and the second names another slot. Both must wait for the reports
    # of the new slot.
    def stop_in_estimation(lanes, first):
        base = run.expected_index()
        run.slot(first, lanes, dmrs_symbol=0, ahead=4)
        run.slot(first + 1, lanes, dmrs_symbol=0, ahead=4)
        run.slot(first + 2, lanes, dmrs_symbol=0, ahead=4, held_from=1, combined=False)
        run.go()
        run.cmd(C_WAIT_EXPECT, base + 14 * 24 * cfg.n_prb)
        run.cmd(C_DU_READY, 0xFF)
        run.wait_clk(4 * 24 * cfg.n_prb)
        run.cmd(C_DU_READY, 0)
        run.cmd(C_WAIT_EXPECT, base + (14 + 12) * 24 * cfg.n_prb)
        run.write(CONTROL, 0)
        run.model.change(run=False)
        run.skip()
        run.end_segment(settle=2000)
        run.cmd(C_NOT_READY)
        run.write(CONTROL, 1)
        run.model.change(run=True)
        run.come_up(0x0F)
        run.new_segment(fresh_model=False)

    run.say("reset_each: CONTROL.run 0 while the lanes estimate slot 9, then a restart at slot 9")
    run.new_segment(fresh_model=False)
    stop_in_estimation(lanes, 7)
    other = make_lanes(run, 0x0F)
    run.say("reset_each: CONTROL.run 0 while the lanes estimate slot 11, then a restart at slot 3")
    stop_in_estimation(other, 9)
    run.slot(3, other, dmrs_symbol=0, ahead=2)
    run.slot(4, other, dmrs_symbol=0, ahead=2)
    run.go()
    run.end_segment()
    for lane in range(4):
        run.read(LANE_STATUS + 4 * lane, 0, 0xFFFF, waits=True)
    held_through_stop(run)
    run.finish()
    return run


def reset_min():
    cfg = Config(keep=KEEP, cell_id=44, lte=True, n_prb=4, symbols_per_slot=7, slots_per_frame=20, iir_shift=0,
                 lane_enable=0x0F)
    run = Run("reset_min", cfg, slot_deadline=3000, symbol_deadline=1500)
    run.bring_up(0x0F)
    lanes = make_lanes(run, 0x0F)
    slot = [0]

    def short_slot():
        run.new_segment()
        run.slot(slot[0] % 20, lanes, ahead=2)
        slot[0] += 1
        run.go()
        run.end_segment(settle=200)

    short_slot()
    steps = [("rst_n alone", True, False, 0), ("presetn alone", False, True, 0), ("both", True, True, 0)]
    steps += [(f"rst_n at {k}", True, False, k) for k in range(0, 90, 11)]
    steps += [(f"presetn at {k}", False, True, k) for k in range(0, 90, 11)]
    for label, rst, preset, offset in steps:
        run.say(f"reset_min: {label}")
        # a register change starts a copy that differs, so the reset lands inside it
        run.write(SMOOTHING, 1)
        run.reset(rst=rst, preset=preset, rst_cycles=16, preset_cycles=4, offset=offset, probe=True)
        if preset:
            run.program(0x0F)
        else:
            run.write(SMOOTHING, 0)
        run.come_up(0x0F)
        short_slot()
    run.finish()
    return run


def strobe_deadline(run):
    # Lane 1 sends symbols 3 to 13 one symbol deadline after their strobes, so each lands after the
    # deadline of its own strobe has passed and is combined without lane 1.
    cfg = Config(keep=KEEP, cell_id=19, lte=False, n_prb=5, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x03)
    deadline = 680
    run.say("strobe_deadline: lane 1 lands symbols 3 to 13 just after their deadlines")
    restart(run, cfg, 0x03, symbol_deadline=deadline)
    run.new_segment()
    lanes = make_lanes(run, 0x03)
    lanes[1].delay = lambda symbol: deadline if symbol >= 3 else 0
    lanes[1].missed = set(range(3, 14))
    run.slot(4, lanes, min_gap=340)
    run.go()
    run.end_segment()
    check_counters(run, 0x03, zero=run.zero_symbols)


def few_lanes():
    cfg = Config(keep=KEEP, cell_id=1000, lte=False, n_prb=12, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x03)
    run = Run("few_lanes", cfg, symbol_deadline=3 * 288 + 300, slot_deadline=8 * 288 + 1000)
    run.say("few_lanes: lanes 0 and 1 only, then every RU silent")
    run.bring_up(0x03)
    run.new_segment()
    lanes = make_lanes(run, 0x03)
    layout = split_layout(run, [5, 7], 2, shifts=[0, 1])
    run.slot(10, lanes, layout, ahead=2)
    run.slot(11, lanes, layout, ahead=2)
    one = make_lanes(run, 0x03)
    one[0].channel = lanes[0].channel
    one[1].lost = set(range(14))
    run.slot(12, one, layout, ahead=2)
    silent = make_lanes(run, 0x03)
    for lane in silent[:2]:
        lane.lost = set(range(14))
    run.slot(13, silent, layout, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x03, zero=run.zero_symbols)
    strobe_deadline(run)
    ring_ahead_segment(run)
    ring_ahead_segment(run, held_after=6, strobes=20, symbol_deadline=300,
                       delay=lambda symbol: 150 if symbol == 6 else 0, late={6})
    ring_ahead_segment(run, strobes=18, lost=(set(range(5, 14)), set(range(14)) - {7}), dmrs_symbol=7)
    silent_two_slot_frame(run)
    silent_two_slot_frame(run, dmrs_symbol=13)
    silent_long_lead(run)
    report_at_strobe_slot(run)
    run.finish()
    return run


def silent_two_slot_frame(run, dmrs_symbol=2):
    # With two slots a frame both RUs fall silent from symbol 7 of slot 1 to the end of the second
    # slot after it. Every lane is lost by then, so every later slot opens before any lane reports
    # it, and the slot of the RUs' return is sent as zeros. A lane's report of that slot names the
    # number of a slot in which it was lost, and the later slots must be combined with both lanes.
    # With the DMRS symbol in symbol 13 a slot that both lanes report comes first, since the first
    # report anchors the sequence; each lane is then lost in slot 1, which it never reports, and
    # reports the return's slot only after the top has opened the next one, which is sent as zeros
    # too. With iir_shift 0 the statistics are those of the last estimate.
    cfg = Config(keep=KEEP, cell_id=614, lte=False, n_prb=3, symbols_per_slot=14, slots_per_frame=2, iir_shift=0,
                 lane_enable=0x03)
    gap = 224
    slot_deadline = 1120 if dmrs_symbol < 7 else 3400
    run.say(f"silent_two_slot_frame: two slots a frame, both RUs silent for two slots, DMRS in symbol {dmrs_symbol}")
    restart(run, cfg, 0x03, symbol_deadline=168, slot_deadline=slot_deadline)
    run.new_segment()
    lanes = make_lanes(run, 0x03)
    half = make_lanes(run, 0x03, lost=range(7, 14))
    silent = make_lanes(run, 0x03, lost=range(14))
    back = make_lanes(run, 0x03, missed=range(14))
    for lane in range(2):
        half[lane].channel = back[lane].channel = lanes[lane].channel
    if dmrs_symbol >= 7:
        run.slot(0, lanes, dmrs_symbol=dmrs_symbol, min_gap=gap)
    run.slot(1, half, dmrs_symbol=dmrs_symbol, min_gap=gap)
    run.slot(0, silent, dmrs_symbol=dmrs_symbol, min_gap=gap)
    run.slot(1, silent, dmrs_symbol=dmrs_symbol, min_gap=gap)
    run.slot(0, back, dmrs_symbol=dmrs_symbol, min_gap=gap)
    for slot in (1, 0, 1):
        late = dmrs_symbol >= 7 and slot == 1 and back is not None
        run.slot(slot, back if late else lanes, dmrs_symbol=dmrs_symbol, min_gap=gap)
        back = None
    run.go()
    run.end_segment()
    check_counters(run, 0x03, zero=run.zero_symbols)


# the margin probe gives the first segment another lag and ends the run after it
def skew(first_lag=None, first_only=False):
    cfg = Config(keep=KEEP, cell_id=2, lte=False, n_prb=24, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x3F)
    period = 24 * cfg.n_prb
    threshold = 3000
    window = 4096 - 4 * cfg.n_prb * 3 - threshold
    # the late lane still spends its own estimation time inside the window
    delay = 6 * window - 24 * cfg.n_prb - 150
    lag = delay if first_lag is None else first_lag
    run = Run("skew", cfg, free_threshold=threshold, symbol_deadline=lag + 4 * period + 4000,
              slot_deadline=lag + 20 * period)
    run.notes.append(f"skewed lane lags by {delay} cycles, stated window {window} words ({6 * window} cycles)")
    run.say("skew: lane 5 at the largest stated skew")
    run.bring_up(0x3F)
    run.new_segment()
    lanes = make_lanes(run, 0x3F)
    lanes[5].delay = lag
    run.slot(4, lanes, min_gap=period + 16)
    # the next slot waits on the output, or the early lanes fill their rings by the estimation bubble
    run.slot(5, lanes, ahead=2, min_gap=period + 16)
    run.go()
    run.end_segment()
    if first_only:
        run.finish()
        return run

    run.say("skew: lane 4 removed in mid-traffic, then every RU silent")
    run.free_threshold = 64
    run.symbol_deadline = 3 * period + 300
    run.slot_deadline = 8 * period + 1000
    run.program(0x3F, run=False)
    run.come_up(0x3F)
    run.new_segment(fresh_model=False)
    normal = make_lanes(run, 0x3F)
    for lane in range(6):
        normal[lane].channel = lanes[lane].channel
    normal[4].silent_after = (0, 9)
    for lane in range(6):
        normal[lane].silent_after = normal[lane].silent_after or (1, 8)
    for slot in range(6, 9):
        run.slot(slot, normal, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x3F, zero=run.zero_symbols)

    # every lane is lost after the silent slot, so the next slot opens at once and only rst_n lets a new
    # configuration in
    run.say("skew: lane 5 beyond the window, dropped at the free threshold")
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.free_threshold = threshold
    run.symbol_deadline = delay + 4 * period + 4000
    run.slot_deadline = delay + 20 * period
    run.program(0x3F, run=False)
    run.come_up(0x3F)
    run.new_segment()
    beyond = make_lanes(run, 0x3F)
    for lane in range(5):
        beyond[lane].channel = lanes[lane].channel
    beyond[5].channel = Channel(run.rng, strength=(100.0, 150.0), noise=(0.5, 2.0))
    # three symbol periods past the window, and still well inside the slot deadline
    beyond[5].delay = delay + 3 * period
    beyond[5].missed = set(range(14))
    run.slot(9, beyond, min_gap=period + 16)
    run.go()
    run.end_segment()

    # Each lane's free check is its own comparator: in each segment below one lane alone can run low
    # while lane 5 lags beyond the window, so that its comparator alone drops lane 5.
    for count, alone in enumerate((0, 1, 2, 3, 4, 6, 7)):
        mask = (1 << alone) | (1 << 5)
        run.say(f"skew: lane {alone} alone ahead of lane 5 beyond the window, dropped at lane {alone}'s threshold")
        run.reset(rst=True, preset=False, rst_cycles=20)
        run.program(mask, run=False)
        run.come_up(mask)
        run.new_segment()
        pair = make_lanes(run, mask)
        if alone < 5:
            pair[alone].channel = lanes[alone].channel
        pair[5].channel = beyond[5].channel
        pair[5].delay = delay + 3 * period
        pair[5].missed = set(range(14))
        run.slot(10 + count, pair, min_gap=period + 16)
        run.go()
        run.end_segment()

    # Each RU sends symbol 3 at one RE in ten cycles right after the DMRS symbol, and the threshold leaves
    # 40 words above it. The lanes report long before those 240 REs are written.
    margin = 40
    run.say(f"skew: {margin} words above the free threshold after the DMRS symbol, symbol 3 sent slowly")
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.write(CONTROL, 0)
    run.cfg = dataclasses.replace(cfg, n_prb=16, lane_enable=0xFF)
    run.period = 24 * run.cfg.n_prb
    run.free_threshold = 4096 - 4 * run.cfg.n_prb * 3 - margin
    # symbol 3 lands about 5,000 cycles after its strobe, from which its deadline runs
    run.symbol_deadline = 20000
    run.slot_deadline = 12 * run.period + 4000
    run.program(0xFF)
    run.come_up(0xFF)
    run.new_segment()
    # Symbol 3 takes 3,840 cycles to send. The top times the deadlines of four credits, so the strobes
    # keep four symbols ahead of the DU, and no fifth comes before it lands.
    run.slot(17, make_lanes(run, 0xFF, spacing={3: 10}), ahead=4)
    run.go()
    run.end_segment()
    check_counters(run, 0xFF, zero=0)
    run.finish()
    return run


def ring_ahead_segment(run, held_after=3, strobes=17, symbol_deadline=None, lost=({5}, set()), dmrs_symbol=2,
                       delay=0, late=()):
    # Lane 1 loses the symbols in lost[0] of slot 6 (symbol 5 by default) and lost[1] of slot 7, so that
    # the release of symbol 5 of slot 6 finds no live region there. The DU holds the top from symbol
    # held_after of slot 6 for the given number of strobes, so that lane 1 runs more than a slot ahead
    # of the releases, where slot 7's symbols 6 and later have keys within one slot before the
    # released one. The three uses:
    # - held from symbol 3: the release comes when lane 1 already holds those regions;
    # - held from symbol 6, with a short symbol deadline and lane 1's symbol 6 sent 150 cycles late
    #   (given up by the top): the release finds lane 1 behind it, and the lane then takes the
    #   regions during the hold;
    # - lane 1 losing symbols 5 to 13 of slot 6 and all but its DMRS symbol 7 of slot 7: at each
    #   release of slot 6 from symbol 5 on it holds that one region alone, and then takes slot 8's.
    # No region of lane 1 may be freed before its own release, and no read of it may count an
    # overwrite.
    cfg = Config(keep=KEEP, cell_id=81, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x07)
    gap = 400
    run.say(f"ring_ahead: lane 1 loses {len(lost[0])} + {len(lost[1])} symbols from symbol 5 of slot 6, "
            f"the DU holds the top from symbol {held_after} for {strobes} strobes")
    restart(run, cfg, 0x07, symbol_deadline=symbol_deadline)
    run.new_segment()
    lanes = make_lanes(run, 0x07)
    run.slot(5, lanes, min_gap=gap)
    missing = []
    for slot_lost in lost:
        missing.append(make_lanes(run, 0x07, lost=slot_lost))
        for lane in (0, 2):
            missing[-1][lane] = lanes[lane]
        missing[-1][1].channel = lanes[1].channel
    missing[0][1].delay = delay
    missing[0][1].missed = set(late)
    base = run.expected_index()
    run.slot(6, missing[0], min_gap=gap)
    run.slot(7, missing[1], dmrs_symbol=dmrs_symbol, min_gap=gap)
    run.slot(8, lanes, min_gap=gap)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + held_after * 24 * cfg.n_prb)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(strobes * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0x07, zero=run.zero_symbols)


def dmrs():
    cfg = Config(keep=KEEP, cell_id=655, lte=False, n_prb=16, symbols_per_slot=14, slots_per_frame=20, iir_shift=3,
                 lane_enable=0xDB)
    run = Run("dmrs", cfg)
    run.say("dmrs: additional DMRS at 11, two ports in one CDM group, CDM group 1, then noise alone")
    run.bring_up(0xDB)
    run.new_segment()
    lanes = make_lanes(run, 0xDB)
    layout = []
    for x in range(14):
        pilot = x in (2, 11)
        layout.append([(0, 6, pilot, False, 0), (6, 6, pilot, pilot, 0), (12, 4, pilot, False, 1)])
    run.slot(14, lanes, layout, ahead=2, pilot_symbols=(11,))
    layout = []
    for x in range(14):
        pilot = x in (3, 12)
        layout.append([(0, 8, pilot, pilot, 1), (8, 8, pilot, False, 0)])
    run.slot(15, lanes, layout, dmrs_symbol=3, ahead=2, pilot_symbols=(12,))

    # noise clipped at full scale takes the differences of despread pairs below -1024
    noisy = make_lanes(run, 0xDB)
    for lane in noisy:
        if lane:
            lane.channel = Channel(run.rng, noise=(300.0, 600.0))
    layout = [[(0, 8, x == 2, x == 2, 0), (8, 8, x == 2, x == 2, 1)] for x in range(14)]
    run.slot(16, noisy, layout, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0xDB, zero=0)

    # The top waits for each slot's DMRS symbol, so the RUs run ahead, and the next slot's DMRS
    # symbol begins while the last one is estimated.
    gap = run.period + 16
    run.say("dmrs: DMRS in symbol 13 of one slot and in symbol 0 of the next, across the frame's end")
    run.new_segment(fresh_model=False)
    for slot, dmrs_symbol in ((17, 2), (18, 13), (19, 0), (0, 13), (1, 0)):
        run.slot(slot, lanes, dmrs_symbol=dmrs_symbol, min_gap=gap)
    run.go()
    run.end_segment()

    # REs spread over the symbol period, so that the top catches up after a stall
    gap = 48 * cfg.n_prb + 100
    run.say("dmrs: du_ready low for 24 symbol periods from symbol 2, two DMRS symbols waiting")
    run.new_segment(fresh_model=False)
    base = run.expected_index()
    for slot in (2, 3, 4, 5):
        run.slot(slot, lanes, dmrs_symbol=1, min_gap=gap)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 2 * 24 * cfg.n_prb)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(24 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()

    # Lane 3 misses slot 6's DMRS symbol, and the DU holds the top until four symbol periods after
    # slot 7's DMRS symbol has landed. Lane 3 must not take the release of slot 5 for slot 7, whose
    # statistics the top still reads when slot 8's DMRS symbol lands.
    run.say("dmrs: lane 3 sends half of a DMRS symbol, then the DU stalls past the next one")
    run.new_segment(fresh_model=False)
    half = make_lanes(run, 0xDB)
    for lane in range(LANES):
        if lanes[lane]:
            half[lane].channel = lanes[lane].channel
    half[3].partial = {3: 12 * cfg.n_prb}
    base = run.expected_index()
    run.slot(6, half, dmrs_symbol=3, min_gap=gap)
    run.slot(7, lanes, dmrs_symbol=0, min_gap=gap)
    run.slot(8, lanes, dmrs_symbol=0, min_gap=gap)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 4 * 24 * cfg.n_prb)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(10 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0xDB, zero=0)
    first_allocation(run)
    silent_first_slots(run)
    third_list(run)
    stale_list(run)
    full_lists(run)
    two_slot_frame(run)
    two_slot_lost(run)
    landing_at_strobe_slot(run)
    run.finish()
    return run


def third_list(run):
    # The DU holds the top at the first word of symbol 13 of slot 9 while the lanes land slots 10
    # and 11, whose DMRS lists then wait for the releases of slots 9 and 10. Slot 12's DMRS symbol
    # is strobed once the output has reached item 5, 72 cycles before slot 9's release, which
    # starts slot 10's estimation of 204 cycles. It reaches lane 2 before that start, so it takes
    # the place of slot 10's list, lane 0 during the estimation, so it takes the place of slot
    # 11's, and lane 1 after it, so lane 1 keeps all three. The top, 29 symbols behind, gives up
    # symbol 13 of slot 9 from item 5 and symbols 0 and 1 of slot 10, and waits for its slot
    # deadline in slot 10 for lane 2 and in slot 11 for lane 0. Later strobes keep 26 symbols
    # ahead of the output. With iir_shift 0 a lane's statistics are those of its last estimate.
    cfg = Config(keep=KEEP, cell_id=377, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=0,
                 lane_enable=0x07)
    gap = 300
    stall = 29 * gap
    run.say("third_list: slot 12's DMRS symbol while the lanes hold slots 10 and 11, one estimated")
    restart(run, cfg, 0x07, slot_deadline=stall + 4000)
    run.new_segment()
    lanes = make_lanes(run, 0x07)
    run.slot(8, lanes, min_gap=gap)
    base = run.expected_index() + 13 * 24 * cfg.n_prb
    run.slot(9, lanes, min_gap=gap, given_up={13: EGRESS_ITEMS})
    head = make_lanes(run, 0x07, missed={0, 1})
    for lane in range(3):
        head[lane].channel = lanes[lane].channel
    head[2].missed = {0, 1, 4}
    run.slot(10, head, dmrs_symbol=4, min_gap=gap)
    newer = make_lanes(run, 0x07)
    for lane in range(3):
        newer[lane].channel = lanes[lane].channel
    newer[0].missed = {3}
    run.slot(11, newer, dmrs_symbol=3, min_gap=gap)
    third = make_lanes(run, 0x07)
    for lane, delay in enumerate((170, 400, 0)):
        third[lane].channel = lanes[lane].channel
        third[lane].delay = lambda symbol, delay=delay: delay if symbol == 0 else 0
    first = len(run.events)
    run.slot(12, third, dmrs_symbol=0, min_gap=gap)
    run.events[first]["gate"] = base + 12 * EGRESS_ITEMS
    for x in range(1, 14):
        run.events[first + x]["gate"] = run.segment_symbols[len(run.segment_symbols) - 40 + x] + 1
    run.go()
    run.cmd(C_WAIT_EXPECT, base)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(stall)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0x07, zero=run.zero_symbols)


def stale_list(run):
    # Lane 0 misses slot 3's DMRS symbol and is lost from slot 3. It begins slot 4's DMRS symbol,
    # which carries no estimated section, 700 cycles after the top released slot 4, so slot 5's
    # list has no release to start from until slot 5's own. A short DU stall in slot 5 lets slot
    # 6's DMRS symbol begin before that release, which makes slot 5's list stale: lane 0 gives it
    # up and estimates slot 6 at once. Lane 0 reports slot 4 only after the top has decided slot 5,
    # so it is live neither there nor in slot 4, and is waited for from slot 6 on. With iir_shift 2
    # its statistics hold no estimate of slot 5.
    cfg = Config(keep=KEEP, cell_id=58, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x07)
    gap = 400
    run.say("stale_list: lane 0 begins slot 4's DMRS symbol after its release, slot 5's waits for no release")
    restart(run, cfg, 0x07, slot_deadline=8000)
    run.new_segment()
    lanes = make_lanes(run, 0x07)
    run.slot(2, lanes, min_gap=gap)
    early = make_lanes(run, 0x07)
    for lane in range(3):
        early[lane].channel = lanes[lane].channel
    early[0].lost = {2}
    run.slot(3, early, min_gap=gap)
    late = make_lanes(run, 0x07)
    for lane in range(3):
        late[lane].channel = lanes[lane].channel
    late[0].delay = lambda symbol: 3600 if symbol == 13 else 0
    late[0].missed = {13}
    run.slot(4, late, run.whole(13, dmrs_symbols=set()), dmrs_symbol=13, min_gap=gap)
    given = make_lanes(run, 0x07)
    for lane in range(3):
        given[lane].channel = lanes[lane].channel
    given[0].missed = {5}
    base = run.expected_index() + 10 * 24 * cfg.n_prb
    run.slot(5, given, dmrs_symbol=5, min_gap=gap)
    run.slot(6, lanes, dmrs_symbol=0, min_gap=gap)
    run.slot(7, lanes, min_gap=gap)
    run.go()
    run.cmd(C_WAIT_EXPECT, base)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(3 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0x07, zero=run.zero_symbols)


def full_lists(run):
    # Slot 11 has sixteen DMRS sections in symbol 13, one in each entry of the section table, and
    # slot 12 fourteen in symbol 0. An event carries fourteen allocations, so the two whose entries
    # slot 11 has not used yet come with symbol 12. Lanes 1 and 2 get slot 12's symbol 0 while they
    # estimate slot 11, so they hold both lists, and lane 0 gets it 1,500 cycles later, after that
    # estimation. Every lane is live in both slots.
    cfg = Config(keep=KEEP, cell_id=140, lte=False, n_prb=16, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
                 lane_enable=0x07)
    gap = 24 * cfg.n_prb + 36
    run.say("full_lists: sixteen DMRS sections in symbol 13, fourteen in the next symbol 0, two lanes holding both")
    restart(run, cfg, 0x07)
    run.new_segment()
    run.entries = 16
    lanes = make_lanes(run, 0x07)
    run.slot(10, lanes, min_gap=gap)
    wide = run.whole(13)
    wide[13] = [(prb, 1, True, False, 0) for prb in range(16)]
    first = len(run.events)
    run.slot(11, lanes, wide, dmrs_symbol=13, min_gap=gap)
    early = run.events[first + 13]["allocs"][:2]
    run.events[first + 12]["allocs"] += early
    run.events[first + 12]["hold"] = max(run.events[first + 12]["hold"], first - 1)
    del run.events[first + 13]["allocs"][:2]
    narrow = run.whole(0)
    narrow[0] = [(prb, 1, True, prb % 4 == 1, prb % 2) for prb in range(12)]
    narrow[0] += [(12, 2, True, True, 1), (14, 2, True, False, 0)]
    full = make_lanes(run, 0x07)
    for lane in range(3):
        full[lane].channel = lanes[lane].channel
        full[lane].delay = lambda symbol, lane=lane: 1500 if lane == 0 and symbol == 0 else 0
    run.slot(12, full, narrow, dmrs_symbol=0, min_gap=gap)
    run.slot(13, lanes, min_gap=gap)
    run.go()
    run.end_segment()
    run.entries = 14
    check_counters(run, 0x07, zero=0)


def two_slot_frame(run):
    # With two slots a frame the release of the slot two back names the slot whose DMRS symbol
    # begins. The DU holds the top for 16 symbol periods from symbol 2 of the second slot, so the
    # lanes begin the fourth slot's DMRS symbol after the top has released the second slot and
    # while it still combines the third. Each lane estimates the fourth slot only once the top has
    # released the third.
    cfg = Config(keep=KEEP, cell_id=301, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=2, iir_shift=1,
                 lane_enable=0x07)
    gap = 387
    run.say("two_slot_frame: two slots a frame, du_ready low for 16 symbol periods from symbol 2 of the second slot")
    restart(run, cfg, 0x07)
    run.new_segment()
    lanes = make_lanes(run, 0x07)
    base = run.expected_index() + 16 * 24 * cfg.n_prb
    for slot in (0, 1, 0, 1):
        run.slot(slot, lanes, dmrs_symbol=1, min_gap=gap)
    run.go()
    run.cmd(C_WAIT_EXPECT, base)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(16 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0x07, zero=0)


def two_slot_lost(run):
    # With two slots a frame lane 0's RU is silent in the second and third slots. The top waits
    # for lane 0 in the second slot until its slot deadline and runs a slot behind, so lane 0
    # begins the fourth slot's DMRS symbol, three slots after its last one, once the top has
    # released the second slot, which has the fourth slot's number, and before it releases the
    # third. The RUs pause between the streams of that symbol, so that it lands after the third
    # slot's release, lane 0's first. Lane 0's report then follows that release and the lane is
    # live in the fourth slot. The DU holds the top at symbol 5 of the fourth slot until after the
    # fifth slot's DMRS symbol has landed. Lane 0 must take neither release for its own slot and
    # estimate the fifth slot only once the top has released the fourth.
    cfg = Config(keep=KEEP, cell_id=302, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=2, iir_shift=1,
                 lane_enable=0x07)
    gap = 387
    run.say("two_slot_lost: two slots a frame, lane 0 silent for two slots, du_ready low in the fourth")
    restart(run, cfg, 0x07)
    run.new_segment()
    lanes = make_lanes(run, 0x07)
    silent = list(lanes)
    silent[0] = Lane(lanes[0].channel, lost=range(14))
    paused = list(lanes)
    for lane in range(3):
        paused[lane] = Lane(lanes[lane].channel, pause={1: 1200 if lane == 0 else 1500})
    base = run.expected_index()
    for slot, senders in ((0, lanes), (1, silent), (0, silent), (1, paused), (0, lanes), (1, lanes)):
        run.slot(slot, senders, dmrs_symbol=1, min_gap=gap)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 47 * 24 * cfg.n_prb + 1)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(12 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0x07, zero=0)


def landing_at_strobe_slot(run):
    # The RUs send only symbol 13 of the first slot, its DMRS symbol, which lands in the cycle
    # before the next strobe_slot when its first RE follows its strobe by 192 cycles; the
    # neighbouring delays land it a cycle earlier and in the strobe_slot's own cycle. The landing
    # dates the lanes' report of slot 5, which follows the estimation after that strobe_slot. The
    # slot deadline of two slots lets the top wait for the lanes' reports.
    cfg = Config(keep=KEEP, cell_id=512, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
                 lane_enable=0x0F)
    gap = 387
    for late in (191, 192, 193):
        run.say(f"landing_at_strobe_slot: only symbol 13 of slot 5, its REs {late} cycles after its strobe")
        restart(run, cfg, 0x0F, slot_deadline=28 * gap)
        run.new_segment()
        lanes = make_lanes(run, 0x0F)
        first = make_lanes(run, 0x0F, lost=set(range(13)), delay=lambda symbol, late=late: late if symbol == 13 else 0)
        for lane in range(4):
            first[lane].channel = lanes[lane].channel
        run.slot(5, first, run.whole(13), dmrs_symbol=13, min_gap=gap)
        run.slot(6, lanes, min_gap=gap)
        run.slot(7, lanes, min_gap=gap)
        run.go()
        run.end_segment()
        check_counters(run, 0x0F, zero=run.zero_symbols)


def first_allocation(run):
    # The strobes of the first slot must count however they meet its first allocation, since the
    # next slot's strobes wait on the output of the first.
    cfg = Config(keep=KEEP, cell_id=600, lte=False, n_prb=4, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x0F)
    deadline = 3 * 24 * cfg.n_prb + 300
    run.say("first_allocation: strobe_slot in the cycle of the first allocation")
    restart(run, cfg, 0x0F, symbol_deadline=deadline)
    run.new_segment()
    # the REs of symbol 0 wait for the lanes' section tables
    lanes = make_lanes(run, 0x0F, delay=lambda symbol: 20 if symbol == 0 else 0)
    run.slot(2, lanes, ahead=2, strobe_with_alloc=True)
    run.slot(3, lanes, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x0F, zero=run.zero_symbols)

    run.say("first_allocation: symbols 0 to 2 of the first slot without sections")
    restart(run, cfg, 0x0F, symbol_deadline=deadline)
    run.new_segment()
    layout = run.whole(4)
    for x in range(3):
        layout[x] = []
    run.slot(4, lanes, layout, dmrs_symbol=4, ahead=2)
    run.slot(5, lanes, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x0F, zero=run.zero_symbols)

    # CONTROL.run comes into force as 0 after the first strobes of slot 7, and the allocation
    # port then holds the first allocation of that slot, for symbol 3, until run is 1 again
    run.say("first_allocation: CONTROL.run cleared and set between the strobes of one slot")
    run.new_segment(fresh_model=False)
    base = run.expected_index()
    run.slot(6, lanes, ahead=2)
    run.slot(7, lanes, layout, dmrs_symbol=4, ahead=2, min_gap=100)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 13 * 24 * cfg.n_prb + 1)
    run.write(CONTROL, 0)
    run.poll(STATUS, 1, 1)
    run.write(CONTROL, 1)
    run.come_up(0x0F)
    run.end_segment()
    check_counters(run, 0x0F, zero=run.zero_symbols)

    # The strobes of slot 8 come without sections, and the allocation of symbol 0 of slot 9 goes
    # with symbol 1 of slot 8, 13.98 symbol periods before slot 9's strobe_slot.
    cfg = dataclasses.replace(cfg, n_prb=3, lane_enable=0xFF)
    gap = 180
    run.say("first_allocation: the first allocation 14 symbol periods before its strobe_slot")
    restart(run, cfg, 0xFF)
    run.new_segment()
    strobes_alone(run, 14, gap)
    early = len(run.events) - 13
    first = len(run.events)
    lanes = make_lanes(run, 0xFF)
    run.slot(9, lanes, min_gap=gap)
    run.slot(10, lanes, min_gap=gap)
    run.events[early]["allocs"] = run.events[first]["allocs"]
    run.events[first]["allocs"] = []
    run.go()
    run.end_segment()
    check_counters(run, 0xFF, zero=run.zero_symbols)

    # CONTROL.run comes into force as 0 after slot 11, slot 12 has its strobe_slot alone, and the
    # strobes pause until the first allocation of slot 13 has been accepted. A top that counts from
    # slot 12's strobe_slot holds one credit more and sends symbol 0 of slot 15 at its slot deadline.
    cfg = dataclasses.replace(cfg, n_prb=6)
    gap = 281
    deadline = 2000
    run.say("first_allocation: a stop, one strobe_slot and a pause of the strobes before the restart")
    restart(run, cfg, 0xFF, slot_deadline=deadline)
    run.new_segment()
    lanes = make_lanes(run, 0xFF)
    base = run.expected_index()
    run.slot(11, lanes, min_gap=gap)
    run.pause_next = True
    strobes_alone(run, 1, gap)
    run.pause_next = True
    run.slot(13, lanes, min_gap=gap)
    run.slot(14, lanes, min_gap=gap)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 13 * 24 * cfg.n_prb + 1)
    run.write(CONTROL, 0)
    run.poll(STATUS, 1, 1)
    run.go()
    run.wait_clk(2 * gap)
    run.write(CONTROL, 1)
    run.come_up(0xFF)
    run.go()
    run.end_segment(settle=deadline + 24 * cfg.n_prb + 1000)
    check_counters(run, 0xFF, zero=run.zero_symbols)


def silent_first_slots(run):
    # The RUs send nothing of the slot or slots named by the first allocations and every symbol
    # after them. Before a lane reports a slot the top cannot tell which slot a strobe_slot belongs
    # to, so it gives the silent slots up and combines every slot from the first reported one on.
    # A top that takes the strobe_slot before the first word as the first slot's runs a slot behind
    # the strobes, sends the first landed slot as zeros and waits for strobes that never come at the
    # end.
    cfg = Config(keep=KEEP, cell_id=455, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
                 lane_enable=0xFF)
    gap = 387
    # with n_prb 104 the ring holds less than a slot
    for silent, after, n_prb in (((18,), False, 8), ((18, 19), False, 8), ((18,), True, 8), ((18,), False, 104)):
        when = "after" if after else "before"
        run.say(f"silent_first_slots: n_prb {n_prb}, no RU sends slots {silent}, "
                f"first allocation {when} its strobe_slot")
        cfg = dataclasses.replace(cfg, n_prb=n_prb)
        gap = 387 if n_prb == 8 else 48 * n_prb
        restart(run, cfg, 0xFF, slot_deadline=4 * gap)
        run.new_segment()
        quiet = make_lanes(run, 0xFF, lost=set(range(cfg.symbols_per_slot)))
        lanes = make_lanes(run, 0xFF)
        layout = run.whole(0, dmrs_symbols={0, 1, 2})
        slot = silent[0]
        for _ in silent:
            run.slot(slot, quiet, layout, dmrs_symbol=0, min_gap=gap, combined=False)
            slot = (slot + 1) % cfg.slots_per_frame
        for _ in range(2):
            run.slot(slot, lanes, layout, dmrs_symbol=0, min_gap=gap)
            slot = (slot + 1) % cfg.slots_per_frame
        # the allocation of the first symbol goes with the strobe of the second
        if after:
            first = len(run.events) - (len(silent) + 2) * cfg.symbols_per_slot
            run.events[first + 1]["allocs"] = run.events[first]["allocs"] + run.events[first + 1]["allocs"]
            run.events[first]["allocs"] = []
        run.go()
        run.end_segment(settle=4 * gap + 2000)
        check_counters(run, 0xFF, zero=run.zero_symbols)

    # Four enabled RUs silent for 18 slots: no lane reports a slot, and the DU gets nothing.
    gap = 387
    cfg = dataclasses.replace(cfg, n_prb=3, lane_enable=0x0F)
    run.say("silent_first_slots: four lanes enabled, no RU sends slots 2 to 19")
    restart(run, cfg, 0x0F, slot_deadline=4 * 180)
    run.new_segment()
    quiet = make_lanes(run, 0x0F, lost=set(range(cfg.symbols_per_slot)))
    for slot in range(2, 20):
        run.slot(slot, quiet, min_gap=180, combined=False)
    run.go()
    run.wait_clk(18 * cfg.symbols_per_slot * 180 + 2000)
    run.end_segment(settle=4 * 180 + 2000)
    check_counters(run, 0xFF, zero=run.zero_symbols)

    # with no lane enabled the first strobe_slot after the first allocation starts the sequence
    cfg = dataclasses.replace(cfg, lane_enable=0)
    run.say("silent_first_slots: LANE_ENABLE 0 and CONTROL.run 1, zeros at the strobes")
    restart(run, cfg, 0)
    run.new_segment()
    lanes = make_lanes(run, 0)
    run.slot(5, lanes, min_gap=gap)
    run.slot(6, lanes, min_gap=gap)
    run.go()
    run.end_segment(settle=4 * gap + 2000)
    check_counters(run, 0, zero=run.zero_symbols)


def lead_of_15(run, cfg, gap, deadlines, first_symbol, silent, sent):
    # The C-plane 15 symbol periods ahead, with one section a symbol, which takes 16 table entries.
    # Strobes alone from symbol first_symbol of a slot on carry the first allocation before its
    # slot's strobe_slot; the slots in silent are allocated and not sent, those in sent are.
    restart(run, cfg, 0xFF, symbol_deadline=deadlines[0], slot_deadline=deadlines[1])
    run.new_segment()
    run.entries = 16
    first = len(run.events)
    strobes_alone(run, 15, gap, symbol=first_symbol)
    quiet = make_lanes(run, 0xFF, lost=set(range(cfg.symbols_per_slot)))
    lanes = make_lanes(run, 0xFF)
    for slot in silent:
        run.slot(slot, quiet, min_gap=gap, combined=False)
    for slot in sent:
        run.slot(slot, lanes, min_gap=gap)
    lead_allocations(run, first, 15)
    run.entries = 14
    run.go()
    run.end_segment(settle=4 * gap + 2000)
    check_counters(run, 0xFF, zero=run.zero_symbols)


def lead_past_two_slots(run):
    # LTE with the C-plane 15 symbol periods ahead, more than two slots: slot 3's first allocation
    # comes before slot 1's strobe_slot, so two allocated slots have the parity of the first landed
    # symbol. Every RU sends every symbol from slot 1 on.
    cfg = Config(keep=KEEP, cell_id=303, lte=True, n_prb=6, symbols_per_slot=7, slots_per_frame=20, iir_shift=1,
                 lane_enable=0xFF)
    run.say("lead_past_two_slots: LTE, the C-plane 15 symbol periods ahead, first allocation slot 1")
    lead_of_15(run, cfg, 351, (263, 2106), 6, (), range(1, 5))


def silent_long_lead(run):
    # The C-plane runs 15 symbol periods ahead, so the first allocation (slot 6) comes before slot
    # 5's strobe_slot, and no RU sends anything of slots 6 to 2. The top cannot tell which slot a
    # strobe_slot belongs to before a lane reports one: it gives those slots up and combines every
    # slot from the RUs' return on.
    cfg = Config(keep=KEEP, cell_id=306, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
                 lane_enable=0xFF)
    run.say("silent_long_lead: the C-plane 15 symbol periods ahead, no RU sends slots 6 to 2")
    lead_of_15(run, cfg, 348, (261, 1740), 13, [(6 + k) % cfg.slots_per_frame for k in range(17)], (3, 4, 5))


def held_through_stop(run):
    # CONTROL.run 0 comes into force while the top waits for slot 15's reports and the RUs pause in
    # symbol 4, so each RU holds the second half of that symbol until the restart. The restart's
    # allocations of slot 11, symbols 0 to 12, come at once, and the held REs land after slot 11's
    # strobe_slot, with a key of slot 11's parity. They must not move the anchor.
    cfg = Config(keep=KEEP, cell_id=311, lte=False, n_prb=13, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
                 lane_enable=0xFF)
    gap = 516
    words = 24 * cfg.n_prb
    run.say("held_through_stop: CONTROL.run 0 with the RUs inside symbol 4 of slot 15, a restart at slot 11")
    restart(run, cfg, 0xFF, symbol_deadline=1344, slot_deadline=3612)
    run.new_segment()
    run.entries = 16
    base = run.expected_index()
    lanes = make_lanes(run, 0xFF)
    run.slot(14, lanes, min_gap=gap)
    paused = make_lanes(run, 0xFF, pause={4: 1})
    for lane in range(LANES):
        paused[lane].channel = lanes[lane].channel
    # Slot 15's DMRS symbol is never sent, so the top waits for its reports while the stop comes.
    # Each RU sends the second half of symbol 4 at slot 11's strobe_slot, as an RU that held it
    # while its port was closed: the wait takes the place of the pause between the two halves.
    stopped_first = len(run.events)
    restart_first = stopped_first + cfg.symbols_per_slot
    ops_before = [len(ops) for ops in run.lane_ops]
    run.slot(15, paused, dmrs_symbol=13, min_gap=gap, held_from=5, combined=False)
    for lane, ops in enumerate(run.lane_ops):
        idle = next(k for k in range(ops_before[lane], len(ops)) if ops[k] >> 60 == OP_IDLE)
        ops[idle] = (OP_EVENT << 60) | ((restart_first & 0xFFF) << 32)
    for event in run.events[stopped_first + 5:]:
        event["allocs"] = []
        event["hold"] = -1
    # the restart's sections take table entries other than the one of the held symbol
    held_entry = (run.tag_count - cfg.symbols_per_slot + 4) % 16
    run.tag_count += (held_entry + 1 - run.tag_count) % 16
    run.pause_next = True
    run.slot(11, lanes, min_gap=gap)
    for event in run.events[restart_first + 1:restart_first + 13]:
        run.events[restart_first]["allocs"] += event["allocs"]
        run.events[restart_first]["hold"] = max(run.events[restart_first]["hold"], event["hold"])
        event["allocs"] = []
        event["hold"] = -1
    for slot in (12, 13):
        run.slot(slot, lanes, min_gap=gap)
    run.entries = 14
    run.go()
    run.cmd(C_WAIT_EXPECT, base + 14 * words)
    run.wait_clk(4 * gap + 300)
    run.write(CONTROL, 0)
    run.poll(STATUS, 1, 1)
    # the strobes of slot 15's last symbols come during the stop
    run.go()
    run.wait_clk(10 * gap)
    run.write(CONTROL, 1)
    run.come_up(0xFF)
    run.go()
    run.end_segment(settle=4 * gap + 2000)
    check_counters(run, 0xFF, zero=run.zero_symbols)


def silent_wide(run):
    # n_prb 273, where the ring holds 3.75 symbols, and no RU sends slots 2 and 3. Zeros for them
    # sent at the DU rate once slot 4 lands would outlast the ring; the top gives them up instead.
    # The symbol period is a quarter of the real one, which keeps the run short and the DU rate.
    cfg = Config(keep=KEEP, cell_id=273, lte=False, n_prb=273, symbols_per_slot=14, slots_per_frame=20,
                 iir_shift=1, lane_enable=0xFF)
    gap = 24 * cfg.n_prb + 1500
    run.say("silent_wide: n_prb 273, no RU sends slots 2 and 3, DMRS in symbol 0")
    restart(run, cfg, 0xFF, symbol_deadline=2 * gap, slot_deadline=4 * gap)
    run.new_segment()
    quiet = make_lanes(run, 0xFF, lost=set(range(cfg.symbols_per_slot)))
    lanes = make_lanes(run, 0xFF)
    for slot in (2, 3):
        run.slot(slot, quiet, dmrs_symbol=0, min_gap=gap, combined=False)
    for slot in (4, 5):
        run.slot(slot, lanes, dmrs_symbol=0, min_gap=gap)
    run.go()
    run.end_segment(settle=20000)
    check_counters(run, 0xFF, zero=run.zero_symbols)


def report_at_strobe_slot(run, gap=401):
    # The RUs send only symbol 13 of the first slot, its DMRS symbol, lane 0 first and lanes 1 to 3
    # 40 cycles later. Lane 0's report comes in the cycle before the next strobe_slot, so the top
    # takes its anchor with that strobe_slot, and the first slot's deadline counts from the
    # strobe_slot before it. The slot deadline of two slots lets the top wait for the reports of
    # lanes 1 to 3, which make them live.
    cfg = Config(keep=KEEP, cell_id=517, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
                 lane_enable=0x0F)
    run.say(f"report_at_strobe_slot: only symbol 13 of slot 5, strobes {gap} cycles apart")
    restart(run, cfg, 0x0F, slot_deadline=28 * gap)
    run.new_segment()
    lanes = make_lanes(run, 0x0F)
    first = make_lanes(run, 0x0F, lost=set(range(13)))
    for lane in range(4):
        first[lane].channel = lanes[lane].channel
        first[lane].delay = 0 if lane == 0 else 40
    run.slot(5, first, run.whole(13), dmrs_symbol=13, min_gap=gap)
    run.slot(6, lanes, min_gap=gap)
    run.slot(7, lanes, min_gap=gap)
    run.go()
    run.end_segment()
    check_counters(run, 0x0F, zero=run.zero_symbols)


def late_lane():
    cfg = Config(keep=KEEP, cell_id=128, lte=False, n_prb=12, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x0F)
    run = Run("late_lane", cfg, symbol_deadline=3 * 288 + 300)
    run.say("late_lane: lane 2 misses symbol 7, lane 1 cut short in symbol 9")
    run.bring_up(0x0F)
    run.new_segment()
    lanes = make_lanes(run, 0x0F)
    run.slot(0, lanes, ahead=2)
    gappy = make_lanes(run, 0x0F)
    for lane in range(4):
        gappy[lane].channel = lanes[lane].channel
    gappy[2].lost = {7}
    gappy[1].partial = {9: 100}
    run.slot(1, gappy, ahead=2)
    run.go()
    run.end_segment()

    run.say("late_lane: lane 5 enabled with invalid statistics")
    run.write(LANE_ENABLE, 0x2F)
    run.poll(STATUS, 1, 1)
    run.wait_ready(0x2F)
    run.new_segment(fresh_model=False)
    more = make_lanes(run, 0x2F)
    for lane in range(4):
        more[lane].channel = lanes[lane].channel
    layout = []
    for x in range(14):
        layout.append([(0, 6, x == 2, False, 0), (6, 6, False, False, 0)])
    run.slot(2, more, layout, ahead=2)
    run.slot(3, more, layout, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x2F, zero=0)

    run.say("late_lane: lane 1 off and lane 6 on in traffic, the RUs held from symbol 9")
    gap = run.period + 16
    run.new_segment(fresh_model=False)
    run.cmd(C_DU_READY, 0xFF)
    ahead = make_lanes(run, 0x2F)
    for lane in (0, 1, 2, 3, 5):
        ahead[lane].channel = more[lane].channel
    run.slot(4, ahead, min_gap=gap, held_from=9)
    run.go()
    run.wait_clk(9 * gap + 2000)
    run.write(LANE_ENABLE, 0x6D)
    run.model.change(lane_enable=0x6D)
    run.poll(STATUS, 0, 1)
    run.hold(4, 0x6D)
    run.interrupt()
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    run.come_up(0x6D)
    run.new_segment(fresh_model=False)
    after = make_lanes(run, 0x6D)
    for lane in (0, 2, 3, 5):
        after[lane].channel = more[lane].channel
    run.slot(5, after, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x6D, zero=run.zero_symbols)

    run.say("late_lane: CONTROL.run cleared in traffic, the RUs held from symbol 4")
    run.new_segment(fresh_model=False)
    run.cmd(C_DU_READY, 0xFF)
    run.slot(6, after, min_gap=gap, held_from=4)
    run.go()
    run.wait_clk(4 * gap + 2000)
    run.write(CONTROL, 0)
    run.model.change(run=False)
    run.poll(STATUS, 0, 1)
    run.hold(6, 0, run=False)
    run.interrupt()
    run.cmd(C_DU_READY, 0)
    run.end_segment(settle=5000)
    run.poll(STATUS, 1, 1)
    run.cmd(C_NOT_READY)

    run.say("late_lane: run set again with lane 1 back, from slot 11")
    run.write(LANE_ENABLE, 0x6F)
    run.write(CONTROL, 1)
    run.model.change(run=True, lane_enable=0x6F)
    run.come_up(0x6F)
    run.new_segment(fresh_model=False)
    back = make_lanes(run, 0x6F)
    for lane in (0, 1, 2, 3, 5, 6):
        back[lane].channel = (after[lane] or more[lane]).channel
    run.slot(11, back, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x6F, zero=run.zero_symbols)

    # The lanes' last reports name slot 13, which the restart names again a frame later. The top
    # must wait for the reports of the new slot 13, made once its DMRS symbol has landed, and the
    # lanes must not take the old slot 13's release for slot 14, whose DMRS symbol lands while the
    # top combines slot 13.
    run.say("late_lane: CONTROL.run 0 and 1 again between slots, then the slot last reported")
    run.new_segment(fresh_model=False)
    run.slot(12, back, ahead=2)
    run.slot(13, back, ahead=2)
    run.go()
    run.end_segment()
    run.write(CONTROL, 0)
    run.model.change(run=False)
    run.poll(STATUS, 1, 1)
    run.wait_clk(100)
    run.write(CONTROL, 1)
    run.model.change(run=True)
    run.come_up(0x6F)
    run.new_segment(fresh_model=False)
    run.slot(13, back)
    run.slot(14, back, dmrs_symbol=0)
    run.go()
    run.end_segment()
    check_counters(run, 0x6F, zero=run.zero_symbols)

    # Lane 6 gets every release before it allocates the symbol, and reports each slot after the slot
    # deadline. Its ring must still be freed, or its free space reaches the threshold within two slots.
    run.say("late_lane: lane 6 three symbol periods late in every symbol, three slots at 48 PRBs")
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.write(CONTROL, 0)
    run.cfg = dataclasses.replace(cfg, n_prb=48, lane_enable=0x7F)
    strobe_gap = 34 * run.cfg.n_prb + 80
    run.period = 24 * run.cfg.n_prb
    run.symbol_deadline = 6 * run.period + 2000
    run.slot_deadline = 3 * strobe_gap + 600
    run.program(0x7F)
    run.come_up(0x7F)
    run.new_segment()
    run.dropped = [0] * LANES
    behind = make_lanes(run, 0x7F)
    behind[6].delay = 3 * strobe_gap
    behind[6].missed = set(range(14))
    for slot in range(12, 15):
        run.slot(slot, behind, run.whole(1), dmrs_symbol=1, min_gap=strobe_gap)
    run.go()
    run.end_segment()
    check_counters(run, 0x7F, zero=0)

    # Lane 7 saw every release of those slots with nothing to free. The restart at slot 16 gives it keys
    # up to one slot before the last release, which it must not take as released.
    run.say("late_lane: CONTROL.run cleared between slots, then run again from slot 16 with lane 7 on")
    run.wait_clk(4 * strobe_gap)
    run.write(CONTROL, 0)
    run.wait_pclk(40)
    run.poll(STATUS, 1, 1)
    run.cmd(C_NOT_READY)
    run.write(LANE_ENABLE, 0xFF)
    run.write(CONTROL, 1)
    run.come_up(0xFF)
    run.new_segment(fresh_model=False)
    behind[7] = Lane(Channel(run.rng))
    run.slot(16, behind, run.whole(1), dmrs_symbol=1, min_gap=strobe_gap)
    run.go()
    run.end_segment()
    check_counters(run, 0xFF, zero=0)

    # Lane 6 five symbol periods late, after a restart once it has sent everything, and after one
    # while it still sends the last slot. At each release its last allocation lies four symbols before
    # the release before, so it must stay behind from one release to the next, or its ring fills.
    # The first release after the first restart finds it with nothing allocated since, and the first
    # after the second with its last symbols those of sections allocated before the stop.
    behind[6].delay = 5 * strobe_gap
    for first, wait in ((17, 4 * strobe_gap), (0, 0)):
        run.say(f"late_lane: lane 6 five symbol periods late from slot {first}, "
                f"CONTROL.run cleared {wait} cycles after the last slot")
        run.wait_clk(wait)
        run.write(CONTROL, 0)
        run.wait_pclk(40)
        run.poll(STATUS, 1, 1)
        run.cmd(C_NOT_READY)
        run.write(CONTROL, 1)
        run.come_up(0xFF)
        run.new_segment(fresh_model=False)
        for slot in range(first, first + 3):
            run.slot(slot, behind, run.whole(1), dmrs_symbol=1, min_gap=strobe_gap)
        run.go()
        run.end_segment()
        check_counters(run, 0xFF, zero=0)
    run.finish()
    return run


def two_slots_behind(run):
    # Slot 8 waits for its slot deadline of 30 symbol periods while the lane lands slots 9 and 10,
    # whose keys are those of slots 8 and 9. The lane is lost in slot 8 and estimates slot 9 only
    # at slot 8's release, after the top has started slot 9 without waiting for it, so slot 9 is
    # sent as zeros. With one lane the output does not depend on the statistics, which the lane
    # updates for slot 9 and the model does not.
    cfg = Config(keep=KEEP, cell_id=5, lte=False, n_prb=6, symbols_per_slot=14, slots_per_frame=20, iir_shift=2,
                 lane_enable=0x01)
    gap = 48 * cfg.n_prb + 100
    run.say("two_slots_behind: slot 8 at its slot deadline, slot 10 landed meanwhile")
    restart(run, cfg, 0x01, slot_deadline=30 * gap)
    run.new_segment()
    lanes = make_lanes(run, 0x01)
    short = make_lanes(run, 0x01, partial={0: 10})
    short[0].channel = lanes[0].channel
    # the first report anchors the sequence
    run.slot(7, lanes, dmrs_symbol=0, min_gap=gap)
    run.slot(8, short, dmrs_symbol=0, min_gap=gap)
    unseen = make_lanes(run, 0x01, missed=range(14))
    unseen[0].channel = lanes[0].channel
    run.slot(9, unseen, dmrs_symbol=0, min_gap=gap)
    for slot in (10, 11):
        run.slot(slot, lanes, dmrs_symbol=0, min_gap=gap)
    run.go()
    run.end_segment()
    check_counters(run, 0x01, zero=run.zero_symbols)


def given_up_in_walk(run):
    # The DU stalls while the top waits for symbol 5 of slot 5, so that the egress takes exactly five
    # items of it. The stall outlasts the strobe of symbol 5 of slot 7, which the RUs send alone, and
    # takes the key of symbol 5 of slot 5 in every lane.
    cfg = Config(keep=KEEP, cell_id=88, lte=False, n_prb=4, symbols_per_slot=14, slots_per_frame=20, iir_shift=0,
                 lane_enable=0x03)
    gap = 400
    run.say("given_up_in_walk: du_ready low in symbol 5 of slot 5 until slot 10")
    restart(run, cfg, 0x03)
    run.new_segment()
    lanes = make_lanes(run, 0x03)
    run.slot(4, lanes, min_gap=gap)
    waited = make_lanes(run, 0x03, lost=range(6, 14), delay=lambda symbol: 1500 if symbol == 5 else 0)
    for lane in range(2):
        waited[lane].channel = lanes[lane].channel
    base = run.expected_index() + 5 * 24 * cfg.n_prb
    run.slot(5, waited, min_gap=gap, given_up={5: EGRESS_ITEMS})
    silent = make_lanes(run, 0x03, lost=range(14))
    run.slot(6, silent, min_gap=gap)
    alone = make_lanes(run, 0x03, lost=set(range(14)) - {5})
    for lane in range(2):
        alone[lane].channel = lanes[lane].channel
    run.slot(7, alone, min_gap=gap)
    for slot in (8, 9, 10):
        run.slot(slot, silent, min_gap=gap)
    # every lane is lost since slot 6, so slot 11 opens before any lane reports it
    late = make_lanes(run, 0x03, missed=range(14))
    for lane in range(2):
        late[lane].channel = lanes[lane].channel
    run.slot(11, late, ahead=2)
    run.slot(12, lanes, ahead=2)
    run.go()
    run.cmd(C_WAIT_EXPECT, base)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(72 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    check_counters(run, 0x03, zero=run.zero_symbols)


class ZeroPilots(dict):
    # the pilot words of a twin that sends every RE as zero

    def __missing__(self, key):
        return [re_word(0, 0, 0, key[3])] * 12


def close_strobes(run, spacing):
    # The DU holds the top in symbol 3 of slot 3 until the strobes have reached symbol 1 of slot 5,
    # 26 symbols ahead. Once the output of that symbol has reached item 12, the strobes of symbols
    # 2 and 3 of slot 5 come spacing cycles apart. Lane 1 never receives symbol 2, so it gives the
    # key of symbol 3 of slot 3 to symbol 3 of slot 5 a few cycles after that strobe, while the top
    # still reads symbol 3 of slot 3, four items ahead of its output. The top gives that symbol up
    # there, and symbol 4, which it has started behind it, from its first item. Symbol 3 is slot
    # 3's DMRS symbol with every RE zero, so it is sent as zeros wherever the reads turn to zeros,
    # and any word of another symbol shows. Later strobes keep twelve symbols ahead of the output,
    # so nothing more is given up and no lane runs a slot ahead of the releases.
    cfg = Config(keep=KEEP, cell_id=903, lte=False, n_prb=12, symbols_per_slot=14, slots_per_frame=20, iir_shift=0,
                 lane_enable=0x03)
    gap = 24 * cfg.n_prb + 40
    run.say(f"close_strobes: strobes {spacing} cycles apart 27 symbols ahead of the top")
    restart(run, cfg, 0x03)
    run.new_segment()
    lanes = make_lanes(run, 0x03)
    run.slot(2, lanes, min_gap=gap)
    zero = Lane(lanes[0].channel)
    zero.pilots = ZeroPilots()
    quiet = make_lanes(run, 0x03, twin=zero)
    base = run.expected_index() + 3 * 24 * cfg.n_prb
    run.slot(3, quiet, dmrs_symbol=3, min_gap=gap, given_up={4: 0})
    run.slot(4, lanes, min_gap=gap)
    skipped = make_lanes(run, 0x03)
    for lane in range(2):
        skipped[lane].channel = lanes[lane].channel
    skipped[1].lost = {2}
    close = len(run.events) + 2
    run.slot(5, skipped, dmrs_symbol=0, min_gap=gap)
    run.slot(6, lanes, min_gap=gap)

    # symbol 3's allocation goes with symbol 2's, so that its strobe can follow within a few cycles
    events = run.events
    events[close]["allocs"] += events[close + 1]["allocs"]
    events[close]["hold"] = max(events[close]["hold"], events[close + 1]["hold"])
    events[close + 1]["allocs"] = []
    events[close]["gate"] = base + 12 * 12
    if spacing >= 3:
        events[close + 1]["min_gap"] = spacing
    else:
        # the timeline's quickest strobe comes with an allocation word two cycles after the last
        # one, here symbol 4's, which is sent long after it
        events[close + 1]["allocs"] = events[close + 2]["allocs"]
        events[close + 1]["hold"] = max(events[close + 1]["hold"], events[close + 2]["hold"])
        events[close + 1]["with_alloc"] = True
        events[close + 2]["allocs"] = []
    first = len(events) - len(run.segment_symbols)
    for position in range(close + 2 - first, len(run.segment_symbols)):
        events[first + position]["gate"] = run.segment_symbols[position - 12] + 1

    run.go()
    run.cmd(C_WAIT_EXPECT, base + 12)
    run.cmd(C_DU_READY, 0xFF)
    run.wait_clk(27 * gap)
    run.cmd(C_DU_READY, 0)
    run.end_segment()
    # Lane 1 counts an overwrite for each read of symbol 3 that finds a word not yet written
    # under its new key, and how many depends on the simulator's contents of unwritten words.
    run.read(ZERO_SYMBOLS, run.zero_symbols, 0xFFFF, waits=True)
    run.read(LANE_STATUS, 0, waits=True)
    run.read(LANE_STATUS + 4, 0, 0xFFFF0000, waits=True)


def lte_wide():
    cfg = Config(keep=KEEP, cell_id=211, lte=True, n_prb=25, symbols_per_slot=7, slots_per_frame=20, iir_shift=0,
                 lane_enable=0x0F)
    run = Run("lte_wide", cfg)
    run.say("lte_wide: sections of 21 and 25 PRBs, shifts 13 to 15, RUs sending through the estimation")
    run.bring_up(0x0F)
    run.new_segment()

    # data at exponent 15, so that the strongest PRBs reach the compressor's upper clamp
    lanes = make_lanes(run, 0x0F, exp_base=15, exp_bits=0)
    for lane, gap in zip(lanes[:4], (2, 3, 1, 2)):
        lane.channel = Channel(run.rng, strength=(60.0, 150.0), noise=(0.3, 1.0))
        lane.gap = gap

    # N_ZC of 293 and 251 sets phase bits 6 to 8 of the reference. Shifts 13 to 15 lie above the 0 to 11
    # of n_cs, and the lane must reduce them modulo 12.
    layout = [[(0, 25, x == 3, False, 13 if x == 3 else 0)] for x in range(7)]
    wide = [[(0, 21, True, False, 14), (21, 4, True, True, 15)] if x == 3 else [(0, 25, False, False, 0)]
            for x in range(7)]

    # no hold on the RUs, so staged writes meet the estimator's reads in the banks, and the gaps keep
    # shifting the two against each other
    def slots():
        run.slot(4, lanes, layout, min_gap=run.period + 16)
        run.slot(5, lanes, wide, min_gap=run.period + 16)

    clamped = count_upper_clamps(slots)
    assert clamped, "no PRB reaches the upper clamp"
    run.notes.append(f"{clamped} PRBs at the compressor's upper clamp")
    run.go()
    run.end_segment()
    check_counters(run, 0x0F, zero=run.zero_symbols)
    two_slots_behind(run)
    given_up_in_walk(run)
    for spacing in (8, 4, 3, 2):
        close_strobes(run, spacing)
    run.finish()
    return run


def single():
    cfg = Config(keep=KEEP, cell_id=430, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
                 lane_enable=0x0F)
    # a short symbol deadline, since the held slots and presetn leave symbols that no lane lands
    run = Run("single", cfg, symbol_deadline=3 * 24 * cfg.n_prb + 300)
    run.say("single: KEEP lanes, then CONTROL.single set between slots")
    run.bring_up(0x0F)
    run.read(CONTROL, 1)
    lanes = make_lanes(run, 0x0F)
    lanes[3].channel = Channel(run.rng, strength=(60.0, 150.0), noise=(0.5, 3.0))
    # PRBs 6 and 7 carry no DMRS, so no lane has a valid word there and the lowest lane of the mask is kept
    layout = split_layout(run, [3, 3, 2], 2, shifts=[0, 1, 0])
    for row in layout:
        row[2] = row[2][:2] + (False,) + row[2][3:]
    run.new_segment()
    run.slot(0, lanes, layout, ahead=2)
    run.go()
    run.end_segment()

    run.write(CONTROL, 3)
    run.model.change(single=True)
    run.come_up(0x0F)
    run.read(CONTROL, 3)
    run.read(ID, RESET_VALUES[ID])
    run.new_segment(fresh_model=False)
    run.slot(1, lanes, layout, ahead=2)
    gappy = make_lanes(run, 0x0F)
    for lane in range(4):
        gappy[lane].channel = lanes[lane].channel
        gappy[lane].lost = {11}
    gappy[0].lost = {5, 11}
    gappy[3].lost = {8, 11}
    run.slot(2, gappy, layout, ahead=2)
    run.go()
    run.end_segment()
    check_counters(run, 0x0F, zero=run.zero_symbols)

    # The DU port stalls, so the symbols that landed before the write are combined after the new copy
    # reaches clk, and must still keep the slot's own value of single.
    gap = run.period + 16
    for slot, control, value in ((3, 1, False), (5, 3, True)):
        run.say(f"single: CONTROL written to {control} while slot {slot} is combined")
        run.new_segment(fresh_model=False)
        run.cmd(C_DU_READY, 0xFF)
        run.slot(slot, lanes, layout, min_gap=gap, held_from=9)
        run.go()
        run.wait_clk(9 * gap + 2000)
        run.write(CONTROL, control)
        run.model.change(single=value)
        run.poll(STATUS, 0, 1)
        run.hold(slot, 0x0F)
        run.interrupt()
        run.cmd(C_DU_READY, 0)
        run.end_segment()
        run.come_up(0x0F)
        run.read(CONTROL, control)
        run.new_segment(fresh_model=False)
        run.slot(slot + 1, lanes, layout, ahead=2)
        run.go()
        run.end_segment()

    # presetn falls while symbol 6 of slot 7 leaves the DU port, and the slot ends under single
    held = 7
    run.say(f"single: presetn alone with single set, the RUs stopped at symbol {held}")
    run.new_segment(fresh_model=False)
    base = run.expected_index()
    run.slot(7, lanes, layout, ahead=2, held_from=held)
    run.go()
    run.cmd(C_WAIT_EXPECT, base + (held - 1) * 24 * cfg.n_prb + 1)
    run.reset(rst=False, preset=True, preset_cycles=8, probe=True)
    for addr in (CONTROL, LANE_ENABLE, CELL, SMOOTHING):
        run.read(addr, RESET_VALUES[addr])
    run.model.change(single=False)
    run.hold(7, 0, run=False)
    run.interrupt()
    run.end_segment(settle=2 * run.symbol_deadline)
    run.poll(STATUS, 1, 1)
    run.cmd(C_NOT_READY)
    # the probe RE that a lane may take after presetn leaves the dropped counts open
    run.read(ZERO_SYMBOLS, run.zero_symbols, 0xFFFF, waits=True)

    run.say("single: reset values in force, then KEEP lanes again")
    run.program(0x0F)
    run.come_up(0x0F)
    run.read(CONTROL, 1)
    run.new_segment(fresh_model=False)
    run.slot(8, lanes, layout, ahead=2)
    run.go()
    run.end_segment()

    # Without DMRS every PRB keeps lane 0, the lowest of the mask. A read of an overwritten word is
    # counted, so with the DU port stalled until the rings wrap lane 1 must show no overwrite, being
    # never read under single.
    run.say("single: DU port stalled until the rings wrap, lane 1 never read")
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.write(CONTROL, 0)
    run.cfg = dataclasses.replace(cfg, n_prb=100, single=True)
    run.period = 2400
    run.symbol_deadline = 6 * run.period + 2000
    run.slot_deadline = 12 * run.period + 4000
    run.program(0x03)
    run.come_up(0x03)
    run.read(CONTROL, 3)
    run.cmd(C_DU_READY, 0xFF)
    run.new_segment()
    symbols = 4096 // (4 * run.cfg.n_prb) + 2
    run.slot(4, make_lanes(run, 0x03), run.whole(2, dmrs_symbols=set()), min_gap=run.period + 8)
    run.go()
    run.wait_clk(symbols * run.period)
    run.abort()
    run.cmd(C_DU_READY, 0)
    run.wait_clk(3000)
    run.read_nonzero(LANE_STATUS, 0xFFFF)
    run.read(LANE_STATUS + 4, 0, 0xFFFF, waits=True)
    run.reset(rst=True, preset=False, rst_cycles=20)
    run.come_up(0x03)
    run.finish()
    return run


RUNS = {
    "workload": lambda: workload(int(sys.argv[2]) if len(sys.argv) > 2 else 273),
    "lte": lte,
    "backpressure": backpressure,
    "apb": apb,
    "reset_each": reset_each,
    "reset_min": reset_min,
    "few_lanes": few_lanes,
    "skew": skew,
    "dmrs": dmrs,
    "late_lane": late_lane,
    "lte_wide": lte_wide,
    "single": single,
}


def main():
    names = [sys.argv[1]] if len(sys.argv) > 1 and sys.argv[1] != "all" else list(RUNS)
    total = 0
    for name in names:
        start = time.time()
        run = RUNS[name]()
        sizes, events, lane_words, expected = run.write_files()
        size = sum(sizes.values())
        total += size
        print(f"{name:13s} {events:5d} events {lane_words:7d} lane words {expected:7d} expected "
              f"{size / 1e6:6.2f} MB {time.time() - start:5.1f} s -> {OUT / name}")
        for note in run.notes:
            print(f"{'':13s} {note}")
    print(f"total {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
