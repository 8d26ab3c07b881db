#!/usr/bin/env python3
"""Routed utilization of a level against the floorplan's planned figure.

Reads util_pct from the level's final figures report (logic, clock, spare
and repair cells and macros over the core; never fill, decap or taps) and
the planned utilization from the floorplan sizes. The level passes when the
routed figure rounds, to a whole percent, to the plan's.

usage: utilization.py FIGURES_REPORT SIZES_JSON LEVEL
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, sizes, level = sys.argv[1:]
    values = []
    for line in open(report, encoding="utf-8"):
        if line.startswith("util_pct"):
            match = re.fullmatch(r"util_pct\s+(\d+(?:\.\d+)?)", line.strip())
            if not match:
                print(f"unparsed line in {report}: {line.strip()!r}")
                print("FAIL")
                sys.exit(1)
            values.append(float(match.group(1)))
    if len(values) != 1:
        print(f"{report} gives {len(values)} util_pct lines, 1 expected")
        print("FAIL")
        sys.exit(1)
    planned = json.load(open(sys.argv[2], encoding="utf-8"))[level]["utilization"] * 100.0
    routed = values[0]
    # Half a percent rounds up, as the plan reads it.
    rounded = int(routed + 0.5)
    verdict = "pass" if rounded == round(planned) else "FAIL"
    print(f"{verdict}  {level} routed utilization {routed:.1f}% rounds to {rounded}%, plan {planned:.0f}%")
    print("PASS" if verdict == "pass" else "FAIL")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
