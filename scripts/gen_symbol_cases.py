#!/usr/bin/env python3
"""Symbol builder unit vectors: slot parameters, SCI packets, SL-SCH symbols and
expected RE beats, one folder a case under tests/cases/symbol/."""

import argparse
import math
import random
from pathlib import Path

SYMBOLS = 14
GUARD = 13
NC = 1600

# TS 38.211 Table 8.4.1.1.2-1, PSSCH duration 13: (PSCCH symbols, DMRS count)
DMRS_SYMBOLS = {
    (2, 2): (3, 10), (3, 2): (4, 10),
    (2, 3): (1, 6, 11), (3, 3): (1, 6, 11),
    (2, 4): (1, 4, 7, 10), (3, 4): (1, 4, 7, 10),
}

ZERO, SCI1, PSCCH_DMRS, PSSCH_DMRS, SCI2, SLSCH = range(6)
NORM = {2: 2, 4: 10, 6: 42, 8: 170}

# slot.hex field layout: (name, low bit, width)
SLOT_FIELDS = (("start_subch", 0, 5), ("num_subch", 5, 5), ("qm", 10, 4),
               ("n_id", 14, 16), ("slot", 30, 5), ("m_sci2", 35, 16),
               ("g", 51, 20), ("tag", 71, 4), ("pscch_len", 75, 2),
               ("pscch_prb", 77, 5), ("dmrs_count", 82, 3),
               ("subch_size", 85, 7), ("dmrs_id", 92, 16), ("dmrs_prb", 108, 12))


def gold(c_init, length):
    """c(0 .. length-1) of TS 38.211 clause 5.2.1."""
    total = NC + length + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + NC] ^ x2[n + NC] for n in range(length)]


