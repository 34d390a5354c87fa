#!/usr/bin/env python3
import argparse
import copy
import math
import os
import pathlib
import shutil
import sys
from fractions import Fraction

# the BLAS threads only spin here, so keep the run on one core
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy as np  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import ports, slot, slsch  # noqa: E402
from model.block import ADDRESS, Block  # noqa: E402
from model.limiter import open_loop_power  # noqa: E402
from model.segment import code_rate, modulation_order  # noqa: E402

# step kinds of the case files
RSSI, SEND, WAIT, WRITE, DRAIN, RESET_TB, RESET_SCI, RESET_RSSI, RESTART, RESET_SLOT, END = (
    1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 15)

# 0.5 ms slot at 1,105.92 MHz
SLOT_CYCLES = 552960

# cycles given to a slot close or a table commit before a descriptor that must see it
SETTLE_CYCLES = 256


def entry(max_mcs, max_subch, max_power, cr_limit):
    return max_mcs | max_subch << 5 | (max_power & 0xFFF) << 10 | cr_limit << 22


# limits that clamp nothing
OPEN_ENTRY = entry(27, 27, 2047, 1023)


def sl_config(subch_size=10, pool_subch=27, pscch_len=3, pscch_prb=10, dmrs_count=2):
    return (subch_size | pool_subch << 8 | (pscch_len == 3) << 13 | pscch_prb << 16
            | dmrs_count << 24)


def cbr_config(threshold, window):
    return (threshold & 0xFFFF) | window << 16


