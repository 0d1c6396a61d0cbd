#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from unit_bench import run_seeds  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BENCH = HERE / "binner_release_tb.sv"
SUMMARY = "binner_release_tb: "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-file", type=Path, default=ROOT / "rtl" / "top" / "mvc_binner_jobs.sv")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tests" / "binner_release")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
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
    failures, summaries = run_seeds(out / "obj" / "binner_release", args.seeds, out, SUMMARY)
    summaries = [summary for seed, summary in summaries]

    seconds = time.time() - started
    if failures:
        print(f"binner release: FAIL on {rtl.name}, {len(failures)} failing lines, {seconds:.0f} s")
        return 1
    seeds = " ".join(str(seed) for seed in args.seeds)
    print(f"binner release: PASS on {rtl.name}, {len(args.seeds)} seeds ({seeds}), last: {summaries[-1]}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
