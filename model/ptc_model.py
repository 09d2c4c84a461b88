"""Bit-accurate reference model of the Spinel-PTC channel partition and of the
formulas of the top (correction unit, drift log).

The model follows the specification (``doc/ptc.rst``) and the interface
specification (``doc/interface.rst``). It is written from those documents only.

Fixed-point functions
---------------------
Every function takes and returns Python integers (two's complement values as
signed integers, beats and records as unsigned integers).

- ``wrap(v, bits)``, ``sat(v, bits)``: modulo 2^bits (signed) and clamp.
- ``lo_tone(word, tone)``, ``lo_word(values)``: one ``LO_W``-bit tone of a
  table word, and the 3-tone word from three values.
- ``mix(x, cos_word, sin_word)``: the six mixer products, ``[(pI, pQ)]`` for
  tones 0, 1, 2.
- ``integrate(products)``: 40-bit sum of one period.
- ``beam_round(d)``: ``sat32((d + 2^7) >>> 8)``.
- ``fir_acc(b, h)`` with ``b`` newest first, ``fir_round(acc)``:
  ``sat24((acc + 2^24) >>> 25)``.
- ``cmul(yi, yq, ci, cq)``: corrected beam ``(zI, zQ)``.
- ``averager_step(a, d, k)``, ``pilot_round(a)``: averager update and
  ``sat24((a + 2^15) >>> 16)``.
- ``corr_pb``, ``corr_d``, ``corr_divide``, ``correction(...)``: the
  correction unit (``Pb``, ``D``, threshold, ``C`` with saturation).
- ``log_record``, ``log_words``, ``log_unpack``: drift-log record packing.

Link beats
----------
- Downstream (51 bits): ``dn_write(chan, offset, data, strobe)``,
  ``dn_read(chan, offset)``, ``dn_corr(chan, seq, ci, cq)``,
  ``dn_unpack(beat)``. ``offset`` is the byte offset in the channel window.
- Upstream (61 bits): ``up_ack``, ``up_rdata``, ``up_pilot``, ``up_beam``,
  ``up_unpack(beat)``.

Partition simulator
-------------------
``ChanModel(chan_id).run(stim, dn=..., corrections=..., preload=...)``
simulates one partition sample by sample and returns a ``ChanResult``.

- ``stim`` is a ``Stimulus``: per-cycle arrays ``adc`` (-8192..8191),
  ``ctl_run``, ``ctl_sync``, ``rst_n``, ``scan_en``, ``test_mode``. Index i is
  the value sampled at rising edge i. Cycle 0 of the specification is the
  first index with ``rst_n`` = 1 after a reset.
- ``dn`` is a list of ``(cycle, beat)``: downstream beats seen at ``w_dn``
  in that cycle. Configuration and corrections take effect in that cycle.
- ``corrections`` is a list of ``(cycle, ci, cq, seq)`` for the partition's
  own channel, a shorthand for correction beats in ``dn``.
- ``preload`` is a ``ChanConfig``: LO tables, coefficients and registers that
  are in place at every reset release, as if software had written them
  before the run.

``ChanResult`` holds:

- ``restarts``: cycles of the restart samples.
- ``pilot_dumps``: ``PilotDump`` records (cycle of the period's last sample,
  ``seq``, the four raw 40-bit dumps, the averager state, the four ``P``).
- ``beam_dumps``: ``BeamDump`` records (cycle, ``j``, raw and rounded I/Q).
- ``frames``: ``Frame`` records (cycle of the 8th dump, frame number, FIR
  accumulators, ``y``, ``C`` used, ``z``).
- ``beats``: the partition's own upstream beats as ``UpBeat`` records, in the
  order they are made. Each has a class (``pilot``, ``beam``, ``resp``), the
  cycle it was made in sample terms, the 61-bit value, a compare mask, and the
  flags ``optional`` (may be absent), ``check`` (0: compare under the mask;
  1: ``CORR_LAT_MAX``, to compare with a count that the bench makes) and
  ``tainted`` (made from data read in ``test_mode`` or scan: not predictable).
- ``corr_lat``: ``(cycle, seq, latency)`` of each correction that counts,
  in sample terms (the dump counts from the last sample of the period, the
  apply cycle is the arrival cycle). The hardware adds its own pipeline
  delays to both ends. A correction sees the updates whose dumps are made
  (``DUMP_EDGE`` cycles after the last sample) by its arrival cycle.
- ``violations``: requests that fall into a window where the specification
  leaves the outcome open (``check_windows`` lists the windows). A vector set
  must have none.

Times are in cycles of the stimulus (global indices). The model gives the
order and the values of the messages, not their exact departure cycles,
which depend on the pipeline depth of the hardware.
"""

