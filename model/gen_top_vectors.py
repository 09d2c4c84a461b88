"""Vectors of the ptc_top testbench (tb/ptc_top_tb.sv), made with the reference model.

Run from the project root: python3 -m model.gen_top_vectors
Writes tests/cases/ptc_top/TEST.hex for each run of the bench.
"""

from __future__ import annotations

import math
import re
import sys
from pathlib import Path

import numpy as np

from model import ptc_model as pm
from model.signals import lo_tables, pilot_level, threshold_for

OUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "ptc_top"

# FILE LAYOUT
# One 32-bit word a line, in hex. Times are virtual clk edges (see OP_ANCHOR).
# - Header, 32 words: magic; program offset, length; stimulus offset, count;
#   frames offset, count; pilot table offsets (4); pilot table counts (4);
#   trace directory offset, count; noise seeds (4); beam_tready seed; watchdog.
# - Stimulus, 20 words an entry: first edge, channel, noise shift (14 or more:
#   none), 16 tone samples, 0. The sample of edge v is
#   sat14((noise >>> shift) + tone[v % 16]), noise the top 14 bits of the
#   channel's xorshift32, stepped once an edge and reseeded at each anchor.
# - Frames, 10 words: edge of the 8th beam dump; flags ([0] optional, [7:4]
#   BYPASS of channels 0..3, [15:8] frame number); y I and Q of channels 0..3.
# - Pilot tables, one a channel, 8 words an entry: dump edge; flags ([0] gives
#   a new C, [1] reset marker with C = 1.0, [2] optional, [15:8] seq,
#   [16] logged); P1 I, P1 Q, P2 I, P2 Q; CI, CQ.
# - Traces: directory of (offset, count); entries of 4 words: first and last
#   edge at which the value can appear, value, bits that are known.
# - Program: opcode in [31:24] and flags in [23:0], then the arguments; see
#   the OPCODES below and the bench's case statement.
MAGIC = 0x50544354
HDR_WORDS = 32

# OPCODES
OP_END, OP_WAIT_UNTIL, OP_DEADLINE, OP_WRITE, OP_READ = 0x00, 0x01, 0x02, 0x03, 0x04
OP_RESET_AT, OP_WAIT_RESET, OP_TREADY, OP_SCAN, OP_LOG_CHECK = 0x05, 0x06, 0x07, 0x08, 0x09
OP_LOG_WORDS13, OP_CHECK_DROPS, OP_LAT_FIGURE, OP_SPC_START = 0x0B, 0x0C, 0x0D, 0x0E
OP_SPC_FIGURE, OP_EXPECT_IRQ, OP_WRRD, OP_FRAMES_DONE = 0x0F, 0x10, 0x11, 0x12
OP_LAT_CLEAR, OP_WRITE_BLOCK, OP_FILL, OP_CHECK_IDLE = 0x14, 0x15, 0x17, 0x18
OP_MONITOR, OP_LOG_OLDEST0, OP_ANCHOR, OP_WAIT_REL, OP_MARK = 0x19, 0x1A, 0x1B, 0x1C, 0x1D

OKAY, SLVERR, ANY = 0, 2, 3
KIND_LIST, KIND_TRACE, KIND_TIMESTAMP, KIND_RANGE = 0, 1, 2, 3

# TIMING OF THE TOP
# The bench releases the power-up reset so that edge 16 sees the pin high.
# Two synchroniser stages and chan_rst_n_q follow, so the partitions count
# cycle 0 at edge R + 3 for a release seen at edge R.
POWER_UP_RELEASE = 16
RESET_TO_CHAN = 3
# A CONTROL write that the bench starts at (virtual) edge T is offered to
# the slave at edge T + 1 or T + 2 (the next rising edge of aclk). The
# partitions sample ctl_run and ctl_sync CTL_LAT edges after that offer
# (2 edges after the AW and W handshake in the RTL, and 4 after the offer,
# since awready follows one aclk cycle after it). Every restart below is
# placed so that any latency in this range gives the same outputs; the model
# is run at both ends.
CTL_LAT = (1, 6)
# Longest access, edges from its start to the start of the next one
# (18 to 24 measured for channel writes with the link idle).
CHAN_ACC = 36
GLOB_ACC = 16
# Channel beat at the partition after the start of its access (model only).
DN_DELAY = 8
# Reads that follow a change of ctl_run by this many edges see the new value.
RUN_SETTLE = 40

BENCH_FRAME_AGE_MAX = 400

G_ID, G_CONTROL, G_ALPHA, G_REF_I, G_REF_Q, G_THRESHOLD = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14
G_LOG_EVERY, G_LOG_INDEX, G_IRQ_STATUS, G_IRQ_ENABLE = 0x18, 0x1C, 0x20, 0x24
G_FRAME_DROPS, G_SUPERSEDED, G_LOW_PILOT, G_TIMESTAMP, G_FRAME_MISMATCH = 0x28, 0x2C, 0x30, 0x40, 0x44

# Global registers: reset value, writable bits, bits compared on a read.
# The interface specification gives the fields; what the other bits of a
# register read is not stated, so only the fields are compared.
G_REGS = {
    G_ID: (0x50544301, 0, 0xFFFFFFFF),
    G_CONTROL: (0, 0x1, 0xFFFFFFFF),
    G_ALPHA: (0x8000, 0xFFFF, 0xFFFF),
    G_REF_I: (0, 0xFFFFFF, 0xFFFFFF),
    G_REF_Q: (0, 0xFFFFFF, 0xFFFFFF),
    G_THRESHOLD: (0, 0xFFFFFFFF, 0xFFFFFFFF),
    G_LOG_EVERY: (0, 0xFFFF, 0xFFFF),
    G_LOG_INDEX: (0, 0, 0x1FFFF),
    G_IRQ_STATUS: (0, 0, 0x3),
    G_IRQ_ENABLE: (0, 0x3, 0x3),
    G_FRAME_DROPS: (0, 0, 0xFFFF),
    G_SUPERSEDED: (0, 0, 0xFFFF),
    G_LOW_PILOT + 0: (0, 0, 0xFFFF),
    G_LOW_PILOT + 4: (0, 0, 0xFFFF),
    G_LOW_PILOT + 8: (0, 0, 0xFFFF),
    G_LOW_PILOT + 12: (0, 0, 0xFFFF),
    G_TIMESTAMP: (0, 0, 0x3FFFFFFF),
    G_FRAME_MISMATCH: (0, 0, 0xFFFF),
}
G_RW = (G_CONTROL, G_ALPHA, G_REF_I, G_REF_Q, G_THRESHOLD, G_LOG_EVERY, G_IRQ_ENABLE)

# LO WORD 1
# Table bits [3*LO_W-1:32] that word 1 of an LO entry holds; its other bits read 0.
LO_WORD1_BITS = (1 << (3 * pm.LO_W - 32)) - 1

# LEVELS
# REF_I, REF_Q and THRESHOLD are set from pilot_level(amplitude, L), the
# pilot that a tone of that amplitude gives against full-scale tables, so
# that C and the low-pilot decisions of each run are the same at any LO_W.

# STIMULUS
# Tones at 3/16 (beam), 2/16 (lower pilot) and 4/16 (upper pilot) cycles a
# sample, so they are periodic in every table length that is a multiple of 16.
BINS16 = (3, 2, 4)


def u32(v: int) -> int:
    return v & 0xFFFFFFFF


def xorshift32(s: int) -> int:
    s ^= (s << 13) & 0xFFFFFFFF
    s ^= s >> 17
    s ^= (s << 5) & 0xFFFFFFFF
    return s


def mix32(v: int) -> int:
    x = (v * 0x9E3779B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 13
    return x


def sext(v: int, bits: int) -> int:
    return pm.wrap(v, bits)


def ch_base(ch: int) -> int:
    return 0x2000 + 0x2000 * ch


def tone_pattern(amps, phases):
    """16 samples of the three tones, rounded to integers."""
    out = []
    for i in range(16):
        x = 0.0
        for b, a, ph in zip(BINS16, amps, phases):
            x += a * math.cos(2 * math.pi * b * i / 16 + ph)
        out.append(int(round(x)))
    return out


def lo_words():
    """Table words for any L that is a multiple of 16 (entries repeat every 16)."""
    cos, sin = lo_tables(16, bins=BINS16)
    return cos, sin


def default_coefs():
    """Low-pass 64 taps, Hann window, sum about 1.0 in Q1.17."""
    w = [0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / 64) for i in range(64)]
    s = sum(w)
    return [int(round(v / s * (1 << 17))) for v in w]


# PROGRAM ITEMS RESOLVED AFTER THE MODEL RUN

class ChanAccess:
    """A channel access whose expectation comes from the model's answer."""

    def __init__(self, sc, ch, off, write, data=0, strobe=0xF, fields=None, flags=0, abortable=False,
                 expect=None):
        self.sc, self.ch, self.off, self.write = sc, ch, off, write
        self.data, self.strobe, self.fields, self.flags = data, strobe, fields, flags
        self.abortable, self.expect = abortable, expect
        self.beat = None

    def words(self):
        addr = ch_base(self.ch) + self.off
        if self.beat is None:
            if not self.abortable:
                raise RuntimeError(f"no model answer for access {addr:#06x}")
            resp, value, mask = ANY, 0, 0
        else:
            b = self.beat
            refused = (b.beat >> 32) & 1 if not self.write else b.beat & 1
            resp = SLVERR if refused else OKAY
            value = b.beat & 0xFFFFFFFF
            mask = b.mask & 0xFFFFFFFF if b.check == 0 else 0
            if not (b.mask >> 32) & 1:
                resp = ANY
        if self.expect is not None:
            if self.expect != resp:
                raise RuntimeError(f"model answers {resp} to access {addr:#06x}, scenario expects {self.expect}")
        resp_word = resp | (0x100 if self.abortable else 0)
        if self.write:
            return [op(OP_WRITE, self.flags | self.strobe), addr, u32(self.data), resp_word]
        fields = self.fields
        if callable(fields):
            fields = fields()
        if fields is None:
            fields = [] if resp != OKAY or mask == 0 else [(mask, KIND_LIST, [value])]
        out = [op(OP_READ, self.flags | len(fields)), addr, resp_word]
        for m, kind, arg in fields:
            if kind == KIND_LIST:
                out += [u32(m), (KIND_LIST << 24) | len(arg)] + [u32(v) for v in arg]
            elif kind == KIND_RANGE:
                out += [u32(m), KIND_RANGE << 24] + [u32(v) for v in arg]
            else:
                out += [u32(m), (kind << 24) | arg]
        return out


