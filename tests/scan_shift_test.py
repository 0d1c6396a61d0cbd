#!/usr/bin/env python3
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from netlists import CheckError, latest_database, write_netlist  # noqa: E402

CHECK = ROOT / "scripts" / "scan_shift.py"
FLOP = re.compile(r"^ (sky130_fd_sc_hd__s\w*df\w+_\d+) (\S+)\s+\((.*?)\);", re.M | re.S)

# DAMAGE
# A flop whose scan enable is tied low still looks like a chain to the
# trace, so only the simulation can find it. A flop whose scan input is tied
# cuts the chain, which the trace finds before any simulation.
CASES = {
    "scan_enable_tied": {"flop": 200, "pin": "SCE",
                         "expected": ["FAIL  mvc_engine/chain", "walking one", "pattern bits wrong"]},
    "scan_input_tied": {"flop": 900, "pin": "SCD",
                        "expected": ["FAIL  mvc_engine/chain", "drives 0 scan paths after"]},
}


def damage(text, flop, pin):
    match = list(FLOP.finditer(text))[flop]
    body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", match.group(3), count=1)
    if body == match.group(3):
        raise CheckError(f"{match.group(2)} has no {pin} pin")
    return text[:match.start(3)] + body + text[match.end(3):], match.group(2)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        try:
            good = write_netlist(latest_database("mvc_engine"), scratch / "mvc_engine.v")
        except CheckError as error:
            print(f"FAIL  {error}")
            return 1
        text = good.read_text()
        for name, case in CASES.items():
            try:
                bad_text, flop = damage(text, case["flop"], case["pin"])
            except (CheckError, IndexError) as error:
                failures.append(f"{name}: the netlist could not be damaged ({error})")
                continue
            bad = scratch / f"{name}.v"
            bad.write_text(bad_text)
            print(f"=== {name}: {case['pin']} of {flop} tied low")
            command = [sys.executable, str(CHECK), "mvc_engine", "--engine-netlist", str(bad),
                       "--out", str(scratch / name)]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            print(output)
            failures += [f"{name}: missing '{line}'" for line in case["expected"] if line not in output]
            if result.returncode == 0:
                failures.append(f"{name}: the check passed on the bad netlist")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"scan_shift test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