from __future__ import annotations

from dataclasses import dataclass, field

import numpy as np

LO_W = 12
DN_W = 51
UP_W = 61

DN_WRITE, DN_READ, DN_CORR, DN_RESERVED = 0, 1, 2, 3
UP_ACK, UP_RDATA, UP_PILOT, UP_BEAM = 0, 1, 2, 3

# Channel window byte offsets
CH_LO_COS = 0x0000
CH_LO_SIN = 0x0800
CH_FIR_COEF = 0x1000
CH_PERIOD = 0x1800
CH_PERIOD_ACTIVE = 0x1804
CH_SHIFT_K = 0x1808
CH_CONTROL = 0x180C
CH_STATUS = 0x1810
CH_QUEUE_OVF = 0x1814
CH_CORR_LAT_MAX = 0x1818
CH_CORR_I = 0x1820
CH_CORR_Q = 0x1824
CH_CORR_SEQ = 0x1828
CH_P1_I = 0x1830
CH_P1_Q = 0x1834
CH_P2_I = 0x1838
CH_P2_Q = 0x183C
CH_CHAN_ID = 0x1840

RO_REGS = (CH_PERIOD_ACTIVE, CH_STATUS, CH_QUEUE_OVF, CH_CORR_I, CH_CORR_Q,
           CH_CORR_SEQ, CH_P1_I, CH_P1_Q, CH_P2_I, CH_P2_Q, CH_CHAN_ID)

C_ONE = 0x10000

# Windows around events, in cycles, where a request has an open outcome
WIN_FRAME = (-4, 90)      # correction, BYPASS, FIR_COEF around an 8th dump
WIN_PILOT_K = (-4, 12)    # SHIFT_K around a pilot dump
WIN_PERIOD = (-6, 2)      # PERIOD around a restart
FIR_BUSY = 101            # a restart or ctl_run fall this long after an 8th dump
DUMP_EDGE = 5             # last sample of a period to its dump


# FIXED POINT

def wrap(v: int, bits: int) -> int:
    """v modulo 2^bits as a signed value."""
    m = 1 << bits
    v &= m - 1
    return v - m if v >> (bits - 1) else v


def sat(v: int, bits: int) -> int:
    """Clamp v to -2^(bits-1)..2^(bits-1)-1."""
    hi = (1 << (bits - 1)) - 1
    lo = -(1 << (bits - 1))
    return lo if v < lo else hi if v > hi else v


def unsigned(v: int, bits: int) -> int:
    return v & ((1 << bits) - 1)


def lo_tone(word: int, tone: int, lo_w: int = LO_W) -> int:
    """Signed LO value of one tone, bits [lo_w*(tone+1)-1 : lo_w*tone]."""
    return wrap(word >> (lo_w * tone), lo_w)


def lo_word(values, lo_w: int = LO_W) -> int:
    """Table word from three signed tone values (tone 0 in the low bits)."""
    w = 0
    for t, v in enumerate(values):
        w |= unsigned(v, lo_w) << (lo_w * t)
    return w


def mix(x: int, cos_word: int, sin_word: int, lo_w: int = LO_W):
    """Mixer products [(pI, pQ)] for tones 0, 1, 2."""
    return [(x * lo_tone(cos_word, t, lo_w), x * lo_tone(sin_word, t, lo_w)) for t in range(3)]


def integrate(products) -> int:
    """Dump of one period: 40-bit sum modulo 2^40."""
    return wrap(sum(products), 40)


def beam_round(d: int) -> int:
    return sat((d + (1 << 7)) >> 8, 32)


def fir_acc(b_newest_first, h) -> int:
    """sum h[i] * b[j-i], b given newest first (missing entries are 0)."""
    acc = 0
    for i, hi in enumerate(h):
        if i < len(b_newest_first):
            acc += hi * b_newest_first[i]
    return wrap(acc, 56)


def fir_round(acc: int) -> int:
    return sat((acc + (1 << 24)) >> 25, 24)


def cmul(yi: int, yq: int, ci: int, cq: int):
    zi = sat((yi * ci - yq * cq + (1 << 15)) >> 16, 24)
    zq = sat((yi * cq + yq * ci + (1 << 15)) >> 16, 24)
    return zi, zq


def averager_step(a: int, d: int, k: int) -> int:
    """a + ((d - a) >>> K), in 41 bits, kept in 40."""
    return wrap(a + ((d - a) >> k), 40)


def pilot_round(a: int) -> int:
    return sat((a + (1 << 15)) >> 16, 24)


