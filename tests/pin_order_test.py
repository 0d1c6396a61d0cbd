#!/usr/bin/env python3
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from netlists import CheckError, latest_database  # noqa: E402

CHECK = ROOT / "scripts" / "pin_order.py"

# DAMAGE
# One east pin of each level moves north, by 1 um on the engine and 5 um on
# the die, so that bit no longer runs straight across.
MOVE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
bterm = block.findBTerm(sys.argv[2])
shift = int(float(sys.argv[3]) * block.getDbUnitsPerMicron())
for pin in list(bterm.getBPins()):
    boxes = [(b.getTechLayer(), b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in pin.getBoxes()]
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin.create(bterm)
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbBox.create(moved, layer, x0, y0 + shift, x1, y1 + shift)
    moved.setPlacementStatus("PLACED")
odb.write_db(db, sys.argv[1])
"""
CASES = {
    "mvc_engine": ("bus_out_data[5]", 1.0, ["FAIL  pin_order/mvc_engine/heights: bit 5 at",
                                            "FAIL  pin_order/mvc_top/u_engine2: bit 5 east at"]),
    "mvc_top": ("bus_out_side[3]", 5.0, ["FAIL  pin_order/mvc_top/heights: bit 131 at"]),
}


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        script = scratch / "move.py"
        script.write_text(MOVE)
        databases = {}
        try:
            for level, (pin, shift, _) in CASES.items():
                databases[level] = scratch / f"{level}.odb"
                shutil.copy(latest_database(level), databases[level])
                subprocess.run(["openroad", "-python", "-no_splash", str(script), str(databases[level]), pin,
                                str(shift)], check=True, capture_output=True, timeout=600)
        except (CheckError, OSError, subprocess.SubprocessError) as error:
            print(f"FAIL  the databases could not be damaged: {error}")
            return 1
        command = [sys.executable, str(CHECK), "--engine-db", str(databases["mvc_engine"]),
                   "--top-db", str(databases["mvc_top"]), "--out", str(scratch / "run")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        print(output)
        for level, (pin, shift, expected) in CASES.items():
            failures += [f"{level}: missing '{line}'" for line in expected if line not in output]
        if result.returncode == 0:
            failures.append("the check passed on the bad databases")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"pin_order test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
