#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from netlists import (CELL_MODELS, CHECKS, CELL_DEFINES, ROOT, SRAM_MODELS, SRAMS, CheckError,
                      absolute_path, cell_sources, module_ports, require, run, sram_sources, write_bench)

PERIOD_NS = 12.5
RESET_CYCLES = 8

# The write-out arbiter holds a frame's first tile for 1,792 cycles after the
# start, so the run is long enough to see the tile stream stall on tile_tready.
CYCLES = 2300

# Checking starts once the register after the two-stage synchroniser has
# put the top and the engines into reset and one more edge has passed, so it
# covers the rest of the reset too.
FIRST_CHECKED = 5

# SIGNALS
# Top ports, then the nets in mvc_top that carry the valid, ready, ask and
# enable outputs of the engines, the binning unit and the other units.
PORTS = ["src_tready", "fetch_valid", "tile_tvalid", "tile_tuser", "tile_tlast", "irq"]
NETS = {
    "engines": ["pix_ready", "job_ready", "job_ask", "gs_valid", "tb_p0_en", "tb_p0_we", "tb_p1_en",
                "out_avail", "out_valid", "out_last", "stat_done", "stat_drop"],
    "binning unit": ["fetch_request", "job_valid", "prim_p0_en", "prim_p0_we", "prim_p1_en",
                     "bin_p0_en", "bin_p0_we", "bin_p1_en"],
    "other units": ["pix_push", "reg_we", "cfg_prim_we", "cfg_glyph_we", "src_room", "frame_start",
                    "frame_done", "pix_valid", "gs_ready", "gs_rvalid", "glyph_p0_en", "glyph_p1_en",
                    "out_start", "out_ready"],
}

# CONFIGURATION BEATS
# Target in bits 63:62, address in 57:48, data in 31:0, src_tuser[2] set.
REGISTER, PRIMITIVE, GLYPH = 0, 1, 2


def beat(target, address, data):
    return target << 62 | address << 48 | data


# No window is configured, because the fetch port is never ready, so the
# tiles finish on their overlays alone and reach the tile stream.
BEATS = [
    beat(REGISTER, 1, 0x204080),                            # BACKGROUND
    beat(REGISTER, 4, 1),                                   # IRQ_ENABLE
    beat(PRIMITIVE, 0, 1 << 7 | 3 << 28),                   # border over tiles 0 and 1
    beat(PRIMITIVE, 1, 2 | 29 << 11 | 200 << 22),
    beat(PRIMITIVE, 2, 2 | 13 << 11 | 1 << 22),
    beat(PRIMITIVE, 3, 0xff0000),
    beat(PRIMITIVE, 4, 1 << 28),                            # text in tile 0, glyph 1
    beat(PRIMITIVE, 5, 1 | 2 << 11 | 255 << 22),
    beat(PRIMITIVE, 6, 1 | 1 << 28),
    beat(PRIMITIVE, 7, 0x00ff00),
    *[beat(GLYPH, 8 + row, bits) for row, bits in enumerate([0x3c, 0x42, 0x81, 0xff, 0x81, 0x81, 0x42, 0x3c])],
    beat(REGISTER, 2, 2),                                   # PRIM_COUNT
    beat(REGISTER, 0, 1),                                   # CONTROL: start
]


# RTL
# Icarus 13 cannot index the RTL's multidimensional packed arrays with a
# variable, so yosys (read_slang, proc) elaborates the RTL into word-level
# Verilog first. Case statements become mux trees, so an unknown select gives
# an unknown result rather than the default branch.
def elaborate(rtl, folder):
    sources = [require(p) for p in sorted(Path(rtl).glob("*/*.sv"))]
    if not sources:
        raise CheckError(f"no RTL under {rtl}")
    script = folder / "elaborate.ys"
    out = folder / "mvc_top_rtl.v"
    lines = [f"read_verilog -lib {require(CELL_MODELS / 'sky130_fd_sc_hd__blackbox.v')}"]
    lines += [f"read_verilog -lib {require(SRAM_MODELS / f'{name}.v')}" for name in SRAMS]
    lines += ["read_slang --top mvc_top " + " ".join(str(s) for s in sources),
              "hierarchy -top mvc_top", "proc", "bwmuxmap", "pmuxtree", f"write_verilog -noattr {out}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", folder / "elaborate.log", script], timeout=300, cwd=folder)
    return require(out)