class Deferred:
    """Program words made by a function after the model run."""

    def __init__(self, fn):
        self.fn = fn

    def words(self):
        return self.fn()


def op(code: int, flags: int = 0) -> int:
    return (code << 24) | (flags & 0xFFFFFF)


# SCENARIO

class Scenario:
    """One bench run: its program, stimulus and the model's expectations."""

    def __init__(self, name: str, seed: int):
        self.name = name
        self.seed = seed
        self.items = []
        self.t = POWER_UP_RELEASE + 1
        self.resets = [(0, POWER_UP_RELEASE)]
        self.anchors = []
        self.ctl = []            # (edge T, run, sync): CONTROL write started at T
        self.scan = []           # (edge, scan_en, test_mode)
        self.stim = []           # (edge, chan, noise_shift, 16 tone values)
        self.dn = [[] for _ in range(4)]
        self.acc = [[] for _ in range(4)]
        self.g = {a: v[0] for a, v in G_REGS.items()}
        self.g_hist = []         # (edge, addr, value) of global writes
        self.bypass = [[(0, 0)] for _ in range(4)]
        self.traces = []
        self.noise_seeds = [0x1234567 + 0x9E3779B * (c + 1) + seed for c in range(4)]
        self.tready_seed = 0xC0FFEE ^ seed
        self.l_act = 256
        self.last_k0 = POWER_UP_RELEASE + RESET_TO_CHAN
        self.restarts_plan = []
        self.optional_windows = []
        self.frame_until = 1 << 40

    # PROGRAM WORDS
    def emit(self, *words):
        self.items.extend(u32(w) for w in words)

    def wait_until(self, t: int):
        if self.t > t:
            raise RuntimeError(f"{self.name}: step at edge {t} planned, bench reaches it by {self.t}")
        self.emit(op(OP_WAIT_UNTIL), t, op(OP_DEADLINE), t)
        self.t = t

    def advance(self, n: int):
        self.emit(op(OP_WAIT_UNTIL), self.t + n)
        self.t += n

    def wait_rel(self, n: int):
        """n edges from wherever the bench is (no fixed edge)."""
        self.emit(op(OP_WAIT_REL), n)
        self.t += n

    # GLOBAL ACCESSES
    def g_expect_write(self, addr, data, strobe):
        bytemask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
        if addr >= 0xA000 and addr < 0xC000:
            return SLVERR
        if addr not in G_REGS:
            return SLVERR
        if addr == G_IRQ_STATUS:
            return OKAY
        if addr not in G_RW:
            return SLVERR
        wmask = G_REGS[addr][1]
        self.g[addr] = (self.g[addr] & ~(bytemask & wmask)) | (data & bytemask & wmask)
        self.g_hist.append((self.t, addr, self.g[addr]))
        return OKAY

    def g_write(self, addr, data, strobe=0xF, mode=0, dly=0, bdly=0, expect=None, abortable=False):
        resp = self.g_expect_write(addr, data, strobe)
        if addr == G_CONTROL and strobe & 1:
            raise RuntimeError("CONTROL goes through control()")
        if expect is not None and expect != resp:
            raise RuntimeError(f"global write {addr:#06x}: expected {expect}, register model says {resp}")
        flags = strobe | (mode << 4) | (dly << 8) | (bdly << 16)
        self.emit(op(OP_WRITE, flags), addr, data, resp | (0x100 if abortable else 0))
        self.t += GLOB_ACC

    def g_read(self, addr, fields=None, expect=None, rdly=0, abortable=False):
        if fields is None:
            if addr in G_REGS and not (0xA000 <= addr < 0xC000):
                fields = [(G_REGS[addr][2], KIND_LIST, [self.g[addr]])]
                resp = OKAY
            else:
                fields = []
                resp = SLVERR
        else:
            resp = OKAY
        if expect is not None:
            resp = expect
        self.emit(op(OP_READ, (rdly << 8) | len(fields)), addr, resp | (0x100 if abortable else 0))
        for m, kind, arg in fields:
            if kind == KIND_LIST:
                self.emit(m, (KIND_LIST << 24) | len(arg), *arg)
            elif kind == KIND_RANGE:
                self.emit(m, KIND_RANGE << 24, *arg)
            else:
                self.emit(m, (kind << 24) | arg)
        self.t += GLOB_ACC

    def g_write_read(self, waddr, data, raddr, abortable=False):
        """A global write and a global read offered in the same cycle. The
        write goes first."""
        resp = self.g_expect_write(waddr, data, 0xF)
        value = self.g[raddr] if raddr in G_REGS else 0
        self.emit(op(OP_WRRD, int(abortable)), waddr, data, 0xF, resp, raddr,
                  OKAY if raddr in G_REGS else SLVERR, value)
        self.t += 2 * GLOB_ACC

    def control(self, t: int, run: int, sync: int = 0):
        """CONTROL write started at edge t exactly."""
        self.wait_until(t)
        self.emit(op(OP_WRITE, 0xF), G_CONTROL, run | (sync << 1), OKAY)
        self.g[G_CONTROL] = run
        self.ctl.append((t, run, sync))
        self.t += GLOB_ACC

    # CHANNEL ACCESSES
    def _dn_cycle(self, ch):
        c = self.t + DN_DELAY
        if self.dn[ch] and self.dn[ch][-1][0] >= c:
            c = self.dn[ch][-1][0] + 1
        return c

    def c_write(self, ch, off, data, strobe=0xF, mode=0, dly=0, bdly=0, expect=None, abortable=False):
        a = ChanAccess(self, ch, off, True, data, strobe, flags=(mode << 4) | (dly << 8) | (bdly << 16),
                       abortable=abortable, expect=expect)
        cyc = self._dn_cycle(ch)
        self.dn[ch].append((cyc, pm.dn_write(ch, off, u32(data), strobe)))
        self.acc[ch].append(a)
        self.items.append(a)
        if off == pm.CH_CONTROL and strobe & 1:
            self.bypass[ch].append((cyc, data & 1))
        self.t += CHAN_ACC
        return a

    def c_read(self, ch, off, fields=None, rdly=0, expect=None, abortable=False):
        a = ChanAccess(self, ch, off, False, fields=fields, flags=rdly << 8, abortable=abortable, expect=expect)
        cyc = self._dn_cycle(ch)
        self.dn[ch].append((cyc, pm.dn_read(ch, off)))
        self.acc[ch].append(a)
        self.items.append(a)
        self.t += CHAN_ACC
        return a

    def c_block_write(self, ch, off, words):
        """One WRITE_BLOCK op: words at off, off + 4, ..."""
        self.emit(op(OP_WRITE_BLOCK), ch_base(ch) + off, 4, len(words), *words)
        for i, w in enumerate(words):
            cyc = self._dn_cycle(ch)
            self.dn[ch].append((cyc, pm.dn_write(ch, off + 4 * i, u32(w), 0xF)))
            self.acc[ch].append(None)
            self.t += CHAN_ACC

    # SETUP
    def load_tables(self, ch, entries):
        cos, sin = lo_words()
        words = []
        for e in range(entries):
            words += [cos[e] & 0xFFFFFFFF, cos[e] >> 32]
        self.c_block_write(ch, pm.CH_LO_COS, words)
        words = []
        for e in range(entries):
            words += [sin[e] & 0xFFFFFFFF, sin[e] >> 32]
        self.c_block_write(ch, pm.CH_LO_SIN, words)

    def setup_channels(self, entries, shift_k, coefs=None, period=None, bypass=(0, 0, 0, 0)):
        coefs = coefs if coefs is not None else default_coefs()
        for ch in range(4):
            self.load_tables(ch, entries)
            self.c_block_write(ch, pm.CH_FIR_COEF, [u32(c) for c in coefs])
            self.c_write(ch, pm.CH_SHIFT_K, shift_k, expect=OKAY)
            if period is not None:
                self.c_write(ch, pm.CH_PERIOD, period, expect=OKAY)
            if bypass[ch]:
                self.c_write(ch, pm.CH_CONTROL, 1, expect=OKAY)

    def setup_globals(self, alpha, ref_i, ref_q, threshold, log_every, irq_enable):
        self.g_write(G_ALPHA, alpha)
        self.g_write(G_REF_I, u32(ref_i) & 0xFFFFFF)
        self.g_write(G_REF_Q, u32(ref_q) & 0xFFFFFF)
        self.g_write(G_THRESHOLD, threshold)
        self.g_write(G_LOG_EVERY, log_every)
        self.g_write(G_IRQ_ENABLE, irq_enable)

    def set_stim(self, t, ch, noise_shift, amps, phases):
        self.stim.append((t, ch, noise_shift, tone_pattern(amps, phases)))

    # RESETS AND TIME
    def anchor(self, margin=64):
        """Wait for the LO phase of virtual edge t_v and map it to t_v."""
        t_v = self.t + margin
        t_v += (-t_v) % 2
        self.emit(op(OP_ANCHOR), t_v, self.l_act, self.last_k0)
        self.anchors.append(t_v)
        self.t = t_v
        return t_v

    def in_optional(self, t):
        return any(lo <= t <= hi for lo, hi in self.optional_windows)

    def reset_at(self, t, length=16):
        self.emit(op(OP_RESET_AT), t, length)
        self.resets.append((t, t + length))

    def wait_reset(self, early=False):
        """Early: the next access is offered at the first rising edge of aclk
        that sees the pin high, while the aclk domain is still in reset."""
        a, r = self.resets[-1]
        self.emit(op(OP_WAIT_RESET, int(early)))
        self.t = max(self.t, r + (4 if early else 1))
        self.g = {x: v[0] for x, v in G_REGS.items()}
        self.g_hist.append((a, None, None))
        self.l_act = 256
        self.last_k0 = r + RESET_TO_CHAN
        for ch in range(4):
            self.bypass[ch].append((a, 0))

    # RESTART PLANNING
    def k_at(self, n):
        return (n - self.last_k0) % self.l_act

    def restart_edge(self, m):
        """First sample n >= m + 2 with k = 0, for a request sampled at m."""
        n = m + 2
        while self.k_at(n) != 0:
            n += 1
        return n

    def ctl_window(self, t):
        return t + 1 + CTL_LAT[0], t + 2 + CTL_LAT[1]

    def plan_restart(self, t_min, busy=()):
        """Earliest t >= t_min whose request gives one restart edge for every
        latency, away from FIR outputs in progress (8th dumps in busy)."""
        t = t_min
        while True:
            lo, hi = self.ctl_window(t)
            n = {self.restart_edge(m) for m in range(lo, hi + 1)}
            if len(n) == 1:
                n = n.pop()
                if not any(0 < n - n7 <= pm.FIR_BUSY + 2 for n7 in busy):
                    return t, n
            t += 1

    def start_run(self, period, t=None):
        """ctl_run rises with PERIOD written beforehand; returns the restart edge."""
        t0, n = self.plan_restart(self.t if t is None else t)
        self.control(t0, 1)
        self.l_act = period
        self.last_k0 = n
        self.restarts_plan.append(n)
        return n

    def sync(self, t_min, busy, period=None, run=1):
        """SYNC (with RUN = run) at the first edge that gives one restart edge."""
        t0, n = self.plan_restart(t_min, busy)
        self.control(t0, run, 1)
        if period is not None:
            self.l_act = period
        self.last_k0 = n
        self.restarts_plan.append(n)
        return n

    def stop_run(self, t):
        """ctl_run falls. The specification leaves open whether a frame whose
        last period or FIR output the fall meets is sent: such frames, and the
        pilot updates of the periods around the fall, are optional."""
        self.control(t, 0)
        lo, hi = self.ctl_window(t)
        self.optional_windows.append((lo - self.l_act - 2, hi + pm.FIR_BUSY + 3))
        return t

    def eighth_dumps(self, start, period, until):
        """8th beam dumps of a run restarted at start."""
        out = []
        n7 = start + 8 * period - 1
        while n7 <= until:
            out.append(n7)
            n7 += 8 * period
        return out


