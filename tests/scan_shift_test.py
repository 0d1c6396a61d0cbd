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
CELL = re.compile(r"^ (sky130_fd_sc_hd__(?:s\w*df\w+|sdlclkp)_\d+) (\S+)\s+\((.*?)\);", re.M | re.S)

# DAMAGE
# A flop or a clock gate whose scan enable is tied low leaves the chain
# intact for the trace, so only the simulation can find it. A flop whose
# scan input is tied cuts the chain, which the trace finds before any
# simulation.
CASES = {
    "flop_scan_enable_tied": {"level": "mvc_engine", "cell": "df", "index": 200, "pin": "SCE",
                              "expected": ["FAIL  mvc_engine/chain", "walking one", "pattern bits wrong"]},
    "flop_scan_input_tied": {"level": "mvc_engine", "cell": "df", "index": 900, "pin": "SCD",
                             "expected": ["FAIL  mvc_engine/chain", "drives 0 scan paths after"]},
    "clock_gate_scan_enable_tied": {"level": "mvc_top", "cell": "sdlclkp", "index": 10, "pin": "SCE",
                                    "expected": ["FAIL  mvc_top/chain", "pattern bits wrong"]},
}


# An engine netlist that declares one scan input fewer than the top
# connects stands for netlists of two different builds.
NARROWED = ("input [3:0] scan_in;", "input [2:0] scan_in;")
NARROWED_EXPECTED = ["FAIL  scan_shift: u_engine0/scan_in has 4 bits in mvc_top and 3 in mvc_engine"]


def damage(text, cell, index, pin):
    match = [m for m in CELL.finditer(text) if cell in m.group(1)][index]
    body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", match.group(3), count=1)
    if body == match.group(3):
        raise CheckError(f"{match.group(2)} has no {pin} pin")
    return text[:match.start(3)] + body + text[match.end(3):], match.group(2)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        good = {}
        try:
            for level in ("mvc_engine", "mvc_top"):
                good[level] = write_netlist(latest_database(level), scratch / f"{level}.v")
        except CheckError as error:
            print(f"FAIL  {error}")
            return 1
        for name, case in CASES.items():
            level = case["level"]
            try:
                bad_text, cell = damage(good[level].read_text(), case["cell"], case["index"], case["pin"])
            except (CheckError, IndexError) as error:
                failures.append(f"{name}: the netlist could not be damaged ({error})")
                continue
            bad = scratch / f"{name}.v"
            bad.write_text(bad_text)
            print(f"=== {name}: {case['pin']} of {cell} tied low")
            given = {"mvc_engine": good["mvc_engine"], "mvc_top": good["mvc_top"], level: bad}
            command = [sys.executable, str(CHECK), level, "--engine-netlist", str(given["mvc_engine"]),
                       "--top-netlist", str(given["mvc_top"]), "--out", str(scratch / name)]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            print(output)
            failures += [f"{name}: missing '{line}'" for line in case["expected"] if line not in output]
            if result.returncode == 0:
                failures.append(f"{name}: the check passed on the bad netlist")
        # Netlists of two builds
        text = good["mvc_engine"].read_text()
        if NARROWED[0] not in text:
            failures.append(f"narrowed_engine: the engine netlist no longer holds '{NARROWED[0]}'")
        else:
            narrowed = scratch / "narrowed_engine.v"
            narrowed.write_text(text.replace(NARROWED[0], NARROWED[1]))
            print("=== narrowed_engine: scan_in declared with 3 bits in the engine")
            command = [sys.executable, str(CHECK), "mvc_top", "--engine-netlist", str(narrowed),
                       "--top-netlist", str(good["mvc_top"]), "--out", str(scratch / "narrowed_engine")]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            print(output)
            failures += [f"narrowed_engine: missing '{line}'" for line in NARROWED_EXPECTED if line not in output]
            if result.returncode == 0:
                failures.append("narrowed_engine: the check passed on the bad netlists")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"scan_shift test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
