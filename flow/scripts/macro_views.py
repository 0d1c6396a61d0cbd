#!/usr/bin/env python3
import re
import sys

USAGE = "usage: macro_views.py lef|lib SOURCE TARGET"
GATE_AREA = "0.06"


# The kit's SRAM LEFs and OpenROAD's abstract LEF state no antenna gate area,
# so the router would leave long nets into them unprotected. Every input pin
# gets a nominal gate area and the flow's antenna repair then sees it.
def add_antenna(text):
    out = []
    in_input_pin = False
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*PIN\s+\S+", line):
            in_input_pin = False
        if in_input_pin and re.match(r"\s*ANTENNAGATEAREA", line):
            continue
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            in_input_pin = True
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
    return "".join(out)


# The SRAM Liberty limits each input pin to a 0.04 ns transition, which no
# driver meets at the slow corner and which stops repair_design. The pin
# limits are dropped here and the SDC sets the real one. The library's
# default_max_transition stays.
def drop_pin_transition(text):
    return re.sub(r"^\s*max_transition\s*:\s*[0-9.eE+-]+\s*;\s*\n", "", text, flags=re.M)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "lib"):
        sys.exit(USAGE)
    kind, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    text = add_antenna(text) if kind == "lef" else drop_pin_transition(text)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