# MODEL RUN

def build_stimulus(sc: Scenario, n: int, lat: int):
    """Per-edge stimulus of the partitions in virtual time; lat is the
    control latency from the start of a CONTROL write."""
    adc = np.zeros((4, n), dtype=np.int64)
    state = list(sc.noise_seeds)
    shift = [32] * 4
    tone = [[0] * 16 for _ in range(4)]
    segs = sorted(sc.stim, key=lambda s: s[0])
    anchors = set(sc.anchors)
    si = 0
    for v in range(1, n):
        if v in anchors:
            state = list(sc.noise_seeds)
        while si < len(segs) and segs[si][0] <= v:
            _, ch, sh, tn = segs[si]
            shift[ch] = sh
            tone[ch] = tn
            si += 1
        for ch in range(4):
            state[ch] = xorshift32(state[ch])
            noise = sext(state[ch] >> 18, 14)
            noise = 0 if shift[ch] >= 14 else noise >> shift[ch]
            adc[ch, v] = pm.sat(noise + tone[ch][v % 16], 14)
    run = np.zeros(n, dtype=np.int64)
    sync = np.zeros(n, dtype=np.int64)
    rst = np.ones(n, dtype=np.int64)
    level = 0
    events = sorted([(t + lat, r, s) for t, r, s in sc.ctl])
    resets = sorted(sc.resets)
    ei = 0
    for v in range(n):
        for a, r in resets:
            if v == a:
                level = 0
        while ei < len(events) and events[ei][0] == v:
            level = events[ei][1]
            if events[ei][2]:
                sync[v] = 1
            ei += 1
        run[v] = level
    for a, r in resets:
        rst[a:min(r + RESET_TO_CHAN, n)] = 0
    scan_en = np.zeros(n, dtype=np.int64)
    test_mode = np.zeros(n, dtype=np.int64)
    for t, se, tm in sorted(sc.scan):
        scan_en[t:] = se
        test_mode[t:] = tm
    return adc, run, sync, rst, scan_en, test_mode


def run_model(sc: Scenario, n: int, lat: int):
    adc, run, sync, rst, scan_en, test_mode = build_stimulus(sc, n, lat)
    results = []
    for ch in range(4):
        stim = pm.Stimulus(adc[ch], run, sync, rst, scan_en, test_mode)
        results.append(pm.ChanModel(ch).run(stim, dn=sc.dn[ch]))
    return results


def merge_pilots(sc, ch, a, b):
    """Pilot updates of the two latency ends: an update that only one end
    makes, or that one end makes optional, is optional."""
    da = {p.cycle: p for p in a}
    db = {p.cycle: p for p in b}
    out = []
    for c in sorted(set(da) | set(db)):
        pa, pb = da.get(c), db.get(c)
        if pa is not None and pb is not None:
            if (pa.seq, pa.p) != (pb.seq, pb.p):
                raise RuntimeError(f"{sc.name}: channel {ch} pilot update at {c} depends on the control latency")
            pa.optional = pa.optional or pb.optional
            pa.tainted = pa.tainted or pb.tainted
            out.append(pa)
        else:
            p = pa if pa is not None else pb
            p.optional = True
            out.append(p)
    return out


def cut_by_reset(sc: Scenario, violation: str) -> bool:
    """A reset while an FIR output is computed: the frame is never sent, so
    nothing that meets it matters."""
    return any(n7 < a <= n7 + pm.FIR_BUSY for n7 in map(int, re.findall(r"8th dump (\d+)", violation))
               for a, _ in sc.resets[1:])


def simulate(sc: Scenario):
    n = sc.t + 64
    lo = run_model(sc, n, 1 + CTL_LAT[0])
    hi = run_model(sc, n, 2 + CTL_LAT[1])
    for ch in range(4):
        if lo[ch].restarts != hi[ch].restarts:
            raise RuntimeError(f"{sc.name}: channel {ch} restarts depend on the control latency "
                               f"({lo[ch].restarts} against {hi[ch].restarts})")
        fa = [(f.cycle, f.frame, f.y, f.tainted) for f in lo[ch].frames if not sc.in_optional(f.cycle)]
        fb = [(f.cycle, f.frame, f.y, f.tainted) for f in hi[ch].frames if not sc.in_optional(f.cycle)]
        if fa != fb:
            raise RuntimeError(f"{sc.name}: channel {ch} frames depend on the control latency")
        extra = [f for f in hi[ch].frames if f.cycle not in {g.cycle for g in lo[ch].frames}]
        lo[ch].frames = sorted(lo[ch].frames + extra, key=lambda f: f.cycle)
        lo[ch].pilot_dumps = merge_pilots(sc, ch, lo[ch].pilot_dumps, hi[ch].pilot_dumps)
        viol = [v for v in lo[ch].violations + hi[ch].violations
                if not ("not written" in v and sc.allow_unwritten) and "ctl_run fall" not in v
                and "ctl_run falls at" not in v and not cut_by_reset(sc, v)]
        if viol:
            raise RuntimeError(f"{sc.name}: channel {ch} model violations: {viol[:4]}")
        if sc.restarts_plan and [r for r in lo[ch].restarts if r > POWER_UP_RELEASE + RESET_TO_CHAN] \
                and not set(sc.restarts_plan) <= set(lo[ch].restarts):
            raise RuntimeError(f"{sc.name}: planned restarts {sc.restarts_plan}, model {lo[ch].restarts}")
    return lo


# EXPECTATIONS OF THE TOP

def globals_at(sc: Scenario, t: int) -> dict:
    g = {a: v[0] for a, v in G_REGS.items()}
    for when, addr, value in sc.g_hist:
        if when > t:
            break
        if addr is None:
            g = {a: v[0] for a, v in G_REGS.items()}
        else:
            g[addr] = value
    return g


def bypass_at(sc: Scenario, ch: int, t: int) -> int:
    v = 0
    for when, b in sorted(sc.bypass[ch]):
        if when <= t:
            v = b
    return v


def pilot_tables(sc: Scenario, res):
    """Per channel: markers (C back to 1.0 at each reset) and pilot updates
    with the correction each gives."""
    tables = []
    for ch in range(4):
        entries = []
        for a, _ in sc.resets:
            entries.append(dict(cycle=a, marker=True, has_c=True, optional=False, seq=0, p=(0, 0, 0, 0),
                                ci=pm.C_ONE, cq=0, logged=False, low=False))
        for p in res[ch].pilot_dumps:
            g = globals_at(sc, p.cycle)
            r = pm.correction(p.p[0], p.p[1], p.p[2], p.p[3], g[G_ALPHA] & 0xFFFF,
                              sext(g[G_REF_I], 24), sext(g[G_REF_Q], 24), g[G_THRESHOLD])
            bad = p.tainted
            entries.append(dict(cycle=p.cycle, marker=False, has_c=not r.low and not bad,
                                optional=p.optional or bad, seq=p.seq, p=p.p, ci=r.ci, cq=r.cq,
                                logged=g[G_LOG_EVERY] != 0, low=r.low))
        entries.sort(key=lambda e: (e["cycle"], not e["marker"]))
        tables.append(entries)
    return tables


def frame_table(sc: Scenario, res):
    for ch in range(4):
        res[ch].frames = [f for f in res[ch].frames if f.cycle < sc.frame_until]
    n = len(res[0].frames)
    for ch in range(1, 4):
        if len(res[ch].frames) != n:
            raise RuntimeError(f"{sc.name}: channels make {len(res[0].frames)} and {len(res[ch].frames)} frames")
    frames = []
    for i in range(n):
        fs = [res[ch].frames[i] for ch in range(4)]
        if len({(f.cycle, f.frame) for f in fs}) != 1:
            raise RuntimeError(f"{sc.name}: frame {i} differs between channels")
        df = fs[0].cycle
        optional = any(f.tainted for f in fs)
        for ch in range(4):
            for b in res[ch].beats:
                if b.cls == "beam" and b.made == df and (b.optional or b.tainted):
                    optional = True
        for a, _ in sc.resets[1:]:
            if a - BENCH_FRAME_AGE_MAX <= df < a:
                optional = True
        for lo, hi in sc.optional_windows:
            if lo <= df <= hi:
                optional = True
        frames.append(dict(cycle=df, frame=fs[0].frame, optional=optional,
                           bypass=[bypass_at(sc, ch, df) for ch in range(4)],
                           y=[f.y for f in fs]))
    return frames


def attach_answers(sc: Scenario, res):
    for ch in range(4):
        answers = [b for b in res[ch].beats if b.cls == "resp"]
        if len(answers) != len(sc.acc[ch]):
            raise RuntimeError(f"{sc.name}: channel {ch}: {len(sc.acc[ch])} accesses, {len(answers)} answers")
        for a, b in zip(sc.acc[ch], answers):
            if a == "read":
                continue
            if a is None:
                if b.beat & 1:
                    raise RuntimeError(f"{sc.name}: channel {ch}: block write refused by the model")
                continue
            a.beat = b


