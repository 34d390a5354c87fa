import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--arrivals", help="mean clock arrivals of one corner, from flow/handoff_timing.tcl")
parser.add_argument("--no-driving-cell", action="store_true")
args = parser.parse_args()

arrivals = None
if args.arrivals:
    with open(args.arrivals) as file:
        arrivals = json.load(file)

text = open(args.sdc).read()


def fail(message):
    sys.exit(f"{args.sdc}: {message}")


# the mode's clocks are propagated once the tree is built, and the views are
# always written from the routed layout
tree = re.compile(r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                  r"\s*(set_propagated_clock \[all_clocks\])\n\}\n")
text, count = tree.subn(r"\1\n", text)
if count != 1:
    fail("expected one set_propagated_clock under ::clock_tree_built")

text = re.sub(r"^source \S*/sdc\.tcl\n", "", text, flags=re.M)

references = {}


def reference(match):
    references[match.group(1)] = match.group(2)
    return ""


text = re.sub(r"^set (\w+) \[at_mean_arrival (\w+)\]\n", reference, text, flags=re.M)


# A budget counts from the mean arrival at the flops. The timer takes a
# reference pin's late arrival for -max and its early arrival for -min, on
# inputs and outputs alike, and so do the numbers.
def budget(match):
    kind, variable, bound, value, rest = match.groups()
    if variable not in references:
        fail(f"${variable} is not set from at_mean_arrival")
    clock = references[variable]
    delay = float(value)
    if arrivals is not None:
        arrival = arrivals[clock]["late" if bound == "max" else "early"]
        delay = delay + arrival if kind == "input" else delay - arrival
    return f"set_{kind}_delay -clock {clock} -{bound} {delay:.1f} {rest}"


budget_line = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+) -(min|max) ([-\d.]+) (.*)$", re.M)
text = budget_line.sub(budget, text)

if args.no_driving_cell:
    text, count = re.subn(r"^set_driving_cell .*\n", "", text, flags=re.M)
    if not count:
        fail("no set_driving_cell to leave out")

for left in ("at_mean_arrival", "mean_clock_arrival", "{*}$", "clock_tree_built", "sdc.tcl"):
    if left in text:
        fail(f"'{left}' is left after the budgets were resolved")
if re.search(r"-reference_pin", text):
    fail("a -reference_pin is left")

if arrivals is not None:
    notes = [f"# {clock} mean arrival at the registers, {arrivals['corner']}: "
             f"late {arrivals[clock]['late']:.1f} ps, early {arrivals[clock]['early']:.1f} ps"
             for clock in sorted(set(references.values()))]
    text = "\n".join(notes) + "\n\n" + text

with open(args.output, "w") as file:
    file.write(text)
