import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import (OUTPUT_PINS, Netlist, compile_sim, compile_verilator, fail, netlist_from,  # noqa: E402
                          reduce_netlist, run_sim, verilator_models, write_sim_netlist)

parser = argparse.ArgumentParser(description="scan chain trace and shift simulation of a gate-level netlist")
parser.add_argument("source", nargs="?", default="build/flow/6_final.odb", help="database (.odb) or netlist (.v)")
parser.add_argument("--out", default="build/gate/scan")
parser.add_argument("--chains", type=int, default=12)
parser.add_argument("--trace-only", action="store_true")
parser.add_argument("--golden", help="chain order file of an earlier run to compare with")
parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                    help="icarus is four-state but much slower on the full design")
parser.add_argument("--seed", type=int, default=1, help="seed of the flops' random start under verilator")
parser.add_argument("--jobs", type=int, default=8, help="verilator build jobs")
parser.add_argument("--delays", action="store_true",
                    help="give every flop and latch a clock-to-output delay under verilator too (always on under "
                         "icarus); it makes the verilator build about ten times longer")
parser.add_argument("--cone", action="store_true",
                    help="simulate only the cone of the shift path, not the whole netlist")
args = parser.parse_args()

BENCH = "tests/gate/scan_tb.sv"
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

start = time.time()
os.makedirs(args.out, exist_ok=True)
netlist_path = netlist_from(args.source, args.out)
netlist = Netlist(netlist_path)
stem = os.path.basename(netlist_path)[:-2]

# net connections: the loads that pass scan data on, and the driver of every
# buffer, inverter, clock gate output and assign
loads = {}
drivers = {}
for inst, cell in netlist.cells.items():
    pins = netlist.pins[inst]
    if SCAN_FLOP.match(cell):
        loads.setdefault(pins.get("SI"), []).append((inst, "SI"))
    elif LOCKUP.match(cell):
        loads.setdefault(pins.get("D"), []).append((inst, "D"))
    elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
        loads.setdefault(pins.get("A"), []).append((inst, "A"))
    if PASS_THROUGH.match(cell) or INVERTER.match(cell):
        drivers[pins.get("Y")] = (inst, pins.get("A"), bool(INVERTER.match(cell)))
    elif CLOCK_GATE.match(cell):
        drivers[pins.get("GCLK")] = (inst, pins.get("CLK"), False)
aliases = {}
for lhs, rhs in netlist.assigns:
    aliases.setdefault(rhs, []).append(lhs)
    drivers.setdefault(lhs, (None, rhs, False))
out_ports = {f"scan_out[{index}]": index for index in range(args.chains)}
for index in range(args.chains):
    for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
        if port.split("[")[0] not in netlist.ports:
            fail(f"no port {port} in {netlist_path}")


def scan_sinks(net):
    """Scan inputs and scan_out ports reached from a net through buffers,
    inverters and assigns, each with the number of inverters on the way."""
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_ports:
            found.append(("port", current, inversions))
        for alias in aliases.get(current, []):
            queue.append((alias, inversions))
        for inst, pin in loads.get(current, []):
            cell = netlist.cells[inst]
            if pin == "A":
                queue.append((netlist.pins[inst].get("Y"), inversions + bool(INVERTER.match(cell))))
            else:
                found.append((inst, current, inversions))
    return found


def source_of(net, through_gates):
    """The port or other net a net comes from through buffers, inverters,
    assigns and (if through_gates) the clock inputs of clock gates, with the
    number of inverters and the clock gates on the way."""
    inversions, gates = 0, []
    for _ in range(500):
        if net in netlist.ports:
            return net, inversions, gates
        if net not in drivers:
            return f"net {net}", inversions, gates
        inst, upstream, inverting = drivers[net]
        if inst is not None and CLOCK_GATE.match(netlist.cells[inst]):
            if not through_gates:
                return f"clock gate {inst}", inversions, gates
            gates.append(inst)
        inversions += inverting
        net = upstream
    return f"a loop at net {net}", inversions, gates


clock_cache = {}


def clock_root(net):
    if net not in clock_cache:
        root, inversions, gates = source_of(net, True)
        clock_cache[net] = (root if not inversions % 2 else f"inverted {root}", gates)
    return clock_cache[net]


