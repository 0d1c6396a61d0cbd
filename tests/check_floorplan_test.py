#!/usr/bin/env python3
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
ENGINE = ROOT / "build" / "mvc_engine"

# One east bus pin is moved to the north edge, so its side and its bit's
# height both break, and one scan flop loses its scan input, which cuts a
# chain.
BREAK_DATABASE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
bterm = block.findBTerm("bus_out_data[5]")
layer = db.getTech().findLayer("met2")
for pin in list(bterm.getBPins()):
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(bterm)
x = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(pin, layer, x - 70, die.yMax() - 1000, x + 70, die.yMax())
pin.setPlacementStatus("PLACED")
flop = next(i for i in block.getInsts() if i.findITerm("SCD") is not None)
flop.findITerm("SCD").disconnect()
odb.write_db(db, sys.argv[1])
"""


def run_check(build, flow):
    command = [sys.executable, str(CHECK), "mvc_engine", "--build", str(build), "--flow", str(flow),
               "--pending", str(build / "no_pending_rows")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    databases = sorted(ENGINE.glob("[0-9]_*.odb"))
    if not (ENGINE / "2_floorplan.odb").exists():
        print(f"FAIL  no engine floorplan database under {ENGINE}")
        return 1

    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        # BAD INPUTS
        build = scratch / "build"
        (build / "mvc_engine").mkdir(parents=True)
        for database in databases:
            shutil.copy(database, build / "mvc_engine" / database.name)
        flow = scratch / "flow"
        shutil.copytree(ROOT / "flow", flow)
        sizes = flow / "scripts" / "sizes.tcl"
        sizes.write_text(sizes.read_text().replace("set engine_utilization 0.52", "set engine_utilization 0.50"))
        place = flow / "scripts" / "place.tcl"
        place.write_text(place.read_text().replace("set chains 4", "set chains 3"))
        script = scratch / "break_database.py"
        script.write_text(BREAK_DATABASE)
        latest = max(build.glob("mvc_engine/[0-9]_*.odb"), key=lambda p: int(p.name.split("_")[0]))
        subprocess.run(["openroad", "-python", "-no_splash", str(script), str(latest)],
                       check=True, capture_output=True)

        code, output = run_check(build, flow)
        expected = ["FAIL  mvc_engine/settings/utilization: 50%",
                    "FAIL  mvc_engine/settings/scan_chains: 3",
                    "FAIL  mvc_engine/pins/sides: 595 signal pins, wrong side: bus_out_data[5] north (plan east)",
                    "FAIL  mvc_engine/pins/bus_offsets: bus_data[5] at",
                    "FAIL  mvc_engine/scan/chains: chain"]
        if code == 0:
            failures.append("the check passed on the bad inputs")
        for line in expected:
            if line not in output:
                failures.append(f"missing: {line}")
        print(output)

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_floorplan test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
