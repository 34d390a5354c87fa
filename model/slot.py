from dataclasses import dataclass

import numpy as np

from . import slsch
from .modulation import modulate
from .segment import modulation_order
from .sequence import gold

SYMBOLS = 14
GUARD_SYMBOL = 13
MAX_M_SCI2 = 4794

# RE kinds
ZERO, PSCCH, PSCCH_DMRS, PSSCH_DMRS, PSSCH = range(5)

# TS 38.211 Table 8.4.1.1.2-1 at l_d = 13: (PSCCH symbols, DMRS count) -> l
DMRS_SYMBOLS = {
    (2, 2): (3, 10), (3, 2): (4, 10),
    (2, 3): (1, 6, 11), (3, 3): (1, 6, 11),
    (2, 4): (1, 4, 7, 10), (3, 4): (1, 4, 7, 10),
}

PSCCH_SCRAMBLING_INIT = 1010


def dmrs_origin_prb(cfg, start_subch):
    """Common resource block of the allocation's first PRB.

    TS 38.211 clauses 8.4.1.1.2 and 8.4.1.3.2 count k, and with it the index m
    of both DMRS sequences, from subcarrier 0 of common resource block 0. The
    block holds the sum in 12 bits.
    """
    return (cfg.pool_prb + start_subch * cfg.subch_size) % 4096


@dataclass(frozen=True)
class Config:
    subch_size: int = 10
    pool_subch: int = 27
    pscch_len: int = 3
    pscch_prb: int = 10
    dmrs_count: int = 2
    dmrs_id: int = 0
    pool_prb: int = 0

    @property
    def sci1_bits(self):
        return 2 * self.pscch_len * self.pscch_prb * 9

    @property
    def dmrs_symbols(self):
        return DMRS_SYMBOLS[(self.pscch_len, self.dmrs_count)]


@dataclass(frozen=True)
class Descriptor:
    tag: int
    mcs: int
    rv: int
    start_subch: int
    num_subch: int
    priority: int
    tbs: int
    n_id: int
    slot: int

    FIELDS = (("tag", 1, 4), ("mcs", 5, 5), ("rv", 10, 2), ("start_subch", 12, 5),
              ("num_subch", 17, 5), ("priority", 22, 3), ("tbs", 25, 18),
              ("n_id", 43, 16), ("slot", 59, 5))

    def pack(self):
        word = 1
        for name, low, width in self.FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1)
                      for name, low, width in cls.FIELDS})


