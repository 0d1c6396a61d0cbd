#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "flat_timing.tcl"
FILES = {"mvc_top": ["6_final.v", "6_final_slow.spef", "6_final_fast.spef", "views"],
         "mvc_engine": ["6_final.v", "6_final_slow.spef", "6_final_fast.spef"]}

# DAMAGE
# Each case takes the build folder's files, spoils one input and names the
# lines that the check must print. The hold case widens the hold uncertainty
# to 5 ns in a wrapper around the top's SDC, and the budget case cuts the
# pix_ input budget to 0.5 ns in a copy of the budgets note.
CASES = {
    "engine_spef_missing": {"corner": "slow", "drop": ("mvc_engine", "6_final_slow.spef"),
                            "expected": ["FAIL  missing", "mvc_engine/6_final_slow.spef"]},
    "engine_spef_truncated": {"corner": "slow", "truncate": ("mvc_engine", "6_final_slow.spef"),
                              "expected": ["FAIL  Error", "6_final_slow.spef", "syntax error"]},
    "engine_spef_without_nets": {"corner": "slow", "rename": ("mvc_engine", "6_final_slow.spef"),
                                 "expected": ["FAIL  parasitics:", "nets are not or only partly annotated"]},
    "hold_uncertainty_5ns": {"corner": "fast", "sdc": "set_clock_uncertainty -hold 5.0 [get_clocks clk_core]\n",
                             "expected": ["FAIL  hold: worst slack"]},
    "pixel_budget_0p5ns": {"corner": "slow", "budget": ("``pix_`` inputs", "0.5"),
                           "expected": ["FAIL  budget: pix_ inputs (in)"]},
}


def link_build(build, folder, case):
    for level, names in FILES.items():
        (folder / level).mkdir(parents=True)
        for name in names:
            source = build / level / name
            if not source.exists():
                raise FileNotFoundError(source)
            if case.get("drop") == (level, name):
                continue
            target = folder / level / name
            if case.get("truncate") == (level, name):
                # Header, name map and ports, cut before the first net
                with source.open() as text, target.open("w") as out:
                    for line in text:
                        if line.startswith("*D_NET"):
                            break
                        out.write(line)
            elif case.get("rename") == (level, name):
                # Every name in the name map gets a prefix, so that the file
                # names no net or instance of the engine.
                with source.open() as text, target.open("w") as out:
                    inside = False
                    for line in text:
                        if line.startswith("*NAME_MAP"):
                            inside = True
                        elif inside and line.startswith("*PORTS"):
                            inside = False
                        elif inside and line.startswith("*"):
                            index, mapped = line.split(" ", 1)
                            line = f"{index} absent_{mapped}"
                        out.write(line)
            else:
                target.symlink_to(source.resolve())


def spoil_budgets(folder, row_label, new):
    lines = (ROOT / "doc" / "budgets.rst").read_text().splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip() == f"* - {row_label}")
    header = max(i for i in range(start) if lines[i].strip().startswith("* - Ports"))
    titles = []
    for line in lines[header:]:
        if titles and line.strip().startswith("* -"):
            break
        titles.append(line.strip().lstrip("* ").removeprefix("- "))
    cell = start + titles.index("Budget (ns)")
    lines[cell] = lines[cell].split("-")[0] + f"- {new}"
    path = folder / "budgets.rst"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_case(name, case, build, scratch):
    folder = scratch / name
    folder.mkdir()
    environment = dict(os.environ, SIGNOFF_MODE="func", CORNER=case["corner"], BUILD_DIR=str(folder / "build"))
    try:
        link_build(build, folder / "build", case)
        if "sdc" in case:
            wrapper = folder / "mvc_top_test.sdc"
            wrapper.write_text(f"source {ROOT / 'sdc' / 'mvc_top.sdc'}\n" + case["sdc"])
            environment["TOP_SDC"] = str(wrapper)
        if "budget" in case:
            environment["BUDGET_FILE"] = str(spoil_budgets(folder, *case["budget"]))
    except (FileNotFoundError, ValueError, StopIteration) as error:
        return name, [f"{name}: the bad input could not be made ({error})"], ""
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(CHECK)]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failures = [f"{name}: missing '{line}'" for line in case["expected"] if line not in output]
    if result.returncode == 0:
        failures.append(f"{name}: the check passed on the bad input")
    if "FLAT TIMING FAIL" not in output:
        failures.append(f"{name}: no FLAT TIMING FAIL line")
    return name, failures, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path(os.environ.get("BUILD_DIR", ROOT / "build")))
    args = parser.parse_args()

    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        with ThreadPoolExecutor(max_workers=3) as pool:
            jobs = [pool.submit(run_case, name, case, args.build.resolve(), Path(scratch))
                    for name, case in CASES.items()]
            for job in jobs:
                name, case_failures, output = job.result()
                print(f"=== {name}")
                print("\n".join(line for line in output.splitlines()
                                if line.startswith(("FAIL", "FLAT TIMING", "figure"))))
                failures += case_failures
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"flat_timing test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
