#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))
import bus_latency_test  # noqa: E402
import four_state_test  # noqa: E402
import scan_shift_test  # noqa: E402
from netlists import CheckError, latest_database, write_netlist  # noqa: E402

# Each check runs from a folder of its own with every path given relative to
# it, on the bad input of its own test, and must report the same fault.


def run_check(name, script, arguments, folder, expected):
    command = [sys.executable, str(ROOT / "scripts" / script), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    output = result.stdout + result.stderr
    print(f"=== {name}: {' '.join(arguments)} in {folder}\n{output}")
    failures = [f"{name}: missing '{line}'" for line in expected if line not in output]
    if result.returncode == 0:
        failures.append(f"{name}: the check passed on the bad input")
    return failures


def four_state(scratch):
    shutil.copytree(ROOT / "rtl", scratch / "rtl")
    path = scratch / "rtl" / four_state_test.FILE
    text = path.read_text()
    if four_state_test.REMOVED not in text:
        return [f"four_state: {four_state_test.FILE} no longer holds '{four_state_test.REMOVED.strip()}'"]
    path.write_text(text.replace(four_state_test.REMOVED, ""))
    return run_check("four_state", "four_state.py", ["--rtl", "rtl", "--out", "run/four_state"], scratch,
                     four_state_test.EXPECTED)


def bus_latency(scratch):
    for path in (bus_latency_test.TOP, bus_latency_test.ENGINE):
        if not path.exists():
            return [f"bus_latency: missing {path}"]
    bad_text, count = bus_latency_test.STAGE.subn(r"sky130_fd_sc_hd__buf_1 \1 (.A(\2), .X(\3));",
                                                  bus_latency_test.ENGINE.read_text())
    if count != 1:
        return [f"bus_latency: the stage flop of bus_out_data[5] was found {count} times"]
    (scratch / "mvc_engine_bypass.v").write_text(bad_text)
    top = os.path.relpath(bus_latency_test.TOP, scratch)
    arguments = ["--top-netlist", top, "--engine-netlist", "mvc_engine_bypass.v", "--out", "run/bus_latency"]
    return run_check("bus_latency", "bus_latency.py", arguments, scratch, bus_latency_test.EXPECTED)


def scan_shift(scratch):
    case = scan_shift_test.CASES["flop_scan_enable_tied"]
    try:
        good = write_netlist(latest_database("mvc_engine"), scratch / "mvc_engine.v")
        bad_text, cell = scan_shift_test.damage(good.read_text(), case["cell"], case["index"], case["pin"])
    except (CheckError, IndexError) as error:
        return [f"scan_shift: the netlist could not be damaged ({error})"]
    (scratch / "mvc_engine_bad.v").write_text(bad_text)
    arguments = ["mvc_engine", "--engine-netlist", "mvc_engine_bad.v", "--out", "run/scan_shift"]
    return run_check("scan_shift", "scan_shift.py", arguments, scratch, case["expected"])


def main():
    failures = []
    for check in (four_state, bus_latency, scan_shift):
        with tempfile.TemporaryDirectory() as scratch:
            failures += check(Path(scratch))
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"relative paths test: {'failed' if failures else 'every check failed on its bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
