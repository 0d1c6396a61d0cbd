#!/usr/bin/env python3
import argparse
import random
import sys
import time
from pathlib import Path

from netlists import (BUILD, CHECKS, CELL_DEFINES, CheckError, absolute_path, cell_sources, module_ports,
                      require, run, sram_sources, write_bench, write_netlist)

LATENCY = 4
BITS = 144
PERIOD_NS = 12.5
SEED = 80

# RESET SEQUENCE
# Cycles at which rst_n changes, so that data crosses the first reset, a
# pulse in mid-traffic and the cycles just after each release.
RESET_CHANGES = {0: 0, 12: 1, 80: 0, 86: 1}
CYCLES = 200


DATABASES = {"place": "4_place.odb", "final": "6_final.odb"}


def choose_netlists(stage, top_given, engine_given, folder):
    if top_given or engine_given:
        return require(top_given or BUILD / "mvc_top" / "1_synth.v"), \
            require(engine_given or BUILD / "mvc_engine" / "1_synth.v"), "given"
    if stage == "latest":
        finals = [BUILD / level / DATABASES["final"] for level in ("mvc_top", "mvc_engine")]
        stage = "final" if all(p.exists() for p in finals) else "synth"
    if stage == "synth":
        return require(BUILD / "mvc_top" / "1_synth.v"), require(BUILD / "mvc_engine" / "1_synth.v"), "1_synth.v"
    written = [write_netlist(require(BUILD / level / DATABASES[stage]), folder / f"{level}_{stage}.v")
               for level in ("mvc_top", "mvc_engine")]
    return written[0], written[1], DATABASES[stage]


def bus_bench(folder, ports):
    body = [
        "      {bus_in_side, bus_in_data} = sent[cycle];",
        "      rst_n = !reset_low[cycle];",
        f"      #{PERIOD_NS / 2 - 1} $fwrite(log, \"%h\\n\", {{bus_out_side, bus_out_data}});",
        f"      #{PERIOD_NS / 2 + 1};",
    ]
    declarations = [f"  reg [{BITS - 1}:0] sent [0:{CYCLES - 1}];", f"  reg reset_low [0:{CYCLES - 1}];"]
    setup = ['    $readmemh("bus_in.mem", sent);', '    $readmemb("reset.mem", reset_low);']
    return write_bench(folder, "bus_bench", "mvc_top", ports, PERIOD_NS / 2, CYCLES, "bus_out.txt",
                       declarations, setup, body)


def bit_name(bit):
    return f"bus_out_data[{bit}]" if bit < 128 else f"bus_out_side[{bit - 128}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=["latest", "synth", "place", "final"], default="latest")
    parser.add_argument("--top-netlist", type=absolute_path)
    parser.add_argument("--engine-netlist", type=absolute_path)
    parser.add_argument("--out", type=absolute_path, default=CHECKS / "bus_latency")
    args = parser.parse_args()

    started = time.time()
    folder = args.out
    folder.mkdir(parents=True, exist_ok=True)
    try:
        top, engine, source = choose_netlists(args.stage, args.top_netlist, args.engine_netlist, folder)
        print(f"      netlists from {source}: {top}, {engine}")
        ports = module_ports(top, "mvc_top")
        for name in ("bus_in_data", "bus_in_side", "bus_out_data", "bus_out_side", "clk_core", "rst_n"):
            if name not in ports:
                raise CheckError(f"mvc_top has no port {name}")

        # Stimulus
        generator = random.Random(SEED)
        sent = [generator.getrandbits(BITS) for _ in range(CYCLES)]
        (folder / "bus_in.mem").write_text("".join(f"{word:036x}\n" for word in sent))
        level = 1
        low = []
        for cycle in range(CYCLES):
            level = RESET_CHANGES.get(cycle, level)
            low.append("0" if level else "1")
        (folder / "reset.mem").write_text("\n".join(low) + "\n")

        bench = bus_bench(folder, ports)
        sources = [bench] + cell_sources() + sram_sources(folder) + [top, engine]
        run(["iverilog", "-g2005", "-o", folder / "bus.vvp", "-s", "bus_bench", *CELL_DEFINES, *sources],
            timeout=300, cwd=folder)
        out = folder / "bus_out.txt"
        out.unlink(missing_ok=True)
        run(["vvp", "-n", folder / "bus.vvp"], timeout=300, cwd=folder)
        rows = out.read_text().split() if out.exists() else []
        if len(rows) != CYCLES:
            raise CheckError(f"the simulation wrote {len(rows)} of {CYCLES} samples")
    except (CheckError, OSError) as error:
        print(f"FAIL  bus_latency: {error}")
        print(f"bus latency: failed in {time.time() - started:.0f} s")
        return 1

    # Every bit against every cycle
    wrong = {}
    unknown = 0
    for cycle in range(LATENCY, CYCLES):
        row = rows[cycle]
        if any(c not in "0123456789abcdef" for c in row):
            unknown += 1
            continue
        difference = int(row, 16) ^ sent[cycle - LATENCY]
        for bit in range(BITS):
            if difference >> bit & 1:
                wrong.setdefault(bit, 0)
                wrong[bit] += 1

    # Latency of each wrong bit, for the report
    def measured(bit):
        for delay in range(0, 9):
            if all(int(rows[c], 16) >> bit & 1 == sent[c - delay] >> bit & 1
                   for c in range(8, CYCLES) if all(x in "0123456789abcdef" for x in rows[c])):
                return f"{delay} cycles"
        return "no fixed latency"

    checked = CYCLES - LATENCY
    resets = ", ".join(f"{'low' if v == 0 else 'high'} at {c}" for c, v in RESET_CHANGES.items())
    failed = 0
    if unknown:
        print(f"FAIL  bus_latency/unknown: {unknown} of {checked} samples hold X or Z")
        failed += 1
    if wrong:
        listed = ", ".join(f"{bit_name(b)} {measured(b)}" for b in sorted(wrong)[:8])
        more = f" and {len(wrong) - 8} more" if len(wrong) > 8 else ""
        print(f"FAIL  bus_latency/bits: {len(wrong)} of {BITS} bits differ from the input "
              f"{LATENCY} cycles earlier ({listed}{more})")
        failed += 1
    if not failed:
        print(f"PASS  bus_latency: {BITS} bits equal the input exactly {LATENCY} cycles earlier in each of "
              f"{checked} cycles of random data, rst_n {resets}")
    print(f"bus latency: {'failed' if failed else 'passed'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
