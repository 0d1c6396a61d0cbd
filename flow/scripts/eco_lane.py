#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlists import OUTPUT_PINS, TOKEN, CheckError, parse_module  # noqa: E402

LANE = re.compile(r"^eng_blend\$mvc_engine\.u_rmw\.g_lane\[(\d+)\]\.u_blend$")
CHANGED_REGISTERS = re.compile(r"^sum\[\d+\]\$_DFF_P_$")
CHANGED_OUTPUTS = "result"


def tcl_word(text):
    return "{" + text + "}"


# CONES
# The changed logic of a lane is every gate between a register or input and
# the D pin of a sum register or a result bit. The product registers and
# their cones stay as the frozen database has them.
def lane_patch(module):
    aliases = {target: source for source, target in module.assigns}

    def canonical(bit):
        while bit in aliases:
            bit = aliases[bit]
        return bit

    drivers = {}
    flops = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        if "CLK" in pins:
            flops[name] = {pin: [canonical(b) for b in bits] for pin, bits in pins.items()}
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[canonical(bit)] = index
    register_of = {pins["Q"][0]: name for name, pins in flops.items() if "Q" in pins}

    changed = sorted(name for name in flops if CHANGED_REGISTERS.match(name))
    outputs = [(bit, canonical(bit)) for bit in module.bits(CHANGED_OUTPUTS)]
    pending = [flops[name]["D"][0] for name in changed] + [net for _, net in outputs]
    cone = set()
    while pending:
        net = pending.pop()
        if net in register_of or net[0].isdigit():
            continue
        if net not in drivers:
            raise CheckError(f"{module.name}: {net} reaches the changed logic from outside the lane")
        index = drivers[net]
        if index in cone:
            continue
        cone.add(index)
        cell, name, pins = module.instances[index]
        pending += [canonical(b) for pin, bits in pins.items() if pin not in OUTPUT_PINS for b in bits]

    cells = []
    for index in sorted(cone):
        cell, name, pins = module.instances[index]
        connections = " ".join(f"{pin} {tcl_word(canonical(bits[0]))}" for pin, bits in pins.items())
        cells.append(f"    {{{tcl_word(name)} {cell} {{{connections}}}}}")
    registers = [f"    {{{tcl_word(name)} {tcl_word(flops[name]['D'][0])} {tcl_word(flops[name]['Q'][0])}}}"
                 for name in changed]
    results = [f"    {{{tcl_word(bit)} {tcl_word(net)}}}" for bit, net in outputs]
    kept = [f"    {{{tcl_word(name)} {tcl_word(flops[name]['Q'][0])}}}" for name in sorted(set(flops) - set(changed))]
    return cells, registers, results, kept


# Yosys writes attributes, which the netlist reader does not take.
def read_netlist(path):
    tokens = TOKEN.findall(re.sub(r"\(\*.*?\*\)", " ", path.read_text(), flags=re.S))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "module":
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
        else:
            position += 1
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        lanes = sorted((int(LANE.match(name).group(1)), module) for name, module in modules.items()
                       if LANE.match(name))
        if not lanes:
            raise CheckError(f"{args.netlist} holds no blend lane")
        lines = []
        for index, module in lanes:
            cells, registers, results, kept = lane_patch(module)
            lines += [f"dict set lane_patch {index} cells {{", *cells, "}",
                      f"dict set lane_patch {index} registers {{", *registers, "}",
                      f"dict set lane_patch {index} results {{", *results, "}",
                      f"dict set lane_patch {index} kept {{", *kept, "}"]
            print(f"lane {index}: {len(cells)} gates, {len(registers)} sum registers, "
                  f"{len(kept)} registers kept")
    except (CheckError, OSError) as error:
        print(f"eco_lane: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
