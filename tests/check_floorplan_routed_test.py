#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"

# DAMAGE
# A detached met5 segment joins the routed wire of one bus net, so the
# engine has a signal wire above met4.
STRAY_WIRE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
net = block.findNet("bus_in_data[0]")
die = block.getDieArea()
x = (die.xMin() + die.xMax()) // 2
y = (die.yMin() + die.yMax()) // 2
stray = odb.dbNet.create(block, "stray")
wire = odb.dbWire.create(stray)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(db.getTech().findLayer("met5"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 20000, y)
encoder.end()
net.getWire().append(wire)
odb.dbNet.destroy(stray)
odb.write_db(db, sys.argv[2])
"""

# The floorplan's die grows by 10 um to the east, as a floorplan of another
# run would.
WIDER_DIE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 10 * block.getDbUnitsPerMicron(), die.yMax()))
odb.write_db(db, sys.argv[2])
"""

# CASES
# Each case lays out a build folder of the engine from the floorplan, the
# routed database, clean or damaged, and stage keys, oldest file first.
CASES = {
    "stray_met5_wire": {
        "files": {"2_floorplan.odb": "floorplan", "6_final.odb": "damaged"},
        "expected": ["FAIL  mvc_engine/layers/signal: signal wires on", "met4, met5"],
    },
    "final_over_route": {
        "files": {"2_floorplan.odb": "floorplan", "6_route.odb": "routed", "6_final.odb": "damaged"},
        "expected": ["2_floorplan.odb for utilization and 6_final.odb for the rest",
                     "FAIL  mvc_engine/layers/signal: signal wires on", "met4, met5"],
    },
    "given_database": {
        "files": {"2_floorplan.odb": "floorplan", "6_route.odb": "damaged", "6_final.odb": "routed"},
        "arguments": ["--engine-db", "{level_dir}/6_route.odb"],
        "expected": ["2_floorplan.odb for utilization and 6_route.odb for the rest",
                     "FAIL  mvc_engine/layers/signal: signal wires on", "met4, met5"],
    },
    "floorplan_rewritten_later": {
        "files": {"floorplan.key": "key", "final.key": "key", "6_final.odb": "damaged", "2_floorplan.odb": "floorplan"},
        "expected": ["PASS  mvc_engine/database: 6_final.odb on the floorplan's die and core",
                     "FAIL  mvc_engine/layers/signal: signal wires on", "met4, met5"],
    },
    "key_newer_than_final": {
        "files": {"floorplan.key": "key", "2_floorplan.odb": "floorplan", "6_final.odb": "routed", "final.key": "key"},
        "expected": ["FAIL  mvc_engine/database: 6_final.odb is older than its key final.key"],
    },
    "floorplan_of_another_run": {
        "files": {"2_floorplan.odb": "wider", "6_final.odb": "routed"},
        "expected": ["FAIL  mvc_engine/database: 2_floorplan.odb has the die", "so they come from different floorplans"],
    },
}


def run_case(name, case, sources, scratch):
    level_dir = scratch / name / "build" / "mvc_engine"
    level_dir.mkdir(parents=True)
    files = list(case["files"].items())
    for age, (target, source) in enumerate(files):
        if source == "key":
            (level_dir / target).write_text(f"{age:064x}  -\n")
        else:
            shutil.copy(sources[source], level_dir / target)
        stamp = time.time() - 60 * (len(files) - age)
        os.utime(level_dir / target, (stamp, stamp))
    command = [sys.executable, str(CHECK), "mvc_engine", "--build", str(level_dir.parent),
               "--pending", str(scratch / "no_pending_rows")]
    command += [argument.format(level_dir=level_dir) for argument in case.get("arguments", [])]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    print(f"=== {name}\n{output}")
    failures = [f"{name}: missing '{line}'" for line in case["expected"] if line not in output]
    if result.returncode == 0:
        failures.append(f"{name}: the check passed on the bad inputs")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", type=Path, default=ROOT / "build" / "mvc_engine",
                        help="engine build folder with 2_floorplan.odb and 6_final.odb or 6_route.odb")
    args = parser.parse_args()
    folder = args.folder.resolve()
    routed = next((folder / name for name in ("6_final.odb", "6_route.odb") if (folder / name).exists()), None)
    if routed is None or not (folder / "2_floorplan.odb").exists():
        print(f"FAIL  no floorplan and routed database of the engine under {folder}")
        return 1

    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        sources = {"floorplan": folder / "2_floorplan.odb", "routed": routed,
                   "damaged": scratch / "damaged.odb", "wider": scratch / "wider.odb"}
        for damage, source, target in ((STRAY_WIRE, routed, "damaged"), (WIDER_DIE, sources["floorplan"], "wider")):
            script = scratch / f"{target}.py"
            script.write_text(damage)
            subprocess.run(["openroad", "-python", "-no_splash", str(script), str(source), str(sources[target])],
                           check=True, capture_output=True, timeout=600)
        print(f"      routed engine {routed}, damaged with a met5 segment on bus_in_data[0], "
              f"and its floorplan with a die 10 um wider")
        for name, case in CASES.items():
            failures += run_case(name, case, sources, scratch)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_floorplan routed test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
