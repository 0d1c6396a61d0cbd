#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

import mvc_model

ROOT = Path(__file__).resolve().parent.parent


def wrong_blend(a, s, d):
    return (a * s + (255 - a) * d) >> 8


def wrong_blend_rounded(a, s, d):
    return (a * s + (255 - a) * d) // 255


# LANE ARITHMETIC
# Each form returns its result and its widest intermediate value, which the
# lane holds in 16 bits.
def lane_frozen(a, s, d):
    total = a * s + (255 - a) * d + d
    return total >> 8, total


def lane_rounded(a, s, d):
    total = a * s + (255 - a) * d
    biased = total + 128
    corrected = biased + (biased >> 8)
    return corrected >> 8, corrected


def wrong_lane_rounded(a, s, d):
    total = a * s + (255 - a) * d
    corrected = total + (total >> 8)
    return corrected >> 8, corrected


def report(name, bad):
    count = int(bad.sum())
    line = f"{name}: {count} mismatches"
    if count:
        first = tuple(int(v) for v in np.argwhere(bad)[0])
        line += f", first at (a, s, d) = {first}"
    print(line)
    return count


# RTL SWEEP
def sweep_rtl(lane_source, work):
    work.mkdir(parents=True, exist_ok=True)
    bench = ROOT / "tb" / "blend" / "eng_blend_tb.sv"
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "eng_blend_tb",
                    "-Mdir", str(work / "obj"), "-o", "sweep", str(lane_source), str(bench)],
                   check=True, stdout=subprocess.DEVNULL)
    dump = work / "sweep.hex"
    subprocess.run([str(work / "obj" / "sweep"), f"+out={dump}"], check=True, stdout=subprocess.DEVNULL)
    rows = dump.read_text().split()
    if len(rows) != 256 * 256:
        raise SystemExit(f"BLEND CHECK FAIL: the sweep wrote {len(rows)} rows, not {256 * 256}")
    return np.frombuffer(bytes.fromhex("".join(rows)), dtype=np.uint8).reshape(256, 256, 256).astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong", choices=["blend", "blend_rounded", "lane_rounded"],
                        help="swap in a faulty formula (no + d term, truncation, or no bias), which must fail")
    parser.add_argument("--rtl", nargs="?", const=ROOT / "rtl" / "engine" / "eng_blend.sv", type=Path,
                        help="also sweep this lane's RTL in Verilator against the model's blend")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "blend_sweep")
    arguments = parser.parse_args()
    blend = wrong_blend if arguments.wrong == "blend" else mvc_model.blend
    blend_rounded = wrong_blend_rounded if arguments.wrong == "blend_rounded" else mvc_model.blend_rounded
    rounded_lane = wrong_lane_rounded if arguments.wrong == "lane_rounded" else lane_rounded

    # EVERY (a, s, d)
    a, s, d = np.meshgrid(np.arange(256), np.arange(256), np.arange(256), indexing="ij")
    failures = 0

    frozen = blend(a, s, d)
    expected = (a * s + (256 - a) * d) >> 8
    bad = frozen != expected
    failures += report("blend against (a*s + (256-a)*d) >> 8", bad)

    # Round half up of n / 255 is floor((2n + 255) / 510), with no fraction anywhere.
    rounded = blend_rounded(a, s, d)
    numerator = a * s + (255 - a) * d
    expected = (2 * numerator + 255) // 510
    bad = rounded != expected
    failures += report("blend_rounded against round(n / 255)", bad)

    failures += report("blend_rounded(255, s, d) == s", rounded[255:] != s[255:])
    failures += report("blend_rounded(0, s, d) == d", rounded[:1] != d[:1])

    # LANE FORMS
    for name, lane, model_blend in [("frozen", lane_frozen, frozen), ("rounded", rounded_lane, rounded)]:
        result, widest = lane(a, s, d)
        failures += report(f"{name} lane against the model", result != model_blend)
        failures += report(f"{name} lane within 16 bits", widest > 0xFFFF)

    # RTL AGAINST THE SELECTED BLEND
    if arguments.rtl:
        selected = mvc_model.BLENDS[mvc_model.BLEND](a, s, d)
        swept = sweep_rtl(arguments.rtl.resolve(), arguments.work)
        failures += report(f"{arguments.rtl.name} against the {mvc_model.BLEND} blend", swept != selected)

    # CASES FROM THE PLAN
    print("a    s    d    frozen sum  blend  blend_rounded")
    for case_a, case_s, case_d in [(128, 1, 0), (128, 0, 1), (255, 255, 0), (255, 0, 255), (255, 255, 255),
                                   (0, 255, 0), (0, 0, 255), (1, 255, 0), (254, 0, 255)]:
        total = case_a * case_s + (255 - case_a) * case_d + case_d
        print(f"{case_a:<4d} {case_s:<4d} {case_d:<4d} {total:<11d} {blend(case_a, case_s, case_d):<6d} "
              f"{blend_rounded(case_a, case_s, case_d)}")

    differ = int((frozen != rounded).sum())
    print(f"blend and blend_rounded differ in {differ} of {256 ** 3} cases")

    if failures:
        print(f"BLEND CHECK FAIL: {failures} mismatches")
        return 1
    print("BLEND CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