# CORRECTION UNIT

def corr_pb(p1: int, p2: int, alpha: int) -> int:
    """Pb = P1 + ((alpha * (P2 - P1)) >>> 16), alpha unsigned 16 bits."""
    return p1 + ((alpha * (p2 - p1)) >> 16)


def corr_d(pbi: int, pbq: int) -> int:
    return pbi * pbi + pbq * pbq


def corr_divide(n: int, d: int) -> int:
    """floor(|N| * 2^16 / D) with the sign of N, saturated to 18 bits."""
    q = (abs(n) << 16) // d
    return sat(-q if n < 0 else q, 18)


@dataclass
class CorrResult:
    ci: int
    cq: int
    low: bool
    pbi: int
    pbq: int
    d: int
    ni: int
    nq: int


def correction(p1i, p1q, p2i, p2q, alpha, ref_i, ref_q, threshold, prev=(C_ONE, 0)) -> CorrResult:
    """One channel of a round. D = 0 keeps C like a D below the threshold
    (the specification leaves THRESHOLD = 0 with D = 0 open)."""
    pbi = corr_pb(p1i, p2i, alpha)
    pbq = corr_pb(p1q, p2q, alpha)
    d = corr_d(pbi, pbq)
    ni = ref_i * pbi + ref_q * pbq
    nq = ref_q * pbi - ref_i * pbq
    if d < threshold * (1 << 16) or d == 0:
        return CorrResult(prev[0], prev[1], True, pbi, pbq, d, ni, nq)
    return CorrResult(corr_divide(ni, d), corr_divide(nq, d), False, pbi, pbq, d, ni, nq)


# DRIFT LOG

def log_record(chan, timestamp, p1i, p1q, p2i, p2q) -> int:
    """{P2Q, P2I, P1Q, P1I, channel[1:0], timestamp[29:0]} from bit 127 down."""
    r = unsigned(timestamp, 30) | (unsigned(chan, 2) << 30)
    r |= unsigned(p1i, 24) << 32
    r |= unsigned(p1q, 24) << 56
    r |= unsigned(p2i, 24) << 80
    r |= unsigned(p2q, 24) << 104
    return r


def log_words(record: int):
    return [(record >> (32 * w)) & 0xFFFFFFFF for w in range(4)]


def log_unpack(record: int) -> dict:
    return dict(timestamp=record & 0x3FFFFFFF, chan=(record >> 30) & 3,
                p1i=wrap(record >> 32, 24), p1q=wrap(record >> 56, 24),
                p2i=wrap(record >> 80, 24), p2q=wrap(record >> 104, 24))


# DOWNSTREAM BEATS

def dn_write(chan: int, offset: int, data: int, strobe: int = 0xF) -> int:
    return (DN_WRITE << 49) | (chan << 47) | (((offset >> 2) & 0x7FF) << 36) | ((strobe & 0xF) << 32) | (data & 0xFFFFFFFF)


def dn_read(chan: int, offset: int) -> int:
    return (DN_READ << 49) | (chan << 47) | (((offset >> 2) & 0x7FF) << 36)


def dn_corr(chan: int, seq: int, ci: int, cq: int) -> int:
    return (DN_CORR << 49) | (chan << 47) | ((seq & 0xFF) << 36) | (unsigned(cq, 18) << 18) | unsigned(ci, 18)


def dn_unpack(beat: int) -> dict:
    return dict(type=(beat >> 49) & 3, chan=(beat >> 47) & 3, addr=(beat >> 36) & 0x7FF,
                offset=((beat >> 36) & 0x7FF) << 2, strobe=(beat >> 32) & 0xF, data=beat & 0xFFFFFFFF,
                seq=(beat >> 36) & 0xFF, cq=wrap(beat >> 18, 18), ci=wrap(beat, 18))


# UPSTREAM BEATS

def _up(typ: int, chan: int, beat_idx: int, payload: int) -> int:
    return (typ << 59) | (chan << 57) | (beat_idx << 56) | payload


def up_ack(chan: int, refused: bool) -> int:
    return _up(UP_ACK, chan, 0, int(bool(refused)))


def up_rdata(chan: int, data: int, refused: bool) -> int:
    if refused:
        return _up(UP_RDATA, chan, 0, 1 << 32)
    return _up(UP_RDATA, chan, 0, data & 0xFFFFFFFF)


def up_pilot(chan: int, beat_idx: int, seq: int, pi: int, pq: int) -> int:
    return _up(UP_PILOT, chan, beat_idx, ((seq & 0xFF) << 48) | (unsigned(pq, 24) << 24) | unsigned(pi, 24))


