#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
FIGURE = re.compile(r"^figure (\S+) (\S+)$", re.M)
VERDICT = re.compile(r"^FLAT TIMING (PASS|FAIL)\b.*$", re.M)

# Figures in the summary, by session
COLUMNS = [("setup_wns_ns", "setup"), ("hold_wns_ns", "hold"), ("into_setup_ns", "into setup"),
           ("out_of_setup_ns", "out setup"), ("into_hold_ns", "into hold"), ("out_of_hold_ns", "out hold"),
           ("budget_margin_ns", "budget"), ("unannotated_nets", "unannotated")]


def run_session(mode, corner, build, engine, sdc, out):
    environment = dict(os.environ, SIGNOFF_MODE=mode, CORNER=corner, BUILD_DIR=str(build), ENGINE_DIR=str(engine))
    if sdc:
        environment["TOP_SDC"] = str(sdc)
    log = out / f"{mode}_{corner}.log"
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    verdict = VERDICT.search(text)
    failures = [line for line in text.splitlines() if line.startswith("FAIL  ")]
    passed = result.returncode == 0 and verdict is not None and verdict.group(1) == "PASS" and not failures
    if not failures and not passed:
        failures = [f"FAIL  sta ended with code {result.returncode} and no verdict"]
    return {"mode": mode, "corner": corner, "log": log, "passed": passed, "failures": failures,
            "figures": dict(FIGURE.findall(text))}


def main():
    parser = argparse.ArgumentParser(description="Flat timing of mvc_top with the four engines, one sta session "
                                                 "for each mode and corner.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder with mvc_top/ and mvc_engine/")
    parser.add_argument("--engine-dir", type=Path, help="folder with the engine's final netlist and SPEF, "
                                                            "in place of mvc_engine/ in the build folder")
    parser.add_argument("--sdc", type=Path, help="top constraints in place of sdc/mvc_top.sdc")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "flat_timing")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    build = args.build.resolve()
    engine = (args.engine_dir or build / "mvc_engine").resolve()
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        runs = list(pool.map(lambda session: run_session(*session, build, engine, args.sdc, args.out), SESSIONS))

    lines = [f"Flat timing of mvc_top with four mvc_engine instances, from {build} and {engine}",
             "SRAM paths rest on the typical SRAM view at every corner and are estimates.", ""]
    lines.append(f"{'session':<12}" + "".join(f"{title:>12}" for _, title in COLUMNS) + "  verdict")
    for run in runs:
        figures = run["figures"]
        lines.append(f"{run['mode'] + ' ' + run['corner']:<12}"
                     + "".join(f"{figures.get(key, '-'):>12}" for key, _ in COLUMNS)
                     + f"  {'PASS' if run['passed'] else 'FAIL'}")
    lines.append("")
    for run in runs:
        for failure in run["failures"]:
            lines.append(f"{failure}  [{run['mode']} {run['corner']}]")
    passed = all(run["passed"] for run in runs)
    lines.append(f"{'PASS' if passed else 'FAIL'}  flat_timing: logs in {args.out}")

    summary = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
