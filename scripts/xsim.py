import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, compile_sim, fail, need, netlist_from, run_sim, write_sim_netlist  # noqa: E402

parser = argparse.ArgumentParser(description="four-state reset check of a gate-level netlist")
parser.add_argument("source", nargs="?", default="build/flow/6_final.odb", help="database (.odb) or netlist (.v)")
parser.add_argument("--out", default="build/gate/x")
parser.add_argument("--no-reset", action="store_true", help="leave rst_n and hresetn high throughout")
parser.add_argument("--reset-cycles", type=int, default=16, help="cycles of each clock with its reset low")
parser.add_argument("--run-cycles", type=int, default=600, help="clk cycles after the release")
parser.add_argument("--timeout", type=int, default=1200, help="seconds the simulation may take")
args = parser.parse_args()

BENCH = "tests/gate/xsim_tb.sv"
INTERFACE = "doc/interface.rst"
CONTROL = re.compile(r"(valid|ready|readyout|resp)$")
EXPECTED = {"tb_tready": "clk", "lim_valid": "clk", "sci_tready": "clk", "re_tvalid": "clk", "rssi_tready": "clk",
            "ahb_hreadyout": "hclk", "ahb_hresp": "hclk"}

start = time.time()
need(BENCH, INTERFACE)
os.makedirs(args.out, exist_ok=True)
netlist_path = netlist_from(args.source, args.out)
netlist = Netlist(netlist_path)
stem = os.path.basename(netlist_path)[:-2]
outputs = {port: width for port, (direction, width) in netlist.ports.items() if direction == "output"}

# control outputs of the port table and their clocks, with the AHB outputs it groups as ahb_*
table = re.search(r"^Port list\n-+\n(.*?)\n\n[A-Z]", open(INTERFACE).read(), re.S | re.M)
if not table:
    fail(f"no port list in {INTERFACE}")
rows = [line.split(None, 3) for line in table.group(1).splitlines()
        if re.match(r"^[a-z]\w*\*?\s+(in|out|both)\s", line)]
control = {}
for row in rows:
    port, direction = row[0], row[1]
    clock = row[3].split(",")[0].strip() if len(row) > 3 else ""
    if port.endswith("*"):
        for name in sorted(outputs):
            if name.startswith(port[:-1]) and CONTROL.search(name):
                control[name] = clock
    elif direction == "out" and CONTROL.search(port):
        control[port] = clock
if control != EXPECTED:
    fail(f"control outputs of {INTERFACE} ({control}) differ from the list of this script ({EXPECTED})")
missing = [port for port in control if port not in outputs]
if missing:
    fail(f"control outputs {missing} not in the netlist")
others = sorted(port for port in outputs if port not in control)
print(f"netlist {netlist_path}: {len(netlist.cells)} cells")
print(f"control outputs: {', '.join(f'{port} ({clock})' for port, clock in control.items())}")

include = os.path.join(args.out, "xsim_outputs.svh")
with open(include, "w") as out:
    for port, clock in control.items():
        out.write(f"`CONTROL({port}, {clock})\n")
    out.write("`define REPORTS \\\n")
    out.write(" \\\n".join([f"  `REPORT({port}, {clock})" for port, clock in control.items()] +
                           [f"  `OTHER({port})" for port in others]))
    out.write("\n")

sim_netlist = os.path.join(args.out, f"{stem}_sim.v")
write_sim_netlist(netlist_path, sim_netlist)
executable = os.path.join(args.out, f"{stem}_xsim.vvp")
build_seconds = compile_sim(BENCH, sim_netlist, executable, os.path.join(args.out, f"{stem}_xsim_build.log"),
                            "xsim_tb", include_dirs=[args.out])
log = os.path.join(args.out, f"{stem}_xsim{'_no_reset' if args.no_reset else ''}.log")
lines, run_seconds = run_sim(["vvp", "-n", executable, f"+reset_cycles={args.reset_cycles}",
                              f"+run_cycles={args.run_cycles}"] + (["+no_reset"] if args.no_reset else []),
                             log, timeout=args.timeout)
if not any(line.startswith("xsim_tb done") for line in lines):
    fail(f"the bench did not finish, see {log}")

checking = next((line for line in lines if line.startswith("checking")), None)
if checking is None:
    fail(f"the bench never started its checks, see {log}")
print(checking)
seen = set()
unknown = []
for line in lines:
    match = re.match(r"control (\w+) (\w+) unknown (\d+) first (\S+) at_release (\S+) final (\S+)", line)
    if match:
        port, clock, count, first, at_release, final = match.groups()
        seen.add(port)
        count = int(count)
        if count:
            unknown.append(port)
            print(f"FAIL  {port} ({clock}): unknown from {first} ns ({count} change{'s' if count > 1 else ''} to "
                  f"unknown), {at_release} at the release, {final} at the end")
        else:
            print(f"PASS  {port} ({clock}): {at_release} at the release, known to the end, {final} at the end")
others_unknown = [line.split()[1] for line in lines if re.match(r"other \w+ unknown", line)]
print(f"data and test outputs unknown at the end (not checked): {', '.join(others_unknown) or 'none'}")
timing = f"icarus: {build_seconds:.0f} s to build, {run_seconds:.0f} s to run, {time.time() - start:.0f} s in all"
if seen != set(control):
    fail(f"no result for {', '.join(sorted(set(control) - seen))}, see {log}")
if unknown:
    print(f"FAIL  x simulation: {len(unknown)} of {len(control)} control outputs unknown after reset "
          f"({', '.join(unknown)}; {timing})")
    sys.exit(1)
print(f"PASS  x simulation: {len(control)} control outputs known from the release of each reset to the end "
      f"({timing})")
