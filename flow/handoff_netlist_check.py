import re
import sys

plain, supplied = sys.argv[1:3]


def read(path):
    text = open(path).read()
    modules = re.findall(r"^module (\S+) \(([^;]*)\);", text, re.M)
    if len(modules) != 1 or text.count("\nendmodule") != 1:
        sys.exit(f"netlist: FAIL, {path} does not hold exactly one module")
    name, ports = modules[0]
    instances = len(re.findall(r"^ \S+ \S+ \(", text, re.M))
    return name, set(port.strip() for port in ports.split(",")), instances


name, ports, instances = read(plain)
supplied_name, supplied_ports, supplied_instances = read(supplied)
problems = []
if supplied_name != name:
    problems.append(f"module {supplied_name}, not {name}")
if supplied_ports != ports | {"VDD", "VSS"}:
    problems.append(f"ports differ beyond VDD and VSS: {sorted(supplied_ports ^ (ports | {'VDD', 'VSS'}))[:10]}")
if supplied_instances != instances:
    problems.append(f"{supplied_instances} instances against {instances}")
if problems:
    sys.exit(f"netlist: FAIL, {supplied}: " + "; ".join(problems))
print(f"netlist: pass, {name} with {len(ports)} port names and {instances} instances in both, VDD and VSS besides")
