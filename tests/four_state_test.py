#!/usr/bin/env python3
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "four_state.py"

# DAMAGE
# The status flags lose their reset, so FRAME_DONE and with it irq stay
# unknown after reset.
FILE = "top/mvc_regs.sv"
REMOVED = "      flags   <= 6'd0;\n"
EXPECTED = ["FAIL  four_state/ports: X or Z on irq"]


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        rtl = Path(scratch) / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        path = rtl / FILE
        text = path.read_text()
        if REMOVED not in text:
            failures.append(f"{FILE} no longer holds '{REMOVED.strip()}'")
        else:
            path.write_text(text.replace(REMOVED, ""))
            command = [sys.executable, str(CHECK), "--rtl", str(rtl), "--out", str(Path(scratch) / "run")]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            print(output)
            failures += [f"missing '{line}'" for line in EXPECTED if line not in output]
            if result.returncode == 0:
                failures.append("the check passed on the bad RTL")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"four_state test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
