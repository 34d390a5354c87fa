#!/usr/bin/env python3
import collections
import sys


def main():
    counts_file, names_file, net_pins_file, out_tcl, out_nets = sys.argv[1:6]
    names = [line.strip() for line in open(names_file) if line.strip()]
    with open(counts_file) as source:
        header = source.readline().split()
        if len(header) < 7 or header[:2] != ["#", "window"]:
            sys.exit(f"FAIL {counts_file}: no window header, the count is empty or cut")
        window, start_ns, end_ns = header[2], float(header[3]), float(header[4])
        rows = [line.split() for line in source]
    window_ns = end_ns - start_ns
    if window_ns <= 0:
        sys.exit(f"FAIL {counts_file}: window {start_ns} to {end_ns} ns is empty")
    if len(rows) < len(names):
        sys.exit(f"FAIL {counts_file}: {len(rows)} counts for {len(names)} nets")
    counts = {name: (int(row[0]), float(row[1])) for name, row in zip(names, rows)}
    moving = sum(1 for toggles, _ in counts.values() if toggles)
    if moving == 0:
        sys.exit(f"FAIL {counts_file}: no net toggles in the window, not even a clock")

    groups = collections.defaultdict(list)
    pins = 0
    annotated = 0
    missing = []
    with open(out_nets, "w") as nets_file:
        nets_file.write(f"# window {window} {start_ns:.3f} {end_ns:.3f}: net toggles ns_high\n")
        for line in open(net_pins_file):
            fields = line.split()
            if not fields:
                continue
            net = fields[0].replace("\\", "")
            pins += len(fields) - 1
            if net not in counts:
                missing.append(net)
                continue
            toggles, ns_high = counts[net]
            annotated += len(fields) - 1
            nets_file.write(f"{net} {toggles} {ns_high:.3f}\n")
            density = toggles / (window_ns * 1e-9)
            duty = round(min(max(ns_high / window_ns, 0.0), 1.0), 6)
            groups[(density, duty)].extend(fields[1:])

    with open(out_tcl, "w") as tcl:
        tcl.write(f"# activity of window {window}, {start_ns:.3f} to {end_ns:.3f} ns\n")
        tcl.write(f"set power_window_ns {window_ns!r}\n")
        tcl.write("# set_power_activity takes a density in transitions a user time unit\n")
        tcl.write("set power_seconds_per_unit [sta::time_ui_sta 1.0]\n")
        for (density, duty), pin_list in groups.items():
            for at in range(0, len(pin_list), 2000):
                names_list = " ".join("{" + pin.replace("\\", "") + "}" for pin in pin_list[at:at + 2000])
                tcl.write(f"set_power_activity -pins [get_pins [list {names_list}]] "
                          f"-density [expr {{{density!r} * $power_seconds_per_unit}}] -duty {duty}\n")

    print(f"window {window}: {window_ns:.3f} ns, nets {len(counts)} counted, {moving} toggling, "
          f"pins {pins}, on counted nets {annotated}, nets not counted {len(missing)}, groups {len(groups)}")
    if missing:
        print(f"nets not counted, first: {' '.join(missing[:10])}")


if __name__ == "__main__":
    main()