def dmrs_init(n_id, slot, symbol):
    """c_init of TS 38.211 clauses 8.4.1.1.1 and 8.4.1.3.1."""
    return ((1 << 17) * (SYMBOLS * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


def re_map(cfg, num_subch):
    """Kind of every RE of the slot, (symbol, subcarrier) of the allocation."""
    n_prb = num_subch * cfg.subch_size
    if not cfg.pscch_prb <= n_prb <= 275:
        raise ValueError(f"allocation of {n_prb} PRBs cannot hold the PSCCH or exceeds 275")
    n_sc = 12 * n_prb
    k = np.arange(n_sc)
    kind = np.full((SYMBOLS, n_sc), PSSCH, dtype=np.int8)
    kind[0] = ZERO
    kind[GUARD_SYMBOL] = ZERO
    in_pscch = k < 12 * cfg.pscch_prb
    for l in range(1, cfg.pscch_len + 1):
        kind[l, in_pscch] = PSCCH
        kind[l, in_pscch & (k % 4 == 1)] = PSCCH_DMRS
    for l in cfg.dmrs_symbols:
        pscch_here = in_pscch if l <= cfg.pscch_len else np.zeros(n_sc, dtype=bool)
        kind[l, (k % 2 == 0) & ~pscch_here] = PSSCH_DMRS
    return kind


def pssch_positions(kind, first_symbol):
    """Flat (symbol x n_sc + k) PSSCH positions, frequency first, from first_symbol."""
    flat = np.flatnonzero(kind[first_symbol:GUARD_SYMBOL].reshape(-1) == PSSCH)
    return flat + first_symbol * kind.shape[1]


def sci2_and_data_positions(cfg, kind, m_sci2):
    first_dmrs = cfg.dmrs_symbols[0]
    sci2 = pssch_positions(kind, first_dmrs)[:m_sci2 // 2]
    if sci2.size * 2 != m_sci2:
        raise ValueError(f"M_SCI2 = {m_sci2} does not fit from symbol {first_dmrs}")
    data = pssch_positions(kind, 1)
    data = data[~np.isin(data, sci2)]
    return sci2, data


def sl_sch_res(cfg, num_subch, m_sci2):
    kind = re_map(cfg, num_subch)
    return sci2_and_data_positions(cfg, kind, m_sci2)[1].size


@dataclass
class SlotResult:
    i: np.ndarray
    q: np.ndarray
    g: int
    coding: slsch.Coding


def build(cfg, desc, sci1, sci2, tb_bits):
    """I and Q of every RE of one slot, as (14, N_PRB x 12) arrays."""
    sci1 = np.asarray(sci1, dtype=np.uint8)
    sci2 = np.asarray(sci2, dtype=np.uint8)
    if sci1.size != cfg.sci1_bits:
        raise ValueError(f"{sci1.size} SCI-1 bits, expected {cfg.sci1_bits}")
    if sci2.size % 2 or sci2.size > MAX_M_SCI2:
        raise ValueError(f"M_SCI2 = {sci2.size} is odd or too large")
    if len(tb_bits) != desc.tbs:
        raise ValueError("TB length differs from the descriptor")

    kind = re_map(cfg, desc.num_subch)
    n_sc = kind.shape[1]
    i_val = np.zeros((SYMBOLS, n_sc), dtype=np.int64)
    q_val = np.zeros((SYMBOLS, n_sc), dtype=np.int64)
    flat_i = i_val.reshape(-1)
    flat_q = q_val.reshape(-1)
    origin = dmrs_origin_prb(cfg, desc.start_subch)

    # pscch
    pscch = np.flatnonzero(kind.reshape(-1) == PSCCH)
    bits = sci1 ^ gold(PSCCH_SCRAMBLING_INIT, sci1.size)
    flat_i[pscch], flat_q[pscch] = modulate(bits, 2)

    # pscch dmrs
    for l in range(1, cfg.pscch_len + 1):
        k = np.flatnonzero(kind[l] == PSCCH_DMRS)
        m = 3 * (k // 12 + origin) + (k % 12) // 4
        c = gold(dmrs_init(cfg.dmrs_id, desc.slot, l), 2 * (m.max() + 1))
        r_i, r_q = modulate(c, 2)
        i_val[l, k], q_val[l, k] = r_i[m], r_q[m]

    # pssch dmrs
    for l in cfg.dmrs_symbols:
        k = np.flatnonzero(kind[l] == PSSCH_DMRS)
        if not k.size:
            continue
        m = k // 2 + 6 * origin
        c = gold(dmrs_init(desc.n_id, desc.slot, l), 2 * (m.max() + 1))
        r_i, r_q = modulate(c, 2)
        i_val[l, k], q_val[l, k] = r_i[m], r_q[m]

    # sci-2 and sl-sch, each part scrambled from c(0) of the same sequence
    sci2_pos, data_pos = sci2_and_data_positions(cfg, kind, sci2.size)
    qm = modulation_order(desc.mcs)
    g = qm * data_pos.size
    coded, coding = slsch.encode(np.asarray(tb_bits, dtype=np.uint8), desc.mcs, desc.rv, g)
    scramble = gold(desc.n_id * (1 << 15) + 1010, max(sci2.size, g))
    flat_i[sci2_pos], flat_q[sci2_pos] = modulate(sci2 ^ scramble[:sci2.size], 2)
    flat_i[data_pos], flat_q[data_pos] = modulate(coded ^ scramble[:g], qm)

    # agc symbol repeats symbol 1
    i_val[0] = i_val[1]
    q_val[0] = q_val[1]
    return SlotResult(i=i_val, q=q_val, g=g, coding=coding)


def beats(result):
    """RE beats of a slot as (tdata, tuser, tlast) integer arrays."""
    n_sc = result.i.shape[1]
    pairs = n_sc // 2
    mask = np.uint64(0xFFFF)
    i_val = result.i.astype(np.int64).astype(np.uint64) & mask
    q_val = result.q.astype(np.int64).astype(np.uint64) & mask
    tdata = (i_val[:, 0::2] | (q_val[:, 0::2] << np.uint64(16))
             | (i_val[:, 1::2] << np.uint64(32)) | (q_val[:, 1::2] << np.uint64(48)))
    tuser = np.repeat(np.arange(SYMBOLS, dtype=np.uint64), pairs).reshape(SYMBOLS, pairs)
    tuser[0, 0] |= np.uint64(1 << 4)
    tuser[GUARD_SYMBOL, -1] |= np.uint64(1 << 5)
    tlast = np.zeros((SYMBOLS, pairs), dtype=np.uint64)
    tlast[:, -1] = 1
    return tdata.reshape(-1), tuser.reshape(-1), tlast.reshape(-1)