def dmrs_init(n_id, slot, symbol):
    return ((1 << 17) * (SYMBOLS * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


def level(amplitude, qm):
    return int(math.floor(amplitude * 16384 / math.sqrt(NORM[qm]) + 0.5))


def axis(bits):
    """Signed odd amplitude of one axis from its bits b0, b2, ..."""
    depth = len(bits)
    magnitude = 1
    for i in range(depth - 1, 0, -1):
        magnitude = (1 << (depth - i)) - (1 - 2 * bits[i]) * magnitude
    return (1 - 2 * bits[0]) * magnitude


def modulate(bits, qm):
    i_amp = axis(bits[0::2])
    q_amp = axis(bits[1::2])
    i_val = level(abs(i_amp), qm) * (1 if i_amp > 0 else -1)
    q_val = level(abs(q_amp), qm) * (1 if q_amp > 0 else -1)
    return i_val, q_val


def re_kinds(p):
    """Kind of every RE of symbols 1 to 12, before SCI-2 and SL-SCH are split."""
    n_sc = 12 * p["num_subch"] * p["subch_size"]
    dmrs = DMRS_SYMBOLS[(p["pscch_len"], p["dmrs_count"])]
    kinds = {}
    for l in range(1, GUARD):
        row = []
        for k in range(n_sc):
            in_pscch = l <= p["pscch_len"] and k < 12 * p["pscch_prb"]
            if in_pscch:
                row.append(PSCCH_DMRS if k % 4 == 1 else SCI1)
            elif l in dmrs and k % 2 == 0:
                row.append(PSSCH_DMRS)
            else:
                row.append(SLSCH)
        kinds[l] = row
    first = dmrs[0]
    left = p["m_sci2"] // 2
    for l in range(first, GUARD):
        for k, kind in enumerate(kinds[l]):
            if kind == SLSCH and left:
                kinds[l][k] = SCI2
                left -= 1
    if left:
        raise ValueError("SCI-2 does not fit the slot")
    return kinds, dmrs


def sl_sch_count(p):
    kinds, _ = re_kinds(p)
    return sum(row.count(SLSCH) for row in kinds.values())


def build_slot(p, sci1, sci2, symbols):
    """Expected beats (tdata, tuser, tlast) of one slot."""
    kinds, dmrs = re_kinds(p)
    qm = p["qm"]
    n_sc = len(kinds[1])
    sci1_c = gold(1010, len(sci1))
    pssch_c = gold(p["n_id"] * (1 << 15) + 1010, max(len(sci2), qm * len(symbols)))
    sci1_pos = 0
    sci2_pos = 0
    data_pos = 0
    values = {}
    # both dmrs sequences count from crb 0, TS 38.211 clauses 8.4.1.1.2 and 8.4.1.3.2
    origin = p["dmrs_prb"]
    for l in range(1, GUARD):
        c_pscch = gold(dmrs_init(p["dmrs_id"], p["slot"], l), 2 * (n_sc + 12 * origin))
        c_pssch = gold(dmrs_init(p["n_id"], p["slot"], l), 2 * (n_sc + 12 * origin))
        row = []
        for k, kind in enumerate(kinds[l]):
            if kind == PSCCH_DMRS:
                m = 3 * (k // 12 + origin) + (k % 12) // 4
                row.append(modulate(c_pscch[2 * m:2 * m + 2], 2))
            elif kind == PSSCH_DMRS:
                m = k // 2 + 6 * origin
                row.append(modulate(c_pssch[2 * m:2 * m + 2], 2))
            elif kind == SCI1:
                bits = [sci1[sci1_pos + i] ^ sci1_c[sci1_pos + i] for i in range(2)]
                sci1_pos += 2
                row.append(modulate(bits, 2))
            elif kind == SCI2:
                bits = [sci2[sci2_pos + i] ^ pssch_c[sci2_pos + i] for i in range(2)]
                sci2_pos += 2
                row.append(modulate(bits, 2))
            else:
                symbol = symbols[data_pos // qm]
                bits = [((symbol >> i) & 1) ^ pssch_c[data_pos + i] for i in range(qm)]
                data_pos += qm
                row.append(modulate(bits, qm))
        values[l] = row
    values[0] = values[1]
    values[GUARD] = [(0, 0)] * n_sc
    assert sci1_pos == len(sci1) and sci2_pos == len(sci2) and data_pos == qm * len(symbols)

    beats = []
    pairs = n_sc // 2
    for s in range(SYMBOLS):
        for b in range(pairs):
            (i0, q0), (i1, q1) = values[s][2 * b], values[s][2 * b + 1]
            tdata = ((i0 & 0xFFFF) | (q0 & 0xFFFF) << 16
                     | (i1 & 0xFFFF) << 32 | (q1 & 0xFFFF) << 48)
            tuser = s
            if s == 0 and b == 0:
                tuser |= 1 << 4
            if s == GUARD and b == pairs - 1:
                tuser |= 1 << 5
            beats.append((tdata, tuser, int(b == pairs - 1)))
    return beats


def words(bits):
    return [sum(bit << i for i, bit in enumerate(bits[start:start + 32]))
            for start in range(0, len(bits), 32)]


def sci_packet(tag, sci1, sci2):
    beats = [(tag & 0xF | (len(sci2) & 0xFFFF) << 16, 1)]
    beats += [(word, 0) for word in words(sci1)]
    beats += [(word, 2) for word in words(sci2)]
    return [(tdata, tuser, int(i == len(beats) - 1)) for i, (tdata, tuser) in enumerate(beats)]


def slot_word(p):
    word = 0
    for name, low, width in SLOT_FIELDS:
        value = p[name]
        assert 0 <= value < (1 << width), name
        word |= value << low
    return word


def make_slot(rng, **fields):
    p = dict(start_subch=0, num_subch=1, qm=2, n_id=rng.randrange(1 << 16),
             slot=rng.randrange(20), m_sci2=108, tag=0, pscch_len=2, pscch_prb=10,
             dmrs_count=2, subch_size=10, dmrs_id=rng.randrange(1 << 16), dmrs_prb=0)
    p.update(fields)
    sci1 = [rng.randrange(2) for _ in range(18 * p["pscch_len"] * p["pscch_prb"])]
    sci2 = [rng.randrange(2) for _ in range(p["m_sci2"])]
    count = sl_sch_count(p)
    symbols = [rng.randrange(1 << p["qm"]) for _ in range(count)]
    p["g"] = p["qm"] * count
    return p, sci1, sci2, symbols


# name: list of slots; each slot may carry junk beats or a dropped packet ahead of it
CASES = {
    "l2_p10_d2_qpsk": [dict(pscch_len=2, pscch_prb=10, dmrs_count=2, qm=2, m_sci2=96)],
    "l3_p25_d3_q256": [dict(pscch_len=3, pscch_prb=25, dmrs_count=3, qm=8, num_subch=1,
                            subch_size=25, m_sci2=1200)],
    "l3_p25_d4_q64_wide": [dict(pscch_len=3, pscch_prb=25, dmrs_count=4, qm=6, num_subch=2,
                                subch_size=25, start_subch=3, m_sci2=2000)],
    "l2_p15_d2_q16": [dict(pscch_len=2, pscch_prb=15, dmrs_count=2, qm=4, num_subch=2,
                           subch_size=15, start_subch=5, m_sci2=540)],
    "l3_p20_d2_q256_sci2max": [dict(pscch_len=3, pscch_prb=20, dmrs_count=2, qm=8,
                                    num_subch=3, subch_size=12, m_sci2=4794)],
    "l2_p12_d4_q64": [dict(pscch_len=2, pscch_prb=12, dmrs_count=4, qm=6, num_subch=1,
                           subch_size=12, m_sci2=2)],
    "l3_p10_d3_q16_small": [dict(pscch_len=3, pscch_prb=10, dmrs_count=3, qm=4, m_sci2=120)],
    "l3_p25_sci_full": [dict(pscch_len=3, pscch_prb=25, dmrs_count=4, qm=2, num_subch=4,
                             subch_size=25, m_sci2=4794)],
    "n275_q256": [dict(pscch_len=3, pscch_prb=25, dmrs_count=3, qm=8, num_subch=11,
                       subch_size=25, m_sci2=3000)],
    "reset_mid_packet": [dict(pscch_len=3, pscch_prb=15, dmrs_count=3, qm=6, num_subch=2,
                              subch_size=15, m_sci2=600, tag=2, dropped=1)],
    "sequence_mixed": [
        dict(pscch_len=3, pscch_prb=25, dmrs_count=4, qm=8, num_subch=1, subch_size=25,
             m_sci2=1000, tag=6),
        dict(pscch_len=2, pscch_prb=10, dmrs_count=2, qm=2, num_subch=3, subch_size=10,
             m_sci2=4794, tag=7),
        dict(pscch_len=3, pscch_prb=12, dmrs_count=3, qm=4, num_subch=4, subch_size=12,
             m_sci2=2, tag=8),
        dict(pscch_len=2, pscch_prb=25, dmrs_count=2, qm=6, num_subch=5, subch_size=25,
             m_sci2=3600, tag=9),
    ],
    "dmrs_origin": [
        dict(pscch_len=3, pscch_prb=10, dmrs_count=4, qm=4, num_subch=2, subch_size=10,
             start_subch=5, dmrs_prb=187, m_sci2=240, tag=1),
        dict(pscch_len=2, pscch_prb=15, dmrs_count=3, qm=2, num_subch=1, subch_size=15,
             start_subch=26, dmrs_prb=2459, m_sci2=120, tag=2),
        dict(pscch_len=3, pscch_prb=12, dmrs_count=2, qm=6, num_subch=1, subch_size=12,
             dmrs_prb=4095, m_sci2=96, tag=3),
    ],
    "sequence_drop": [
        dict(pscch_len=2, pscch_prb=10, dmrs_count=4, qm=4, m_sci2=200, tag=3,
             junk=5, dropped=7),
        dict(pscch_len=3, pscch_prb=12, dmrs_count=2, qm=6, num_subch=2, subch_size=12,
             m_sci2=300, tag=4),
        dict(pscch_len=2, pscch_prb=20, dmrs_count=3, qm=2, num_subch=1, subch_size=20,
             m_sci2=800, tag=5, dropped=9),
    ],
}


def random_slots(rng, count):
    """Slot specs drawn over every PSCCH size, DMRS count, Qm and SCI-2 size that fits."""
    specs = []
    for index in range(count):
        pscch_len = rng.choice((2, 3))
        pscch_prb = rng.choice((10, 12, 15, 20, 25))
        subch_size = rng.choice([size for size in (10, 12, 15, 20, 25, 50, 75, 100)
                                 if size * 27 >= pscch_prb])
        low = -(-pscch_prb // subch_size)
        num_subch = rng.randint(low, min(27, 275 // subch_size, low + 3))
        spec = dict(pscch_len=pscch_len, pscch_prb=pscch_prb, dmrs_count=rng.choice((2, 3, 4)),
                    qm=rng.choice((2, 4, 6, 8)), num_subch=num_subch, subch_size=subch_size,
                    start_subch=rng.randrange(28 - num_subch), tag=index % 16, m_sci2=2)
        kinds, dmrs = re_kinds(spec)
        room = sum(row.count(SLSCH) for l, row in kinds.items() if l >= dmrs[0])
        spec["m_sci2"] = 2 * rng.randint(1, min(4794 // 2, room - 1))
        specs.append(spec)
    return specs


def write_case(folder, slots, rng):
    folder.mkdir(parents=True, exist_ok=True)
    slot_lines, sci_lines, sl_lines, re_lines = [], [], [], []
    for spec in slots:
        spec = dict(spec)
        junk = spec.pop("junk", 0)
        dropped = spec.pop("dropped", None)
        p, sci1, sci2, symbols = make_slot(rng, **spec)
        for _ in range(junk):
            sci_lines.append((rng.randrange(1 << 32), rng.choice((0, 2)), rng.randrange(2)))
        if dropped is not None:
            other1 = [rng.randrange(2) for _ in range(len(sci1))]
            sci_lines += sci_packet(dropped, other1, [1, 0] * 20)
        sci_lines += sci_packet(p["tag"], sci1, sci2)
        slot_lines.append(slot_word(p))
        sl_lines += symbols
        re_lines += build_slot(p, sci1, sci2, symbols)

    (folder / "slot.hex").write_text("".join(f"{w:030x}\n" for w in slot_lines))
    (folder / "sci.hex").write_text(
        "".join(f"{(tlast << 34) | (tuser << 32) | tdata:09x}\n"
                for tdata, tuser, tlast in sci_lines))
    (folder / "sl.hex").write_text("".join(f"{s:02x}\n" for s in sl_lines))
    (folder / "re.hex").write_text(
        "".join(f"{(tlast << 72) | (tuser << 64) | tdata:019x}\n"
                for tdata, tuser, tlast in re_lines))
    (folder / "count.hex").write_text(
        "".join(f"{n:08x}\n" for n in (len(slot_lines), len(sci_lines), len(sl_lines),
                                       len(re_lines))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent
                                             / "tests" / "cases" / "symbol"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", help="case names, all when omitted")
    args = parser.parse_args()
    names = args.cases or list(CASES) + ["random_slots"]
    for name in names:
        rng = random.Random(f"{args.seed}:{name}")
        slots = random_slots(rng, 8) if name == "random_slots" else CASES[name]
        write_case(Path(args.out) / name, slots, rng)
        print(name)


if __name__ == "__main__":
    main()
