#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "clock_tree.tcl"
FILES = {"mvc_top": ["6_final.v", "6_final_slow.spef", "6_final_fast.spef", "views"],
         "mvc_engine": ["6_final.v", "6_final_slow.spef", "6_final_fast.spef"]}

# DAMAGE
# OpenSTA ignores set_clock_latency on a pin of a propagated clock, so the
# wrappers push a clock pin out with an assigned delay on the wire that
# feeds it: 1.0 ns into one SRAM clock pin, or into the first
# clock buffer of engine 2, which moves all its registers.
LATE_WIRE = """
proc late_wire { net load delay } {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 || [llength $load] != 1 } {
    error "late_wire: expected one driver and one load"
  }
  set_assigned_delay -net -from $driver -to $load $delay
}
"""
CASES = {
    "sram_clock_pin_late": {
        "sdc": LATE_WIRE + "set pin [get_pins {u_tbuf2\\/u_sram\\/u_macro/clk1}]\n"
                           "late_wire [get_nets -of_objects $pin] $pin 1.0\n",
        "expected": ["FAIL  u_tbuf2/u_sram/u_macro/clk1: clock arrival", "beyond 0.5 ns"]},
    "engine_clock_late": {
        "sdc": LATE_WIRE + "set root [get_pins -of_objects [get_nets u_engine2/clk_core] "
                           "-filter {direction == input && lib_pin_name != DIODE}]\n"
                           "late_wire [get_nets -of_objects [get_pins u_engine2/clk_core]] $root 1.0\n",
        "expected": ["FAIL  u_engine2: mean clock arrival", "beyond 0.3 ns"]},
    "engine_netlist_missing": {"drop": ("mvc_engine", "6_final.v"),
                               "expected": ["FAIL  missing", "mvc_engine/6_final.v"]},
}


def link_build(build, folder, drop):
    for level, names in FILES.items():
        (folder / level).mkdir(parents=True)
        for name in names:
            source = build / level / name
            if not source.exists():
                raise FileNotFoundError(source)
            if drop != (level, name):
                (folder / level / name).symlink_to(source.resolve())


def run_case(name, case, build, scratch):
    folder = scratch / name
    folder.mkdir()
    environment = dict(os.environ, SIGNOFF_MODE="func", CORNER="slow", BUILD_DIR=str(folder / "build"))
    try:
        link_build(build, folder / "build", case.get("drop"))
    except FileNotFoundError as error:
        return name, [f"{name}: the bad input could not be made ({error})"], ""
    if "sdc" in case:
        wrapper = folder / "mvc_top_test.sdc"
        wrapper.write_text(f"source {ROOT / 'sdc' / 'mvc_top.sdc'}\n" + case["sdc"])
        environment["TOP_SDC"] = str(wrapper)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(CHECK)]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failures = [f"{name}: missing '{line}'" for line in case["expected"] if line not in output]
    if result.returncode == 0:
        failures.append(f"{name}: the check passed on the bad input")
    if "CLOCK TREE FAIL" not in output:
        failures.append(f"{name}: no CLOCK TREE FAIL line")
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
                                if line.startswith(("FAIL", "CLOCK TREE", "figure"))))
                failures += case_failures
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"clock_tree test: {'failed' if failures else 'the check failed on every bad input'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
