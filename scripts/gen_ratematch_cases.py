#!/usr/bin/env python3
"""Write the rate matcher unit cases under tests/cases/ratematch/.

Each case folder holds, one hexadecimal value a line:

  count.hex  transport blocks, circulant lines, output beats, bench flags
  tb.hex     {beats[19:0], c, qm, zc, bg2, ncb, k0, e0, e1, c0,
             filler_start, filler_len} of each transport block
  cw.hex     384-bit coded buffer words, columns 2 up of every code block
  sl.hex     {count[3:0], bits[15:0]} of every expected output beat

Bench flags: bit 0 random sl_ready, bit 1 symbol builder traffic, bit 2 gaps
in the encoder writes, bit 3 report the output rate, bit 4 encoder writes
systematic columns back to back and parity columns every fourth cycle, bit 5
reset a third into the first transport block and go on with the second, bit 6
fail a transport block whose output falls below 1.8 symbols a cycle.
"""

import argparse
import os
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.ratematch import block_lengths, start_position  # noqa: E402
from model.segment import base_graph, segmentation  # noqa: E402


class Block:
    """Rate matching parameters of one transport block."""

    def __init__(self, c, qm, zc, bg2, ncb, k0, e0, e1, c0, filler_start, filler_len):
        self.c = c
        self.qm = qm
        self.zc = zc
        self.bg2 = bg2
        self.ncb = ncb
        self.k0 = k0
        self.e0 = e0
        self.e1 = e1
        self.c0 = c0
        self.filler_start = filler_start
        self.filler_len = filler_len

    @property
    def columns(self):
        return 50 if self.bg2 else 66

    def e_of(self, r):
        return self.e0 if r < self.c0 else self.e1


def segment(a, rate, qm, g, rv):
    """Parameters of a transport block from the model, None where B' does not divide into C."""
    bg = base_graph(a, rate)
    try:
        seg = segmentation(a, bg)
    except ValueError:
        return None
    lengths = block_lengths(g, seg.c, qm)
    k0 = start_position(rv, bg, seg.n, seg.zc)
    return Block(seg.c, qm, seg.zc, bg == 2, seg.n, k0, lengths[0], lengths[-1],
                 lengths.count(lengths[0]), seg.k_prime - 2 * seg.zc, seg.filler)


def sized(a, rate, qm, g, rv):
    """The first size from A up whose segments are of equal length."""
    while True:
        block = segment(a, rate, qm, g, rv)
        if block:
            return block
        a += 8


