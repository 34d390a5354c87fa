import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = f"{FLOW_HOME}/platforms/asap7/verilog/stdcell"
COMBINATIONAL_MODELS = [f"{MODEL_DIR}/{name}" for name in (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)]
SEQUENTIAL_MODEL = f"{MODEL_DIR}/asap7sc7p5t_SEQ_RVT_TT_220101.v"
# Icarus takes the kit's own four-state models (UDPs, flops start unknown),
# the kit's ICG model included: it stands in for tb/macros/ICGx1_ASAP7_75t_R.sv,
# which has the same name. Verilator cannot take the kit's sequential UDPs and
# gets the two-state models of verilator_models() instead.
MODEL_FILES = COMBINATIONAL_MODELS + [SEQUENTIAL_MODEL]
MACRO_DIR = "tb/macros"

# clock to output of every flop and latch in simulation, in ns
CLOCK_TO_OUTPUT = 0.02

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
# cells without logic: taps, fillers, decaps (and anything else without pins)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing file {path}")


def macro_models():
    if not os.path.isdir(MACRO_DIR):
        fail(f"missing folder {MACRO_DIR}")
    models = sorted(f"{MACRO_DIR}/{name}" for name in os.listdir(MACRO_DIR)
                    if name.endswith(".sv") and not name.startswith("ICG"))
    if not models:
        fail(f"no macro models in {MACRO_DIR}")
    return models


def netlist_from(source, out_dir):
    """The netlist of a database (written with OpenROAD) or a netlist as it is."""
    need(source)
    if source.endswith(".v"):
        return source
    if not source.endswith(".odb"):
        fail(f"{source} is neither a database (.odb) nor a netlist (.v)")
    target = os.path.join(out_dir, os.path.basename(source)[:-len(".odb")] + ".v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {source}\nwrite_verilog {target}\n")
    if os.path.exists(target):
        os.remove(target)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(target):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"openroad could not write the netlist of {source}")
    return target


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """A flat structural netlist: ports, cells, pin connections and assigns.
    Escaped names are kept without their backslash."""

    def __init__(self, path):
        need(path)
        text = open(path).read()
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
        match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not match:
            fail(f"no module in {path}")
        self.top = match.group(1)
        body = match.group(3)
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []
        # the text of each net as the netlist writes it, escaped or not
        self.raw = {}
        # escaped names end at white space, so a statement ends at the first ';' outside one
        for statement in re.finditer(r"((?:\\\S+\s|[^;\\])+);", body):
            statement = statement.group(1).strip()
            head = statement.split(None, 1)[0] if statement else ""
            if head in ("input", "output", "inout"):
                parts = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
                width = abs(int(parts.group(3)) - int(parts.group(4))) + 1 if parts.group(2) else 1
                self.ports[name(parts.group(5))] = (head, width)
            elif head == "wire" or not head:
                continue
            elif head == "assign":
                lhs, rhs = statement[len("assign"):].split("=", 1)
                self.assigns.append((name(lhs), name(rhs)))
            else:
                parts = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
                if not parts:
                    fail(f"unparsed statement in {path}: {statement[:120]}")
                inst = name(parts.group(2))
                self.cells[inst] = parts.group(1)
                self.pins[inst] = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", parts.group(3)):
                    self.pins[inst][pin] = name(net)
                    self.raw.setdefault(name(net), net.strip() + (" " if net.startswith("\\") else ""))


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def reduce_netlist(netlist, source, target, keep, rewire):
    """A copy of a netlist with only the instances in keep, and with the pins in
    rewire ({instance: {pin: net}}, nets as the netlist writes them)
    connected elsewhere. Ports, wires and
    assigns stay as they are."""
    text = open(source).read()
    match = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    head, body = text[:match.end()], text[match.end():]
    pieces, dropped = [head], 0
    position = 0
    for statement in re.finditer(r"((?:\\\S+\s|[^;\\])+);", body):
        inner = statement.group(1)
        words = inner.split(None, 2)
        if words and words[0] not in ("input", "output", "inout", "wire", "assign", "endmodule") and len(words) > 1:
            inst = name(re.match(r"\s*\S+\s+(\\\S+\s|\S+)", inner).group(1))
            if inst in netlist.cells:
                pieces.append(body[position:statement.start()])
                position = statement.end()
                if inst not in keep:
                    dropped += 1
                    continue
                for pin, net in rewire.get(inst, {}).items():
                    inner, count = re.subn(rf"\.{pin}\s*\((\\\S+\s|[^()]*)\)", lambda _: f".{pin}({net})", inner)
                    if count != 1:
                        fail(f"{inst} has no pin {pin} to connect to {net}")
                pieces.append(inner + ";")
    pieces.append(body[position:])
    with open(target, "w") as out:
        out.write("".join(pieces))
    return dropped