# chains
trace_start = time.time()
chain_errors = {index: [] for index in range(args.chains)}
errors = []
chains = []
on_chain = {}
for index in range(args.chains):
    net = f"scan_in[{index}]"
    members, inversions, domains = [], 0, []
    complete = False
    while True:
        sinks = scan_sinks(net)
        where = f"after {members[-1]}" if members else f"at {net}"
        if not sinks:
            chain_errors[index].append(f"no scan input or scan_out {where} (net {net})")
            break
        if len(sinks) > 1:
            chain_errors[index].append(f"{len(sinks)} scan inputs {where} ({', '.join(s[0] for s in sinks[:4])})")
            break
        inst, _, path_inversions = sinks[0]
        inversions += path_inversions
        if inst == "port":
            if out_ports[sinks[0][1]] != index:
                chain_errors[index].append(f"ends at {sinks[0][1]}")
            else:
                complete = True
            break
        if inst in on_chain:
            chain_errors[index].append(f"{inst} is already on chain {on_chain[inst]}")
            break
        on_chain[inst] = index
        members.append(inst)
        cell = netlist.cells[inst]
        domains.append((clock_root(netlist.pins[inst].get("CLK"))[0], bool(LOCKUP.match(cell))))
        if SCAN_FLOP.match(cell):
            inversions += 1
            net = netlist.pins[inst].get("QN")
        else:
            net = netlist.pins[inst].get("Q")
        if net is None:
            chain_errors[index].append(f"{inst} has no output net")
            break

    # a change of clock only after a lockup latch on the clock left behind
    for position in range(len(domains)):
        root, latch = domains[position]
        if not root in ("clk", "hclk"):
            chain_errors[index].append(f"{members[position]} is clocked from {root}")
        if position == 0:
            if latch:
                chain_errors[index].append(f"chain starts with lockup latch {members[position]}")
            continue
        before, before_latch = domains[position - 1]
        if latch and (before_latch or root != before):
            chain_errors[index].append(f"lockup latch {members[position]} on {root} after "
                                       f"{members[position - 1]} on {before}")
        if not latch and root != before and not before_latch:
            chain_errors[index].append(f"{members[position]} on {root} follows {members[position - 1]} "
                                       f"on {before} without a lockup latch")
    if domains and domains[-1][1]:
        chain_errors[index].append(f"chain ends with lockup latch {members[-1]}")
    flops = sum(1 for _, latch in domains if not latch)
    heads = []
    for root, latch in domains:
        if not latch and (not heads or heads[-1][0] != root):
            heads.append([root, 0])
        if not latch:
            heads[-1][1] += 1
    chains.append({"members": members, "flops": flops, "latches": len(members) - flops, "invert": inversions % 2,
                   "inverters": inversions - flops, "complete": complete,
                   "domains": " then ".join(f"{count} on {root}" for root, count in heads)})

