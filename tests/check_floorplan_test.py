#!/usr/bin/env python3
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import latest_database  # noqa: E402

CHECK = ROOT / "scripts" / "check_floorplan.py"

# ENGINE DAMAGE
# One east bus pin is moved to the north edge, so its side and its bit's
# height both break, and one scan flop loses its scan input, which cuts a
# chain.
BREAK_ENGINE = """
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

# TOP DAMAGE
# Tile buffer 1 loses its mirror and engine 2 moves 10 um east, which breaks
# the orientation and both channels beside it.
BREAK_TOP = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
buffer = block.findInst("u_tbuf1/u_sram/u_macro")
buffer.setPlacementStatus("PLACED")
buffer.setOrient("R0")
engine = block.findInst("u_engine2")
engine.setPlacementStatus("PLACED")
x, y = engine.getLocation()
engine.setLocation(x + 10000, y)
odb.write_db(db, sys.argv[1])
"""

CASES = {
    "mvc_engine": {
        "damage": BREAK_ENGINE,
        "settings": [("scripts/sizes.tcl", "set engine_utilization 0.52", "set engine_utilization 0.50"),
                     ("scripts/place.tcl", "set chains 4", "set chains 3")],
        "expected": ["FAIL  mvc_engine/settings/utilization: 50%",
                     "FAIL  mvc_engine/settings/scan_chains: 3",
                     "FAIL  mvc_engine/pins/sides:",
                     "wrong side: bus_out_data[5] north (plan east)",
                     "FAIL  mvc_engine/pins/bus_offsets: bus_data[5] at",
                     "FAIL  mvc_engine/scan/chains: chain"],
    },
    "mvc_top": {
        "damage": BREAK_TOP,
        "settings": [("scripts/sizes.tcl", "set aspect 2.5", "set aspect 2.4")],
        "expected": ["FAIL  mvc_top/settings/aspect: 2.4",
                     "FAIL  mvc_top/macros/orientation:",
                     "wrong: u_tbuf1/u_sram/u_macro R0",
                     "FAIL  mvc_top/macros/engine_row: u_engine0 u_engine1 u_engine2 u_engine3 west to east, "
                     "channels 40.0, 50.0, 30.0 um"],
    },
}


def run_case(level, scratch):
    case = CASES[level]
    source = ROOT / "build" / level
    databases = sorted(source.glob("[0-9]_*.odb"), key=lambda p: int(p.name.split("_")[0]))
    if not (source / "2_floorplan.odb").exists():
        return [f"no floorplan database under {source}"]

    # Copies of every stage's database
    build = scratch / "build"
    (build / level).mkdir(parents=True)
    for database in databases:
        shutil.copy(database, build / level / database.name)
    flow = scratch / "flow"
    shutil.copytree(ROOT / "flow", flow)
    for name, old, new in case["settings"]:
        path = flow / name
        text = path.read_text()
        if old not in text:
            return [f"{name} no longer holds '{old}'"]
        path.write_text(text.replace(old, new))
    script = scratch / "damage.py"
    script.write_text(case["damage"])
    subprocess.run(["openroad", "-python", "-no_splash", str(script), str(latest_database(build / level))],
                   check=True, capture_output=True)

    command = [sys.executable, str(CHECK), level, "--build", str(build), "--flow", str(flow),
               "--pending", str(build / "no_pending_rows")]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output)
    failures = [f"missing: {line}" for line in case["expected"] if line not in output]
    if result.returncode == 0:
        failures.append("the check passed on the bad inputs")
    return failures


def main():
    levels = sys.argv[1:] or ["mvc_engine"]
    failures = []
    for level in levels:
        with tempfile.TemporaryDirectory() as scratch:
            failures += [f"{level}: {f}" for f in run_case(level, Path(scratch))]
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_floorplan test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
