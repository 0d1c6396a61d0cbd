#!/usr/bin/env python3
import re
import sys

KIT = "sky130_fd_sc_hd__"


def cell_table(path):
    text = open(path).read()
    hierarchy = text.split("=== design hierarchy ===")[-1]
    cells = {}
    started = False
    for line in hierarchy.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            started = True
            continue
        if not started:
            continue
        if len(fields) != 3 or fields[2] == "submodules":
            break
        area = 0.0 if fields[1] == "-" else float(fields[1])
        cells[fields[2]] = (int(fields[0]), area)
    return cells


def kind(name):
    if not name.startswith(KIT):
        return "macro or block"
    base = name[len(KIT):].rsplit("_", 1)[0]
    if base in ("buf", "clkbuf", "dlygate4sd1", "dlygate4sd3", "dlymetal6s2s"):
        return "buffer"
    if base == "conb":
        return "tie"
    if re.match(r"s?e?df", base):
        return "flop"
    if re.match(r"s?dl(x|r|clkp)", base):
        return "latch or clock gate"
    return "logic"


def main():
    cells = cell_table(sys.argv[1])
    totals = {}
    for name, (count, area) in cells.items():
        group = totals.setdefault(kind(name), [0, 0.0])
        group[0] += count
        group[1] += area
    print(f"{'group':22s} {'cells':>8s} {'area_um2':>12s}")
    for group in ("logic", "flop", "latch or clock gate", "buffer", "tie", "macro or block"):
        count, area = totals.get(group, (0, 0.0))
        print(f"{group:22s} {count:8d} {area:12.1f}")
    logic = sum(totals.get(g, (0, 0.0))[0] for g in ("logic", "flop", "latch or clock gate"))
    print(f"{'cells without buffers':22s} {logic:8d}")


if __name__ == "__main__":
    main()