scan_flops = [inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
unchained = [inst for inst in scan_flops if inst not in on_chain]
if unchained:
    errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
stray_latches = [inst for inst, cell in netlist.cells.items() if LOCKUP.match(cell) and inst not in on_chain]
if stray_latches:
    errors.append(f"{len(stray_latches)} lockup latches on no chain, first {stray_latches[0]}")

# scan enable of every scan flop and test enable of every clock gate: scan_en through buffers only
enable_faults = {}
for inst, cell in netlist.cells.items():
    if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
        root, inversions, _ = source_of(netlist.pins[inst].get("SE"), False)
        if root != "scan_en" or inversions % 2:
            enable_faults.setdefault(f"{'inverted ' if inversions % 2 else ''}{root}", []).append(inst)
for root, insts in sorted(enable_faults.items()):
    errors.append(f"SE of {len(insts)} cells from {root}, not scan_en, first {insts[0]}")
gates = sum(1 for cell in netlist.cells.values() if CLOCK_GATE.match(cell))

# order against an earlier run
order_file = os.path.join(args.out, f"{stem}_order.txt")
with open(order_file, "w") as out:
    for index, chain in enumerate(chains):
        out.write(f"chain {index} {' '.join(chain['members'])}\n")
if args.golden:
    golden = {}
    for line in open(args.golden):
        parts = line.split()
        golden[int(parts[1])] = parts[2:]
    for index, chain in enumerate(chains):
        expected = golden.get(index)
        if expected is None:
            chain_errors[index].append(f"not in {args.golden}")
        elif expected != chain["members"]:
            position = next((k for k, (a, b) in enumerate(zip(expected, chain["members"])) if a != b),
                            min(len(expected), len(chain["members"])))
            got = chain["members"][position] if position < len(chain["members"]) else "the end"
            want = expected[position] if position < len(expected) else "the end"
            chain_errors[index].append(f"order differs from {args.golden} at position {position}: "
                                       f"{got} where {want} was")
trace_seconds = time.time() - trace_start

print(f"netlist {netlist_path}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, "
      f"{len(stray_latches) + sum(c['latches'] for c in chains)} lockup latches, {gates} clock gates")
for index, chain in enumerate(chains):
    extra = f", {chain['latches']} lockup latch" if chain["latches"] else ""
    extra += f", {chain['inverters']} inverters" if chain["inverters"] else ""
    print(f"trace chain {index:2d}: {chain['flops']} flops{extra}, {chain['domains']}, "
          f"scan_out {'inverted' if chain['invert'] else 'true'}{'' if chain['complete'] else ', incomplete'}")
    for error in chain_errors[index]:
        print(f"      chain {index}: {error}")
for error in errors:
    print(f"      {error}")
total = sum(c["flops"] for c in chains)
print(f"trace: {len(chains)} chains hold {total} of {len(scan_flops)} scan flops, "
      f"lengths {min(c['flops'] for c in chains)} to {max(c['flops'] for c in chains)}, {trace_seconds:.1f} s")
if total != len(scan_flops):
    errors.append(f"the chains hold {total} flops, the netlist has {len(scan_flops)} scan flops")

traced = not errors and not any(chain_errors.values())
if not traced or args.trace_only:
    for index in range(args.chains):
        ok = not chain_errors[index]
        print(f"{'PASS' if ok else 'FAIL'}  chain {index}: {chains[index]['flops']} flops"
              f"{', trace' if ok else ', ' + chain_errors[index][0]}")
    for error in errors:
        print(f"FAIL  {error}")
    if not traced:
        bad = sum(1 for index in range(args.chains) if chain_errors[index])
        print(f"FAIL  scan: the trace fails ({bad} of {args.chains} chains, {len(errors)} other faults), "
              f"no simulation run")
        sys.exit(1)
    print(f"PASS  scan trace: {args.chains} chains, {total} scan flops (trace only, no simulation)")
    sys.exit(0)

# simulation
chain_file = os.path.join(args.out, f"{stem}_chains.txt")
with open(chain_file, "w") as out:
    for chain in chains:
        out.write(f"{chain['flops']} {chain['invert']}\n")
# The whole netlist is simulated. With --cone only the cells in the fan-in of
# the scan inputs, scan enables and clocks of the chains and of scan_out are:
# the functional D logic of a scan flop has no effect while its SE is high,
# and the trace has shown that every SE comes from scan_en. Each scan flop's D
# is then tied to its own QN, so that a flop that took D would toggle and
# spoil the pattern.
net_driver = {}
for inst, pins in netlist.pins.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            net_driver[net] = inst
for lhs, rhs in netlist.assigns:
    net_driver.setdefault(lhs, rhs)
if not args.cone:
    keep = {inst for inst in netlist.cells if netlist.pins[inst]}
    rewire = {}
else:
    keep, rewire = set(), {}
    stack = [f"scan_out[{index}]" for index in range(args.chains)]
    for chain in chains:
        for inst in chain["members"]:
            keep.add(inst)
            pins = netlist.pins[inst]
            stack += [pins.get(pin) for pin in ("SI", "SE", "CLK", "D") if pin in pins and
                      not (pin == "D" and SCAN_FLOP.match(netlist.cells[inst]))]
            if SCAN_FLOP.match(netlist.cells[inst]):
                rewire[inst] = {"D": netlist.raw[pins["QN"]]}
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets or net is None:
            continue
        seen_nets.add(net)
        driver = net_driver.get(net)
        if driver is None:
            continue
        if driver not in netlist.cells:
            stack.append(driver)
            continue
        if driver in keep:
            continue
        keep.add(driver)
        stack += [net for pin, net in netlist.pins[driver].items() if pin not in OUTPUT_PINS]
cone_netlist = os.path.join(args.out, f"{stem}_{'cone' if args.cone else 'full'}.v")
reduce_netlist(netlist, netlist_path, cone_netlist, keep, rewire)
kinds = {}
for inst in keep:
    kind = re.sub(r"x\w*$", "", netlist.cells[inst].split("_ASAP7")[0])
    kinds[kind] = kinds.get(kind, 0) + 1
print(f"simulated: {len(keep)} of {len(netlist.cells)} cells ({'shift cone' if args.cone else 'full netlist'}: "
      f"{', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:8])})")
sim_netlist = os.path.join(args.out, f"{stem}_sim.v")
# Icarus needs the delays: a flop whose clock passes more gates than its
# neighbour's would see its edge a few delta cycles late and take the
# neighbour's new value. Verilator evaluates the logic that derives the gated
# clocks before it updates any flop, so its zero-delay run has no such race
# (a race would show as a chain one flop short and fail).
delays = args.delays or args.simulator == "icarus"
sequential = write_sim_netlist(cone_netlist, sim_netlist, delays=delays)
build_log = os.path.join(args.out, f"{stem}_scan_build.log")
defines = [f"CHAINS={args.chains}"]
if args.simulator == "icarus":
    executable = os.path.join(args.out, f"{stem}_scan.vvp")
    build_seconds = compile_sim(BENCH, sim_netlist, executable, build_log, "scan_tb", defines)
    command = ["vvp", "-n", executable]
else:
    models = verilator_models(sequential, os.path.join(args.out, f"{stem}_seq_2state.v"))
    executable, build_seconds = compile_verilator(BENCH, sim_netlist, models,
                                                  os.path.join(args.out, f"{stem}_{'cone' if args.cone else 'full'}_verilator"), build_log,
                                                  "scan_tb", defines, jobs=args.jobs)
    command = [executable, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
log = os.path.join(args.out, f"{stem}_scan.log")
lines, run_seconds = run_sim(command + [f"+chains={chain_file}"], log)

results = {}
for line in lines:
    match = re.match(r"chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+) "
                     r"measured (-?\d+) (-?\d+)(.*)", line)
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:8]] + [match.group(9).strip()]
done = next((line for line in lines if line.startswith("scan_tb done")), None)
if done is None:
    fail(f"the bench did not finish, see {log}")