def up_beam(chan: int, frame: int, zi: int, zq: int) -> int:
    return _up(UP_BEAM, chan, 0, ((frame & 0xFF) << 48) | (unsigned(zq, 24) << 24) | unsigned(zi, 24))


def up_unpack(beat: int) -> dict:
    return dict(type=(beat >> 59) & 3, chan=(beat >> 57) & 3, beat=(beat >> 56) & 1,
                payload=beat & ((1 << 56) - 1), seq=(beat >> 48) & 0xFF,
                q=wrap(beat >> 24, 24), i=wrap(beat, 24), refused=(beat >> 32) & 1 if ((beat >> 59) & 3) == UP_RDATA else beat & 1,
                data=beat & 0xFFFFFFFF)


UP_MASK_ALL = (1 << UP_W) - 1
UP_MASK_HEADER = UP_MASK_ALL ^ ((1 << 56) - 1)


# SIMULATOR

@dataclass
class Stimulus:
    adc: np.ndarray
    ctl_run: np.ndarray
    ctl_sync: np.ndarray
    rst_n: np.ndarray
    scan_en: np.ndarray
    test_mode: np.ndarray

    @classmethod
    def idle(cls, n: int, reset_cycles: int = 8) -> "Stimulus":
        """n cycles, reset low for the first reset_cycles, everything else 0."""
        z = np.zeros(n, dtype=np.int64)
        rst = np.ones(n, dtype=np.int64)
        rst[:reset_cycles] = 0
        return cls(z.copy(), z.copy(), z.copy(), rst, z.copy(), z.copy())

    def __len__(self) -> int:
        return len(self.adc)


@dataclass
class ChanConfig:
    """Values in place at every reset release (None leaves the reset value)."""
    cos: list | None = None      # 256 table words (None entries unwritten)
    sin: list | None = None
    coef: list | None = None     # 64 signed Q1.17 values
    period: int | None = None
    shift_k: int | None = None
    bypass: int | None = None


@dataclass
class PilotDump:
    cycle: int
    seq: int
    dumps: tuple
    avg: tuple
    p: tuple
    optional: bool = False
    tainted: bool = False


@dataclass
class BeamDump:
    cycle: int
    j: int
    d: tuple
    b: tuple


@dataclass
class Frame:
    cycle: int
    frame: int
    acc: tuple
    y: tuple
    c: tuple
    z: tuple
    tainted: bool = False


@dataclass
class UpBeat:
    cls: str
    made: int
    beat: int
    mask: int = UP_MASK_ALL
    optional: bool = False
    check: int = 0
    tainted: bool = False


@dataclass
class ChanResult:
    restarts: list = field(default_factory=list)
    pilot_dumps: list = field(default_factory=list)
    beam_dumps: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    corr_lat: list = field(default_factory=list)
    violations: list = field(default_factory=list)
    falls: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    events: dict = field(default_factory=dict)


class _Table:
    """One LO table: 256 words with a mask of the bits written since power-up."""

    def __init__(self, width: int):
        self.width = width
        self.value = [0] * 256
        self.known = [0] * 256

    def write(self, e: int, value: int, bitmask: int):
        bitmask &= self.full()
        self.value[e] = (self.value[e] & ~bitmask) | (value & bitmask)
        self.known[e] |= bitmask

    def full(self) -> int:
        return (1 << self.width) - 1