def reset_bench(folder, ports, signals):
    watched = ", ".join(signal if signal in ports else f"dut.{signal}" for signal in signals)
    body = [
        f"      rst_n = cycle >= {RESET_CYCLES};",
        f"      src_tvalid = cycle >= {RESET_CYCLES + 4} && sent < {len(BEATS)};",
        f"      src_tdata = src_tvalid ? beats[sent] : 64'd0;",
        "      src_tuser = src_tvalid ? 3'b100 : 3'b000;",
        f"      #{PERIOD_NS / 2 - 1};",
        f'      $fwrite(log, "%0d %b\\n", cycle, {{{watched}}});',
        "      if (src_tvalid === 1'b1 && src_tready === 1'b1) begin",
        "        sent = sent + 1;",
        "      end",
        f"      #{PERIOD_NS / 2 + 1};",
    ]
    declarations = [f"  reg [63:0] beats [0:{len(BEATS) - 1}];", "  integer sent;"]
    setup = ['    $readmemh("beats.mem", beats);', "    sent = 0;"]
    return write_bench(folder, "four_state_bench", "mvc_top", ports, PERIOD_NS / 2, CYCLES, "controls.txt",
                       declarations, setup, body)


def widths(netlist, names):
    text = Path(netlist).read_text()
    found = {}
    for name in names:
        match = re.search(rf"^\s*(?:wire|reg|output|input)\s+(?:\[(\d+):(\d+)\]\s+)?{name}\s*;", text, re.M)
        if match is None:
            raise CheckError(f"the elaborated top has no net {name}")
        found[name] = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=absolute_path, default=ROOT / "rtl")
    parser.add_argument("--out", type=absolute_path, default=CHECKS / "four_state")
    args = parser.parse_args()

    started = time.time()
    folder = args.out
    folder.mkdir(parents=True, exist_ok=True)
    signals = PORTS + [net for group in NETS.values() for net in group]
    try:
        netlist = elaborate(args.rtl, folder)
        ports = module_ports(netlist, "mvc_top")
        sizes = widths(netlist, signals)
        (folder / "beats.mem").write_text("".join(f"{b:016x}\n" for b in BEATS))
        bench = reset_bench(folder, ports, signals)
        sources = [bench] + cell_sources() + sram_sources(folder) + [netlist]
        run(["iverilog", "-g2012", "-o", folder / "four_state.vvp", "-s", "four_state_bench", *CELL_DEFINES,
             *sources], timeout=300, cwd=folder)
        out = folder / "controls.txt"
        out.unlink(missing_ok=True)
        log = run(["vvp", "-n", folder / "four_state.vvp"], timeout=300, cwd=folder)
        fired = [line for line in log.splitlines() if "assert" in line.lower() or "error" in line.lower()]
        if fired:
            raise CheckError(f"{len(fired)} assertion messages, first: {fired[0].strip()}")
        rows = [line.split() for line in out.read_text().splitlines()] if out.exists() else []
        total = sum(sizes.values())
        if len(rows) != CYCLES or any(len(row) != 2 or len(row[1]) != total for row in rows):
            raise CheckError(f"the simulation wrote {len(rows)} of {CYCLES} samples of {total} bits")
    except (CheckError, OSError) as error:
        print(f"FAIL  four_state: {error}")
        print(f"four state: failed in {time.time() - started:.0f} s")
        return 1

    # Unknown bits by signal
    failed = 0
    offsets = {}
    position = 0
    for name in signals:
        offsets[name] = (position, position + sizes[name])
        position += sizes[name]

    def cycles_with(name, test, first=0):
        low, high = offsets[name]
        return [int(row[0]) for row in rows[first:] if test(row[1][low:high])]

    for group, names in [("ports", PORTS)] + list(NETS.items()):
        bad = []
        for name in names:
            unknown = cycles_with(name, lambda bits: any(c not in "01" for c in bits), FIRST_CHECKED)
            if unknown:
                bad.append(f"{name} at cycle {unknown[0]} and {len(unknown) - 1} more")
        bits = sum(offsets[n][1] - offsets[n][0] for n in names)
        if bad:
            print(f"FAIL  four_state/{group.replace(' ', '_')}: X or Z on {', '.join(bad)}")
            failed += 1
        else:
            print(f"PASS  four_state/{group.replace(' ', '_')}: {len(names)} signals ({bits} bits) "
                  f"known in cycles {FIRST_CHECKED} to {CYCLES - 1}")

    # The start command is the last beat, so a frame start shows that every beat landed.
    starts = cycles_with("frame_start", lambda bits: bits == "1")
    tiles = cycles_with("tile_tvalid", lambda bits: bits == "1")
    if starts:
        print(f"PASS  four_state/frame: {len(BEATS)} configuration beats, reset released in cycle "
              f"{RESET_CYCLES}, frame start in cycle {starts[0]}, first tile_tvalid in cycle "
              f"{tiles[0] if tiles else 'none'}")
    else:
        print(f"FAIL  four_state/frame: no frame started after {len(BEATS)} configuration beats")
        failed += 1
    print(f"four state: {'failed' if failed else 'passed'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
