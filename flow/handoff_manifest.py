import glob
import os
import re
import sys

out, build, power, seconds = sys.argv[1:5]

views = [
    ("gds/havant_sltx.gds", "layout"),
    ("lef/havant_sltx.lef", "abstract"),
    ("lib/havant_sltx_func_ss.lib", "timing model, func, SS"),
    ("lib/havant_sltx_func_ff.lib", "timing model, func, FF"),
    ("netlist/havant_sltx.v", "netlist"),
    ("netlist/havant_sltx_pg.v", "netlist with supplies"),
    ("spef/havant_sltx_ss.spef", "parasitics, SS"),
    ("spef/havant_sltx_ff.spef", "parasitics, FF (the same extraction)"),
    ("sdc/havant_sltx_func_ss.sdc", "constraints, func, SS"),
    ("sdc/havant_sltx_func_ff.sdc", "constraints, func, FF"),
    ("sdc/havant_sltx_shift_ss.sdc", "constraints, shift, SS"),
    ("sdc/havant_sltx_shift_ff.sdc", "constraints, shift, FF"),
    ("reports/timing/func_ss_setup.txt", "setup, func, SS"),
    ("reports/timing/func_ff_hold.txt", "hold, func, FF"),
    ("reports/timing/shift_ss_setup.txt", "setup, shift, SS"),
    ("reports/timing/shift_ff_hold.txt", "hold, shift, FF"),
]
lines = [f"havant_sltx hand-off from {os.path.realpath(build)}", ""]
missing = []
for path, what in views:
    full = os.path.join(out, path)
    if not os.path.isfile(full):
        missing.append(path)
        continue
    lines.append(f"{os.path.getsize(full):>12,}  {path:<36} {what}")

powers = sorted(glob.glob(os.path.join(out, "reports/power/*")))
for full in powers:
    lines.append(f"{os.path.getsize(full):>12,}  {os.path.relpath(full, out):<36} power")
if not powers:
    lines.append(f"{'':>12}  reports/power/ missing, no make power output in {power}")

lines.append("")
for log in sorted(glob.glob(os.path.join(out, "logs/read_*.log"))):
    for line in open(log):
        if re.match(r"(read |lef: |gds: |netlist: |timing: )", line):
            lines.append(f"{os.path.basename(log)[:-4]}: {line.strip()}")
lines.append("")
lines.append(f"built in {seconds} s")

with open(os.path.join(out, "manifest.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
if missing:
    sys.exit(f"handoff: views missing: {', '.join(missing)}")
