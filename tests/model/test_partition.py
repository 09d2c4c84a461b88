import numpy as np
import pytest

from model.ptc_model import (CH_CORR_I, CH_CORR_LAT_MAX, CH_FIR_COEF, CH_LO_COS, CH_LO_SIN, CH_PERIOD,
                             CH_PERIOD_ACTIVE, CH_SHIFT_K, CH_STATUS, C_ONE, DUMP_EDGE, LO_W, ChanConfig,
                             ChanModel, Stimulus, dn_corr, dn_read, dn_unpack, dn_write, log_record, log_unpack,
                             log_words, up_ack, up_beam, up_pilot, up_rdata, up_unpack)
from model.signals import adc_signal, lo_tables


def tone_run(period, syncs, n=6000, runs=((40, None),), dn=(), noise=0):
    stim = Stimulus.idle(n)
    stim.adc[:] = adc_signal(n, period, origin=8, noise=noise)
    for start, stop in runs:
        stim.ctl_run[start:stop] = 1
    for s in syncs:
        stim.ctl_sync[s] = 1
    cos, sin = lo_tables(period)
    return ChanModel(0).run(stim, dn=dn, preload=ChanConfig(cos=cos, sin=sin, period=period, shift_k=3))


# RESTART

def test_restart_takes_effect_at_wrap():
    res = tone_run(64, [1000, 1100, 1103, 2021, 2022])
    # k = 0 at 8 + 64 m; requests merge into the first wrap at least 2 cycles later
    assert res.restarts == [8, 72, 1032, 1160, 2056]
    assert all((n - 8) % 64 == 0 for n in res.restarts)


def test_request_two_cycles_before_wrap():
    res = tone_run(64, [8 + 64 * 20 - 2, 8 + 64 * 30 - 1])
    assert 8 + 64 * 20 in res.restarts
    assert 8 + 64 * 30 not in res.restarts
    assert 8 + 64 * 31 in res.restarts


@pytest.mark.parametrize("before", [3, 2, 1, 0])
def test_second_request_of_a_pending_restart(before):
    """Requests sampled up to n - 1 merge into the restart at n; one sampled
    at n asks for the next, at the first k = 0 from n + 2."""
    n = 8 + 64 * 20
    res = tone_run(64, [n - 10, n - before], noise=500)
    assert res.restarts[2:] == ([n, n + 64] if before == 0 else [n])
    first = next(p for p in res.pilot_dumps if p.cycle > n)
    assert first.seq == 0
    assert first.cycle == (n + 127 if before == 0 else n + 63)


def test_restart_discards_period_before_it():
    res = tone_run(64, [1000])
    ends = [p.cycle for p in res.pilot_dumps]
    assert 1031 not in ends
    assert 967 in ends
    assert 1032 + 63 in ends


@pytest.mark.parametrize("period", [16, 64, 256])
def test_pilot_phases_same_after_every_restart(period):
    """Second review, case 1: the LO counter never restarts, so every restart
    starts at the same tone phase and the first pilot update is the same."""
    syncs = [1000 + 37 * r + period * 9 * r for r in range(5)]
    res = tone_run(period, syncs, n=1000 + 40 * 5 + period * 9 * 6)
    firsts = [p for p in res.pilot_dumps if p.seq == 0]
    assert len(firsts) == len(res.restarts) - 1
    assert len({p.p for p in firsts}) == 1
    assert len({p.p for p in res.pilot_dumps}) == 1


