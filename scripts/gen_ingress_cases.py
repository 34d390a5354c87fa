#!/usr/bin/env python3
"""Write the tb_ingress and tb_planner unit vectors to tests/cases/ingress."""

import argparse
import os
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.ratematch import block_lengths, start_position  # noqa: E402
from model.segment import base_graph, code_blocks, code_rate, modulation_order, segmentation  # noqa: E402

# largest A that the 18-bit tbs field holds
MAX_TBS = (1 << 18) - 8

# TS 38.211 Table 8.4.1.1.2-1, l_d = 13, by (DMRS count, PSCCH symbols)
DMRS_SYMBOLS = {
    (2, 2): [3, 10], (2, 3): [4, 10],
    (3, 2): [1, 6, 11], (3, 3): [1, 6, 11],
    (4, 2): [1, 4, 7, 10], (4, 3): [1, 4, 7, 10],
}

def dmrs_count_of(code):
    return code if code in (3, 4) else 2


def plan(desc, cfg, m_sci2):
    """Per-TB parameters as the planner computes them."""
    qm = modulation_order(desc["mcs"])
    a = desc["tbs"]
    nprb = desc["num_subch"] * cfg["subch_size"]
    pscch_len = 3 if cfg["pscch_len3"] else 2
    pscch_prb = cfg["pscch_prb"]
    dmrs_count = dmrs_count_of(cfg["dmrs_count"])
    inside = sum(1 for s in DMRS_SYMBOLS[(dmrs_count, pscch_len)] if s <= pscch_len)
    nre = (nprb * (144 - 6 * dmrs_count)
           - pscch_prb * (12 * pscch_len - 6 * inside)
           - m_sci2 // 2)
    nre = max(nre, 0)
    g = qm * nre

    bg = base_graph(a, code_rate(desc["mcs"]))
    seg = segmentation(a, bg)
    c = seg.c
    zc = seg.zc
    kprime = seg.k_prime
    kcols = 10 if bg == 2 else 22
    k = seg.k
    ncb = seg.n
    k0 = start_position(desc["rv"], bg, ncb, zc)
    lengths = block_lengths(g, c, qm)
    e0 = lengths[0]
    e1 = lengths[-1]
    c0 = lengths.count(e0)
    filler_start = kprime - 2 * zc
    filler_len = seg.filler

    # parity rows over the span read from k0, E1 bits and the fillers skipped
    fill_end = k - 2 * zc
    if filler_len == 0 or k0 >= fill_end:
        skip = 0
    elif k0 >= filler_start:
        skip = fill_end - k0
    elif k0 + e1 > filler_start:
        skip = filler_len
    else:
        skip = 0
    all_rows = 42 if bg == 2 else 46
    if e1 == 0:
        rows = 4
    else:
        end = k0 + e1 + skip - 1
        if end >= ncb:
            rows = all_rows
        else:
            rows = max(4, end // zc + 2 - kcols + 1)

    return dict(qm=qm, nprb=nprb, nre=nre, g=g, crc24=a > 3824, b=seg.b, bg2=bg == 2,
                c=c, kprime=kprime, kb=seg.kb, kcols=kcols, zc=zc, ils=seg.ils, k=k,
                ncb=ncb, k0=k0, e0=e0, e1=e1, c0=c0,
                filler_start=filler_start, filler_len=filler_len, rows=rows,
                seg=seg)


def tb_bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def segment(data, p):
    """Code blocks of one TB: list of kcols columns, each a list of Zc bits."""
    zc = p["zc"]
    blocks = []
    for block in code_blocks(tb_bits(data), p["seg"]):
        block = np.maximum(block, 0).tolist()
        blocks.append([block[j * zc:(j + 1) * zc] for j in range(p["kcols"])])
    return blocks


def to_int(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= bit << i
    return value


def pack_desc(d):
    return (1 | d["tag"] << 1 | d["mcs"] << 5 | d["rv"] << 10
            | d["start_subch"] << 12 | d["num_subch"] << 17
            | d["priority"] << 22 | d["tbs"] << 25 | d["n_id"] << 43
            | d["slot"] << 59)


def pack_cfg(cfg):
    return (cfg["subch_size"] | cfg["pscch_len3"] << 7 | cfg["pscch_prb"] << 8
            | cfg["dmrs_count"] << 13 | cfg["dmrs_id"] << 16)


def pack_seg(p, drop=False):
    if drop:
        return 1 << 35
    return (int(p["crc24"]) << 34 | p["c"] << 28 | p["kprime"] << 14
            | p["zc"] << 5 | p["kcols"])


def pack_enc(p):
    return (int(p["bg2"]) << 24 | p["zc"] << 15 | p["ils"] << 12
            | p["c"] << 6 | p["rows"])


def pack_rm(p):
    fields = [(p["c"], 6), (p["qm"], 4), (p["zc"], 9), (int(p["bg2"]), 1),
              (p["ncb"], 15), (p["k0"], 15), (p["e0"], 19), (p["e1"], 19),
              (p["c0"], 6), (p["filler_start"], 15), (p["filler_len"], 14)]
    return pack_fields(fields)


def pack_slot(d, cfg, m_sci2, p):
    fields = [(d["start_subch"], 5), (d["num_subch"], 5), (p["qm"], 4),
              (d["n_id"], 16), (d["slot"], 5), (m_sci2, 16), (p["g"], 20),
              (d["tag"], 4), (cfg["pscch_len3"], 1), (cfg["pscch_prb"], 5),
              (cfg["dmrs_count"], 3), (cfg["subch_size"], 7),
              (cfg["dmrs_id"], 16)]
    return pack_fields(fields)


def pack_fields(fields):
    value = 0
    for field, width in fields:
        assert 0 <= field < (1 << width), (field, width)
        value = value << width | field
    return value


def write_hex(path, values, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def random_desc(rng, **fixed):
    d = dict(tag=rng.randrange(16), mcs=rng.randrange(28), rv=rng.randrange(4),
             start_subch=rng.randrange(27), num_subch=rng.randrange(1, 28),
             priority=rng.randrange(8), tbs=8 * rng.randrange(3, 4000),
             n_id=rng.randrange(1 << 16), slot=rng.randrange(20))
    d.update(fixed)
    return d


def legal(desc, cfg):
    """Trim the allocation to 275 PRBs, keep C within six bits and B' a multiple of C."""
    desc["num_subch"] = max(1, min(desc["num_subch"], 275 // cfg["subch_size"]))
    desc["tbs"] = fit_tbs(desc["tbs"], desc["mcs"])
    while plan(desc, cfg, 0)["c"] > 63:
        desc["mcs"] = min(27, desc["mcs"] + 2)
        desc["tbs"] = fit_tbs(desc["tbs"], desc["mcs"])
    return desc


def random_cfg(rng, **fixed):
    cfg = dict(subch_size=rng.choice([10, 12, 15, 20, 25, 50, 75, 100]),
               pscch_len3=rng.randrange(2), pscch_prb=rng.choice([10, 12, 15, 20, 25]),
               dmrs_count=rng.choice([2, 3, 4]), dmrs_id=rng.randrange(1 << 16))
    cfg.update(fixed)
    if cfg["pscch_prb"] > cfg["subch_size"]:
        cfg["pscch_prb"] = 10
    return cfg


def fit_tbs(a, mcs):
    """The nearest size from A, up first, whose B' divides into C code blocks, as TS 38.214 sizes do."""
    for size in list(range(a, MAX_TBS + 1, 8)) + list(range(a - 8, 23, -8)):
        try:
            segmentation(size, base_graph(size, code_rate(mcs)))
            return size
        except ValueError:
            continue
    raise ValueError(f"no size near {a} divides into its code blocks")


# planner cases

def planner_cases(rng):
    tbs = []
    scis = []
    tag = 0

    def add(desc, cfg, m_sci2, sci_tag=None):
        legal(desc, cfg)
        tbs.append((desc, cfg, m_sci2))
        scis.append((desc["tag"] if sci_tag is None else sci_tag, m_sci2))

    # every MCS, both sides of the CRC16 limit, RV 0..3
    for mcs in range(28):
        for a in (3824, 3840):
            tag = (tag + 1) % 16
            add(random_desc(rng, tag=tag, mcs=mcs, tbs=a, rv=mcs % 4, num_subch=4),
                random_cfg(rng, subch_size=10), 2 * rng.randrange(200))
    # lifting sizes from small to 384 and every RV
    for a in (24, 40, 72, 136, 200, 288, 296, 560, 648, 1000, 2000, 4000,
              8000, 8424, 9000, 20000, 60000, 120000, 200000, 262136):
        for rv in range(4):
            tag = (tag + 1) % 16
            mcs = rng.randrange(28)
            add(random_desc(rng, tag=tag, mcs=mcs, tbs=a, rv=rv,
                            num_subch=rng.randrange(1, 28)),
                random_cfg(rng), 2 * rng.randrange(2398))
    # random mix
    for _ in range(150):
        tag = (tag + 1) % 16
        add(random_desc(rng, tag=tag, tbs=8 * rng.randrange(3, 32768)),
            random_cfg(rng), 2 * rng.randrange(2398))
    # extreme allocation
    tag = (tag + 1) % 16
    add(random_desc(rng, tag=tag, mcs=27, tbs=262136, num_subch=27, rv=3),
        random_cfg(rng, subch_size=10, pscch_prb=10, dmrs_count=2,
                   pscch_len3=0), 0)
    tag = (tag + 1) % 16
    add(random_desc(rng, tag=tag, mcs=0, tbs=24, num_subch=1, rv=0),
        random_cfg(rng, subch_size=10, pscch_prb=10, dmrs_count=4,
                   pscch_len3=1), 4794)

    # tag mismatch: a TB older than its SCI, then an SCI older than its TB
    tag = (tag + 1) % 16
    tbs.append((random_desc(rng, tag=tag), random_cfg(rng), 0))
    tag = (tag + 1) % 16
    add(random_desc(rng, tag=tag, tbs=4096), random_cfg(rng), 100)
    tag = (tag + 1) % 16
    scis.append((tag, 300))
    scis.append(((tag + 1) % 16, 202))
    tag = (tag + 1) % 16
    tbs.append((random_desc(rng, tag=tag, tbs=1024), random_cfg(rng), 202))
    # wrap of the tag counter with both kinds of drop
    for step in range(20):
        tag = (tag + 1) % 16
        if step % 5 == 2:
            scis.append((tag, 64))
            continue
        if step % 5 == 4:
            tbs.append((random_desc(rng, tag=tag), random_cfg(rng), 0))
            continue
        add(random_desc(rng, tag=tag), random_cfg(rng), 2 * rng.randrange(300))
    tag = (tag + 1) % 16
    add(random_desc(rng, tag=tag), random_cfg(rng), 2 * rng.randrange(300))
    return tbs, scis


def write_planner(outdir, rng):
    tbs, scis = planner_cases(rng)
    desc_lines, sci_lines = [], []
    seg, enc, rm, slot, drops = [], [], [], [], []
    for desc, cfg, _ in tbs:
        desc_lines.append(pack_cfg(cfg) << 64 | pack_desc(desc))
    for tag, m_sci2 in scis:
        sci_lines.append(tag << 16 | m_sci2)

    # pair the two queues the way the planner does
    di, si = 0, 0
    while di < len(tbs) and si < len(scis):
        desc, cfg, _ = tbs[di]
        stag, m_sci2 = scis[si]
        age = (stag - desc["tag"]) % 16
        if age == 0:
            p = plan(desc, cfg, m_sci2)
            seg.append(pack_seg(p))
            enc.append(pack_enc(p))
            rm.append(pack_rm(p))
            slot.append(pack_slot(desc, cfg, m_sci2, p))
            di += 1
            si += 1
        elif age <= 8:
            seg.append(pack_seg(None, drop=True))
            di += 1
        else:
            drops.append(stag)
            si += 1
    assert di == len(tbs) and si == len(scis), "queues must drain together"

    write_hex(os.path.join(outdir, "pl_desc.hex"), desc_lines, 96)
    write_hex(os.path.join(outdir, "pl_sci.hex"), sci_lines, 20)
    write_hex(os.path.join(outdir, "pl_seg.hex"), seg, 36)
    write_hex(os.path.join(outdir, "pl_enc.hex"), enc, 25)
    write_hex(os.path.join(outdir, "pl_rm.hex"), rm, 123)
    write_hex(os.path.join(outdir, "pl_slot.hex"), slot, 107)
    write_hex(os.path.join(outdir, "pl_drop.hex"), drops or [0], 4)
    counts = [len(desc_lines), len(sci_lines), len(seg), len(enc), len(drops)]
    write_hex(os.path.join(outdir, "pl_count.hex"), counts, 32)
    return counts


# ingress cases

class IngressCase:
    def __init__(self):
        self.beats = []
        self.segs = []
        self.writes = []
        self.ready = []
        self.descs = []
        self.block = 0
        self.index = 0

    def add_tb(self, rng, desc, cfg, drop=False, cut_after=None, drain=False,
               m_sci2=0):
        legal(desc, cfg)
        p = plan(desc, cfg, m_sci2)
        a = desc["tbs"]
        data = bytes(rng.randrange(256) for _ in range(a // 8))
        nbeats = -(-a // 128)
        tbidx = self.index & 0xFF
        self.index += 1
        self.descs.append(tbidx << 64 | pack_desc(desc))
        self.segs.append(pack_seg(p, drop))
        for n in range(nbeats):
            chunk = data[16 * n:16 * n + 16]
            tdata = int.from_bytes(chunk, "little")
            keep = (1 << len(chunk)) - 1
            user = pack_desc(desc) if n == 0 else rng.randrange(1 << 64) & ~1
            last = 1 if n == nbeats - 1 else 0
            action = 0
            if n == 0 and drain:
                action = 2
            if cut_after is not None and n == cut_after:
                action = 1
            self.beats.append(action << 209 | last << 208 | keep << 192
                              | user << 128 | tdata)
        if drop:
            return
        # a TB cut by a reset may write any prefix of these before it is lost
        for columns in segment(data, p):
            for j, column in enumerate(columns):
                self.writes.append(tbidx << 390 | self.block << 389 | j << 384
                                   | to_int(column))
            self.ready.append(tbidx << 1 | self.block)
            self.block ^= 1
        if cut_after is not None:
            self.block = 0

    def add_junk(self, rng, count):
        """Beats without start that must be discarded after a reset."""
        for _ in range(count):
            user = rng.randrange(1 << 64) & ~1
            self.beats.append(user << 128 | rng.randrange(1 << 128) | 0xFFFF << 192)

    def write(self, outdir, name):
        write_hex(os.path.join(outdir, f"{name}_beats.hex"), self.beats, 212)
        write_hex(os.path.join(outdir, f"{name}_seg.hex"), self.segs, 36)
        write_hex(os.path.join(outdir, f"{name}_wr.hex"), self.writes or [0], 398)
        write_hex(os.path.join(outdir, f"{name}_cbr.hex"), self.ready or [0], 12)
        write_hex(os.path.join(outdir, f"{name}_desc.hex"), self.descs, 72)
        counts = [len(self.beats), len(self.segs), len(self.writes),
                  len(self.ready), len(self.descs)]
        write_hex(os.path.join(outdir, f"{name}_count.hex"), counts, 32)
        return counts


def ingress_cases(rng):
    cases = {}
    cfg = dict(subch_size=10, pscch_len3=0, pscch_prb=10, dmrs_count=2, dmrs_id=0)

    # CRC16 at 3824 and CRC24A at 3840 with both base graphs
    case = IngressCase()
    for a in (3824, 3840):
        for mcs in (4, 27):
            case.add_tb(rng, random_desc(rng, tbs=a, mcs=mcs, num_subch=8), cfg)
    cases["crc"] = case

    # lifting sizes from small to 384, both graphs, byte offsets of the last beat
    case = IngressCase()
    for a in (24, 32, 48, 64, 120, 128, 136, 200, 256, 288, 296, 304, 512,
              568, 648, 1000, 1544, 2048, 3000, 3816, 4000, 5000, 8192, 8424):
        for mcs in (0, 27):
            case.add_tb(rng, random_desc(rng, tbs=a, mcs=mcs), cfg)
    cases["zc"] = case

    # multi-block TBs, BG1 and BG2
    case = IngressCase()
    for a, mcs in ((8456, 27), (16392, 20), (25608, 27), (40976, 24),
                   (4104, 1), (10752, 0), (19968, 1), (100392, 27)):
        case.add_tb(rng, random_desc(rng, tbs=fit_tbs(a, mcs), mcs=mcs), cfg)
    cases["multi"] = case

    # drops, reset inside a TB, junk after it, back to back small TBs
    case = IngressCase()
    case.add_tb(rng, random_desc(rng, tbs=2048, mcs=10), cfg)
    case.add_tb(rng, random_desc(rng, tbs=4096, mcs=10), cfg, drop=True)
    case.add_tb(rng, random_desc(rng, tbs=fit_tbs(20000, 27), mcs=27), cfg)
    case.add_tb(rng, random_desc(rng, tbs=fit_tbs(40000, 27), mcs=27), cfg,
                cut_after=12, drain=True)
    case.add_junk(rng, 3)
    case.add_tb(rng, random_desc(rng, tbs=fit_tbs(9000, 20), mcs=20), cfg)
    case.add_tb(rng, random_desc(rng, tbs=640, mcs=5), cfg, drop=True)
    for _ in range(6):
        case.add_tb(rng, random_desc(rng, tbs=8 * rng.randrange(3, 40),
                                     mcs=rng.randrange(28)), cfg)
    case.add_tb(rng, random_desc(rng, tbs=1200, mcs=3), cfg, cut_after=3,
                drain=True)
    case.add_tb(rng, random_desc(rng, tbs=1200, mcs=3), cfg)
    cases["reset"] = case

    # one long BG1 TB at Zc 384 for the code block rate
    case = IngressCase()
    case.add_tb(rng, random_desc(rng, tbs=fit_tbs(100392, 27), mcs=27, num_subch=20), cfg)
    cases["rate"] = case

    # random TB sizes of valid segmentation
    case = IngressCase()
    for _ in range(40):
        mcs = rng.randrange(28)
        a = fit_tbs(8 * rng.randrange(3, 6000), mcs)
        case.add_tb(rng, random_desc(rng, tbs=a, mcs=mcs), cfg)
    cases["random"] = case
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "ingress"))
    parser.add_argument("--seed", type=int, default=38212)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    print("planner", write_planner(args.out, rng))
    for name, case in ingress_cases(rng).items():
        print(name, case.write(args.out, name))


if __name__ == "__main__":
    main()
