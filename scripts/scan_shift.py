#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlists import (CHECKS, LEVELS, CELL_DEFINES, OUTPUT_PINS, CheckError, absolute_path, cell_sources,
                      level_netlist, parse_netlist, run, sram_sources, write_bench, write_module)

CHAINS = 4
PERIOD_NS = 40
REPEATER = re.compile(r"__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")

# PATTERN
# A walking one, a run of zeros behind it, then random bits. The chains
# start unknown, so nothing before the one may read as 1.
ZEROS = 31
RANDOM_BITS = 256
SEED = 2024


# CHAIN TRACE
class Chains:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.sinks = defaultdict(list)
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.sinks[bit].append((index, pin, position))
        self.aliases = defaultdict(list)
        for source, target in module.assigns:
            self.aliases[source].append(target)

        # Both netlists must come from one build.
        for cell, name, pins in module.instances:
            block = blocks.get(cell)
            for pin, bits in pins.items() if block else []:
                declared = len(block.module.bits(pin)) if pin in block.module.ports else 0
                if len(bits) != declared:
                    raise CheckError(f"{name}/{pin} has {len(bits)} bits in {module.name} and {declared} in {cell}, "
                                     f"so the two netlists come from different builds")

    def scan_sinks(self, net, inverted, depth=0):
        found = []
        for index, pin, position in self.sinks.get(net, []):
            cell, name, pins = self.module.instances[index]
            if cell in self.blocks:
                block = self.blocks[cell]
                bit = block.module.bits(pin)[position]
                if block.module.ports.get(pin) == "input" and bit.startswith("scan_in["):
                    found.append(("block", index, bit, inverted))
            elif pin == "SCD":
                found.append(("flop", index, None, inverted))
            elif pin == "D" and LOCKUP.search(cell):
                found.append(("latch", index, None, inverted))
            elif pin == "A" and depth < 64 and REPEATER.search(cell) and "X" in pins:
                found += self.scan_sinks(pins["X"][0], inverted, depth + 1)
            elif pin == "A" and depth < 64 and INVERTER.search(cell) and "Y" in pins:
                found += self.scan_sinks(pins["Y"][0], not inverted, depth + 1)
        if depth < 64:
            for target in self.aliases.get(net, []):
                found += self.scan_sinks(target, inverted, depth + 1)
        base = net.split("[")[0]
        if self.module.ports.get(base) == "output" and base == "scan_out":
            found.append(("port", None, net, inverted))
        return found

    def trace(self, chain):
        result = {"flops": 0, "latches": 0, "blocks": [], "inverted": False, "fault": None}
        net = f"scan_in[{chain}]"
        inverted = False
        seen = set()
        while True:
            found = self.scan_sinks(net, inverted)
            if len(found) != 1:
                result["fault"] = f"net {net} reaches {len(found)} scan inputs after {result['flops']} flops"
                return result
            kind, index, bit, inverted = found[0]
            if kind == "port":
                if bit != f"scan_out[{chain}]":
                    result["fault"] = f"chain ends at {bit}"
                result["inverted"] = inverted
                return result
            if index in seen:
                result["fault"] = f"loop at {self.module.instances[index][1]}"
                return result
            seen.add(index)
            cell, name, pins = self.module.instances[index]
            if kind == "flop":
                result["flops"] += 1
                outputs = [(pins.get("Q", [None])[0], inverted), (pins.get("Q_N", [None])[0], not inverted)]
                onward = [(n, i) for n, i in outputs if n and self.scan_sinks(n, i)]
                if len(onward) != 1:
                    result["fault"] = f"{name} drives {len(onward)} scan paths after {result['flops']} flops"
                    return result
                net, inverted = onward[0]
            elif kind == "latch":
                result["latches"] += 1
                net = pins["Q"][0]
            else:
                block = self.blocks[cell]
                segment = block.chains[int(bit[8:-1])]
                if segment["fault"]:
                    result["fault"] = f"{name} {bit}: {segment['fault']}"
                    return result
                result["flops"] += segment["flops"]
                result["latches"] += segment["latches"]
                result["blocks"].append((name, segment["flops"]))
                inverted ^= segment["inverted"]
                if "scan_out" not in pins:
                    result["fault"] = f"{name} has no scan_out connection"
                    return result
                out = bit.replace("scan_in", "scan_out")
                net = pins["scan_out"][block.module.bits("scan_out").index(out)]