def power_config(p0, alpha, p_max):
    return (p0 & 0xFFF) | alpha << 12 | (p_max & 0xFFF) << 16


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.block = Block()
        self.regs = []
        self.steps = []
        self.tb_lines = []
        self.sci_lines = []
        self.rssi_lines = []
        self.tags = 0

    def step(self, kind, a=0, b=0, c=0):
        for value in (a, b, c):
            if not 0 <= value < 1 << 20:
                raise ValueError(f"step field {value} does not fit 20 bits")
        self.steps.append((kind, a, b, c))

    # registers
    def write(self, *pairs):
        for name, value in pairs:
            address = ADDRESS[name]
            self.regs.append((address, value & 0xFFFFFFFF))
            self.block.write(address, value)
        self.step(WRITE, len(pairs))

    def open_table(self, cbr_ranges=(0,)):
        pairs = []
        for priority in range(8):
            for cbr_range in cbr_ranges:
                pairs += [("LIMIT_INDEX", priority * 16 + cbr_range),
                          ("LIMIT_LO", OPEN_ENTRY & 0xFFFFFFFF), ("LIMIT_HI", OPEN_ENTRY >> 32)]
        self.write(*pairs)

    # ports
    def rssi(self, values):
        beats = ports.rssi_beats(values)
        self.rssi_lines += beats
        self.block.rssi(beats)
        self.step(RSSI, len(beats))

    def prime(self):
        """Idle S-RSSI slot that aligns the port after a reset.

        With no busy subchannel and no own use yet it leaves the same state
        whether the block drops it or counts it as a slot.
        """
        limiter = self.block.limiter
        assert limiter.slots == 0 and limiter.own_current == 0
        threshold = min(self.block.regs.rssi_threshold, -640)
        self.rssi([threshold - 1 - index for index in range(self.block.regs.pool_subch)])

    def wait(self, cycles):
        while cycles:
            chunk = min(cycles, (1 << 20) - 1)
            self.step(WAIT, chunk)
            cycles -= chunk

    def drain(self):
        self.step(DRAIN, self.block.re_count, self.block.lim_count)

    def send(self, tb_beats=(), sci_beats=()):
        self.tb_lines += tb_beats
        self.sci_lines += sci_beats
        self.block.send(tb_beats, sci_beats)
        self.step(SEND, len(tb_beats), len(sci_beats))

    def reset_in(self, kind, beats, split, cycles=16):
        """Core reset after split beats of a packet, the rest sent while and after it ends."""
        self.drain()
        if kind == RESET_TB:
            self.tb_lines += beats
            self.block.send(beats[:split])
            self.block.core_reset()
            self.block.send(beats[split:])
        elif kind == RESET_SCI:
            self.sci_lines += beats
            self.block.send((), beats[:split])
            self.block.core_reset()
            self.block.send((), beats[split:])
        else:
            # an idle tail keeps the case free of the realignment rule
            assert all((tdata ^ 0x8000) - 0x8000 < -640 for tdata, _ in beats[split:])
            self.rssi_lines += beats
            self.block.rssi(beats[:split])
            self.block.core_reset()
            self.block.rssi(beats[split:])
        self.step(kind, cycles, split, len(beats) - split)

    def restart(self, cycles=16, **slot):
        """Core reset with the block quiet, then a slot whose TB and SCI packet wait at the release.

        Nothing is written after the reset, so the slot takes the reset values of
        the registers and the limit table as it stands.
        """
        self.drain()
        self.block.core_reset()
        tb_beats, sci_beats, coding = self.make(**slot)
        self.tb_lines += tb_beats
        self.sci_lines += sci_beats
        self.block.send(tb_beats, sci_beats)
        self.step(RESTART, cycles, len(tb_beats), len(sci_beats))
        return coding

    def reset_in_slot(self, cycles=16, **slot):
        """Core reset once the first RE beat of a slot waits, which loses the whole slot."""
        self.drain()
        tb_beats, sci_beats, coding = self.make(**slot)
        self.tb_lines += tb_beats
        self.sci_lines += sci_beats
        self.block.send(tb_beats, sci_beats)
        self.block.re_slots.pop()
        self.block.slot_info.pop()
        self.block.core_reset()
        self.step(RESET_SLOT, cycles, len(tb_beats), len(sci_beats))
        return coding

    # one tb with its sci packet
    def make(self, mcs, num_subch, start_subch=0, rv=0, priority=0, m_sci2=None, tbs=None,
             tag=None, n_id=None, slot_number=None, max_rate=0.95):
        cfg = self.block.regs.slot_config()
        if m_sci2 is None:
            m_sci2 = 2 * int(self.rng.integers(40, 200))
        g = modulation_order(mcs) * slot.sl_sch_res(cfg, num_subch, m_sci2)
        if tbs is None:
            tbs = slsch.choose_tbs(g, mcs)
        coding = slsch.plan(tbs, mcs, rv, g)
        if coding.seg.c * coding.seg.k_prime > max_rate * g:
            raise ValueError(f"{self.name}: A = {tbs} is above rate {max_rate} for G = {g}")
        if tag is None:
            tag = self.tags % 16
            self.tags += 1
        desc = slot.Descriptor(
            tag=tag, mcs=mcs, rv=rv, start_subch=start_subch, num_subch=num_subch,
            priority=priority, tbs=tbs,
            n_id=int(self.rng.integers(0, 1 << 16)) if n_id is None else n_id,
            slot=int(self.rng.integers(0, 20)) if slot_number is None else slot_number)
        payload = self.rng.integers(0, 256, tbs // 8, dtype=np.uint8).tobytes()
        sci1 = self.rng.integers(0, 2, cfg.sci1_bits)
        sci2 = self.rng.integers(0, 2, m_sci2)
        return ports.tb_beats(desc, payload), ports.sci_beats(tag, sci1, sci2), coding

    def slot(self, *args, **kwargs):
        tb_beats, sci_beats, coding = self.make(*args, **kwargs)
        self.send(tb_beats, sci_beats)
        return coding

    def next_tag(self):
        tag = self.tags % 16
        self.tags += 1
        return tag

    def lone_tb(self, num_subch, priority, mcs):
        """One-beat TB with no SCI packet, dropped once the next SCI header arrives."""
        desc = slot.Descriptor(
            tag=self.next_tag(), mcs=mcs, rv=0, start_subch=0, num_subch=num_subch,
            priority=priority, tbs=120, n_id=int(self.rng.integers(0, 1 << 16)),
            slot=int(self.rng.integers(0, 20)))
        payload = self.rng.integers(0, 256, 15, dtype=np.uint8).tobytes()
        self.send(ports.tb_beats(desc, payload), ())

    def lone_sci(self):
        """SCI packet with no TB, dropped once the next descriptor arrives."""
        cfg = self.block.regs.slot_config()
        sci1 = self.rng.integers(0, 2, cfg.sci1_bits)
        sci2 = self.rng.integers(0, 2, 2 * int(self.rng.integers(1, 40)))
        self.send((), ports.sci_beats(self.next_tag(), sci1, sci2))

    def order_free(self, values, tb_beats, sci_beats=()):
        """True when a descriptor gets the same word before or after the slot close."""
        early = copy.deepcopy(self.block)
        early.send(tb_beats, sci_beats)
        early.rssi(ports.rssi_beats(values))
        late = copy.deepcopy(self.block)
        late.rssi(ports.rssi_beats(values))
        late.send(tb_beats, sci_beats)
        return early.lim_words[-1] == late.lim_words[-1]

    # files
    def finish(self, folder):
        self.drain()
        self.step(END)
        path = folder / self.name
        if path.exists():
            shutil.rmtree(path)
        path.mkdir(parents=True)

        re_lines = []
        for tdata, tuser, tlast in self.block.re_slots:
            re_lines += [f"{int(l):1x}{int(u):02x}{int(d):016x}" for d, u, l in zip(tdata, tuser, tlast)]
        files = {
            "regs": [f"{address:04x}{data:08x}" for address, data in self.regs],
            "steps": [f"{kind:1x}{a:05x}{b:05x}{c:05x}" for kind, a, b, c in self.steps],
            "tb": [f"{tlast:1x}{tkeep:04x}{tuser:016x}{tdata:032x}"
                   for tdata, tkeep, tuser, tlast in self.tb_lines],
            "sci": [f"{tlast << 2 | tuser:1x}{tdata:08x}" for tdata, tuser, tlast in self.sci_lines],
            "rssi": [f"{tlast:1x}{tdata:08x}" for tdata, tlast in self.rssi_lines],
            "re": re_lines,
            "lim": [f"{word:016x}" for word in self.block.lim_words],
        }
        counts = [len(lines) for lines in files.values()]
        files = {"count": [f"{count:08x}" for count in counts], **files}
        for name, lines in files.items():
            (path / f"{name}.hex").write_text("".join(line + "\n" for line in lines))
        return counts


def rssi_values(rng, busy, pool, threshold=-640):
    """S-RSSI of one slot with exactly busy subchannels above the threshold.

    One idle subchannel sits on the threshold and one busy subchannel just
    above it, so that the comparison is seen to be strict.
    """
    values = [int(v) for v in rng.integers(threshold - 400, threshold + 1, pool)]
    order = rng.permutation(pool)
    for index in order[:busy]:
        values[index] = int(rng.integers(threshold + 1, threshold + 500))
    if busy:
        values[order[0]] = threshold + 1
    if busy < pool:
        values[order[-1]] = threshold
    return values


# TS 38.214 Table 5.1.3.2-1
TBS_TABLE = (
    24, 32, 40, 48, 56, 64, 72, 80, 88, 96, 104, 112, 120, 128, 136, 144, 152, 160, 168, 176,
    184, 192, 208, 224, 240, 256, 272, 288, 304, 320, 336, 352, 368, 384, 408, 432, 456, 480,
    504, 528, 552, 576, 608, 640, 672, 704, 736, 768, 808, 848, 888, 928, 984, 1032, 1064, 1128,
    1160, 1192, 1224, 1256, 1288, 1320, 1352, 1416, 1480, 1544, 1608, 1672, 1736, 1800, 1864,
    1928, 2024, 2088, 2152, 2216, 2280, 2408, 2472, 2536, 2600, 2664, 2728, 2792, 2856, 2976,
    3104, 3240, 3368, 3496, 3624, 3752, 3824)


def standard_tbs(n_re, mcs):
    """TB size of TS 38.214 clause 5.1.3.2 for one layer over n_re REs."""
    rate = code_rate(mcs)
    n_info = n_re * rate * modulation_order(mcs)
    if n_info <= 3824:
        n = max(3, int(np.floor(np.log2(float(n_info)))) - 6)
        n_info = max(24, (1 << n) * int(n_info // (1 << n)))
        return next(size for size in TBS_TABLE if size >= n_info)
    n = int(np.floor(np.log2(float(n_info - 24)))) - 5
    n_info = max(3840, (1 << n) * math.floor((n_info - 24) / (1 << n) + Fraction(1, 2)))
    if rate <= Fraction(1, 4):
        blocks = -(-(n_info + 24) // 3816)
    elif n_info > 8424:
        blocks = -(-(n_info + 24) // 8424)
    else:
        blocks = 1
    return 8 * blocks * -(-(n_info + 24) // (8 * blocks)) - 24


def first_sl_sch_re(case):
    # the shortest SCI-2, so the first SL-SCH RE is beat 60
    coding = case.slot(mcs=0, num_subch=2, start_subch=15, rv=1, tbs=528, m_sci2=2,
                       n_id=9382, slot_number=12)
    assert (coding.seg.bg, coding.seg.zc, coding.seg.c, coding.g) == (2, 72, 1, 4558)
    assert len(case.block.re_slots[-1][0]) == 1680


def long_block(case):
    case.write(("SL_CONFIG", sl_config(subch_size=12, pscch_prb=12)), ("DMRS_ID", 51978),
               ("POOL_PRB", 2369))

    # a single code block whose E of 262,400 bits needs 19 bits
    coding = case.slot(mcs=20, num_subch=21, start_subch=5, rv=2, m_sci2=64, tbs=2368,
                       n_id=41001, slot_number=6)
    assert (coding.seg.c, coding.seg.bg, coding.seg.zc, coding.e) == (1, 2, 240, [262400])


def short_blocks(case):
    # E of Qm or 0 (TS 38.212 clause 5.4.2.1), one subchannel, M_SCI2 leaving 1 to 8 REs
    blocks = [
        (0, 8016, 1914, (2, 2, 2)),
        (0, 8016, 1916, (0, 2, 2)),
        (0, 8016, 1918, (0, 0, 2)),
        (0, 12000, 1912, (2, 2, 2, 2)),
        (0, 12000, 1910, (2, 2, 2, 4)),
        (0, 20016, 1904, (2, 2, 2, 2, 4, 4)),
        (0, 8016, 1920, (0, 0, 0)),
        (0, 2000, 1918, (2,)),
        (0, 2000, 1920, (0,)),
        (0, 8016, 1912, (2, 2, 4)),
        (24, 20016, 1916, (0, 8, 8)),
        (24, 20016, 1912, (8, 8, 16)),
        (24, 20016, 1918, (0, 0, 8)),
    ]
    for index, (mcs, tbs, m_sci2, lengths) in enumerate(blocks):
        coding = case.slot(mcs=mcs, num_subch=1, start_subch=index % 27, m_sci2=m_sci2, tbs=tbs,
                           max_rate=math.inf)
        assert tuple(coding.e) == lengths, (coding.e, lengths)
        # a slot of many code blocks after every second one
        if index % 2:
            case.slot(mcs=9, num_subch=2, start_subch=3, tbs=3840)


def slot_shapes(case):
    rng = case.rng
    done = 0
    while done < 24:
        subch_size = int(rng.choice([10, 12, 15, 20, 25, 50]))
        pool = min(27, 275 // subch_size)
        pscch_prb = int(rng.choice([p for p in (10, 12, 15, 20, 25) if p <= subch_size]))
        case.write(("SL_CONFIG", sl_config(subch_size=subch_size, pool_subch=pool,
                                           pscch_len=int(rng.integers(2, 4)), pscch_prb=pscch_prb,
                                           dmrs_count=int(rng.integers(2, 5)))))
        cfg = case.block.regs.slot_config()
        num_subch = int(rng.integers(1, pool + 1))
        mcs = int(rng.integers(14, 28))
        m_sci2 = 2 * int(rng.integers(20, 600))
        tbs = standard_tbs(slot.sl_sch_res(cfg, num_subch, m_sci2), mcs)
        try:
            case.slot(mcs=mcs, num_subch=num_subch, start_subch=int(rng.integers(0, pool - num_subch + 1)),
                      rv=int(rng.integers(0, 4)), m_sci2=m_sci2, tbs=tbs)
        except ValueError:
            continue
        done += 1


def status_closes(case):
    case.open_table(cbr_ranges=range(16))
    case.write(("CBR_CONFIG", cbr_config(-640, 1)), ("CR_CONFIG", 1))
    case.prime()
    # idle and busy S-RSSI slots in turn, so that every close moves the CBR range
    for busy in (3, 0, 4, 0, 5, 0, 6, 0, 7, 0, 8, 0):
        case.rssi(rssi_values(case.rng, busy, 27))
        case.wait(300)


def basic():
    case = Case("basic", 1)
    case.open_table()
    coding = case.slot(mcs=2, num_subch=1, start_subch=3, m_sci2=120)
    assert (coding.qm, coding.seg.bg, coding.seg.c) == (2, 2, 1)
    first_sl_sch_re(case)
    long_block(case)
    return case


def coding():
    case = Case("coding", 2)
    case.open_table()
    plans = [
        # A = 3,824 and 3,840 at both base graphs
        case.slot(mcs=9, num_subch=2, start_subch=5, rv=1, tbs=3824),
        case.slot(mcs=17, num_subch=1, start_subch=0, rv=2, tbs=3824),
        case.slot(mcs=1, num_subch=3, start_subch=10, rv=3, tbs=3840),
        case.slot(mcs=22, num_subch=1, start_subch=26, rv=0, tbs=3840),
        # several code blocks, zc 384 on base graph 1
        case.slot(mcs=24, num_subch=4, start_subch=7, rv=1),
        # several code blocks on base graph 2
        case.slot(mcs=0, num_subch=4, start_subch=1, rv=2, tbs=7200),
        # smallest TB (zc 7) and a small base graph 1 block (zc 15)
        case.slot(mcs=0, num_subch=1, start_subch=2, rv=2, tbs=24),
        case.slot(mcs=27, num_subch=1, start_subch=4, rv=3, tbs=296),
    ]

    # two PSCCH symbols, then three and four DMRS symbols, in a pool above CRB 0
    case.write(("SL_CONFIG", sl_config(subch_size=12, pool_subch=20, pscch_len=2, pscch_prb=12)),
               ("DMRS_ID", 40321), ("POOL_PRB", 1733))
    plans.append(case.slot(mcs=13, num_subch=2, start_subch=3, rv=0))
    case.write(("SL_CONFIG", sl_config(subch_size=10, pscch_len=2, pscch_prb=10, dmrs_count=3)))
    plans.append(case.slot(mcs=6, num_subch=2, start_subch=8, rv=1))
    case.write(("SL_CONFIG", sl_config(subch_size=15, pool_subch=18, pscch_prb=15, dmrs_count=4)))
    plans.append(case.slot(mcs=19, num_subch=2, start_subch=16, rv=2))

    # single-block base graph 2 TBs whose lifting sizes take every path of the
    # planner's search, with K_b of 6, 8, 9 and 10 and the MCS rows not used above
    case.write(("SL_CONFIG", sl_config()))
    searches = [(32, 8, 7), (40, 10, 21), (56, 12, 23), (80, 16, 14), (104, 20, 3),
                (128, 24, 5), (152, 28, 8), (176, 32, 2), (304, 40, 7), (368, 48, 14),
                (432, 56, 6), (600, 72, 9), (1264, 128, 12)]
    for index, (tbs, zc, mcs) in enumerate(searches):
        coding = case.slot(mcs=mcs, num_subch=1, start_subch=index, rv=index % 4, tbs=tbs)
        assert (coding.seg.bg, coding.seg.c, coding.seg.zc) == (2, 1, zc), (tbs, coding.seg)
        plans.append(coding)

    summary = {(p.seg.bg, p.tbs) for p in plans}
    assert {(2, 3824), (1, 3824), (2, 3840), (1, 3840)} <= summary
    assert {p.rv for p in plans} == {0, 1, 2, 3} and {p.qm for p in plans} == {2, 4, 6, 8}
    assert any(p.seg.c > 1 and p.seg.bg == 1 for p in plans)
    assert any(p.seg.c > 1 and p.seg.bg == 2 for p in plans)
    assert min(p.seg.zc for p in plans) == 7 and max(p.seg.zc for p in plans) == 384
    short_blocks(case)
    return case


def wide():
    case = Case("wide", 3)
    case.open_table()

    # 27 subchannels of 10 PRBs at MCS 27, symbol 1 spanning three code blocks
    coding = case.slot(mcs=27, num_subch=27, rv=0, m_sci2=400)
    symbol_1_bits = 8 * 12 * (270 - 10)
    assert coding.seg.zc == 384 and coding.e[0] * 2 < symbol_1_bits < coding.e[0] * 3

    # DMRS at symbol 1 beside the widest PSCCH, largest SCI-2
    case.write(("SL_CONFIG", sl_config(subch_size=25, pool_subch=11, pscch_len=3, pscch_prb=25,
                                       dmrs_count=4)), ("DMRS_ID", 65535))
    case.slot(mcs=25, num_subch=2, start_subch=9, rv=3, m_sci2=slot.MAX_M_SCI2)
    return case


def limits():
    case = Case("limits", 4)
    pool = 8
    case.write(("SL_CONFIG", sl_config(pool_subch=pool)),
               ("CBR_CONFIG", cbr_config(-640, 3)),
               ("CR_CONFIG", 4),
               ("POWER_CONFIG", power_config(-720, 5, 184)),
               ("PATHLOSS", 8 * 105 + 3))
    case.prime()

    # table rows tighten with the range, CR limit falls with the priority
    def row(priority, cbr_range):
        return entry(max_mcs=27 - cbr_range, max_subch=max(1, 4 - cbr_range // 3),
                     max_power=200 - 8 * cbr_range - 4 * priority,
                     cr_limit=1023 if priority < 4 else 300 - 40 * priority)

    for cbr_range in range(16):
        pairs = []
        for priority in range(8):
            value = row(priority, cbr_range)
            pairs += [("LIMIT_INDEX", priority * 16 + cbr_range),
                      ("LIMIT_LO", value & 0xFFFFFFFF), ("LIMIT_HI", value >> 32)]
        case.write(*pairs)

    rng = case.rng

    # P above P_MAX but within the entry is clamped without a flag
    case.write(("PATHLOSS", 8 * 126))
    p = open_loop_power(-720, 5, 8 * 126, 10)
    assert 184 < p <= row(0, 0) >> 10 & 0x7FF
    case.slot(mcs=10, num_subch=1, start_subch=1, priority=0)
    case.write(("PATHLOSS", 8 * 105 + 3))

    # busy slots move the range up, the entries fall below the descriptors
    case.rssi(rssi_values(rng, 5, pool))
    case.wait(SETTLE_CYCLES)
    assert case.block.limiter.cbr_range == 3
    case.slot(mcs=26, num_subch=4, start_subch=2, priority=2)
    case.rssi(rssi_values(rng, 8, pool))
    case.wait(SETTLE_CYCLES)
    assert case.block.limiter.cbr_range == 8
    case.slot(mcs=20, num_subch=3, start_subch=0, priority=5)

    # an entry written in two halves with a descriptor between them
    index = 6 * 16 + case.block.limiter.cbr_range
    new = entry(max_mcs=4, max_subch=1, max_power=-100, cr_limit=0)
    case.write(("LIMIT_INDEX", index), ("LIMIT_LO", new & 0xFFFFFFFF))
    case.slot(mcs=9, num_subch=1, start_subch=4, priority=6)
    case.write(("LIMIT_HI", new >> 32))
    case.wait(SETTLE_CYCLES)
    case.slot(mcs=9, num_subch=2, start_subch=4, priority=6)

    # a descriptor right after a table write to another range
    value = row(1, 15) ^ 0x3
    case.write(("LIMIT_INDEX", 16 + 15), ("LIMIT_LO", value & 0xFFFFFFFF), ("LIMIT_HI", value >> 32))
    case.slot(mcs=15, num_subch=1, start_subch=7, priority=1)

    # full slots saturate the range, then idle slots bring it down as they leave the window
    for busy in (8, 8, 8):
        case.rssi(rssi_values(rng, busy, pool))
    case.wait(SETTLE_CYCLES)
    assert case.block.limiter.cbr_range == 15
    case.slot(mcs=27, num_subch=3, start_subch=3, priority=7)
    for busy in (0, 0):
        case.rssi(rssi_values(rng, busy, pool))
        case.wait(SETTLE_CYCLES)
        case.slot(mcs=18, num_subch=1, start_subch=0, priority=3)

    # a descriptor in the cycle after a slot close whose range and CR flag do not change
    tb_beats, sci_beats, _ = case.make(mcs=12, num_subch=1, start_subch=5, priority=3)
    candidates = [rssi_values(rng, busy, pool) for busy in range(pool + 1)]
    values = next(v for v in candidates if case.order_free(v, tb_beats, sci_beats))
    case.rssi(values)
    case.send(tb_beats, sci_beats)

    # own use over the CR window sets the CR flag of high priorities
    case.wait(SETTLE_CYCLES)
    case.slot(mcs=5, num_subch=3, start_subch=2, priority=7)
    case.rssi(rssi_values(rng, 1, pool))
    case.wait(SETTLE_CYCLES)
    case.slot(mcs=5, num_subch=1, start_subch=2, priority=7)

    for bit in range(29, 33):
        assert {(word >> bit) & 1 for word in case.block.lim_words} == {0, 1}, bit
    assert len({(word >> 22) & 0xF for word in case.block.lim_words}) >= 4

    power_sweep(case, pool)
    return case


def power_sweep(case, pool):
    """Lone TBs over every M_RB that 1 to 27 subchannels can make, and every alpha.

    P0 sits so low that no limit clamps P, so the power field shows the table
    entry of each M_RB.
    """
    rng = case.rng
    sizes = []
    left = {n * s for n in range(1, 28) for s in range(1, 128) if n * s <= 275}
    while left:
        size = max(range(1, 128), key=lambda s: (sum(n * s in left for n in range(1, 28)), -s))
        counts = [n for n in range(1, 28) if n * size in left]
        left -= {n * size for n in counts}
        sizes.append((size, counts))

    drops = case.block.drop_count
    seen = set()
    for group, (size, counts) in enumerate(sizes):
        pathloss = int(rng.integers(0, 1201))
        case.write(("SL_CONFIG", sl_config(subch_size=size, pool_subch=pool)),
                   ("POWER_CONFIG", power_config(-1600, group % 8, 2047)),
                   ("PATHLOSS", pathloss))
        for count in counts:
            case.lone_tb(num_subch=count, priority=int(rng.integers(0, 8)),
                         mcs=int(rng.integers(0, 28)))
            seen.add(count * size)
            if count != counts[-1] or group != len(sizes) - 1:
                case.lone_sci()
            p = open_loop_power(-1600, group % 8, pathloss, count * size)
            assert (case.block.lim_words[-1] >> 10) & 0xFFF == p & 0xFFF

    # the last lone TB is dropped by the SCI packet of a whole slot
    case.write(("SL_CONFIG", sl_config(pool_subch=pool)),
               ("POWER_CONFIG", power_config(-720, 5, 184)))
    case.slot(mcs=7, num_subch=2, start_subch=1, priority=4)
    assert len(seen) == 246
    assert case.block.drop_count - drops == 2 * len(seen) - 1


def tags():
    case = Case("tags", 5)
    status_closes(case)
    case.slot(mcs=3, num_subch=1, start_subch=0, tag=14)
    case.slot(mcs=3, num_subch=1, start_subch=1, tag=15)
    case.slot(mcs=3, num_subch=1, start_subch=2, tag=0)

    # an SCI packet without its TB, dropped as the older head
    case.drain()
    _, orphan_sci, _ = case.make(mcs=4, num_subch=1, tag=1)
    case.send((), orphan_sci)
    case.wait(SETTLE_CYCLES)
    case.slot(mcs=4, num_subch=1, start_subch=3, tag=2)

    # a TB without its SCI packet, one beat so that it waits in the ingress
    case.drain()
    orphan_tb, _, _ = case.make(mcs=4, num_subch=1, tbs=120, tag=3)
    case.send(orphan_tb, ())
    case.wait(SETTLE_CYCLES)
    case.slot(mcs=4, num_subch=1, start_subch=4, tag=4)
    case.slot(mcs=4, num_subch=1, start_subch=5, tag=4)

    assert case.block.drop_count == 2 and len(case.block.re_slots) == 6
    return case


def reset():
    case = Case("reset", 6)
    config = [("SL_CONFIG", sl_config(pscch_len=2, dmrs_count=3)), ("DMRS_ID", 1234),
              ("CBR_CONFIG", cbr_config(-560, 2))]
    case.write(*config)
    case.open_table(cbr_ranges=(0, 4))
    case.prime()
    case.slot(mcs=8, num_subch=2, start_subch=3)

    # TB cut after 12 of its 40 beats, its SCI packet sent whole
    tb_beats, sci_beats, coding = case.make(mcs=11, num_subch=4, tbs=5120)
    assert len(tb_beats) == 40 and coding.seg.c == 1
    case.send((), sci_beats)
    case.reset_in(RESET_TB, tb_beats, 12)
    case.write(*config)
    case.slot(mcs=8, num_subch=2, start_subch=3, rv=2)

    # lost SCI packet, cut after its header and one beat, since it waits at the head for a TB
    _, sci_beats, _ = case.make(mcs=11, num_subch=4)
    case.reset_in(RESET_SCI, sci_beats, 2, cycles=40)
    case.write(*config)
    case.slot(mcs=16, num_subch=1, start_subch=0, rv=1)

    # S-RSSI slot cut after 9 subchannels, then a busy slot and a TB that sees its range
    cut = ports.rssi_beats([-700 - index for index in range(27)])
    case.reset_in(RESET_RSSI, cut, 9, cycles=24)
    case.write(*config)
    case.rssi(rssi_values(case.rng, 14, 27, threshold=-560))
    case.wait(SETTLE_CYCLES)
    case.slot(mcs=3, num_subch=1, start_subch=20, priority=2)

    assert len(case.block.re_slots) == 4 and case.block.lim_count == 5
    assert (case.block.lim_words[-1] >> 22) & 0xF == 16 * 14 // (2 * 27)

    # packets that wait at the release of a reset: a TB of several beats, then one of a single beat
    coding = case.restart(mcs=9, num_subch=2, start_subch=11, priority=5)
    assert coding.seg.c == 1 and case.steps[-1][2] > 1
    case.restart(cycles=8, mcs=2, num_subch=1, start_subch=26, tbs=120, m_sci2=60)

    # a slot of two code blocks lost with its first RE beat waiting, then a slot that must be whole
    coding = case.reset_in_slot(mcs=20, num_subch=6, start_subch=2, priority=3, tbs=10240)
    assert coding.seg.c == 2
    case.write(*config)
    case.slot(mcs=11, num_subch=3, start_subch=9, rv=3)

    assert len(case.block.re_slots) == 7 and case.block.lim_count == 9
    return case


def workload():
    case = Case("workload", 7)
    case.open_table()
    # rv 0 of the same TB is in the wide case, so only the three heavier encodings are repeated
    for rv in (1, 2, 3):
        coding = case.slot(mcs=27, num_subch=27, rv=rv, m_sci2=400)
        assert coding.seg.bg == 1 and coding.seg.zc == 384
    cfg = case.block.regs.slot_config()

    # a reader at the last bit of a column above Zc 32, one bit for the next refill
    coding = case.slot(mcs=24, num_subch=14, start_subch=9, rv=0, m_sci2=754, tbs=116792,
                       n_id=65023, slot_number=18)
    assert standard_tbs(slot.sl_sch_res(cfg, 14, 754), 24) == 116792
    assert (coding.seg.bg, coding.seg.zc, coding.seg.c, coding.qm) == (1, 384, 14, 8)

    # 270 PRBs at the TS 38.214 size of each MCS, with SCI-2 enough to keep A within 18 bits
    for mcs in range(20, 28):
        m_sci2 = 2 * int(case.rng.integers(40, 200))
        tbs = standard_tbs(slot.sl_sch_res(cfg, 27, m_sci2), mcs)
        while tbs >= 1 << 18:
            m_sci2 += 200
            tbs = standard_tbs(slot.sl_sch_res(cfg, 27, m_sci2), mcs)
        case.slot(mcs=mcs, num_subch=27, rv=mcs % 4, m_sci2=m_sci2, tbs=tbs)
    slot_shapes(case)
    return case


def partial():
    case = Case("partial", 8)
    case.open_table()
    for index in range(6):
        coding = case.slot(mcs=4, num_subch=1, start_subch=index, rv=index % 4, tbs=944)
        assert coding.seg.zc <= 96 and coding.qm == 2
    return case


def origin():
    case = Case("origin", 10)
    case.open_table()

    # a pool 137 PRBs above CRB 0, allocations away from its first subchannel
    case.write(("POOL_PRB", 137))
    case.slot(mcs=6, num_subch=2, start_subch=5, m_sci2=160)

    # two PSCCH symbols and four DMRS symbols in the highest CRBs of a wide carrier
    case.write(("SL_CONFIG", sl_config(subch_size=15, pool_subch=18, pscch_len=2, pscch_prb=15,
                                       dmrs_count=4)), ("POOL_PRB", 2200))
    case.slot(mcs=11, num_subch=1, start_subch=17, m_sci2=120)

    # a pool write between two descriptors applies from the second
    case.write(("SL_CONFIG", sl_config()), ("POOL_PRB", 4095))
    tb_beats, sci_beats, _ = case.make(mcs=2, num_subch=1, start_subch=0, m_sci2=100)
    case.send(tb_beats, sci_beats)
    case.write(("POOL_PRB", 1))
    case.slot(mcs=2, num_subch=1, start_subch=26, m_sci2=100)
    return case


def idle():
    case = Case("idle", 9)
    case.open_table()
    case.prime()
    # two S-RSSI slots one slot period apart
    case.rssi(rssi_values(case.rng, 3, 27))
    case.wait(SLOT_CYCLES - 27)
    case.rssi(rssi_values(case.rng, 5, 27))
    case.wait(1000)
    return case


CASES = {"basic": basic, "coding": coding, "wide": wide, "limits": limits, "tags": tags,
         "reset": reset, "workload": workload, "partial": partial, "idle": idle,
         "origin": origin}


def main():
    parser = argparse.ArgumentParser(description="Write the top-level testbench cases.")
    parser.add_argument("names", nargs="*", help=f"cases to write, of {', '.join(CASES)} (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    unknown = set(args.names) - set(CASES)
    if unknown:
        parser.error(f"unknown cases: {', '.join(sorted(unknown))}")
    for name in args.names or CASES:
        counts = CASES[name]().finish(args.out)
        print(f"{name:9s} regs {counts[0]:4d}  steps {counts[1]:3d}  tb {counts[2]:5d}  "
              f"sci {counts[3]:4d}  rssi {counts[4]:3d}  re {counts[5]:6d}  lim {counts[6]:3d}")


if __name__ == "__main__":
    main()
