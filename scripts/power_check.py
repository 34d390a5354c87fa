#!/usr/bin/env python3
import json
import pathlib
import sys

WINDOWS = ("full", "partial", "idle_report", "idle_quiet")
RATIO_LIMITS = {"partial": 0.40, "idle": 0.15}
SLVT_LIMIT = 25.0
UTILISATION_PLANNED = 48.0
SLOT_CYCLES = 552960
PERIOD_NS = 0.9042
# below this share of signal pins with simulated activity, the figures rest
# on OpenSTA's propagated guesses (the sign-off tool asks 95%)
MIN_ANNOTATED = 0.95
# the windows must be about as long as scripts/power_sim.sh asks
MIN_CYCLES = {"full": 4000, "partial": 6720, "idle_report": 1000, "idle_quiet": 1000}
UNITS = ("u_ldpc_encoder", "u_rate_matcher", "u_symbol_builder", "u_tb_ingress", "u_tb_planner",
         "u_congestion_limiter", "u_csr", "u_ahb_bridge", "clock tree", "top")
UNIT_COLUMNS = ("instances", "clock", "registers", "logic", "leakage", "cells", "macros")
GROUPS = {"clock": "clock network", "registers": "registers", "logic": "logic", "leakage": "leakage",
          "cells": "cells", "macros": "macros"}
# the unit tables carry four decimals in mW
ROUNDING_MW = 0.002


def read_stats(path):
    stats = {}
    for line in path.read_text().splitlines():
        key, value = line.split(maxsplit=1)
        stats[key] = value
    return stats


