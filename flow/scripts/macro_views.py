#!/usr/bin/env python3
import argparse
import re
import sys

GATE_AREA = "0.06"


# Antenna gate area of every input pin of every cell in a LEF
def cell_gate_areas(path):
    areas = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)", line)
            if match and macro and pin:
                areas[(macro, pin)] = areas.get((macro, pin), 0.0) + float(match.group(1))
    return areas


# Gate area behind each pin of a hardened block, from lines of
# "PIN MASTER MTERM" for every cell input on the pin's net
def pin_gate_areas(gates_path, cell_lef):
    cells = cell_gate_areas(cell_lef)
    areas = {}
    with open(gates_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{gates_path}:{number}: expected PIN MASTER MTERM")
            pin, master, mterm = fields
            if (master, mterm) not in cells:
                sys.exit(f"{gates_path}:{number}: no antenna gate area for {master}/{mterm} in {cell_lef}")
            areas[pin] = areas.get(pin, 0.0) + cells[(master, mterm)]
    return areas


# The kit's SRAM LEFs and OpenROAD's abstract LEF state no antenna gate area,
# so the router would leave long nets into them unprotected. Every input pin
# gets the gate area behind it where that is known, and a nominal one
# otherwise, and the flow's antenna repair then sees it.
def add_antenna(text, areas):
    out = []
    in_input_pin = False
    pin = None
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            in_input_pin = False
            pin = match.group(1)
        if in_input_pin and re.match(r"\s*ANTENNAGATEAREA", line):
            continue
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            in_input_pin = True
            indent = re.match(r"\s*", line).group(0)
            area = f"{areas[pin]:.4f}" if areas.get(pin) else GATE_AREA
            out.append(f"{indent}ANTENNAGATEAREA {area} ;\n")
    return "".join(out)


# The SRAM Liberty limits each input pin to a 0.04 ns transition, which no
# driver meets at the slow corner and which stops repair_design. The pin
# limits are dropped here and the SDC sets the real one. The library's
# default_max_transition stays.
def drop_pin_transition(text):
    return re.sub(r"^\s*max_transition\s*:\s*[0-9.eE+-]+\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="run-time copies of macro views")
    parser.add_argument("kind", choices=["lef", "lib"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--gates", help="PIN MASTER MTERM lines for a hardened block's inputs")
    parser.add_argument("--cell-lef", help="the cells' LEF with their antenna gate areas")
    args = parser.parse_args()
    if bool(args.gates) != bool(args.cell_lef):
        parser.error("--gates and --cell-lef go together")

    with open(args.source) as handle:
        text = handle.read()
    if args.kind == "lef":
        areas = pin_gate_areas(args.gates, args.cell_lef) if args.gates else {}
        text = add_antenna(text, areas)
    else:
        text = drop_pin_transition(text)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