# TRACES OF REGISTERS THAT CHANGE WHILE RUNNING

def add_trace(sc: Scenario, entries) -> int:
    sc.traces.append(sorted(entries, key=lambda e: e[0]))
    return len(sc.traces) - 1


def pilot_traces(sc: Scenario, res, ch):
    """Traces of P1_I, P1_Q, P2_I, P2_Q and of STATUS [23:16], [15:8], [0]."""
    full = 0xFFFFFFFF
    p = [[(0, 0, 0, full)] for _ in range(4)]
    seq = [(0, 0, 0, full)]
    frame = [(0, 0, 0, full)]
    run = [(0, 0, 0, full)]
    for a, r in sc.resets[1:]:
        for k in range(4):
            p[k].append((a, a + 4, 0, full))
        seq.append((a, a + 4, 0, full))
        frame.append((a, a + 4, 0, full))
        run.append((a, a + 4, 0, full))
    for d in res[ch].pilot_dumps:
        for k in range(4):
            p[k].append((d.cycle + 1, d.cycle + 12, u32(d.p[k]), full))
        seq.append((d.cycle + 1, d.cycle + 12, d.seq << 16, full))
    for f in res[ch].frames:
        frame.append((f.cycle + 1, f.cycle + 100, f.frame << 8, full))
    for n in res[ch].restarts:
        seq.append((n - 2, n + 4, 0, 0))
        frame.append((n - 2, n + 4, 0, 0))
        level = 0
        for t, r, _ in sorted(sc.ctl):
            if sc.ctl_window(t)[1] < n:
                level = r
        run.append((n - 2, n + 3, level, full))
    for t, r, _ in sc.ctl:
        if not r:
            lo, hi = sc.ctl_window(t)
            run.append((lo, hi + 3, 0, full))
    ids = [add_trace(sc, e) for e in p]
    return dict(p=ids, seq=add_trace(sc, seq), frame=add_trace(sc, frame), run=add_trace(sc, run))


def status_fields(sc, ch):
    def fields():
        t = sc.trace_ids[ch]
        return [(0x1, KIND_TRACE, t["run"]), (0xFF00, KIND_TRACE, t["frame"]), (0xFF0000, KIND_TRACE, t["seq"]),
                (0xFF000000, KIND_LIST, [0])]
    return fields


def pilot_field(sc, ch, k):
    def fields():
        return [(0xFFFFFFFF, KIND_TRACE, sc.trace_ids[ch]["p"][k])]
    return fields


# FILE

def write_vectors(sc: Scenario, res, frames, tables):
    prog = []
    for it in sc.items:
        if isinstance(it, int):
            prog.append(it)
        else:
            prog.extend(it.words())
    prog.append(op(OP_END))
    stim = []
    for t, ch, sh, tn in sorted(sc.stim, key=lambda s: s[0]):
        stim += [t, ch, sh] + [u32(v) for v in tn] + [0]
    fr = []
    for f in frames:
        flags = int(f["optional"]) | sum(b << (4 + ch) for ch, b in enumerate(f["bypass"])) | ((f["frame"] & 0xFF) << 8)
        fr += [f["cycle"], flags]
        for y in f["y"]:
            fr += [u32(y[0]), u32(y[1])]
    pil = []
    pil_off = []
    pil_cnt = []
    for ch in range(4):
        pil_off.append(len(pil))
        pil_cnt.append(len(tables[ch]))
        for e in tables[ch]:
            flags = (int(e["has_c"]) | (int(e["marker"]) << 1) | (int(e["optional"]) << 2)
                     | ((e["seq"] & 0xFF) << 8) | (int(e["logged"]) << 16))
            pil += [e["cycle"], flags] + [u32(v) for v in e["p"]] + [u32(e["ci"]), u32(e["cq"])]
    tr_dir = []
    tr = []
    for entries in sc.traces:
        tr_dir += [0, len(entries)]
        tr.append(entries)
    hdr = [0] * HDR_WORDS
    off = HDR_WORDS
    hdr[0] = MAGIC
    hdr[1], hdr[2] = off, len(prog)
    off += len(prog)
    hdr[3], hdr[4] = off, len(sc.stim)
    off += len(stim)
    hdr[5], hdr[6] = off, len(frames)
    off += len(fr)
    for ch in range(4):
        hdr[7 + ch] = off + pil_off[ch]
        hdr[11 + ch] = pil_cnt[ch]
    off += len(pil)
    hdr[15], hdr[16] = off, len(sc.traces)
    off += len(tr_dir)
    trw = []
    for i, entries in enumerate(tr):
        tr_dir[2 * i] = off + len(trw)
        for e in entries:
            trw += [max(e[0], 0), max(e[1], 0), u32(e[2]), u32(e[3])]
    for ch in range(4):
        hdr[17 + ch] = sc.noise_seeds[ch]
    hdr[21] = sc.tready_seed
    hdr[22] = 4 * sc.t + 200000
    words = hdr + prog + stim + fr + pil + tr_dir + trw
    if len(words) > (1 << 20):
        raise RuntimeError(f"{sc.name}: {len(words)} words, the bench holds 2^20")
    OUT.mkdir(parents=True, exist_ok=True)
    path = OUT / f"{sc.name}.hex"
    with open(path, "w") as f:
        f.write("// Generated by model/gen_top_vectors.py from model/ptc_model.py; do not edit.\n")
        f.write(f"// Run {sc.name}: {len(prog)} program words, {len(frames)} frames, "
                f"{sum(pil_cnt)} pilot entries, {len(sc.traces)} traces.\n")
        for w in words:
            f.write(f"{u32(w):08x}\n")
    return path


def finish(sc: Scenario):
    """Runs the model, resolves the program and writes the file."""
    res = simulate(sc)
    attach_answers(sc, res)
    tables = pilot_tables(sc, res)
    frames = frame_table(sc, res)
    sc.res, sc.tables, sc.frames = res, tables, frames
    sc.trace_ids = [pilot_traces(sc, res, ch) for ch in range(4)]
    for fn in sc.post:
        fn(sc, res, tables, frames)
    path = write_vectors(sc, res, frames, tables)
    print(f"{path.relative_to(OUT.parent.parent.parent)}: {len(frames)} frames, "
          f"{sum(len(t) for t in tables)} pilot entries, about {sc.t} edges")


# SCENARIO PIECES

def new_scenario(name, seed):
    sc = Scenario(name, seed)
    sc.post = []
    sc.allow_unwritten = False
    sc.emit(op(OP_WAIT_RESET))
    return sc


def workload_stim(sc, t, noise_shift=0, pilot_scale=1.0, beam_scale=1.0, channels=range(4)):
    """Four channels with their own gains and phases."""
    for ch in channels:
        g = 1.0 - 0.12 * ch
        sc.set_stim(t, ch, noise_shift,
                    (1500 * g * beam_scale, 1300 * g * pilot_scale, 1100 * g * pilot_scale),
                    (0.3 + 0.4 * ch, 1.1 - 0.3 * ch, -0.7 + 0.5 * ch))


def deferred_read(sc, addr, fn, rdly=0):
    """A read whose fields the function gives after the model run."""
    def words():
        fields, resp = fn()
        out = [op(OP_READ, (rdly << 8) | len(fields)), addr, resp]
        for m, kind, arg in fields:
            if kind == KIND_LIST:
                out += [u32(m), (KIND_LIST << 24) | len(arg)] + [u32(v) for v in arg]
            elif kind == KIND_RANGE:
                out += [u32(m), KIND_RANGE << 24] + [u32(v) for v in arg]
            else:
                out += [u32(m), (kind << 24) | arg]
        return out
    sc.items.append(Deferred(words))
    sc.t += CHAN_ACC if addr >= 0x2000 else GLOB_ACC


def check_corrections_at_rest(sc):
    """CORR_I, CORR_Q and CORR_SEQ of every channel once every round is done:
    the newest update's seq, and its C when it gave one."""
    until = sc.t
    for ch in range(4):
        def cands(ch=ch):
            e = [x for x in sc.tables[ch] if not x["marker"] and x["cycle"] < until]
            last = [x for x in e if not x["optional"]]
            opt = [x for x in e if x["optional"]]
            seqs = {last[-1]["seq"]} | {x["seq"] for x in opt if x["cycle"] > last[-1]["cycle"]}
            ci, cq = set(), set()
            for x in reversed([y for y in sc.tables[ch] if y["cycle"] < until]):
                if x["has_c"]:
                    ci.add(x["ci"])
                    cq.add(x["cq"])
                if x["marker"] or (x["has_c"] and not x["optional"]):
                    break
            return ci, cq, seqs
        deferred_read(sc, ch_base(ch) + pm.CH_CORR_I,
                      lambda ch=ch: ([(0xFFFFFFFF, KIND_LIST, [u32(v) for v in sorted(cands(ch)[0])])], OKAY))
        deferred_read(sc, ch_base(ch) + pm.CH_CORR_Q,
                      lambda ch=ch: ([(0xFFFFFFFF, KIND_LIST, [u32(v) for v in sorted(cands(ch)[1])])], OKAY))
        deferred_read(sc, ch_base(ch) + pm.CH_CORR_SEQ,
                      lambda ch=ch: ([(0xFF, KIND_LIST, sorted(cands(ch)[2]))], OKAY))


def check_drops(sc, irq_enable):
    """FRAME_DROPS, IRQ_STATUS and irq; LOW_PILOT from the model's low pilots since the last reset."""
    def words():
        since = sc.resets[-1][0]
        low = [e for ch in range(4) for e in sc.tables[ch] if e["low"] and e["cycle"] > since]
        if any(not e["optional"] for e in low):
            expect = 1
        elif low:
            expect = 2
        else:
            expect = 0
        return [op(OP_CHECK_DROPS), expect, irq_enable]
    sc.items.append(Deferred(words))
    sc.t += 3 * GLOB_ACC


def corr_reads_at(sc, t):
    """CORR_I and CORR_Q of every channel from edge t: a C of an update at
    most 400 edges old or one made while the reads go, or the C kept from
    before when the newer updates keep it."""
    sc.wait_until(t)
    t_end = t + 8 * CHAN_ACC
    for ch in range(4):
        def cands(ch=ch, k=0):
            e = sc.tables[ch]
            window = [x for x in e if x["has_c"] and t - 400 <= x["cycle"] <= t_end]
            older = [x for x in e if x["has_c"] and x["cycle"] < t - 400]
            if older:
                window.append(older[-1])
            return [(0xFFFFFFFF, KIND_LIST, sorted({u32(x["ci" if k == 0 else "cq"]) for x in window}))], OKAY
        deferred_read(sc, ch_base(ch) + pm.CH_CORR_I, lambda ch=ch: cands(ch, 0))
        deferred_read(sc, ch_base(ch) + pm.CH_CORR_Q, lambda ch=ch: cands(ch, 1))