def rate_match(block, columns):
    """Bit selection (clause 5.4.2.1) and bit interleaving (clause 5.4.2.2) of every code block."""
    zc = block.zc
    out = []
    for r in range(block.c):
        words = columns[r]
        e_len = block.e_of(r)
        e = []
        j = 0
        while len(e) < e_len:
            p = (block.k0 + j) % block.ncb
            j += 1
            if block.filler_start <= p < block.filler_start + block.filler_len:
                continue
            e.append((words[p // zc] >> (p % zc)) & 1)
        rows = e_len // block.qm
        f = [0] * e_len
        for i in range(block.qm):
            for k in range(rows):
                f[i + k * block.qm] = e[i * rows + k]
        out.extend(f)
    return out


def beats(block, f):
    """Pairs of modulation symbols, first bit of each symbol at bit 0."""
    qm = block.qm
    symbols = []
    for s in range(len(f) // qm):
        value = 0
        for i in range(qm):
            value |= f[s * qm + i] << i
        symbols.append(value)
    lines = []
    for s in range(0, len(symbols), 2):
        if s + 1 < len(symbols):
            lines.append((2 << 16) | (symbols[s + 1] << 8) | symbols[s])
        else:
            lines.append((1 << 16) | symbols[s])
    return lines


def pack(block, beat_count):
    fields = [
        (beat_count, 20), (block.c, 6), (block.qm, 4), (block.zc, 9), (int(block.bg2), 1),
        (block.ncb, 15), (block.k0, 15), (block.e0, 18), (block.e1, 18), (block.c0, 6),
        (block.filler_start, 15), (block.filler_len, 14),
    ]
    value = 0
    for field, width in fields:
        assert 0 <= field < (1 << width), (field, width)
        value = (value << width) | field
    return value


def write_case(root, name, blocks, flags, rng):
    tb_lines = []
    cw_lines = []
    sl_lines = []
    for block in blocks:
        # whole words of random bits, so that bits above Zc and the filler are not zero
        columns = [[rng.getrandbits(384) for _ in range(block.columns)] for _ in range(block.c)]
        mask = (1 << block.zc) - 1
        coded = [[w & mask for w in cb] for cb in columns]
        lines = beats(block, rate_match(block, coded))
        tb_lines.append(pack(block, len(lines)))
        for cb in columns:
            cw_lines.extend(cb)
        sl_lines.extend(lines)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "count.hex"), "w") as out:
        for value in (len(tb_lines), len(cw_lines), len(sl_lines), flags):
            out.write(f"{value:08x}\n")
    with open(os.path.join(folder, "tb.hex"), "w") as out:
        out.writelines(f"{v:036x}\n" for v in tb_lines)
    with open(os.path.join(folder, "cw.hex"), "w") as out:
        out.writelines(f"{v:096x}\n" for v in cw_lines)
    with open(os.path.join(folder, "sl.hex"), "w") as out:
        out.writelines(f"{v:05x}\n" for v in sl_lines)
    print(f"{name}: {len(tb_lines)} transport blocks, {len(cw_lines)} words, {len(sl_lines)} beats")


def random_block(rng, a_range, qm=None, rv=None, res_range=(400, 2400)):
    while True:
        a = rng.randrange(a_range[0] // 8, a_range[1] // 8 + 1) * 8
        q = qm or rng.choice((2, 4, 6, 8))
        rate = rng.uniform(0.15, 0.92)
        g = q * rng.randrange(*res_range)
        block = segment(a, rate, q, g, rv if rv is not None else rng.randrange(4))
        if block and block.e0 // block.qm >= 2 and block.e1 < (1 << 18):
            return block


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "ratematch"))
    parser.add_argument("--seed", type=int, default=5421)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # both graphs, every modulation and rv, small and medium transport blocks
    mixed = []
    for qm in (2, 4, 6, 8):
        for rv in range(4):
            mixed.append(random_block(rng, (24, 3000), qm, rv))
    for qm in (2, 4, 6, 8):
        mixed.append(random_block(rng, (3900, 20000), qm, rng.randrange(4), (1500, 4000)))
    write_case(args.out, "mixed", mixed, 0, rng)

    # fillers on both sides of a column edge, odd Zc, lone last symbols, tiny buffers.
    # Zc 65 is no lifting size and the last block has Ncb below N, which the unit allows.
    edge = [
        Block(1, 2, 2, True, 100, 0, 6, 6, 1, 9, 7),
        Block(1, 8, 2, True, 100, 26, 88, 88, 1, 9, 7),
        Block(3, 6, 3, False, 198, 99, 42, 48, 1, 52, 8),
        Block(2, 4, 15, False, 990, 255, 1204, 1208, 1, 270, 30),
        Block(1, 4, 9, True, 450, 0, 60, 60, 1, 72, 0),
        Block(2, 2, 65, True, 3250, 845, 130, 134, 1, 455, 65),
        Block(1, 8, 64, False, 4224, 1088, 5000, 5000, 1, 1100, 180),
        Block(2, 6, 5, True, 250, 0, 54, 60, 1, 31, 9),
        Block(4, 2, 7, False, 462, 119, 118, 120, 2, 126, 14),
        Block(1, 8, 384, False, 25344, 12672, 16, 16, 1, 7632, 48),
        Block(2, 2, 11, True, 550, 143, 4, 6, 1, 60, 28),
        Block(1, 4, 8, False, 528, 136, 40, 40, 1, 125, 35),
        Block(1, 2, 16, False, 1051, 0, 3000, 3000, 1, 300, 20),
    ]
    write_case(args.out, "edge", edge, 0, rng)

    # back pressure, symbol builder traffic and encoder gaps together
    stress = [random_block(rng, (24, 12000), None, None, (300, 3000)) for _ in range(10)]
    write_case(args.out, "stress", stress, 0x7, rng)

    # many code blocks a transport block, so slots are reused while the readers run ahead
    blocks = [random_block(rng, (30000, 90000), None, None, (1000, 6000)) for _ in range(5)]
    blocks.append(sized(160000, 0.9, 8, 8 * 12000, 2))
    write_case(args.out, "blocks", blocks, 0x1, rng)

    # reset a third into a transport block of several code blocks, with traffic beside it
    reset = [sized(30000, 0.8, 6, 6 * 7000, 1)]
    reset.extend(random_block(rng, (24, 20000), None, None, (500, 3000)) for _ in range(3))
    write_case(args.out, "reset", reset, 0x23, rng)

    # full size at 256QAM, several code blocks, every rv
    rate = [sized(24000, 0.9, 8, 8 * 3360, rv) for rv in range(4)]
    rate.append(sized(25608, 0.93, 8, 8 * 3440, 3))
    write_case(args.out, "rate", rate, 0x18, rng)

    # the same with symbol builder traffic beside it
    write_case(args.out, "rate_traffic", rate[:2], 0x1a, rng)

    # every column of a code block in one burst of encoder writes
    write_case(args.out, "rate_burst", rate[:2], 0x8, rng)

    # 256QAM at the small lifting sizes, where a refill spans three columns
    rate_small = [
        Block(1, 8, 7, True, 350, 0, 7200, 7200, 1, 26, 30),
        Block(1, 8, 7, True, 350, 91, 7200, 7200, 1, 26, 30),
        Block(1, 8, 8, True, 400, 200, 7200, 7200, 1, 32, 32),
        Block(1, 8, 8, True, 400, 344, 6400, 6400, 1, 32, 32),
        Block(1, 8, 10, True, 500, 130, 6624, 6624, 1, 36, 44),
        Block(2, 8, 10, True, 500, 430, 3600, 3608, 1, 36, 44),
        Block(1, 8, 12, True, 600, 300, 6480, 6480, 1, 48, 48),
        Block(1, 8, 15, False, 990, 840, 6856, 6856, 1, 282, 18),
    ]
    write_case(args.out, "rate_small", rate_small, 0x48, rng)


if __name__ == "__main__":
    main()
