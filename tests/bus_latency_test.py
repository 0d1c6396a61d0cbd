#!/usr/bin/env python3
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "bus_latency.py"
TOP = ROOT / "build" / "mvc_top" / "1_synth.v"
ENGINE = ROOT / "build" / "mvc_engine" / "1_synth.v"

# DAMAGE
# The engine's stage flop of bus bit 5 becomes a buffer, so that bit passes
# all four engines in no cycle at all.
STAGE = re.compile(r"sky130_fd_sc_hd__dfxtp_\d+ (\\bus_out_data\[5\]\S*)\s+\(\s*"
                   r"\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\s*\);")
EXPECTED = ["FAIL  bus_latency/bits: 1 of 144 bits differ", "bus_out_data[5] 0 cycles"]


def main():
    failures = []
    for path in (TOP, ENGINE):
        if not path.exists():
            print(f"FAIL  missing {path}")
            return 1
    text = ENGINE.read_text()
    bad_text, count = STAGE.subn(r"sky130_fd_sc_hd__buf_1 \1 (.A(\2), .X(\3));", text)
    if count != 1:
        failures.append(f"the stage flop of bus_out_data[5] was found {count} times in {ENGINE}")
    else:
        with tempfile.TemporaryDirectory() as scratch:
            bad = Path(scratch) / "mvc_engine_bypass.v"
            bad.write_text(bad_text)
            command = [sys.executable, str(CHECK), "--top-netlist", str(TOP), "--engine-netlist", str(bad),
                       "--out", str(Path(scratch) / "run")]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            print(output)
            failures += [f"missing '{line}'" for line in EXPECTED if line not in output]
            if result.returncode == 0:
                failures.append("the check passed on the bad netlist")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"bus_latency test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