failed = 0
for index in range(args.chains):
    chain = chains[index]
    if index not in results:
        print(f"FAIL  chain {index}: no result in {log}")
        failed += 1
        continue
    length, compared, mismatches, unknown, first, measured_length, measured_invert, detail = results[index]
    problems = []
    if mismatches:
        problems.append(f"{mismatches} of {compared} bits wrong ({unknown} unknown), first at shift {first}: {detail}")
    if measured_length != chain["flops"]:
        problems.append(f"scan_out follows scan_in {'after ' + str(measured_length) + ' shifts' if measured_length > 0 else 'at no delay'}"
                        f", the trace has {chain['flops']} flops")
    if measured_invert != chain["invert"]:
        problems.append(f"scan_out {'inverted' if measured_invert == 1 else 'true' if measured_invert == 0 else 'unknown'}"
                        f" in simulation, trace says {'inverted' if chain['invert'] else 'true'}")
    if compared == 0 or length != chain["flops"]:
        problems.append("nothing compared")
    failed += bool(problems)
    summary = (f"{chain['flops']} flops{', 1 lockup latch' if chain['latches'] else ''}, "
               f"{'inverted' if chain['invert'] else 'true'}, {compared} bits compared, simulated length {measured_length}")
    print(f"{'FAIL' if problems else 'PASS'}  chain {index}: {summary}{'; ' + '; '.join(problems) if problems else ''}")
timing = (f"{args.simulator}{'' if delays else ' zero-delay'}: {done.split()[-2]} shifts, {build_seconds:.0f} s to build, {run_seconds:.0f} s to run, "
          f"{time.time() - start:.0f} s in all")
if failed:
    print(f"FAIL  scan shift: {failed} of {args.chains} chains fail ({timing}), see {log}")
    sys.exit(1)
print(f"PASS  scan shift: {args.chains} chains, {total} scan flops, every bit in order ({timing})")
