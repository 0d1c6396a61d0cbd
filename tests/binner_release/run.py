#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BENCH = HERE / "binner_release_tb.sv"
SUMMARY = "binner_release_tb: "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-file", type=Path, default=ROOT / "rtl" / "top" / "mvc_binner_jobs.sv")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tests" / "binner_release")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = args.rtl_file.resolve()

    # BUILD
    # Verilator reads the RTL as written. Icarus cannot index its packed arrays with a loop variable.
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2", "--top-module",
             "binner_release_tb", "-Mdir", str(out / "obj"), "-o", "binner_release", str(BENCH), str(rtl)]
    result = subprocess.run(build, capture_output=True, text=True, cwd=out)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"binner release: FAIL, Verilator could not build the bench on {rtl}")
        return 1

    # RUN
    command = [str(out / "obj" / "binner_release"), f"+seed={args.seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=out, timeout=120)
        log = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        log = "the bench ran past 120 s\n"
        code = 1
    (out / "run.log").write_text(log)
    print(log, end="")

    summary = [line for line in log.splitlines() if line.startswith(SUMMARY)]
    failures = [line for line in log.splitlines() if line.startswith(("FAIL", "ERROR", "%Error"))]
    seconds = time.time() - started
    if code != 0 or failures or not summary:
        print(f"binner release: FAIL on {rtl.name}, {len(failures)} failing lines, {seconds:.0f} s")
        return 1
    print(f"binner release: PASS on {rtl.name}, {summary[0][len(SUMMARY):]}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
