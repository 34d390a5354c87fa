#!/usr/bin/env python3
import re
import sys


def main():
    netlist, net_pins, out_netlist, out_names = sys.argv[1:5]
    text = open(netlist).read()
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"FAIL no endmodule in {netlist}")

    # how the netlist spells each net: an escaped name, a plain one, or a bit of a port
    spelled = {}
    buses = {}
    for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
        name = match.group(5)
        plain = name.lstrip("\\")
        if match.group(2):
            buses[plain] = (int(match.group(3)), int(match.group(4)))
        else:
            spelled[plain] = name + " " if name.startswith("\\") else name

    nets = []
    missing = []
    for line in open(net_pins):
        fields = line.split()
        if not fields:
            continue
        name = fields[0].replace("\\", "")
        if name in spelled:
            nets.append((name, spelled[name]))
            continue
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit and bit.group(1) in buses:
            nets.append((name, f"{bit.group(1)}[{bit.group(2)}]"))
            continue
        missing.append(name)
    if missing:
        sys.exit(f"FAIL {len(missing)} nets of the database not in the netlist, e.g. {' '.join(missing[:5])}")

    lines = ["", "  // toggle counting for power (scripts/power_monitor.py)",
             '  import "DPI-C" function void power_count(input int word, input longint value, input real now);',
             '  import "DPI-C" function void power_finish();',
             "  final power_finish();"]
    for word, at in enumerate(range(0, len(nets), 64)):
        group = [spelling for _, spelling in nets[at:at + 64]]
        lines.append(f"  wire [{len(group) - 1}:0] power_word{word} = {{{', '.join(reversed(group))}}};")
        lines.append(f"  always @(power_word{word}) power_count({word}, 64'(power_word{word}), $realtime);")
    with open(out_netlist, "w") as out:
        out.write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    with open(out_names, "w") as out:
        for name, _ in nets:
            out.write(name + "\n")
    print(f"{out_netlist}: {len(nets)} nets in {(len(nets) + 63) // 64} words")


if __name__ == "__main__":
    main()
