import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.block import Block  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
FILES = ("regs", "steps", "tb", "sci", "rssi", "re", "lim")


def load(folder):
    counts = [int(line, 16) for line in (folder / "count.hex").read_text().split()]
    data = {}
    for name, count in zip(FILES, counts):
        lines = [int(line, 16) for line in (folder / f"{name}.hex").read_text().split()]
        assert len(lines) == count, f"{folder.name}/{name}.hex has {len(lines)} lines, count {count}"
        data[name] = lines
    return data


def replay(data):
    """Feed the case files to the model as the testbench feeds the block."""
    block = Block()
    pointer = dict.fromkeys(FILES, 0)

    def take(name, count):
        start = pointer[name]
        pointer[name] += count
        assert pointer[name] <= len(data[name]), f"steps read past the end of {name}.hex"
        return data[name][start:pointer[name]]

    def tb(count):
        return [(line & (1 << 128) - 1, (line >> 192) & 0xFFFF, (line >> 128) & (1 << 64) - 1,
                 (line >> 208) & 1) for line in take("tb", count)]

    def sci(count):
        return [(line & 0xFFFFFFFF, (line >> 32) & 3, (line >> 34) & 1) for line in take("sci", count)]

    def rssi(count):
        return [(line & 0xFFFFFFFF, (line >> 32) & 1) for line in take("rssi", count)]

    for step in data["steps"]:
        kind, a, b, c = step >> 60, (step >> 40) & 0xFFFFF, (step >> 20) & 0xFFFFF, step & 0xFFFFF
        if kind == 1:
            block.rssi(rssi(a))
        elif kind == 2:
            block.send(tb(a), sci(b))
        elif kind == 4:
            for line in take("regs", a):
                block.write(line >> 32, line & 0xFFFFFFFF)
        elif kind == 5:
            assert block.re_count >= a and block.lim_count >= b, "a wait can never end"
        elif kind in (6, 7, 8):
            send = {6: lambda n: block.send(tb(n)), 7: lambda n: block.send((), sci(n)),
                    8: lambda n: block.rssi(rssi(n))}[kind]
            send(b)
            block.core_reset()
            send(c)
        elif kind == 9:
            block.core_reset()
            block.send(tb(b), sci(c))
        elif kind == 10:
            block.send(tb(b), sci(c))
            block.re_slots.pop()
            block.core_reset()
        elif kind == 15:
            break
        else:
            assert kind == 3, f"unknown step kind {kind}"
    for name in ("regs", "tb", "sci", "rssi"):
        assert pointer[name] == len(data[name]), f"{name}.hex has lines no step sends"

    re_lines = []
    for tdata, tuser, tlast in block.re_slots:
        re_lines += [int(l) << 72 | int(u) << 64 | int(d) for d, u, l in zip(tdata, tuser, tlast)]
    return re_lines, block.lim_words


def case_folders():
    return sorted(path.parent for path in CASES.rglob("steps.hex")
                  if all((path.parent / f"{name}.hex").exists() for name in FILES + ("count",)))


def test_cases_replay_to_their_expected_outputs():
    folders = case_folders()
    assert folders, "no case folders"
    for folder in folders:
        data = load(folder)
        re_lines, lim_words = replay(data)
        assert lim_words == data["lim"], f"{folder.name}: limits words differ"
        assert len(re_lines) == len(data["re"]), f"{folder.name}: RE beat count differs"
        for index, (ours, theirs) in enumerate(zip(re_lines, data["re"])):
            assert ours == theirs, f"{folder.name}: RE beat {index} differs"