class Level:
    def __init__(self, module, blocks):
        self.module = module
        tracer = Chains(module, blocks)
        self.chains = [tracer.trace(chain) for chain in range(CHAINS)]


# SHIFT CONE
# Each chain is simulated alone, in its own process, with only the cells that
# reach its scan_out through scan inputs, scan enables and clock pins. The
# flops' D and DE pins and the clock gates' GATE pins are left open, because
# scan_en selects SCD and opens every gate, so a cell whose scan enable is
# not high takes an unknown value and fails the pattern.
def shift_cone(module, blocks, chain):
    drivers = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        block = blocks.get(cell)
        for pin, bits in pins.items():
            if (block.module.ports.get(pin) == "output") if block else pin in OUTPUT_PINS:
                for position, bit in enumerate(bits):
                    drivers[bit] = (index, pin, position)
    aliases = {target: source for source, target in module.assigns}

    kept = {}
    pending = [f"scan_out[{chain}]"]
    while pending:
        bit = pending.pop()
        if bit in aliases:
            pending.append(aliases.pop(bit))
            continue
        if bit not in drivers:
            continue
        index, pin, position = drivers[bit]
        cell, name, pins = module.instances[index]
        if cell in blocks:
            segment = blocks[cell].module.bits(pin)[position].replace("scan_out", "scan_in")
            scan_in = pins.get("scan_in", [])[blocks[cell].module.bits("scan_in").index(segment)]
            kept.setdefault(index, pins)
            pending += [scan_in] + pins.get("clk_core", []) + pins.get("scan_en", [])
            continue
        if index in kept:
            continue
        if "SCD" in pins:
            kept[index] = {p: b for p, b in pins.items() if p not in ("D", "DE")}
            pending += [b for p in ("SCD", "SCE", "CLK") for b in pins.get(p, [])]
        elif "GCLK" in pins:
            kept[index] = {p: b for p, b in pins.items() if p != "GATE"}
            pending += [b for p in ("CLK", "SCE") for b in pins.get(p, [])]
        else:
            kept[index] = pins
            pending += [b for p, bits in pins.items() if p not in OUTPUT_PINS for b in bits]
    return [(cell, name, kept[i]) for i, (cell, name, pins) in enumerate(module.instances) if i in kept]


# SIMULATION
def shift_bench(folder, level, module, cycles):
    ports = {name: (direction, module.widths.get(name)) for name, direction in module.ports.items()}
    body = [
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS // 2 - 5} $fwrite(log, \"%b\\n\", scan_out);",
        f"      #{PERIOD_NS // 2 + 5};",
    ]
    declarations = [f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];"]
    setup = ['    $readmemb("pattern.mem", pattern);']
    return write_bench(folder, "scan_bench", level, ports, PERIOD_NS // 2, cycles, "scan_out.txt",
                       declarations, setup, body, values={"scan_en": "1'b1", "rst_n": "1'b1"})


def streams(lengths):
    generator = random.Random(SEED)
    cycles = max(lengths) + 1 + ZEROS + RANDOM_BITS + 1
    result = []
    for length in lengths:
        bits = [1] + [0] * ZEROS + [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
        result.append(bits + [0] * (cycles - len(bits)))
    return result, cycles


def judge(chain, length, inverted, sent, seen):
    flip = {"0": "1", "1": "0"}
    seen = [flip.get(value, value) if inverted else value for value in seen]
    arrival = next((t for t, value in enumerate(seen) if value == "1"), None)
    faults = []
    if arrival != length:
        faults.append(f"the walking one arrived after {arrival} cycles" if arrival is not None
                      else "the walking one never arrived")
    expected = sent[:1 + ZEROS + RANDOM_BITS]
    got = seen[length:length + len(expected)]
    wrong = sum(1 for a, b in zip(expected, got) if str(a) != b) + len(expected) - len(got)
    if wrong:
        faults.append(f"{wrong} of {len(expected)} pattern bits wrong at scan_out[{chain}]")
    unknown = sum(1 for value in got if value not in "01")
    if unknown:
        faults.append(f"{unknown} unknown")
    return faults


def simulate_chain(folder, level, module, blocks, chain, pattern, cycles):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "pattern.mem").write_text("".join(f"{bit << chain:0{CHAINS}b}\n" for bit in pattern))
    cones = [(module, shift_cone(module, blocks, chain))]
    cones += [(block.module, shift_cone(block.module, {}, chain)) for block in blocks.values()]
    files = [write_module(m, cells, folder / f"{m.name}_shift.v") for m, cells in cones]
    srams = [name for m, cells in cones for cell, name, pins in cells if cell.startswith("sky130_sram_")]
    bench = shift_bench(folder, level, module, cycles)
    sources = [bench] + cell_sources() + (sram_sources(folder) if srams else []) + files
    started = time.time()
    run(["iverilog", "-g2005", "-o", folder / "scan.vvp", "-s", "scan_bench", *CELL_DEFINES, *sources],
        timeout=300, cwd=folder)
    out = folder / "scan_out.txt"
    out.unlink(missing_ok=True)
    run(["vvp", "-n", folder / "scan.vvp"], timeout=600, cwd=folder)
    rows = out.read_text().split() if out.exists() else []
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        raise CheckError(f"chain {chain}: the simulation wrote {len(rows)} of {cycles} samples")
    return [row[CHAINS - 1 - chain] for row in rows], sum(len(cells) for m, cells in cones), time.time() - started