def test_period_changes_at_restart_only():
    stim = Stimulus.idle(3000)
    stim.adc[:] = adc_signal(3000, 32, origin=8)
    stim.ctl_run[20:] = 1
    stim.ctl_sync[1500] = 1
    cos, sin = lo_tables(32)
    dn = [(800, dn_write(0, CH_PERIOD, 32)), (900, dn_read(0, CH_PERIOD_ACTIVE)), (1600, dn_read(0, CH_PERIOD_ACTIVE))]
    res = ChanModel(0).run(stim, dn=dn, preload=ChanConfig(cos=cos, sin=sin, period=64))
    assert res.restarts == [8, 72, 1544]
    ends = [p.cycle for p in res.pilot_dumps]
    assert [e for e in ends if e < 1544] == [72 + 63 + 64 * m for m in range(22)]
    assert [e for e in ends if e > 1544] == [1544 + 31 + 32 * m for m in range(len(ends) - 22)]
    resp = [b for b in res.beats if b.cls == "resp"]
    assert up_unpack(resp[1].beat)["data"] == 64
    assert up_unpack(resp[2].beat)["data"] == 32


def test_ctl_run_fall_stops_messages():
    res = tone_run(64, [], runs=((40, 2000),), n=4000)
    assert res.falls == [2000]
    last = res.pilot_dumps[-1]
    assert last.cycle <= 2000 + 64
    assert last.optional
    assert not res.pilot_dumps[-3].optional


# LATENCY MEASUREMENT

def lat_run(corrections, syncs=(), reads=(), period=16, n=3000):
    dn = [(t, dn_corr(0, seq, C_ONE, 0)) for t, seq in corrections]
    dn += [(t, dn_read(0, CH_CORR_LAT_MAX)) for t in reads]
    return tone_run(period, list(syncs), n=n, dn=sorted(dn))


def lat_reads(res):
    return [up_unpack(b.beat)["data"] for b in res.beats if b.cls == "resp"]


def last_sample(update):
    """Last sample of an update's period at L = 16, from the restart at 56."""
    return 56 + 15 + 16 * update


def test_correction_covers_updates_since_the_last():
    res = lat_run([(last_sample(2) + 10, 1), (last_sample(2) + 12, 1), (last_sample(3) + 8, 3)])
    assert res.restarts == [8, 56]
    # The first covers updates 0 and 1, the third update 2 and 3; the second is old
    assert res.corr_lat == [(last_sample(2) + 10, 1, 10 + 2 * 16), (last_sample(3) + 8, 3, 8 + 16)]


def test_correction_sees_dumps_made_before_it():
    dumped = last_sample(0)
    res = lat_run([(dumped + DUMP_EDGE - 1, 0), (dumped + DUMP_EDGE, 0)])
    assert [t for t, _, _ in res.corr_lat] == [dumped + DUMP_EDGE]


def test_correction_of_an_update_not_made_does_not_count():
    res = lat_run([(last_sample(1) + 9, 5), (last_sample(2) + 13, 200), (last_sample(3) + 7, 1)],
                  reads=[last_sample(3) + 17])
    assert [seq for _, seq, _ in res.corr_lat] == [1]
    assert lat_reads(res) == [7 + 3 * 16]


@pytest.mark.parametrize("stale", [129, 200, 255, 3])
def test_correction_from_before_the_restart_does_not_count(stale):
    """A restart after update 129: a correction of an old update that
    arrives after it leaves covered alone, so update 0 of the new run is
    measured from its own dump."""
    n = 56 + 16 * 135
    res = lat_run([(n + 10, stale), (n + 15 + 30, 0)], syncs=[n - 8], reads=[n + 60], n=n + 400)
    assert res.restarts[-1] == n
    assert max(p.seq for p in res.pilot_dumps if p.cycle < n) >= 129
    assert [(t, seq, lat) for t, seq, lat in res.corr_lat if t > n] == [(n + 45, 0, 30)]
    assert lat_reads(res) == [30]


def test_restart_clears_corr_lat_max():
    n = 56 + 16 * 8
    res = lat_run([(last_sample(3) + 20, 2)], syncs=[n - 8], reads=[n - 4, n + 8], n=n + 100)
    assert lat_reads(res) == [20 + 3 * 16, 0]


# CONFIGURATION