def frames_done(sc, no_drops=True):
    def words():
        return [op(OP_FRAMES_DONE), len(sc.frames), int(no_drops)]
    sc.items.append(Deferred(words))


def log_total(sc, until):
    """Least and most records written from the last reset before until: one
    a channel every M-th update, the counter's phase open when M is above 1."""
    since = max(a for a, _ in sc.resets if a < until)
    lo = hi = 0
    for ch in range(4):
        runs = []
        for e in sc.tables[ch]:
            if e["marker"] or not since < e["cycle"] < until:
                continue
            m = globals_at(sc, e["cycle"])[G_LOG_EVERY] & 0xFFFF
            if m == 0:
                continue
            if not runs or runs[-1][0] != m:
                runs.append([m, 0, 0])
            runs[-1][2 if e["optional"] else 1] += 1
        for m, n, opt in runs:
            if m == 1:
                lo += n
                hi += n + opt
            else:
                lo += n // m
                hi += -(-(n + opt) // m)
    return lo, hi


def log_check(sc, nmax, step=1, running=False):
    """LOG_CHECK with the number of records written so far from the model;
    while the log is written, any LOG_INDEX, and the newest records only."""
    until = sc.t

    def words():
        lo, hi = (0, 0x7FFFFFFF) if running else log_total(sc, until)
        return [op(OP_LOG_CHECK), lo, hi, nmax, step]
    sc.items.append(Deferred(words))
    sc.t += GLOB_ACC * (1 + 4 * nmax)


# RUNS

def scenario_workload():
    """L = 16, full-scale noise and three tones, a log record every update,
    beam_tready high: throughput, correction latency, activity for power."""
    sc = new_scenario("workload", 1)
    L = 16
    workload_stim(sc, 1, noise_shift=0)
    sc.setup_globals(alpha=0x8000, ref_i=pilot_level(1250, L), ref_q=pilot_level(-300, L), threshold=0, log_every=1,
                     irq_enable=0)
    sc.setup_channels(L, shift_k=2, period=L)
    sc.anchor()
    start = sc.start_run(L)
    sc.emit(op(OP_SPC_START))
    # CORR_LAT_MAX cleared once the first corrections are in
    sc.wait_until(start + 10 * L + 301)
    sc.emit(op(OP_LAT_CLEAR))
    sc.t += 4 * CHAN_ACC
    sc.emit(op(OP_MARK), 0)
    end = start + 100 * 8 * L
    sc.advance(end - sc.t)
    sc.emit(op(OP_MARK), 1)
    sc.emit(op(OP_SPC_FIGURE), L)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    sc.emit(op(OP_LAT_FIGURE), 190)
    sc.t += 4 * CHAN_ACC
    check_drops(sc, 0)
    log_check(sc, 64)
    sc.g_read(G_FRAME_MISMATCH)
    # At L = 16 pilot pairs come faster than rounds, so some are replaced
    sc.g_read(G_SUPERSEDED, fields=[(0xFFFF, KIND_RANGE, (1, 0xFFFF))])
    check_corrections_at_rest(sc)
    finish(sc)


def scenario_stream():
    """R1: random beam_tready with single-cycle pulses and long low stretches."""
    sc = new_scenario("stream", 2)
    L = 16
    workload_stim(sc, 1, noise_shift=1)
    sc.setup_globals(alpha=0x6000, ref_i=pilot_level(1000, L), ref_q=pilot_level(225, L), threshold=0, log_every=0,
                     irq_enable=2)
    sc.setup_channels(L, shift_k=3, period=L)
    sc.anchor()
    start = sc.start_run(L)
    sc.emit(op(OP_TREADY), 2, sc.tready_seed)
    end = start + 150 * 8 * L
    sc.advance(end - sc.t)
    sc.stop_run(sc.t)
    sc.advance(BENCH_FRAME_AGE_MAX + 200)
    sc.emit(op(OP_TREADY), 0, 0)
    sc.advance(50)
    sc.emit(op(OP_CHECK_IDLE))
    frames_done(sc, no_drops=False)
    check_drops(sc, 2)
    # FRAME_DROP is write-1-to-clear; FRAME_DROPS is read only
    sc.g_write(G_IRQ_STATUS, 0x2)
    sc.g_read(G_IRQ_STATUS, fields=[(0x3, KIND_LIST, [0])])
    sc.emit(op(OP_EXPECT_IRQ), 0)
    sc.g_write(G_FRAME_DROPS, 0, expect=SLVERR)
    sc.g_read(G_FRAME_MISMATCH)
    finish(sc)


def scenario_config():
    """R2 and R5: every table entry, coefficient and register written and
    read back; refusals, unmapped addresses, strobes, write and read together."""
    sc = new_scenario("config", 3)
    sc.allow_unwritten = True
    # GLOBAL RESET VALUES
    for a in G_REGS:
        if a == G_TIMESTAMP:
            sc.g_read(a, fields=[(0x3FFFFFFF, KIND_TIMESTAMP, 0)])
        else:
            sc.g_read(a)
    # GLOBAL READ AND WRITE
    values = {G_ALPHA: 0x1234ABCD, G_REF_I: 0x00876543, G_REF_Q: 0x00123457, G_THRESHOLD: 0xDEADBEEF,
              G_LOG_EVERY: 0x0000A5C3, G_IRQ_ENABLE: 0x3}
    for i, (a, v) in enumerate(values.items()):
        sc.g_write(a, v, mode=i % 3, dly=i % 4, bdly=i % 3)
    for a in values:
        sc.g_read(a, rdly=2)
    # Byte strobes
    sc.g_write(G_THRESHOLD, 0x11223344, strobe=0b0101)
    sc.g_read(G_THRESHOLD)
    sc.g_write(G_ALPHA, 0x0000FF00, strobe=0b0010)
    sc.g_read(G_ALPHA)
    sc.g_write(G_ALPHA, 0xFFFFFFFF, strobe=0)
    sc.g_read(G_ALPHA)
    # Read-only, unmapped and log addresses
    for a in (G_ID, G_LOG_INDEX, G_FRAME_DROPS, G_SUPERSEDED, G_LOW_PILOT, G_LOW_PILOT + 12, G_TIMESTAMP,
              G_FRAME_MISMATCH):
        sc.g_write(a, 0x5A5A5A5A, expect=SLVERR)
    sc.g_read(G_ID)
    for a in (0x0048, 0x004C, 0x0100, 0x1FFC, 0xC000, 0xE004, 0xFFFC):
        sc.g_write(a, 0x1, expect=SLVERR)
        sc.g_read(a, expect=SLVERR)
    sc.g_write(0xA000, 0x1, expect=SLVERR)
    sc.g_write(0xBFFC, 0x1, expect=SLVERR)
    # A word 1 read with no word 0 read before it gives the holding register's reset value
    sc.g_read(0xA004, fields=[(0xFFFFFFFF, KIND_LIST, [0])])
    # IRQ_STATUS is write-1-to-clear: writing ones to a clear status changes nothing
    sc.g_write(G_IRQ_STATUS, 0x3)
    sc.g_read(G_IRQ_STATUS)
    # Write and read of one register offered together: the write goes first
    sc.emit(op(OP_WRRD), G_ALPHA, 0x00004321, 0xF, OKAY, G_ALPHA, OKAY, 0x00004321)
    sc.g[G_ALPHA] = 0x4321
    sc.g_hist.append((sc.t, G_ALPHA, 0x4321))
    sc.t += 2 * GLOB_ACC

    # CHANNELS: RESET VALUES, EVERY ENTRY, COEFFICIENT AND REGISTER
    ro = (pm.CH_PERIOD, pm.CH_PERIOD_ACTIVE, pm.CH_SHIFT_K, pm.CH_CONTROL, pm.CH_STATUS, pm.CH_QUEUE_OVF,
          pm.CH_CORR_LAT_MAX, pm.CH_CORR_I, pm.CH_CORR_Q, pm.CH_CORR_SEQ, pm.CH_P1_I, pm.CH_P1_Q, pm.CH_P2_I,
          pm.CH_P2_Q, pm.CH_CHAN_ID)
    for ch in range(4):
        for off in ro:
            sc.c_read(ch, off, expect=OKAY)
    fills = []
    for ch in range(4):
        base = ch_base(ch)
        seed = 0x1000 * (ch + 1)
        # Word 1 is written with 32 random bits and reads back its table bits only
        fills += [
            (base + pm.CH_FIR_COEF, 4, 64, seed + 0x400, 0x0003FFFF, 0xFFFFFFFF, 17),
            (base + pm.CH_LO_COS, 8, 256, seed + 0x000, 0xFFFFFFFF, 0xFFFFFFFF, 0),
            (base + pm.CH_LO_COS + 4, 8, 256, seed + 0x100, 0xFFFFFFFF, LO_WORD1_BITS, 0),
            (base + pm.CH_LO_SIN, 8, 256, seed + 0x200, 0xFFFFFFFF, 0xFFFFFFFF, 0),
            (base + pm.CH_LO_SIN + 4, 8, 256, seed + 0x300, 0xFFFFFFFF, LO_WORD1_BITS, 0),
        ]
    for f in fills:
        fill(sc, f, write=True)

    # R2: THE LAST TABLE WRITE (CHANNEL 3), THEN RUN BACK TO BACK
    # CONTROL.RUN goes right after the last table write's response, at no
    # fixed edge: for the model it rises at the latest edge it can have.
    sc.emit(op(OP_WRITE, 0xF), G_CONTROL, 1, OKAY)
    sc.ctl.append((sc.t, 1, 0))
    sc.g[G_CONTROL] = 1
    sc.t += GLOB_ACC
    sc.wait_rel(RUN_SETTLE)
    sc.g_read(G_CONTROL)
    # Table accesses while running are refused and change nothing
    for ch in range(4):
        sc.c_write(ch, pm.CH_LO_COS + 8 * 3, 0x0BADF00D, expect=SLVERR)
        sc.c_read(ch, pm.CH_LO_SIN + 8 * 200 + 4, expect=SLVERR)
        sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
    sc.c_write(3, pm.CH_LO_SIN + 8 * 255 + 4, 0x0000BEEF, expect=SLVERR)
    # SYNC reads 0; RUN falls. Nothing here depends on the edge of these writes.
    sc.emit(op(OP_WRITE, 0xF), G_CONTROL, 0x3, OKAY)
    sc.ctl.append((sc.t, 1, 1))
    sc.t += GLOB_ACC
    sc.g_read(G_CONTROL, fields=[(0xFFFFFFFF, KIND_LIST, [1])])
    sc.emit(op(OP_WRITE, 0xF), G_CONTROL, 0, OKAY)
    sc.ctl.append((sc.t, 0, 0))
    sc.g[G_CONTROL] = 0
    sc.t += GLOB_ACC
    sc.wait_rel(RUN_SETTLE)
    # Every table entry and coefficient of every channel reads back
    for f in fills:
        fill(sc, f, write=False)

    # CHANNEL REGISTERS
    for ch in range(4):
        sc.c_write(ch, pm.CH_PERIOD, 17 + 59 * ch, expect=OKAY, mode=ch % 3, dly=1)
        sc.c_write(ch, pm.CH_SHIFT_K, 15 - 3 * ch, expect=OKAY)
        sc.c_write(ch, pm.CH_CONTROL, 0xFFFFFFFF if ch % 2 else 0x1, expect=OKAY)
        sc.c_write(ch, pm.CH_CORR_LAT_MAX, 0x1234, expect=OKAY)
        for off in (pm.CH_PERIOD, pm.CH_PERIOD_ACTIVE, pm.CH_SHIFT_K, pm.CH_CONTROL, pm.CH_CORR_LAT_MAX):
            sc.c_read(ch, off, expect=OKAY, rdly=ch)
        # Refused values change nothing
        for v in (15, 257, 0, 0x10010):
            sc.c_write(ch, pm.CH_PERIOD, v, expect=SLVERR)
        sc.c_write(ch, pm.CH_SHIFT_K, 16, expect=SLVERR)
        sc.c_write(ch, pm.CH_PERIOD, 0x20, strobe=0b0001, expect=OKAY)
        sc.c_write(ch, pm.CH_PERIOD, 0x01FF, strobe=0b0010, expect=SLVERR)
        sc.c_read(ch, pm.CH_PERIOD, expect=OKAY)
        sc.c_read(ch, pm.CH_SHIFT_K, expect=OKAY)
        # Read-only registers refuse writes
        for off in (pm.CH_PERIOD_ACTIVE, pm.CH_STATUS, pm.CH_QUEUE_OVF, pm.CH_CORR_I, pm.CH_CORR_Q,
                    pm.CH_CORR_SEQ, pm.CH_P1_I, pm.CH_P2_Q, pm.CH_CHAN_ID):
            sc.c_write(ch, off, 0x00C0FFEE, expect=SLVERR)
        sc.c_read(ch, pm.CH_CHAN_ID, expect=OKAY)
        # Offsets with no register
        for off in (0x1100, 0x17FC, 0x181C, 0x182C, 0x1844, 0x1FFC):
            sc.c_write(ch, off, 0x1, expect=SLVERR)
            sc.c_read(ch, off, expect=SLVERR)
        # Byte strobes on a coefficient and a table word; no strobe writes nothing
        sc.c_write(ch, pm.CH_FIR_COEF + 4 * 5, 0x0002A5A5, expect=OKAY)
        sc.c_write(ch, pm.CH_FIR_COEF + 4 * 5, 0x00017E00, strobe=0b0010, expect=OKAY)
        sc.c_write(ch, pm.CH_FIR_COEF + 4 * 5, 0x00030000, strobe=0b0100, expect=OKAY)
        sc.c_read(ch, pm.CH_FIR_COEF + 4 * 5, expect=OKAY)
        sc.c_write(ch, pm.CH_LO_COS + 8 * 7, 0x89ABCDEF, strobe=0b0101, expect=OKAY)
        sc.c_write(ch, pm.CH_LO_SIN + 8 * 9 + 4, 0xFFFF1234, strobe=0b0010, expect=OKAY)
        sc.c_write(ch, pm.CH_LO_SIN + 8 * 9 + 4, 0xFFFFFFFF, strobe=0, expect=OKAY)
        sc.c_read(ch, pm.CH_LO_COS + 8 * 7, expect=OKAY)
        sc.c_read(ch, pm.CH_LO_SIN + 8 * 9 + 4, expect=OKAY)
    # Write and read of one channel register offered together: the write goes first
    sc.emit(op(OP_WRRD), ch_base(1) + pm.CH_FIR_COEF + 8, 0x0001F00D, 0xF, OKAY,
            ch_base(1) + pm.CH_FIR_COEF + 8, OKAY, 0x0001F00D)
    sc.dn[1].append((sc._dn_cycle(1), pm.dn_write(1, pm.CH_FIR_COEF + 8, 0x0001F00D, 0xF)))
    sc.acc[1].append(None)
    sc.t += CHAN_ACC
    sc.dn[1].append((sc._dn_cycle(1), pm.dn_read(1, pm.CH_FIR_COEF + 8)))
    sc.acc[1].append("read")
    sc.t += CHAN_ACC
    finish(sc)


def scenario_links():
    """R3: channel status and pilot registers read back to back while every
    channel dumps at L = 16; pilots through the log; writes acknowledged."""
    sc = new_scenario("links", 4)
    L = 16
    workload_stim(sc, 1, noise_shift=2)
    sc.setup_globals(alpha=0x9000, ref_i=pilot_level(1125, L), ref_q=pilot_level(175, L), threshold=0, log_every=1,
                     irq_enable=0)
    sc.setup_channels(L, shift_k=1, period=L)
    sc.anchor()
    start = sc.start_run(L)
    end = start + 40 * 8 * L
    i = 0
    while sc.t + CHAN_ACC < end:
        ch = (i * 3) % 4
        kind = (i // 4) % 9
        if kind == 0:
            sc.c_read(ch, pm.CH_STATUS, fields=status_fields(sc, ch), expect=OKAY)
        elif kind <= 4:
            sc.c_read(ch, pm.CH_P1_I + 4 * (kind - 1), fields=pilot_field(sc, ch, kind - 1), expect=OKAY)
        elif kind == 5:
            sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
        elif kind == 6:
            sc.c_write(ch, pm.CH_PERIOD, L, expect=OKAY)
        elif kind == 7:
            sc.c_write(ch, pm.CH_PERIOD, 5, expect=SLVERR)
        else:
            sc.c_read(ch, pm.CH_CHAN_ID, expect=OKAY, rdly=i % 3)
        i += 1
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    check_drops(sc, 0)
    for ch in range(4):
        sc.c_read(ch, pm.CH_QUEUE_OVF, expect=OKAY)
    log_check(sc, 512)
    finish(sc)


def scenario_latency():
    """R4: L = 128, so that the pilots of channels 1 to 3 arrive during the
    round that serves channel 0; CORR_LAT_MAX at most 190 cycles. Channels 0
    and 1 lose their pilots for a while and channel 3's |Pb| wanders below
    256, so that updates fall below THRESHOLD and keep C while the latency
    is measured."""
    sc = new_scenario("latency", 5)
    L = 128
    workload_stim(sc, 1, noise_shift=2)
    sc.setup_globals(alpha=0xA000, ref_i=pilot_level(1875, L), ref_q=pilot_level(-281, L),
                     threshold=1, log_every=0, irq_enable=0)
    sc.setup_channels(L, shift_k=2, period=L)
    sc.anchor()
    start = sc.start_run(L)
    sc.wait_until(start + 4 * L + 300)
    sc.emit(op(OP_LAT_CLEAR))
    sc.t += 4 * CHAN_ACC
    workload_stim(sc, start + 18 * L + 40, noise_shift=2, pilot_scale=0.0, channels=(0, 1))
    workload_stim(sc, start + 30 * L + 40, noise_shift=2, channels=(0, 1))
    sc.advance(start + 48 * L + 100 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    sc.emit(op(OP_LAT_FIGURE), 190)
    sc.t += 4 * CHAN_ACC
    check_drops(sc, 0)
    sc.g_read(G_SUPERSEDED, fields=[(0xFFFF, KIND_LIST, [0])])
    check_corrections_at_rest(sc)

    def lows_in_stretch(sc_, res, tables, frames):
        # Channels 0 to 2 fall below THRESHOLD only without pilots
        low = [(ch, e["cycle"]) for ch in range(4) for e in tables[ch] if e["low"]]
        stretch = [t for ch, t in low if ch < 3 and start + 18 * L < t < start + 34 * L]
        if len(stretch) < 8 or any(ch < 3 and t not in stretch for ch, t in low):
            raise RuntimeError(f"latency: updates below THRESHOLD at {low}")
    sc.post.append(lows_in_stretch)
    finish(sc)


def scenario_pilots():
    """R6: pilots at zero, at full scale with a reference that saturates C,
    then switched off; LOW_PILOT_COUNT, IRQ_STATUS.LOW_PILOT and irq."""
    sc = new_scenario("pilots", 6)
    L = 128
    for ch in range(4):
        sc.set_stim(1, ch, 3, (2000 - 200 * ch, 0, 0), (0.2 * ch, 0, 0))
    sc.setup_globals(alpha=0x8000, ref_i=0x7FFFFF, ref_q=-0x400000, threshold=threshold_for(pilot_level(256, L)),
                     log_every=0, irq_enable=1)
    sc.setup_channels(L, shift_k=1, period=L)
    sc.anchor()
    start = sc.start_run(L)
    sc.wait_until(start + 4 * L + 400)
    sc.emit(op(OP_EXPECT_IRQ), 1)
    # Full scale from update 12, off from update 30
    for ch in range(4):
        sc.set_stim(start + 12 * L + 5, ch, 3, (600, 3600 - 100 * ch, 3500), (0.2 * ch, 1.0 + 0.5 * ch, -0.3 * ch))
        sc.set_stim(start + 30 * L + 77, ch, 3, (2000 - 200 * ch, 0, 0), (0.2 * ch, 0, 0))
    # C saturated, then kept once the pilots are gone
    corr_reads_at(sc, start + 24 * L + 40)
    corr_reads_at(sc, start + 42 * L + 40)
    sc.advance(start + 46 * L + 60 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    for ch in range(4):
        def count(ch=ch):
            low = [e for e in sc.tables[ch] if not e["marker"] and e["low"]]
            n = sum(1 for e in low if not e["optional"])
            return [(0xFFFF, KIND_LIST, list(range(n, len(low) + 1)))], OKAY
        deferred_read(sc, G_LOW_PILOT + 4 * ch, count)
    sc.g_read(G_SUPERSEDED, fields=[(0xFFFF, KIND_LIST, [0])])
    check_drops(sc, 1)
    check_corrections_at_rest(sc)
    sc.g_write(G_IRQ_STATUS, 0x1)
    sc.g_read(G_IRQ_STATUS, fields=[(0x3, KIND_LIST, [0])])
    sc.emit(op(OP_EXPECT_IRQ), 0)

    def saturated(sc_, res, tables, frames):
        sat = [e for ch in range(4) for e in tables[ch] if e["has_c"] and not e["marker"]
               and (abs(e["ci"]) in ((1 << 17) - 1, 1 << 17) or abs(e["cq"]) in ((1 << 17) - 1, 1 << 17))]
        low = [e for ch in range(4) for e in tables[ch] if e["low"]]
        if not sat or len(low) < 40:
            raise RuntimeError(f"pilots: {len(sat)} saturated corrections, {len(low)} low pilots")
    sc.post.append(saturated)
    finish(sc)


def scenario_restart():
    """R7: ctl_sync and ctl_run mid-period, L changed while running; every
    restart keeps the pilot phases, so C stays where it was."""
    sc = new_scenario("restart", 7)
    workload_stim(sc, 1, noise_shift=7)
    sc.setup_globals(alpha=0x3000, ref_i=pilot_level(417, 48), ref_q=pilot_level(208, 48),
                     threshold=threshold_for(pilot_level(171, 48)), log_every=0, irq_enable=0)
    sc.setup_channels(48, shift_k=2, period=48)
    sc.anchor()
    s1 = sc.start_run(48)
    busy = sc.eighth_dumps(s1, 48, s1 + 20000)
    s2 = sc.sync(s1 + 3 * 8 * 48 + 100, busy)
    busy = sc.eighth_dumps(s2, 48, s2 + 20000)
    sc.advance(s2 + 2 * 8 * 48 + 60 - sc.t)
    for ch in range(4):
        sc.c_write(ch, pm.CH_PERIOD, 32, expect=OKAY)
        sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
    s3 = sc.sync(sc.t, busy, period=32)
    busy = sc.eighth_dumps(s3, 32, s3 + 20000)
    sc.advance(s3 + 2 * 8 * 32 + 90 - sc.t)
    for ch in range(4):
        sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
    # ctl_run falls mid-period, then SYNC and RUN rise in one write: one restart
    sc.stop_run(sc.t + 5)
    sc.advance(200)
    sc.c_write(2, pm.CH_CONTROL, 1, expect=OKAY)
    t4, s4 = sc.plan_restart(sc.t + 60)
    sc.control(t4, 1, 1)
    sc.last_k0 = s4
    sc.restarts_plan.append(s4)
    # ctl_run toggles: falls and rises again 100 edges later. The run after it
    # is the shorter one, so its update numbers stay below the last run's:
    # CORR_LAT_MAX must count them as new (none is covered after a restart).
    sc.advance(s4 + 3 * 8 * 32 + 70 - sc.t)
    t_fall = sc.stop_run(sc.t)
    sc.advance(10)
    sc.c_write(2, pm.CH_CONTROL, 0, expect=OKAY)
    t5, s5 = sc.plan_restart(t_fall + 100)
    sc.control(t5, 1)
    sc.last_k0 = s5
    sc.restarts_plan.append(s5)
    # SYNC with RUN = 1 after update 128: the corrections of the last updates
    # before it reach the channels after it, and CORR_LAT_MAX, read from just
    # before the restart on, stays within the bound. By the last reads update
    # 0 of the new run has its correction.
    busy = sc.eighth_dumps(s5, 32, s5 + 20000)
    sc.advance(s5 + 131 * 32 - sc.t)
    s6 = sc.sync(sc.t, busy)
    for lowest in (0, 0, 0, 1):
        if lowest:
            sc.wait_until(max(sc.t, s6 + 400))
        for ch in range(4):
            sc.c_read(ch, pm.CH_CORR_LAT_MAX, fields=[(0xFFFF, KIND_RANGE, (lowest, 190))], expect=OKAY)
    sc.advance(s6 + 2 * 8 * 32 + 70 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    check_drops(sc, 0)
    sc.g_read(G_FRAME_MISMATCH, fields=[(0xFFFF, KIND_LIST, [0])])
    check_corrections_at_rest(sc)
    # CORR_LAT_MAX counts from the last restart, so it stays within the bound
    sc.emit(op(OP_LAT_FIGURE), 190)
    sc.t += 4 * CHAN_ACC

    def phases_kept(sc_, res, tables, frames):
        # Second review, case 1: C just after each restart is within 6% of C just before it
        # (a raw dump against an average; a lost LO phase turns C by 22.5 degrees or more).
        for ch in range(4):
            e = [x for x in tables[ch] if not x["marker"] and x["has_c"]]
            for n in res[ch].restarts[1:]:
                before = [x for x in e if x["cycle"] < n]
                after = [x for x in e if x["cycle"] > n]
                # The pilots scale with L, so only restarts that keep L compare.
                same_l = (len(before) > 1 and len(after) > 1 and
                          before[-1]["cycle"] - before[-2]["cycle"] == after[1]["cycle"] - after[0]["cycle"])
                if same_l:
                    b, a = before[-1], after[0]
                    mag = math.hypot(b["ci"], b["cq"])
                    if math.hypot(a["ci"] - b["ci"], a["cq"] - b["cq"]) > 0.06 * mag:
                        raise RuntimeError(f"restart: channel {ch} C moves from {b['ci'], b['cq']} "
                                           f"to {a['ci'], a['cq']} at restart {n}")
    sc.post.append(phases_kept)
    finish(sc)


def scenario_log():
    """Drift log: every record against the model, LOG_INDEX, a record read
    across a wrap of the log (second review, case 2), and LOG_EVERY = 3."""
    sc = new_scenario("log", 8)
    L = 16
    workload_stim(sc, 1, noise_shift=1)
    sc.setup_globals(alpha=0x7000, ref_i=pilot_level(750, L), ref_q=pilot_level(-750, L), threshold=0, log_every=1,
                     irq_enable=0)
    sc.setup_channels(L, shift_k=1, period=L)
    sc.anchor()
    # Before the first wrap: LOG_INDEX counts records, not wrapped
    s0 = sc.start_run(L)
    sc.advance(s0 + 800 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(400)
    log_check(sc, 512)
    start = sc.start_run(L)
    # Records read while records are written
    sc.wait_until(start + 1200)
    log_check(sc, 12, running=True)
    sc.wait_until(start + 2600)
    sc.emit(op(OP_LOG_OLDEST0))
    sc.t += 2 * GLOB_ACC
    sc.advance(2300)
    sc.emit(op(OP_LOG_WORDS13))
    sc.t += 3 * GLOB_ACC
    sc.advance(200)
    sc.stop_run(sc.t)
    sc.advance(400)
    log_check(sc, 512)
    sc.g_write(G_LOG_EVERY, 3)
    s2 = sc.start_run(L)
    sc.advance(s2 + 3400 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(400)
    log_check(sc, 200, step=3)
    frames_done(sc)
    finish(sc)


def scenario_period():
    """L = 256, 128 and 16 in one run, each from a restart."""
    sc = new_scenario("period", 9)
    workload_stim(sc, 1, noise_shift=1)
    sc.setup_globals(alpha=0x8000, ref_i=pilot_level(4688, 256), ref_q=pilot_level(625, 256), threshold=0, log_every=0,
                     irq_enable=0)
    sc.setup_channels(256, shift_k=3)
    sc.anchor()
    s1 = sc.start_run(256)
    busy = sc.eighth_dumps(s1, 256, s1 + 40000)
    sc.advance(s1 + 3 * 8 * 256 + 200 - sc.t)
    for ch in range(4):
        sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
        sc.c_write(ch, pm.CH_PERIOD, 128, expect=OKAY)
    s2 = sc.sync(sc.t, busy, period=128)
    busy = sc.eighth_dumps(s2, 128, s2 + 40000)
    sc.advance(s2 + 3 * 8 * 128 + 200 - sc.t)
    for ch in range(4):
        sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
        sc.c_write(ch, pm.CH_PERIOD, 16, expect=OKAY)
    s3 = sc.sync(sc.t, busy, period=16)
    busy = sc.eighth_dumps(s3, 16, s3 + 40000)
    sc.advance(s3 + 12 * 8 * 16 + 30 - sc.t)
    for ch in range(4):
        sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
        sc.c_write(ch, pm.CH_PERIOD, 33, expect=OKAY)
    # An odd table length: the tones are not periodic in it, the outputs still exact
    s5 = sc.sync(sc.t, busy, period=33)
    busy = sc.eighth_dumps(s5, 33, s5 + 40000)
    sc.advance(s5 + 4 * 8 * 33 + 30 - sc.t)
    for ch in range(4):
        sc.c_read(ch, pm.CH_PERIOD_ACTIVE, expect=OKAY)
    # Channel 3 at L = 16 against 33: its frame numbers run ahead of the
    # others', so no frame completes, no beat leaves and FRAME_MISMATCH
    # counts the discarded frames.
    sc.c_write(3, pm.CH_PERIOD, 16, expect=OKAY)
    s4 = sc.sync(sc.t, busy)
    sc.frame_until = s4
    sc.advance(s4 + 8 * 8 * 16 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    check_drops(sc, 0)
    sc.g_read(G_FRAME_MISMATCH, fields=[(0xFFFF, KIND_RANGE, (1, 0xFFFF))])
    finish(sc)


def scenario_dft():
    """scan_en and test_mode entry and exit, the reset synchronisers bypassed
    in test_mode, and function after exit."""
    sc = new_scenario("dft", 10)
    L = 16
    workload_stim(sc, 1, noise_shift=1)
    sc.setup_globals(alpha=0x8000, ref_i=pilot_level(1000, L), ref_q=0, threshold=0, log_every=0, irq_enable=0)
    sc.setup_channels(L, shift_k=2, period=L)
    sc.anchor()
    start = sc.start_run(L)
    sc.advance(start + 6 * 8 * L + 20 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(600)
    sc.emit(op(OP_MONITOR), 0)
    # SCAN SHIFT AND CAPTURE
    t = sc.t + 1
    sc.wait_until(t)
    sc.emit(op(OP_SCAN), 1, 1, 1)
    sc.scan.append((t + 1, 1, 1))
    sc.advance(300)
    sc.emit(op(OP_SCAN), 0, 1, 0)
    sc.scan.append((sc.t + 1, 0, 1))
    sc.advance(4)
    sc.emit(op(OP_SCAN), 1, 1, 1)
    sc.scan.append((sc.t + 1, 1, 1))
    sc.advance(100)
    sc.emit(op(OP_SCAN), 0, 1, 0)
    sc.scan.append((sc.t + 1, 0, 1))
    sc.advance(4)
    # RESET IN TEST_MODE: the pin drives the reset, registers work
    sc.reset_at(sc.t + 4)
    sc.wait_reset()
    sc.g_read(G_ID)
    sc.g_write(G_ALPHA, 0x1357)
    sc.g_read(G_ALPHA)
    sc.g_read(G_CONTROL)
    # EXIT AND FUNCTION
    sc.emit(op(OP_SCAN), 0, 0, 0)
    sc.scan.append((sc.t + 1, 0, 0))
    sc.advance(4)
    sc.reset_at(sc.t + 4)
    sc.wait_reset()
    sc.emit(op(OP_MONITOR), 1)
    sc.g_read(G_ALPHA)
    sc.setup_globals(alpha=0x8000, ref_i=pilot_level(1000, L), ref_q=0, threshold=0, log_every=0, irq_enable=0)
    sc.setup_channels(L, shift_k=2, period=L)
    sc.anchor()
    s2 = sc.start_run(L)
    sc.advance(s2 + 8 * 8 * L + 20 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    check_drops(sc, 0)
    finish(sc)


def reset_values(sc):
    """Every global register and every channel register of every channel at
    its reset value, the holding register of the log at 0, irq low and no
    beat waiting: the state after power-up."""
    for a in G_REGS:
        if a == G_TIMESTAMP:
            sc.g_read(a, fields=[(0x3FFFFFFF, KIND_TIMESTAMP, 0)])
        else:
            sc.g_read(a)
    sc.g_read(0xA004, fields=[(0xFFFFFFFF, KIND_LIST, [0])])
    sc.emit(op(OP_EXPECT_IRQ), 0)
    sc.emit(op(OP_CHECK_IDLE))
    for ch in range(4):
        for off in (pm.CH_PERIOD, pm.CH_PERIOD_ACTIVE, pm.CH_SHIFT_K, pm.CH_CONTROL, pm.CH_STATUS,
                    pm.CH_QUEUE_OVF, pm.CH_CORR_LAT_MAX, pm.CH_CORR_I, pm.CH_CORR_Q, pm.CH_CORR_SEQ,
                    pm.CH_P1_I, pm.CH_P1_Q, pm.CH_P2_I, pm.CH_P2_Q, pm.CH_FIR_COEF + 4 * (7 * ch)):
            sc.c_read(ch, off, expect=OKAY)


def scenario_reset():
    """Resets of minimum length in mid-traffic: AXI write and read
    outstanding, two frames held by beam_tready low, frames dropped and irq
    high, pilot rounds, link beats and log writes in flight. After each, an
    AXI access offered before the aclk domain leaves reset, beam_tready high
    from the first cycle, the state after power-up and function."""
    sc = new_scenario("reset", 11)
    L = 16
    workload_stim(sc, 1, noise_shift=1)
    sc.setup_globals(alpha=0x8000, ref_i=pilot_level(1000, L), ref_q=pilot_level(250, L), threshold=0,
                     log_every=1, irq_enable=3)
    sc.setup_channels(L, shift_k=2, period=L)
    sc.anchor()
    start = sc.start_run(L)
    # The log's holding register takes a record
    sc.wait_until(start + 4 * 8 * L)
    sc.g_read(0xA000, fields=[])
    sc.emit(op(OP_TREADY), 1, 0)

    # FIRST RESET
    # 24 edges after a pilot dump, so that the round of that update is under
    # way. The channel write is on the link when the reset comes, with the
    # global read waiting behind it.
    a = start + 8 * 8 * L + 24
    sc.wait_until(a - 14)
    sc.reset_at(a)
    sc.emit(op(OP_WRRD, 1), ch_base(2) + pm.CH_SHIFT_K, 2, 0xF, OKAY, G_ALPHA, OKAY, 0x8000)
    sc.wait_reset(early=True)
    sc.emit(op(OP_TREADY), 0, 0)
    sc.g_write_read(G_ALPHA, 0x1234, G_ALPHA)
    reset_values(sc)

    # FUNCTION AFTER THE RESET
    sc.setup_globals(alpha=0x7000, ref_i=pilot_level(1000, L), ref_q=pilot_level(-250, L), threshold=0,
                     log_every=2, irq_enable=2)
    sc.setup_channels(L, shift_k=1, period=L)
    sc.anchor()
    s2 = sc.start_run(L)
    sc.emit(op(OP_TREADY), 2, sc.tready_seed)
    sc.advance(s2 + 12 * 8 * L - sc.t)
    sc.emit(op(OP_TREADY), 0, 0)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc, no_drops=False)
    check_drops(sc, 2)
    log_check(sc, 64, step=2)
    check_corrections_at_rest(sc)

    # SECOND RESET
    # The reset comes while a channel write's response waits for
    # s_axi_bready. The tables are kept: a new PERIOD, SHIFT_K, REF_I and
    # one coefficient a channel give function again.
    s3 = sc.start_run(L)
    b = s3 + 3 * 8 * L + 40
    sc.wait_until(b - 30)
    sc.reset_at(b)
    sc.items.append(ChanAccess(sc, 1, pm.CH_PERIOD, True, data=32, flags=40 << 16, abortable=True))
    sc.wait_reset(early=True)
    sc.c_read(1, pm.CH_PERIOD, expect=OKAY)
    sc.g_read(G_FRAME_DROPS)
    sc.g_write(G_REF_I, pilot_level(1000, L))
    for ch in range(4):
        sc.c_write(ch, pm.CH_PERIOD, L, expect=OKAY)
        sc.c_write(ch, pm.CH_SHIFT_K, 3, expect=OKAY)
        sc.c_write(ch, pm.CH_FIR_COEF + 4 * ch, 0x10000, expect=OKAY)
    sc.anchor()
    s4 = sc.start_run(L)
    sc.advance(s4 + 6 * 8 * L + 20 - sc.t)
    sc.stop_run(sc.t)
    sc.advance(600)
    frames_done(sc)
    check_drops(sc, 0)
    finish(sc)


def scenario_reset_sweep():
    """A reset of minimum length at every edge of an access as it crosses
    from aclk to clk and back, for global and channel writes and reads, a
    log read and a write and a read offered together. Each is followed by
    an access offered before the aclk domain leaves reset, which must find
    the register at its reset value."""
    sc = new_scenario("reset_sweep", 12)

    def chan_after(off):
        def after(k):
            # Another register of the same channel first: an answer left over
            # from the cut access would be taken for its answer.
            sc.c_read(k % 4, pm.CH_CHAN_ID, expect=OKAY)
            sc.c_read(k % 4, off, expect=OKAY)
        return after

    # Edges swept, the access that the reset cuts, the access after the reset
    kinds = [
        (24, lambda k: sc.g_write(G_ALPHA, 0x100 + k, bdly=2, abortable=True),
         lambda k: sc.g_read(G_ALPHA)),
        (20, lambda k: sc.g_read(G_ALPHA, rdly=2, abortable=True),
         lambda k: sc.g_write_read(G_REF_Q, 0x5A5A5A, G_REF_Q)),
        (44, lambda k: sc.items.append(ChanAccess(sc, k % 4, pm.CH_PERIOD, True, data=100 + k, flags=2 << 16,
                                                  abortable=True)),
         chan_after(pm.CH_PERIOD)),
        (44, lambda k: sc.items.append(ChanAccess(sc, k % 4, pm.CH_SHIFT_K, False, flags=2 << 8, abortable=True)),
         chan_after(pm.CH_SHIFT_K)),
        (24, lambda k: sc.g_read(0xA000 + 16 * k, fields=[], rdly=2, abortable=True),
         lambda k: sc.g_read(0xA008, fields=[(0xFFFFFFFF, KIND_LIST, [0])])),
        (28, lambda k: sc.emit(op(OP_WRRD, 1), G_REF_I, 0x30 + k, 0xF, OKAY, G_REF_I, OKAY, 0x30 + k),
         lambda k: sc.g_read(G_REF_I)),
    ]
    for span, access, after in kinds:
        for k in range(span):
            t = sc.t + 3
            sc.wait_until(t)
            sc.reset_at(t + 1 + k)
            access(k)
            sc.t += CHAN_ACC
            sc.wait_reset(early=True)
            after(k)
    reset_values(sc)
    finish(sc)


def fill(sc, f, write):
    base, stride, count, seed, wmask, rmask, sbit = f
    sc.emit(op(OP_FILL, 1 if write else 0), base, stride, count, seed, wmask, rmask, sbit)
    ch = (base - 0x2000) // 0x2000
    off0 = base - ch_base(ch)
    for i in range(count):
        v = mix32(seed + i) & wmask
        if sbit:
            v = u32(sext(v, sbit + 1))
        off = off0 + stride * i
        cyc = sc._dn_cycle(ch)
        if write:
            sc.dn[ch].append((cyc, pm.dn_write(ch, off, v, 0xF)))
            sc.acc[ch].append(None)
        else:
            sc.dn[ch].append((cyc, pm.dn_read(ch, off)))
            probe = ChanAccess(sc, ch, off, False)
            sc.acc[ch].append(probe)
            sc.post.append(lambda sc_, res, tables, frames, probe=probe, v=v, off=off, ch=ch:
                           fill_agrees(probe, v & rmask, off, ch))
        sc.t += CHAN_ACC


def fill_agrees(probe, v, off, ch):
    """The model must read back what the bench's FILL expects."""
    b = probe.beat
    if (b.beat >> 32) & 1 or ((b.beat ^ v) & b.mask & 0xFFFFFFFF):
        raise RuntimeError(f"channel {ch} offset {off:#x}: model reads {b.beat & 0xFFFFFFFF:#x}, FILL expects {v:#x}")


def main(names):
    runs = {
        "workload": scenario_workload,
        "stream": scenario_stream,
        "config": scenario_config,
        "links": scenario_links,
        "latency": scenario_latency,
        "pilots": scenario_pilots,
        "restart": scenario_restart,
        "log": scenario_log,
        "period": scenario_period,
        "dft": scenario_dft,
        "reset": scenario_reset,
        "reset_sweep": scenario_reset_sweep,
    }
    for name in names or runs:
        runs[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