class ChanModel:
    """Sample-exact simulator of one channel partition."""

    def __init__(self, chan_id: int = 0, lo_w: int = LO_W):
        self.chan_id = chan_id
        self.lo_w = lo_w
        self.cos = _Table(3 * lo_w)
        self.sin = _Table(3 * lo_w)

    # REGISTERS

    def _reset(self, preload: ChanConfig | None):
        self.period = 256
        self.shift_k = 0
        self.bypass = 0
        self.coef = [0] * 64
        self.corr = (C_ONE, 0)
        self.corr_seq = 0
        self.avg = [0, 0, 0, 0]
        self.corr_lat_max = 0
        self.last_frame = 0
        self.last_seq = 0
        self.frame_known = True
        self.seq_known = True
        if preload is not None:
            if preload.cos is not None:
                for e, w in enumerate(preload.cos):
                    if w is not None:
                        self.cos.write(e, w, self.cos.full())
            if preload.sin is not None:
                for e, w in enumerate(preload.sin):
                    if w is not None:
                        self.sin.write(e, w, self.sin.full())
            if preload.coef is not None:
                self.coef = [wrap(c, 18) for c in preload.coef]
            if preload.period is not None:
                self.period = preload.period
            if preload.shift_k is not None:
                self.shift_k = preload.shift_k
            if preload.bypass is not None:
                self.bypass = preload.bypass & 1

    def _restart(self, i: int, ctl_run: int):
        self.res.restarts.append(i)
        self.l_act = self.period
        self.run_active = ctl_run
        self.seq = 0
        self.j = 0
        self.hist = []
        self.avg_load = True
        self.corr_lat_max = 0
        self.covered = None
        self.dumps = []
        self.frame_known = False
        self.seq_known = False
        self.pending = None
        self.tainted = False

    # CONFIGURATION ACCESS

    def _table_access(self, off: int):
        table = self.cos if off < CH_LO_SIN else self.sin
        return table, (off & 0x7FF) >> 3, (off >> 2) & 1

    def _config(self, i: int, beat: int, ctl_run: int):
        f = dn_unpack(beat)
        if f["chan"] != self.chan_id:
            return
        ev = self.res.events
        if f["type"] == DN_CORR:
            self._apply_correction(i, f["ci"], f["cq"], f["seq"])
            return
        if f["type"] == DN_RESERVED:
            return
        off, strobe, data = f["offset"], f["strobe"], f["data"]
        bytemask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
        if off < CH_FIR_COEF:
            ev.setdefault("table", []).append(i)
        if f["type"] == DN_WRITE:
            refused = self._write(i, off, strobe, data, bytemask, ctl_run)
            self.res.beats.append(UpBeat("resp", i, up_ack(self.chan_id, refused)))
        else:
            refused, value, mask, check = self._read(i, off, ctl_run)
            b = up_rdata(self.chan_id, value, refused)
            full_mask = UP_MASK_HEADER | (1 << 32) | (mask & 0xFFFFFFFF)
            self.res.beats.append(UpBeat("resp", i, b, full_mask, check=check))
            self.reads.append((i, off, len(self.res.beats) - 1))

    def _write(self, i, off, strobe, data, bytemask, ctl_run) -> bool:
        ev = self.res.events
        if off < CH_FIR_COEF:
            if ctl_run:
                if strobe == 0:
                    self.res.violations.append(f"cycle {i}: table write with no strobe while running")
                return True
            table, e, word = self._table_access(off)
            if word == 0:
                table.write(e, data, bytemask)
            else:
                table.write(e, data << 32, bytemask << 32)
            return False
        if CH_FIR_COEF <= off < CH_FIR_COEF + 256:
            idx = (off - CH_FIR_COEF) >> 2
            old = unsigned(self.coef[idx], 18)
            self.coef[idx] = wrap((old & ~bytemask) | (data & bytemask), 18)
            if strobe:
                ev.setdefault("coef", []).append(i)
            return False
        if off == CH_PERIOD:
            if strobe == 0:
                return False
            v = (self.period & ~bytemask) | (data & bytemask)
            if not 16 <= v <= 256:
                return True
            self.period = v
            ev.setdefault("period", []).append(i)
            return False
        if off == CH_SHIFT_K:
            if strobe == 0:
                return False
            v = (self.shift_k & ~bytemask) | (data & bytemask)
            if v > 15:
                return True
            self.shift_k = v
            ev.setdefault("shift_k", []).append(i)
            return False
        if off == CH_CONTROL:
            if strobe & 1:
                self.bypass = data & 1
                ev.setdefault("bypass", []).append(i)
            return False
        if off == CH_CORR_LAT_MAX:
            if strobe:
                self.corr_lat_max = 0
                ev.setdefault("lat_clear", []).append(i)
            return False
        if strobe == 0:
            self.res.violations.append(f"cycle {i}: write with no strobe to a read-only or unmapped offset {off:#x}")
        return True

    def _read(self, i, off, ctl_run):
        """(refused, value, compare mask, check mode) of a read at cycle i."""
        full = 0xFFFFFFFF
        if off < CH_FIR_COEF:
            if ctl_run:
                return True, 0, full, 0
            table, e, word = self._table_access(off)
            if word == 0:
                return False, table.value[e] & full, table.known[e] & full, 0
            # Word 1 holds table bits [3*LO_W-1:32]; the bits above them read 0.
            unused = 0xFFFFFFFF & ~(table.full() >> 32)
            return False, table.value[e] >> 32, (table.known[e] >> 32) | unused, 0
        if CH_FIR_COEF <= off < CH_FIR_COEF + 256:
            return False, unsigned(self.coef[(off - CH_FIR_COEF) >> 2], 32), full, 0
        if off == CH_PERIOD:
            return False, self.period, full, 0
        if off == CH_PERIOD_ACTIVE:
            return False, self.l_act, full, 0
        if off == CH_SHIFT_K:
            return False, self.shift_k, full, 0
        if off == CH_CONTROL:
            return False, self.bypass, full, 0
        if off == CH_STATUS:
            v = self.run_active | (self.last_frame << 8) | (self.last_seq << 16)
            m = 0xFF000001 | (0xFF00 if self.frame_known else 0) | (0xFF0000 if self.seq_known else 0)
            return False, v, m, 0
        if off == CH_QUEUE_OVF:
            return False, 0, full, 0
        if off == CH_CORR_LAT_MAX:
            return False, self.corr_lat_max, full, 1
        if off == CH_CORR_I:
            return False, unsigned(self.corr[0], 32), full, 0
        if off == CH_CORR_Q:
            return False, unsigned(self.corr[1], 32), full, 0
        if off == CH_CORR_SEQ:
            return False, self.corr_seq, full, 0
        if off in (CH_P1_I, CH_P1_Q, CH_P2_I, CH_P2_Q):
            idx = (off - CH_P1_I) >> 2
            return False, unsigned(pilot_round(self.avg[idx]), 32), full, 0
        if off == CH_CHAN_ID:
            return False, self.chan_id, full, 0
        return True, 0, full, 0

    def _apply_correction(self, i, ci, cq, seq):
        self.corr = (wrap(ci, 18), wrap(cq, 18))
        self.corr_seq = seq
        self.res.corrections.append(i)
        # The register loads at i + 1, so it sees the dumps made by edge i.
        made = [d for d in self.dumps if d[1] + DUMP_EDGE <= i]
        if not made:
            return
        newest, dumped = made[-1]
        if newest == self.covered:
            return
        oldest = 0 if self.covered is None else (self.covered + 1) & 0xFF
        span = (newest - oldest) & 0xFF
        if (seq - oldest) & 0xFF > span:
            return
        lat = (i - dumped) + span * self.l_act
        self.res.corr_lat.append((i, seq, lat))
        self.corr_lat_max = min(max(self.corr_lat_max, lat), 0xFFFF)
        self.covered = seq

    # DUMPS

    def _pilot_dump(self, i, acc):
        d = (acc[2], acc[3], acc[4], acc[5])
        if self.avg_load:
            self.avg = list(d)
            self.avg_load = False
        else:
            self.avg = [averager_step(a, x, self.shift_k) for a, x in zip(self.avg, d)]
        p = tuple(pilot_round(a) for a in self.avg)
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFF
        self.dumps = self.dumps[-1:] + [(seq, i)]
        self.last_seq = seq
        self.seq_known = True
        self.res.events.setdefault("pilot", []).append(i)
        rec = PilotDump(i, seq, d, tuple(self.avg), p, tainted=self.tainted)
        self.res.pilot_dumps.append(rec)
        self.res.beats.append(UpBeat("pilot", i, up_pilot(self.chan_id, 0, seq, p[0], p[1]), tainted=self.tainted))
        self.res.beats.append(UpBeat("pilot", i, up_pilot(self.chan_id, 1, seq, p[2], p[3]), tainted=self.tainted))

    def _beam_dump(self, i, acc):
        d = (acc[0], acc[1])
        b = (beam_round(d[0]), beam_round(d[1]))
        self.res.beam_dumps.append(BeamDump(i, self.j, d, b))
        self.hist.append(b)
        self.j += 1
        if self.j % 8:
            return
        newest = self.hist[::-1][:64]
        acc_i = fir_acc([v[0] for v in newest], self.coef)
        acc_q = fir_acc([v[1] for v in newest], self.coef)
        y = (fir_round(acc_i), fir_round(acc_q))
        c = (C_ONE, 0) if self.bypass else self.corr
        z = cmul(y[0], y[1], c[0], c[1])
        frame = (self.j // 8 - 1) & 0xFF
        self.last_frame = frame
        self.frame_known = True
        self.res.events.setdefault("frame", []).append(i)
        self.res.frames.append(Frame(i, frame, (acc_i, acc_q), y, c, z, self.tainted))
        self.res.beats.append(UpBeat("beam", i, up_beam(self.chan_id, frame, z[0], z[1]), tainted=self.tainted))

    # MAIN LOOP

    def run(self, stim: Stimulus, dn=(), corrections=(), preload: ChanConfig | None = None) -> ChanResult:
        self.res = res = ChanResult()
        self.reads = []
        dn_at = {}
        for cyc, beat in dn:
            if cyc in dn_at:
                raise ValueError(f"two downstream beats in cycle {cyc}")
            dn_at[cyc] = beat
        for cyc, ci, cq, seq in corrections:
            if cyc in dn_at:
                raise ValueError(f"two downstream beats in cycle {cyc}")
            dn_at[cyc] = dn_corr(self.chan_id, seq, ci, cq)
        in_reset = True
        prev_run = 0
        acc = [0] * 6
        period_dumped = False
        period_start = 0
        taint_open = False
        lo_mask = (1 << (3 * self.lo_w)) - 1
        for i in range(len(stim)):
            if not stim.rst_n[i]:
                if not in_reset:
                    res.events.setdefault("reset", []).append(i)
                in_reset = True
                continue
            run_in = int(stim.ctl_run[i])
            test = bool(stim.scan_en[i] or stim.test_mode[i])
            if in_reset:
                in_reset = False
                self._reset(preload)
                self.run_active = 0
                self.l_act = self.period
                self._restart(i, run_in)
                self.k = 0
                prev_run = 0
                start = True
            else:
                self.k = 0 if self.k == self.l_act - 1 else self.k + 1
                start = self.k == 0 and self.pending is not None and i >= self.pending + 2
                if start:
                    self._restart(i, run_in)
            if test and not taint_open:
                taint_open = True
                res.events.setdefault("taint", []).append(i)
                self._taint_back(i)
            if not test:
                taint_open = False
            if test:
                self.tainted = True
            if self.k == 0:
                period_dumped = bool(self.run_active)
                period_start = i
            if i in dn_at and not stim.scan_en[i]:
                self._config(i, dn_at[i], run_in)

            # MIXER AND INTEGRATORS
            x = int(stim.adc[i])
            cw, sw = self.cos.value[self.k], self.sin.value[self.k]
            if period_dumped and not self.tainted:
                if (self.cos.known[self.k] & lo_mask) != lo_mask or (self.sin.known[self.k] & lo_mask) != lo_mask:
                    res.violations.append(f"cycle {i}: LO entry {self.k} used but not written")
            prods = mix(x, cw, sw, self.lo_w)
            flat = [prods[0][0], prods[0][1], prods[1][0], prods[1][1], prods[2][0], prods[2][1]]
            if self.k == 0:
                acc = flat
            else:
                acc = [wrap(a + p, 40) for a, p in zip(acc, flat)]
            if self.k == self.l_act - 1:
                restart_next = self.pending is not None and self.pending <= i - 1
                if period_dumped and not restart_next:
                    res.events.setdefault("period_start", []).append(period_start)
                    self._pilot_dump(i, acc)
                    self._beam_dump(i, acc)

            # RESTART REQUESTS AND RUN
            if stim.ctl_sync[i] or (run_in and not prev_run):
                if self.pending is None:
                    self.pending = i
            if prev_run and not run_in:
                self.run_active = 0
                res.falls.append(i)
            prev_run = run_in
        self._post(stim)
        return res

    def _taint_back(self, i):
        """Data read in test_mode or scan corrupts samples a few cycles back and FIRs in progress."""
        for b in self.res.beats:
            if (b.cls == "pilot" and b.made >= i - 5) or (b.cls == "beam" and b.made >= i - FIR_BUSY):
                b.tainted = True
        for f in self.res.frames:
            if f.cycle >= i - FIR_BUSY:
                f.tainted = True
        for p in self.res.pilot_dumps:
            if p.cycle >= i - 5:
                p.tainted = True

    # WINDOWS

    def _post(self, stim):
        res = self.res
        ev = res.events
        frames = ev.get("frame", [])
        pilots = ev.get("pilot", [])
        starts = ev.get("period_start", [])

        # ctl_run falling: the period in flight and one just ended are optional
        for m in res.falls:
            for pd, st in zip(res.pilot_dumps, starts):
                if st <= m <= pd.cycle + 12:
                    pd.optional = True
                    for b in res.beats:
                        if b.cls == "pilot" and b.made == pd.cycle:
                            b.optional = True
                            b.mask = UP_MASK_HEADER | (0xFF << 48)
            for n7 in frames:
                if n7 - 4 <= m <= n7 + FIR_BUSY:
                    res.violations.append(f"ctl_run falls at {m}, FIR output of 8th dump {n7} in progress")
        for pd in res.pilot_dumps:
            if pd.optional:
                for fr in res.frames:
                    if fr.cycle == pd.cycle:
                        res.violations.append(f"period ending {pd.cycle} is in flight at a ctl_run fall and ends a frame")
                if (pd.seq + 1) & 0xFF == 0:
                    res.violations.append(f"optional pilot update {pd.seq} precedes seq 0")

        # Restarts while an FIR output is computed
        for n in res.restarts:
            for n7 in frames:
                if 0 < n - n7 <= FIR_BUSY:
                    res.violations.append(f"restart at {n} while the FIR output of 8th dump {n7} is computed")
            for t in ev.get("period", []):
                if n + WIN_PERIOD[0] <= t <= n + WIN_PERIOD[1]:
                    res.violations.append(f"PERIOD write at {t} near restart {n}")
            lo, hi = max(n - 1, 0), min(n + 1, len(stim) - 1)
            if len(set(int(v) for v in stim.ctl_run[lo:hi + 1])) > 1:
                res.violations.append(f"ctl_run changes near restart {n}")

        # Corrections, BYPASS and coefficients near an FIR output
        for kind in ("coef", "bypass"):
            for t in ev.get(kind, []):
                for n7 in frames:
                    if n7 + WIN_FRAME[0] <= t <= n7 + WIN_FRAME[1]:
                        res.violations.append(f"{kind} write at {t} near 8th dump {n7}")
        for t in res.corrections:
            for n7 in frames:
                if n7 + WIN_FRAME[0] <= t <= n7 + WIN_FRAME[1]:
                    res.violations.append(f"correction at {t} near 8th dump {n7}")
        for t in ev.get("shift_k", []):
            for e in pilots:
                if e + WIN_PILOT_K[0] <= t <= e + WIN_PILOT_K[1]:
                    res.violations.append(f"SHIFT_K write at {t} near pilot dump {e}")

        # Table accesses near a change of ctl_run
        for t in ev.get("table", []):
            lo, hi = max(t - 2, 0), min(t + 6, len(stim) - 1)
            if len(set(int(v) for v in stim.ctl_run[lo:hi + 1])) > 1:
                res.violations.append(f"table access at {t} near a change of ctl_run")

        # Reads of registers that change near the read. After a ctl_run fall
        # the averager may or may not have taken the period in flight.
        optional = [pd.cycle for pd in res.pilot_dumps if pd.optional]
        sure = [pd.cycle for pd in res.pilot_dumps if not pd.optional]

        def after_fall(t):
            for o in optional:
                if o <= t + 16 and not any(o < e <= t - 16 for e in sure):
                    return True
            return False

        for t, off, idx in self.reads:
            b = res.beats[idx]
            if after_fall(t):
                if off in (CH_P1_I, CH_P1_Q, CH_P2_I, CH_P2_Q):
                    b.mask = UP_MASK_HEADER | (1 << 32)
                if off == CH_STATUS:
                    b.mask &= ~(0xFF << 16)
            if off in (CH_P1_I, CH_P1_Q, CH_P2_I, CH_P2_Q) and any(e - 8 <= t <= e + 16 for e in pilots):
                b.mask = UP_MASK_HEADER | (1 << 32)
            if off == CH_STATUS:
                if any(e - 8 <= t <= e + 16 for e in pilots):
                    b.mask &= ~(0xFF << 16)
                if any(e - 4 <= t <= e + FIR_BUSY + 8 for e in frames):
                    b.mask &= ~(0xFF << 8)
                if any(x - 4 <= t <= x + 8 for x in res.restarts + [m + 1 for m in res.falls]):
                    b.mask &= ~1
            if off in (CH_CORR_I, CH_CORR_Q, CH_CORR_SEQ) and any(c - 2 <= t <= c + 8 for c in res.corrections):
                b.mask = UP_MASK_HEADER | (1 << 32)
            if off == CH_PERIOD_ACTIVE and any(x - 2 <= t <= x + 8 for x in res.restarts):
                b.mask = UP_MASK_HEADER | (1 << 32)
            if off == CH_PERIOD and any(x - 2 <= t <= x + 8 for x in ev.get("period", [])):
                b.mask = UP_MASK_HEADER | (1 << 32)
            if off == CH_SHIFT_K and any(x - 2 <= t <= x + 8 for x in ev.get("shift_k", [])):
                b.mask = UP_MASK_HEADER | (1 << 32)


def check_windows() -> dict:
    """The windows, in cycles relative to the event, where the model reports a violation."""
    return {
        "correction, CONTROL.BYPASS, FIR_COEF write vs 8th beam dump": WIN_FRAME,
        "SHIFT_K write vs pilot dump": WIN_PILOT_K,
        "PERIOD write vs restart sample": WIN_PERIOD,
        "restart or ctl_run fall after an 8th dump": (1, FIR_BUSY),
        "ctl_run change vs restart sample": (-1, 1),
        "LO table access vs ctl_run change": (-6, 2),
    }