def test_config_refusals():
    stim = Stimulus.idle(400)
    stim.ctl_run[200:] = 1
    dn = [
        (20, dn_write(1, CH_LO_COS + 8 * 5, 0x12345678)),
        (24, dn_write(1, CH_LO_COS + 8 * 5 + 4, 0xFFFFABCD, 0x3)),
        (28, dn_read(1, CH_LO_COS + 8 * 5)),
        (32, dn_read(1, CH_LO_COS + 8 * 5 + 4)),
        (36, dn_write(1, CH_PERIOD, 15)),
        (40, dn_write(1, CH_PERIOD, 257)),
        (44, dn_write(1, CH_SHIFT_K, 16)),
        (48, dn_write(1, CH_STATUS, 1)),
        (52, dn_write(1, 0x1100, 1)),
        (56, dn_write(1, CH_FIR_COEF + 4, 0x0003FFFF, 0x7)),
        (60, dn_read(1, CH_FIR_COEF + 4)),
        (64, dn_write(2, CH_PERIOD, 32)),
        (68, dn_write(1, CH_SHIFT_K, 0x0F, 0)),
        (72, dn_read(1, CH_SHIFT_K)),
        (300, dn_read(1, CH_LO_SIN)),
        (304, dn_write(1, CH_LO_SIN, 1)),
        (308, dn_read(1, CH_CORR_I)),
    ]
    res = ChanModel(1).run(stim, dn=dn)
    got = [up_unpack(b.beat) for b in res.beats]
    assert len(got) == len(dn) - 1
    assert got[2]["data"] == 0x12345678
    # Word 1 holds the table bits above bit 31; the bits above them read 0
    assert got[3]["data"] == 0xABCD & ((1 << (3 * LO_W - 32)) - 1)
    assert [g["refused"] for g in got[4:9]] == [1, 1, 1, 1, 1]
    assert got[10]["data"] == 0xFFFFFFFF
    assert got[11]["refused"] == 0 and got[12]["data"] == 0
    assert got[13]["refused"] == 1 and got[13]["data"] == 0
    assert got[14]["refused"] == 1
    assert got[15]["data"] == 0x10000
    assert all("used but not written" in v for v in res.violations)


# BEATS AND RECORDS

def test_beat_round_trip():
    f = dn_unpack(dn_corr(3, 0xA5, -(1 << 17), (1 << 17) - 1))
    assert (f["type"], f["chan"], f["seq"], f["ci"], f["cq"]) == (2, 3, 0xA5, -(1 << 17), (1 << 17) - 1)
    f = dn_unpack(dn_write(2, 0x1FFC, 0xDEADBEEF, 0x5))
    assert (f["type"], f["chan"], f["addr"], f["strobe"], f["data"]) == (0, 2, 0x7FF, 5, 0xDEADBEEF)
    assert dn_write(2, 0x1FFC, 0xDEADBEEF, 0x5) >> 51 == 0
    u = up_unpack(up_pilot(1, 1, 200, -1, -(1 << 23)))
    assert (u["type"], u["chan"], u["beat"], u["seq"], u["i"], u["q"]) == (2, 1, 1, 200, -1, -(1 << 23))
    u = up_unpack(up_beam(3, 7, 5, -6))
    assert (u["type"], u["seq"], u["i"], u["q"]) == (3, 7, 5, -6)
    assert up_rdata(0, 0x1234, True) == (1 << 59) | (1 << 32)
    assert up_ack(2, True) == (2 << 57) | 1
    assert up_beam(3, 255, -1, -1) >> 61 == 0


def test_log_record_packing():
    r = log_record(2, (1 << 30) + 5, -1, 0x123456, -(1 << 23), 7)
    assert log_unpack(r) == dict(timestamp=5, chan=2, p1i=-1, p1q=0x123456, p2i=-(1 << 23), p2q=7)
    w = log_words(r)
    assert w[0] == (2 << 30) | 5
    assert w[1] == (0x56 << 24) | 0xFFFFFF
    assert w[2] == (0x0000 << 16) | 0x1234
    assert w[3] == (7 << 8) | 0x80
