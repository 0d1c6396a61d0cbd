#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

# The packet bus's own numbering: data[k] is bit k, side[k] is bit 128+k.
BITS = [f"data[{k}]" for k in range(128)] + [f"side[{k}]" for k in range(16)]
EDGES = {"west": "bus_in_", "east": "bus_out_"}
TOLERANCE_UM = 0.001


# DATABASE DUMP
# This part runs inside openroad's Python.
def dump(db_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"design": block.getName(), "die": box(block.getDieArea()), "pins": {}, "engines": {}}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("bus_"):
            continue
        facts["pins"][bterm.getName()] = [
            {"box": box(shape), "layer": shape.getTechLayer().getName()}
            for pin in bterm.getBPins() for shape in pin.getBoxes()]
    for inst in block.getInsts():
        if inst.getMaster().getName() != "mvc_engine":
            continue
        facts["engines"][inst.getName()] = {
            "box": box(inst.getBBox()),
            "pins": {i.getMTerm().getName(): box(i.getBBox()) for i in inst.getITerms()
                     if i.getMTerm().getName().startswith("bus_")}}
    with open(out_path, "w") as handle:
        json.dump(facts, handle)


def read_facts(db_path):
    from netlists import CheckError, tool

    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "pins.json"
        command = [tool("openroad"), "-python", "-no_splash", str(Path(__file__).resolve()),
                   "--dump", str(db_path), str(out)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not out.exists():
            raise CheckError(f"openroad could not read {db_path}: {result.stderr.strip()[-400:]}")
        return json.loads(out.read_text())


# ORDER TABLES
def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def edge_table(facts, edge):
    rows = []
    missing = []
    for bit, name in enumerate(BITS):
        pin = EDGES[edge] + name
        shapes = facts["pins"].get(pin)
        if not shapes:
            missing.append(pin)
            continue
        x, y = centre(shapes[0]["box"])
        rows.append({"bit": bit, "pin": pin, "layer": shapes[0]["layer"], "x": x, "y": y})
    return rows, missing


def write_table(path, rows):
    lines = ["bit  pin  layer  x_um  y_um"]
    lines += [f"{r['bit']}  {r['pin']}  {r['layer']}  {r['x']:.3f}  {r['y']:.3f}" for r in rows]
    path.write_text("\n".join(lines) + "\n")
    return lines


def check_level(level, facts, folder, report):
    die = facts["die"]
    tables = {}
    for edge in EDGES:
        rows, missing = edge_table(facts, edge)
        if missing:
            report(False, f"{level}/{edge}", f"{len(missing)} bus pins missing, first {missing[0]}")
            continue
        tables[edge] = rows
        path = folder / f"{level}_{edge}.pins"
        lines = write_table(path, rows)
        bound = die[0] if edge == "west" else die[2]
        off_edge = [r["pin"] for r in rows if abs(r["x"] - bound) > (die[2] - die[0]) / 100]
        unordered = [r["bit"] for a, r in zip(rows, rows[1:]) if r["y"] <= a["y"]]
        faults = []
        if off_edge:
            faults.append(f"{len(off_edge)} pins away from the {edge} edge, first {off_edge[0]}")
        if unordered:
            faults.append(f"bit {unordered[0]} is not north of bit {unordered[0] - 1}")
        report(not faults, f"{level}/{edge}_order",
               "; ".join(faults) if faults else f"144 bits, bit 0 at {rows[0]['y']:.3f} um, "
               f"bit 143 at {rows[-1]['y']:.3f} um, written to {path}")
        if level == "mvc_top" and edge == "west":
            print("      " + "\n      ".join(lines[:6]))
    if len(tables) == 2:
        uneven = [(w["bit"], w["y"], e["y"]) for w, e in zip(tables["west"], tables["east"])
                  if abs(w["y"] - e["y"]) > TOLERANCE_UM]
        report(not uneven, f"{level}/heights",
               f"bit {uneven[0][0]} at {uneven[0][1]:.3f} um west and {uneven[0][2]:.3f} um east"
               + (f", {len(uneven) - 1} more" if len(uneven) > 1 else "") if uneven
               else "every bit at one height on the west and east edges")
    return tables


# Each placed engine must match the die pins and the engine's own database,
# which also finds an abstract older than the engine's database.
def check_engines(facts, die_tables, engine_tables, report):
    if not facts["engines"]:
        report(False, "mvc_top/engines", "no mvc_engine instance in the top database")
        return
    heights = {r["bit"]: r["y"] for r in die_tables.get("west", [])}
    offsets = {edge: {r["bit"]: r["y"] for r in rows} for edge, rows in engine_tables.items()}
    for name, engine in sorted(facts["engines"].items()):
        faults = []
        for bit, label in enumerate(BITS):
            for edge, prefix in EDGES.items():
                pin = engine["pins"].get(prefix + label)
                if pin is None:
                    faults.append(f"bit {bit} has no {edge} pin")
                    continue
                y = centre(pin)[1]
                own = offsets.get(edge, {}).get(bit)
                if bit in heights and abs(y - heights[bit]) > TOLERANCE_UM:
                    faults.append(f"bit {bit} {edge} at {y:.3f} um, die pins at {heights[bit]:.3f} um")
                if own is not None and abs(y - engine["box"][1] - own) > TOLERANCE_UM:
                    faults.append(f"bit {bit} {edge} at {y - engine['box'][1]:.3f} um in the abstract, "
                                  f"{own:.3f} um in the engine database")
        report(not faults, f"mvc_top/{name}",
               "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "") if faults
               else "144 bits on both edges at the die pins' heights and the engine database's offsets")


def main():
    from netlists import CHECKS, CheckError, latest_database, require

    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-db", type=Path)
    parser.add_argument("--top-db", type=Path)
    parser.add_argument("--out", type=Path, default=CHECKS / "pin_order")
    args = parser.parse_args()

    started = time.time()
    counts = {"passed": 0, "failed": 0}

    def report(ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  pin_order/{name}: {detail}")
        counts["passed" if ok else "failed"] += 1

    args.out.mkdir(parents=True, exist_ok=True)
    tables = {}
    try:
        for level, given in (("mvc_engine", args.engine_db), ("mvc_top", args.top_db)):
            database = require(given) if given else latest_database(level)
            print(f"      {level}: {database}")
            facts = read_facts(database)
            tables[level] = check_level(level, facts, args.out, report)
        check_engines(facts, tables["mvc_top"], tables["mvc_engine"], report)
    except (CheckError, OSError) as error:
        report(False, "run", str(error))
    print(f"pin order: {counts['passed']} passed, {counts['failed']} failed in {time.time() - started:.0f} s")
    return 1 if counts["failed"] else 0


# openroad's Python takes any SystemExit as a failure, so the dump returns.
if __name__ == "__main__" and sys.argv[1:2] == ["--dump"]:
    dump(sys.argv[2], sys.argv[3])
elif __name__ == "__main__":
    sys.exit(main())
