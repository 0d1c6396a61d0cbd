#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import mvc_model


def wrong_blend(a, s, d):
    return (a * s + (255 - a) * d) >> 8


def wrong_blend_rounded(a, s, d):
    return (a * s + (255 - a) * d) // 255


def report(name, bad):
    count = int(bad.sum())
    line = f"{name}: {count} mismatches"
    if count:
        first = tuple(int(v) for v in np.argwhere(bad)[0])
        line += f", first at (a, s, d) = {first}"
    print(line)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong", choices=["blend", "blend_rounded"],
                        help="swap in a faulty formula (no + d term, or truncation), which must fail")
    arguments = parser.parse_args()
    blend = wrong_blend if arguments.wrong == "blend" else mvc_model.blend
    blend_rounded = wrong_blend_rounded if arguments.wrong == "blend_rounded" else mvc_model.blend_rounded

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
