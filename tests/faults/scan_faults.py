import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import Netlist  # noqa: E402

SCAN_FAULTS = ("break", "cross_swap", "order_swap", "se_tied", "lockup_bypass", "negedge")
X_FAULTS = ("x_control",)

if len(sys.argv) != 5 or sys.argv[4] not in SCAN_FAULTS + X_FAULTS:
    raise SystemExit("usage: scan_faults.py SOURCE.v ORDER.txt TARGET.v FAULT (break cross_swap order_swap se_tied lockup_bypass negedge x_control)")
source, order_file, target, fault = sys.argv[1:5]
text = open(source).read()
netlist = Netlist(source)
chains = {}
if order_file != "-":
    for line in open(order_file):
        parts = line.split()
        chains[int(parts[1])] = parts[2:]
elif fault not in X_FAULTS:
    raise SystemExit(f"fault {fault} needs the order file of a clean run")


def statement_span(inst):
    """Start and end of the instance statement of inst in text."""
    for pattern in (re.escape("\\" + inst) + r"\s", re.escape(inst) + r"\s"):
        match = re.search(rf"^\s*\w+\s+{pattern}\s*\(", text, re.M)
        if match:
            return match.start(), text.index(");", match.end()) + 2
    raise SystemExit(f"no instance {inst} in {source}")


def set_pin(inst, pin, net):
    global text
    begin, end = statement_span(inst)
    statement, count = re.subn(rf"\.{pin}\s*\((\\\S+\s|[^()]*)\)", lambda _: f".{pin}({net})", text[begin:end])
    if count != 1:
        raise SystemExit(f"{inst} has no pin {pin}")
    text = text[:begin] + statement + text[end:]


def raw_pin(inst, pin):
    return netlist.raw[netlist.pins[inst][pin]]


def flops(index):
    return [inst for inst in chains[index] if netlist.cells[inst].startswith("SDF")]


if fault == "break":
    victim = flops(5)[len(flops(5)) // 2]
    set_pin(victim, "SI", "1'b0")
    note = f"{victim}/SI tied low"
elif fault == "cross_swap":
    first, second = flops(2)[400], flops(9)[900]
    first_si, second_si = raw_pin(first, "SI"), raw_pin(second, "SI")
    set_pin(first, "SI", second_si)
    set_pin(second, "SI", first_si)
    note = f"SI of {first} (chain 2) and {second} (chain 9) exchanged"
elif fault == "order_swap":
    chain = flops(4)
    position = len(chain) // 3
    before, first, second, after = chain[position - 1:position + 3]
    set_pin(second, "SI", raw_pin(before, "QN"))
    set_pin(first, "SI", raw_pin(second, "QN"))
    set_pin(after, "SI", raw_pin(first, "QN"))
    note = f"{first} and {second} change places on chain 4"
elif fault == "se_tied":
    victim = flops(7)[len(flops(7)) // 2]
    set_pin(victim, "SE", "1'b0")
    note = f"{victim}/SE tied low"
elif fault == "lockup_bypass":
    chain = chains[11]
    latch = next(position for position, inst in enumerate(chain) if netlist.cells[inst].startswith("DLL"))
    last_fabric, first_core = chain[latch - 1], chain[latch + 1]
    set_pin(first_core, "SI", raw_pin(last_fabric, "QN"))
    set_pin(chain[latch], "D", "1'b0")
    note = f"{first_core}/SI from {last_fabric}/QN, lockup latch {chain[latch]} left out"
elif fault == "negedge":
    victim = flops(3)[len(flops(3)) // 2]
    begin, end = statement_span(victim)
    statement = re.sub(r"^(\s*)SDFH(x\d)", r"\1SDFL\2", text[begin:end])
    text = text[:begin] + statement + text[end:]
    note = f"{victim} made a falling-edge flop ({statement.split()[0]})"
elif fault == "x_control":
    port = "lim_valid"
    drivers = [inst for inst, pins in netlist.pins.items() if pins.get("Y") == port]
    if len(drivers) != 1:
        raise SystemExit(f"{port} has {len(drivers)} cell drivers in {source}")
    set_pin(drivers[0], "Y", "planted_unused")
    text = text.replace("\n wire ", "\n wire planted_unused;\n wire planted_state;\n wire ", 1)
    text = re.sub(r"\n\s*endmodule", "\n DFFHQNx1_ASAP7_75t_R planted_x_flop (.CLK(clk),\n    .D(planted_state),\n"
                  f"    .QN(planted_state));\n BUFx2_ASAP7_75t_R planted_x_buf (.A(planted_state),\n    .Y({port}));\n"
                  "endmodule", text, count=1)
    note = f"{port} driven by planted_x_flop, a flop without reset, in place of {drivers[0]}"

with open(target, "w") as out:
    out.write(text)
print(f"{fault}: {note}")