def read_units(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["unit", *UNIT_COLUMNS]:
        raise ValueError("no header line")
    rows = {}
    for line in lines[1:]:
        fields = line.rsplit(maxsplit=len(UNIT_COLUMNS))
        try:
            values = [int(fields[1])] + [float(field) for field in fields[2:]]
        except (IndexError, ValueError):
            raise ValueError(f"unparsed line '{line}'") from None
        if len(values) != len(UNIT_COLUMNS) or fields[0] in rows:
            raise ValueError(f"unparsed line '{line}'")
        rows[fields[0]] = dict(zip(UNIT_COLUMNS, values))
    for row in UNITS + ("total",):
        if row not in rows:
            raise ValueError(f"no row {row}")
    extra = set(rows) - set(UNITS) - {"total"}
    if extra:
        raise ValueError(f"unknown rows {', '.join(sorted(extra))}")
    return rows


def check_units(rows, cells):
    problems = []
    for row, values in rows.items():
        parts = sum(values[column] for column in ("clock", "registers", "logic", "leakage"))
        if abs(parts - values["cells"]) > ROUNDING_MW:
            problems.append(f"{row} groups add up to {parts:.4f} mW, not {values['cells']:.4f}")
    for column in UNIT_COLUMNS:
        added = sum(rows[row][column] for row in UNITS)
        if abs(added - rows["total"][column]) > (0 if column == "instances" else len(UNITS) * ROUNDING_MW):
            problems.append(f"units add up to {added:.4f} in column {column}, not {rows['total'][column]:.4f}")
    # against OpenSTA's own group table
    for column in ("cells", "macros"):
        expected = cells["total"] if column == "cells" else cells["macro"]
        if abs(rows["total"][column] - expected) > max(ROUNDING_MW, 1e-3 * expected):
            problems.append(f"total {column} {rows['total'][column]:.4f} mW against {expected:.4f} mW "
                            f"in the group table")
    return problems


def print_loads(title, names, values, labels=None):
    print()
    print(title)
    print(f"{'':22s} " + " ".join(f"{window:>11s}" for window in WINDOWS + ("idle",))
          + f" {'partial/full':>12s} {'idle/full':>9s}")
    for name in names:
        row = values[name]
        line = f"{(labels or {}).get(name, name):22s} "
        line += " ".join(f"{row[window]:11.4f}" if window in row else f"{'missing':>11s}"
                         for window in WINDOWS + ("idle",))
        ratios = [f"{100 * row[load] / row['full']:.1f}%" if load in row and row.get("full", 0) > 0 else "-"
                  for load in RATIO_LIMITS]
        print(line + f" {ratios[0]:>12s} {ratios[1]:>9s}")


def main():
    activity = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    failures = []
    power = {}
    stats = {}
    units = {}

    for window in WINDOWS:
        activity_file = activity / f"{window}_activity.tcl"
        power_file = out / f"{window}_power.json"
        stats_file = out / f"{window}_stats.txt"
        if not activity_file.is_file() or activity_file.stat().st_size == 0:
            failures.append(f"{window}: activity file {activity_file} missing or empty")
            continue
        if not power_file.is_file() or not stats_file.is_file():
            failures.append(f"{window}: no power result, see {out / (window + '_openroad.log')}")
            continue
        groups = json.loads(power_file.read_text())
        cells = {}
        for kind in ("internal", "switching", "leakage", "total"):
            cells[kind] = 1e3 * (groups["Total"][kind] - groups["Macro"][kind] - groups["Pad"][kind])
        cells["clock"] = 1e3 * groups["Clock"]["total"]
        cells["macro"] = 1e3 * groups["Macro"]["total"]
        power[window] = cells
        stats[window] = read_stats(stats_file)
        units_file = out / f"{window}_units.txt"
        if not units_file.is_file():
            failures.append(f"{window}: no unit table {units_file}")
        else:
            try:
                units[window] = read_units(units_file)
                failures += [f"{window}: {problem}" for problem in check_units(units[window], cells)]
            except ValueError as error:
                failures.append(f"{window}: unit table {units_file}: {error}")
        pins = int(stats[window]["pins"])
        annotated = int(stats[window]["annotated"])
        share = annotated / pins if pins else 0.0
        stats[window]["share"] = share
        if share < MIN_ANNOTATED:
            failures.append(f"{window}: {annotated} of {pins} pins annotated ({100 * share:.1f}%), "
                            f"below {100 * MIN_ANNOTATED:.0f}%")
        cycles = float(stats[window]["window_ns"]) / PERIOD_NS
        stats[window]["cycles"] = cycles
        if cycles < MIN_CYCLES[window] - 1:
            failures.append(f"{window}: window of {cycles:.0f} cycles, at least {MIN_CYCLES[window]} expected")

    # idle: one slot period
    if "idle_report" in power and "idle_quiet" in power:
        report_cycles = stats["idle_report"]["cycles"]
        weight = report_cycles / SLOT_CYCLES
        power["idle"] = {kind: weight * power["idle_report"][kind] + (1 - weight) * power["idle_quiet"][kind]
                         for kind in power["idle_report"]}
        stats["idle"] = {"share": min(stats["idle_report"]["share"], stats["idle_quiet"]["share"])}
        if "idle_report" in units and "idle_quiet" in units:
            units["idle"] = {row: {column: weight * units["idle_report"][row][column]
                                   + (1 - weight) * units["idle_quiet"][row][column] for column in UNIT_COLUMNS}
                             for row in UNITS + ("total",)}

    first = next(iter(stats.values()), {})
    print(f"Standard-cell power, mW (macros apart), corner {first.get('corner', '?')}, "
          f"parasitics {first.get('parasitics', '?')}")
    print(f"{'window':12s} {'cycles':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} "
          f"{'clock':>9s} {'macros':>9s} {'annotated':>9s}")
    for window in WINDOWS + ("idle",):
        if window not in power:
            print(f"{window:12s} {'missing':>7s}")
            continue
        row = power[window]
        cycles = f"{stats[window]['cycles']:7.0f}" if "cycles" in stats[window] else f"{SLOT_CYCLES:7d}"
        print(f"{window:12s} {cycles} {row['internal']:9.4f} {row['switching']:9.4f} {row['leakage']:9.4f} "
              f"{row['total']:9.4f} {row['clock']:9.4f} {row['macro']:9.4f} {100 * stats[window]['share']:8.1f}%")

    # units and groups by load
    by_unit = {row: {window: units[window][row]["cells"] for window in units} for row in UNITS + ("total",)}
    by_unit["macros"] = {window: units[window]["total"]["macros"] for window in units}
    print_loads("Standard-cell power by unit, mW (macros apart)", UNITS + ("total", "macros"), by_unit,
                {"total": "cells"})
    by_group = {group: {window: units[window]["total"][group] for window in units} for group in GROUPS}
    print_loads("Power by group, mW (dynamic power, with the leakage of every cell apart)", GROUPS, by_group, GROUPS)
    if "partial" in units and "full" in units:
        over = [row for row in UNITS if by_unit[row]["full"] > 0
                and by_unit[row]["partial"] > RATIO_LIMITS["partial"] * by_unit[row]["full"]]
        over_groups = [GROUPS[group] for group in GROUPS if group != "cells" and by_group[group]["full"] > 0
                       and by_group[group]["partial"] > RATIO_LIMITS["partial"] * by_group[group]["full"]]
        print(f"INFO above {100 * RATIO_LIMITS['partial']:.0f}% of full load at partial load: "
              f"units {', '.join(over) or 'none'}, groups {', '.join(over_groups) or 'none'}")

    print()
    for load, limit in RATIO_LIMITS.items():
        if load in power and "full" in power and power["full"]["total"] > 0:
            ratio = power[load]["total"] / power["full"]["total"]
            verdict = "PASS" if ratio <= limit else "FAIL"
            print(f"{verdict} {load} / full {100 * ratio:.2f}% (at most {100 * limit:.0f}%)")
            if verdict == "FAIL":
                failures.append(f"{load} load at {100 * ratio:.1f}% of full load")
        else:
            print(f"FAIL {load} / full not computed")
            failures.append(f"{load} / full not computed")

    design = stats.get("full") or stats.get("partial")
    if design:
        cells = int(design["cells"])
        slvt = int(design["slvt"])
        share = 100.0 * slvt / cells if cells else 100.0
        verdict = "PASS" if share <= SLVT_LIMIT and cells else "FAIL"
        print(f"{verdict} SLVT {slvt} of {cells} standard cells, {share:.1f}% (at most {SLVT_LIMIT:.0f}%)")
        if verdict == "FAIL":
            failures.append(f"SLVT share {share:.1f}%")
        utilisation = float(design["utilisation"])
        # the plan's 48% is the start of the flow (floorplan); the flow adds
        # buffers and sizes cells up after it, so this database is reported
        # against it, not held to it
        print(f"INFO utilisation {utilisation:.1f}% of the core (cells, taps and macros), "
              f"{utilisation - UTILISATION_PLANNED:+.1f} points against the 48% planned at the floorplan")
    else:
        failures.append("no design statistics")

    lanes_file = out / "partial_lanes.txt"
    lane_lines = lanes_file.read_text().splitlines() if lanes_file.is_file() else []
    rows = [line.split() for line in lane_lines if line.startswith("lane ")]
    print()
    print("Encoder lanes 2 to 7 at partial load (Zc 96), toggles over the window:")
    for line in lane_lines:
        print("  " + line)
    rotator = ("select_registers", "select_buffers", "multiplexers", "stage_registers")
    rotator_toggles = 0
    lane_outputs = 0
    lane_clocks = 0
    kinds = set()
    for row in rows:
        fields = dict(zip(row[4::2], row[5::2]))
        kind = row[2]
        kinds.add(kind)
        if kind in rotator:
            rotator_toggles += int(fields["output_toggles"])
        if kind == "clock_gates":
            lane_clocks += int(fields["output_toggles"])
        else:
            lane_outputs += int(fields["output_toggles"])
        if int(row[3]) == 0 and kind != "select_buffers":
            failures.append(f"lane {row[1]} has no {kind} in the netlist")
    if not rows or not set(rotator) | {"clock_gates", "other_cells"} <= kinds:
        print("FAIL lanes: no toggle count at partial load")
        failures.append("no lane toggle count")
    else:
        verdict = "PASS" if rotator_toggles == 0 else "FAIL"
        print(f"{verdict} review R12: {rotator_toggles} output toggles on rotator cells of lanes 2 to 7 "
              f"(select registers and buffers, multiplexers, stage registers)")
        if verdict == "FAIL":
            failures.append(f"{rotator_toggles} toggles on rotator cells of lanes 2 to 7")
        verdict = "PASS" if lane_outputs == 0 and lane_clocks == 0 else "FAIL"
        print(f"{verdict} lanes 2 to 7 neither clock nor toggle: {lane_clocks} toggles of their gated clocks, "
              f"{lane_outputs} output toggles of their other cells")
        if verdict == "FAIL":
            failures.append(f"lanes 2 to 7 clock ({lane_clocks}) or toggle ({lane_outputs})")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("power check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
