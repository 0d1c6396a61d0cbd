#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from unit_bench import run_seeds  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BENCH = HERE / "engine_pixel_drop_tb.sv"
SUMMARY = "engine_pixel_drop_tb: "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tests" / "engine_pixel_drop")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 1])
    args = parser.parse_args()

    started = time.time()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = args.rtl.resolve()
    sources = [rtl / "common" / "mvc_check_arm.sv"] + sorted((rtl / "engine").glob("*.sv"))
    missing = [str(source) for source in sources if not source.is_file()]
    if missing or len(sources) < 2:
        print(f"engine pixel drop: FAIL, engine sources missing under {rtl}: {' '.join(missing) or 'engine/*.sv'}")
        return 1

    # BUILD
    # One model per blend-lane count, built side by side.
    builds = {}
    for lanes in args.lanes:
        folder = out / f"lanes{lanes}"
        folder.mkdir(exist_ok=True)
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "--build-jobs", "4",
                   "--top-module", "engine_pixel_drop_tb", f"-GBLEND_LANES={lanes}", "-Mdir", str(folder / "obj"),
                   "-o", "engine_pixel_drop", str(BENCH)] + [str(source) for source in sources]
        try:
            builds[lanes] = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                             cwd=folder)
        except OSError as error:
            print(f"engine pixel drop: FAIL, Verilator could not be started: {error}")
            return 1
    broken = []
    for lanes, process in builds.items():
        log = process.communicate()[0]
        (out / f"lanes{lanes}" / "build.log").write_text(log)
        if process.returncode != 0:
            print(log)
            broken.append(str(lanes))
    if broken:
        print(f"engine pixel drop: FAIL, Verilator could not build the bench with {' and '.join(broken)} blend lanes"
              f" on {rtl}")
        return 1

    # RUN
    failures = []
    summaries = []
    for lanes in args.lanes:
        folder = out / f"lanes{lanes}"
        lane_failures, lane_summaries = run_seeds(folder / "obj" / "engine_pixel_drop", args.seeds, folder, SUMMARY,
                                                  f"lanes {lanes} ")
        failures += lane_failures
        for seed, summary in lane_summaries:
            summaries.append(summary)
            counts = re.match(r"(\d+) of (\d+) ", summary)
            if not counts or counts.group(1) != counts.group(2):
                failures.append(f"lanes {lanes} seed {seed}: {summary}")

    seconds = time.time() - started
    lanes = " and ".join(str(count) for count in args.lanes)
    if failures:
        print(f"engine pixel drop: FAIL on {rtl}, {len(failures)} failing lines, {lanes} blend lanes, {seconds:.0f} s")
        return 1
    seeds = " ".join(str(seed) for seed in args.seeds)
    print(f"engine pixel drop: PASS on {rtl}, {lanes} blend lanes, {len(args.seeds)} seeds ({seeds}), "
          f"last: {summaries[-1]}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