def write_sim_netlist(source, target, delays=True):
    """A copy for simulation: cells without logic left out, every cell on the
    RVT model of its name, and every flop and latch through a wrapper that
    gives it a clock-to-output delay. Returns the sequential cells used."""
    text = open(source).read()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    # taps, fillers and decaps, and any other instance without connections
    text, dropped = re.subn(r"^\s*\w+\s+(?:\\\S+\s|\S+)\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.M))
    left = sorted(cell for cell in used if PHYSICAL_ONLY.match(cell))
    if left:
        fail(f"cells without logic but with connections in {source}: {', '.join(left)}")
    sequential = sorted(cell for cell in used if SEQUENTIAL.match(cell) and not cell.startswith("ICG"))
    if delays:
        for cell in sequential:
            text = re.sub(rf"^(\s*){cell}(\s)", rf"\1{cell}_delayed\2", text, flags=re.M)
    with open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(text)
        if delays:
            out.write(delay_wrappers(sequential))
    return sorted(cell for cell in used if SEQUENTIAL.match(cell))


def model_ports(cell):
    """Ports and outputs of a cell in the kit's sequential model file."""
    seq = open(SEQUENTIAL_MODEL).read()
    match = re.search(rf"module\s+{cell}\s*\((.*?)\);(.*?)endmodule", seq, re.S)
    if not match:
        fail(f"no model of {cell} in {SEQUENTIAL_MODEL}")
    ports = [port.strip() for port in match.group(1).split(",")]
    outputs = re.findall(r"^\s*output\s+([\w\s,]+);", match.group(2), re.M)
    outputs = [port.strip() for group in outputs for port in group.split(",")]
    return ports, outputs


def delay_wrappers(cells):
    # Without it, a flop whose clock passes more buffers or gates than its
    # neighbour's sees its edge a few delta cycles late and may already take
    # the neighbour's new output, a race zero-delay models do not resolve.
    # The clock gates are not wrapped: their output is a clock.
    text = "\n`timescale 1ns/1ps\n"
    for cell in cells:
        ports, outputs = model_ports(cell)
        inner = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
        text += f"module {cell}_delayed ({', '.join(ports)});\n"
        for port in ports:
            text += f"  {'output' if port in outputs else 'input'} {port};\n"
        for port in outputs:
            text += f"  wire {port}_cell;\n  assign #{CLOCK_TO_OUTPUT} {port} = {port}_cell;\n"
        text += f"  {cell} model ({inner});\nendmodule\n"
    return text


def verilator_models(cells, target):
    """Two-state models of the sequential cells for Verilator, which does not
    take the kit's sequential UDPs."""
    text = "`timescale 1ns/1ps\n// two-state models of the kit's sequential cells, for Verilator only\n"
    for cell in cells:
        ports, outputs = model_ports(cell)
        out = outputs[0]
        head = f"module {cell} ({', '.join(ports)});\n" + "".join(
            f"  {'output reg' if port in outputs else 'input'} {port};\n" for port in ports)
        invert = "~" if out == "QN" else ""
        edge = "negedge" if re.match(r"^(DFFL|SDFL)", cell) else "posedge"
        if cell.startswith("ICG"):
            body = ("  reg enable;\n  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                    "  always @(CLK or enable) GCLK = CLK & enable;\n")
        elif cell.startswith("SDF"):
            body = f"  always @({edge} CLK) {out} <= {invert}(SE ? SI : D);\n"
        elif cell.startswith("DFFASR"):
            body = (f"  always @({edge} CLK or negedge RESETN or negedge SETN)\n"
                    f"    if (!RESETN) {out} <= {invert}1'b0;\n    else if (!SETN) {out} <= {invert}1'b1;\n"
                    f"    else {out} <= {invert}D;\n")
        elif cell.startswith("DFF"):
            body = f"  always @({edge} CLK) {out} <= {invert}D;\n"
        elif cell.startswith("DHL"):
            body = f"  always @(CLK or D) if (CLK) {out} = {invert}D;\n"
        elif cell.startswith("DLL"):
            body = f"  always @(CLK or D) if (!CLK) {out} = {invert}D;\n"
        else:
            fail(f"no two-state model for {cell}")
        text += head + body + "endmodule\n"
    with open(target, "w") as out_file:
        out_file.write(text)
    return target


def run_logged(command, log, what, timeout=None):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{what} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        lines = open(log).read().splitlines()
        print("\n".join(line for line in lines if "sorry: ifnone" not in line)[-3000:])
        fail(f"{what} exited with {result.returncode}, see {log}")
    return time.time() - start


def compile_sim(bench, sim_netlist, executable, log, top, defines=(), include_dirs=(), extra=()):
    need(bench, sim_netlist, *MODEL_FILES)
    command = ["iverilog", "-g2012", "-o", executable, "-s", top] + [f"-D{define}" for define in defines] + \
        [f"-I{folder}" for folder in include_dirs] + [bench, sim_netlist] + list(extra) + MODEL_FILES + \
        macro_models()
    return run_logged(command, log, "iverilog")


def compile_verilator(bench, sim_netlist, models, folder, log, top, defines=(), jobs=8):
    # Verilator is two-state. Flops start at random values, and the simulation
    # cannot show an unknown.
    need(bench, sim_netlist, models, *COMBINATIONAL_MODELS)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "--top-module", top, "-Mdir", folder, "-o", top] + [f"-D{define}" for define in defines] + \
        [bench, sim_netlist, models] + COMBINATIONAL_MODELS + macro_models()
    seconds = run_logged(command, log, "verilator")
    executable = os.path.join(folder, top)
    if not os.path.isfile(executable):
        fail(f"verilator built no {executable}, see {log}")
    return executable, seconds


def run_sim(command, log, timeout=3600):
    start = time.time()
    run_logged(command, log, os.path.basename(command[0]), timeout)
    return open(log).read().splitlines(), time.time() - start