def simulate(folder, level, module, blocks, chains):
    lengths = [c["flops"] for c in chains]
    patterns, cycles = streams(lengths)
    with ThreadPoolExecutor(max_workers=CHAINS) as pool:
        jobs = [pool.submit(simulate_chain, folder / f"chain{i}", level, module, blocks, i, patterns[i], cycles)
                for i in range(CHAINS)]
        results = [job.result() for job in jobs]
    print(f"      {level}: {cycles} shift cycles at {1000 // PERIOD_NS} MHz, one process per chain with "
          f"{', '.join(str(r[1]) for r in results)} instances, longest {max(r[2] for r in results):.0f} s")
    return [judge(i, lengths[i], chains[i]["inverted"], patterns[i], results[i][0]) for i in range(CHAINS)]


# LEVELS
def check_level(level, traced, blocks, folder):
    failed = 0
    for i, chain in enumerate(traced.chains):
        if chain["fault"]:
            print(f"FAIL  {level}/chain{i}: {chain['fault']}")
            failed += 1
    if failed:
        return failed
    results = simulate(folder, level, traced.module, blocks, traced.chains)
    for i, (chain, faults) in enumerate(zip(traced.chains, results)):
        parts = f", through {', '.join(f'{n} ({f})' for n, f in chain['blocks'])}" if chain["blocks"] else ""
        latches = f"{chain['latches']} lockup latch" + ("es" if chain["latches"] != 1 else "")
        detail = (f"{chain['flops']} flops and {latches}{parts}, "
                  f"walking one and {RANDOM_BITS} random bits after exactly {chain['flops']} cycles")
        if faults:
            detail = f"{chain['flops']} flops in the netlist; " + "; ".join(faults)
        print(f"{'FAIL' if faults else 'PASS'}  {level}/chain{i}: {detail}")
        failed += bool(faults)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", metavar="mvc_engine|mvc_top")
    parser.add_argument("--engine-netlist", type=absolute_path)
    parser.add_argument("--top-netlist", type=absolute_path)
    parser.add_argument("--out", type=absolute_path, default=CHECKS / "scan_shift")
    args = parser.parse_args()
    levels = args.levels or LEVELS
    if set(levels) - set(LEVELS):
        parser.error(f"unknown level: {', '.join(sorted(set(levels) - set(LEVELS)))}")

    started = time.time()
    failed = 0
    try:
        engine_netlist, source = level_netlist("mvc_engine", args.engine_netlist, args.out)
        print(f"      mvc_engine netlist from {source}: {engine_netlist}")
        engine_modules = parse_netlist(engine_netlist)
        if "mvc_engine" not in engine_modules:
            raise CheckError(f"{engine_netlist} holds no mvc_engine")
        engine = Level(engine_modules["mvc_engine"], {})
        if "mvc_engine" in levels:
            failed += check_level("mvc_engine", engine, {}, args.out / "mvc_engine")
        if "mvc_top" in levels:
            top_netlist, source = level_netlist("mvc_top", args.top_netlist, args.out)
            print(f"      mvc_top netlist from {source}: {top_netlist}")
            modules = parse_netlist(top_netlist)
            if "mvc_top" not in modules:
                raise CheckError(f"{top_netlist} holds no mvc_top")
            blocks = {"mvc_engine": engine}
            failed += check_level("mvc_top", Level(modules["mvc_top"], blocks), blocks, args.out / "mvc_top")
    except (CheckError, OSError) as error:
        print(f"FAIL  scan_shift: {error}")
        failed += 1
    print(f"scan shift: {'failed' if failed else 'passed'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
