import re
import sys

FAULTS = ("crossed",)

if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
    raise SystemExit("usage: netlist_faults.py SOURCE.v TARGET.v FAULT (crossed)")
source, target, fault = sys.argv[1:4]
text = open(source).read()


def data_pin(register):
    """Span of the D connection of the flip-flop that holds register."""
    match = re.search(rf"^\s*\w+\s+{re.escape(chr(92) + register)}\$\S*\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no flip-flop for {register} in {source}")
    pin = re.compile(r"\.D\((\\\S+\s|[^()]*)\)").search(text, match.end(), text.index(");", match.end()))
    if not pin:
        raise SystemExit(f"{register} has no D pin")
    return pin.span(1)


# two one-hot fill selects take each other's next state
if fault == "crossed":
    first, second = sorted((data_pin("fill_select[1]"), data_pin("fill_select[2]")))
    text = (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
            + text[first[0]:first[1]] + text[second[1]:])

open(target, "w").write(text)
