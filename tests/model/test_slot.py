import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import crc, segment, slot, slsch  # noqa: E402
from model.sequence import gold  # noqa: E402

SCALE = 1 << 14


def _constellation(qm):
    """(I, Q) -> bits, from the formulas of TS 38.211 clause 5.1."""
    norm = {2: 2, 4: 10, 6: 42, 8: 170}[qm]
    table = {}
    for value in range(1 << qm):
        bits = [(value >> (qm - 1 - bit)) & 1 for bit in range(qm)]
        s = [1 - 2 * x for x in bits]
        axes = []
        for first in (0, 1):
            amp = 1
            for depth in range(qm // 2 - 1, 0, -1):
                amp = (1 << (qm // 2 - depth)) - s[first + 2 * depth] * amp
            amp *= s[first]
            axes.append(int(math.copysign(math.floor(abs(amp) * SCALE / math.sqrt(norm) + 0.5), amp)))
        table[tuple(axes)] = bits
    return table


def _demap(i_val, q_val, qm):
    table = _constellation(qm)
    return np.array([bit for i, q in zip(i_val, q_val) for bit in table[(int(i), int(q))]],
                    dtype=np.uint8)


def _qpsk(bits):
    return [(11585 * (1 - 2 * int(bits[2 * m])), 11585 * (1 - 2 * int(bits[2 * m + 1])))
            for m in range(len(bits) // 2)]


def _cinit(n_id, slot_number, symbol):
    return (2**17 * (14 * slot_number + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % 2**31


def _positions(cfg, n_prb, dmrs):
    """Frequency-first PSSCH positions (symbol, k) of symbols 1 to 12."""
    pscch, pssch = [], []
    for symbol in range(1, 13):
        for k in range(12 * n_prb):
            in_pscch = symbol <= cfg.pscch_len and k < 12 * cfg.pscch_prb
            if in_pscch:
                if k % 12 not in (1, 5, 9):
                    pscch.append((symbol, k))
            elif not (symbol in dmrs and k % 2 == 0):
                pssch.append((symbol, k))
    return pscch, pssch


def _make(cfg, num_subch, mcs, rv, m_sci2, seed, start_subch=0):
    rng = np.random.default_rng(seed)
    g = segment.modulation_order(mcs) * slot.sl_sch_res(cfg, num_subch, m_sci2)
    tbs = slsch.choose_tbs(g, mcs)
    desc = slot.Descriptor(tag=5, mcs=mcs, rv=rv, start_subch=start_subch, num_subch=num_subch,
                           priority=1, tbs=tbs, n_id=int(rng.integers(0, 65536)),
                           slot=int(rng.integers(0, 20)))
    sci1 = rng.integers(0, 2, cfg.sci1_bits).astype(np.uint8)
    sci2 = rng.integers(0, 2, m_sci2).astype(np.uint8)
    tb = rng.integers(0, 2, tbs).astype(np.uint8)
    return desc, sci1, sci2, tb, slot.build(cfg, desc, sci1, sci2, tb)


CASES = (
    (slot.Config(), 1, 2, 0, 200, (4, 10)),
    (slot.Config(pscch_len=2, pscch_prb=12, subch_size=12, dmrs_id=777), 2, 11, 1, 300, (3, 10)),
    (slot.Config(pscch_prb=25, subch_size=25, dmrs_count=4, dmrs_id=65535), 1, 22, 0, 1000, (1, 4, 7, 10)),
    (slot.Config(pscch_prb=25, subch_size=25, dmrs_count=4), 2, 27, 2, 1200, (1, 4, 7, 10)),
    (slot.Config(pscch_len=2, dmrs_count=3), 3, 7, 3, 64, (1, 6, 11)),
)


def test_dmrs_symbols():
    for cfg, _, _, _, _, dmrs in CASES:
        assert cfg.dmrs_symbols == dmrs


def test_agc_and_guard_symbols():
    for seed, (cfg, num_subch, mcs, rv, m_sci2, _) in enumerate(CASES):
        result = _make(cfg, num_subch, mcs, rv, m_sci2, seed)[4]
        assert np.array_equal(result.i[0], result.i[1]) and np.array_equal(result.q[0], result.q[1])
        assert not result.i[13].any() and not result.q[13].any()
        assert np.all((result.i[1:13] != 0) & (result.q[1:13] != 0))


def test_slot_decodes():
    for seed, (cfg, num_subch, mcs, rv, m_sci2, dmrs) in enumerate(CASES):
        desc, sci1, sci2, tb, result = _make(cfg, num_subch, mcs, rv, m_sci2, seed)
        n_prb = num_subch * cfg.subch_size
        pscch, pssch = _positions(cfg, n_prb, dmrs)
        first = dmrs[0]
        sci2_pos = [p for p in pssch if p[0] >= first][:m_sci2 // 2]
        taken = set(sci2_pos)
        data_pos = [p for p in pssch if p not in taken]

        def values(positions):
            rows, cols = zip(*positions)
            return result.i[list(rows), list(cols)], result.q[list(rows), list(cols)]

        # pscch
        bits = _demap(*values(pscch), 2) ^ gold(1010, len(sci1))
        assert np.array_equal(bits, sci1)

        # sci-2 and sl-sch each start at c(0) of one sequence
        qm = segment.modulation_order(mcs)
        assert result.g == qm * len(data_pos)
        scramble = gold(desc.n_id * 2**15 + 1010, max(m_sci2, result.g))
        assert np.array_equal(_demap(*values(sci2_pos), 2) ^ scramble[:m_sci2], sci2)
        coded = _demap(*values(data_pos), qm) ^ scramble[:result.g]
        expected, coding = slsch.encode(tb, mcs, rv, result.g)
        assert np.array_equal(coded, expected)

        # systematic bits of the first code block when rv is 0
        if rv == 0:
            seg = coding.seg
            e = coded[:coding.e[0]].reshape(-1, qm).T.reshape(-1)
            b_bits = crc.attach(tb, segment.tb_crc(len(tb)))
            first_bits = b_bits[:seg.k_prime - seg.cb_crc]
            if seg.cb_crc:
                first_bits = crc.attach(first_bits, crc.CRC24B)
            count = min(len(e), seg.k_prime - 2 * seg.zc)
            assert np.array_equal(e[:count], first_bits[2 * seg.zc:2 * seg.zc + count])

        # pscch dmrs, index from the first allocated PRB
        for symbol in range(1, cfg.pscch_len + 1):
            ref = _qpsk(gold(_cinit(cfg.dmrs_id, desc.slot, symbol), 6 * cfg.pscch_prb))
            for k in range(12 * cfg.pscch_prb):
                if k % 12 in (1, 5, 9):
                    m = 3 * (k // 12) + (k % 12 - 1) // 4
                    assert (result.i[symbol, k], result.q[symbol, k]) == ref[m]

        # pssch dmrs on even subcarriers outside the pscch
        for symbol in dmrs:
            ref = _qpsk(gold(_cinit(desc.n_id, desc.slot, symbol), 12 * n_prb))
            for k in range(0, 12 * n_prb, 2):
                if symbol <= cfg.pscch_len and k < 12 * cfg.pscch_prb:
                    continue
                assert (result.i[symbol, k], result.q[symbol, k]) == ref[k // 2]


def test_beat_framing():
    cfg, num_subch, mcs, rv, m_sci2, _ = CASES[1]
    result = _make(cfg, num_subch, mcs, rv, m_sci2, 9)[4]
    tdata, tuser, tlast = slot.beats(result)
    pairs = num_subch * cfg.subch_size * 6
    assert len(tdata) == 14 * pairs
    assert tuser.tolist() == [s | (16 if s == 0 and p == 0 else 0) | (32 if s == 13 and p == pairs - 1 else 0)
                              for s in range(14) for p in range(pairs)]
    assert tlast.tolist() == [int(p == pairs - 1) for s in range(14) for p in range(pairs)]
    beat = int(tdata[pairs + 3])
    fields = [(beat >> shift) & 0xFFFF for shift in (0, 16, 32, 48)]
    fields = [f - 0x10000 if f & 0x8000 else f for f in fields]
    assert fields == [result.i[1, 6], result.q[1, 6], result.i[1, 7], result.q[1, 7]]


def test_sci2_too_large_is_refused():
    cfg = slot.Config()
    kind = slot.re_map(cfg, 1)
    room = slot.pssch_positions(kind, 4).size
    slot.sci2_and_data_positions(cfg, kind, 2 * room)
    try:
        slot.sci2_and_data_positions(cfg, kind, 2 * room + 2)
    except ValueError:
        return
    raise AssertionError("oversized SCI-2 accepted")
