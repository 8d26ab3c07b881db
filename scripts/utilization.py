#!/usr/bin/env python3
"""Routed utilization of a level against the floorplan's planned figure.

Computes the utilization from the cell, macro and core areas of the level's
final figures report (logic, clock, spare and repair cells and macros over
the core; never fill, decap or taps), since its util_pct line is already
rounded, and reads the planned utilization from the floorplan sizes. The
level passes when the routed figure rounds, to a whole percent, to the
plan's.

usage: utilization.py FIGURES_REPORT SIZES_JSON LEVEL
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, sizes, level = sys.argv[1:]
    wanted = ("cell_area_um2", "macro_area_um2", "core_area_um2")
    areas = {}
    for line in open(report, encoding="utf-8"):
        fields = line.split()
        if fields and fields[0] in wanted:
            if len(fields) != 2 or not re.fullmatch(r"\d+(\.\d+)?", fields[1]) or fields[0] in areas:
                print(f"unparsed or repeated line in {report}: {line.strip()!r}")
                print("FAIL")
                sys.exit(1)
            areas[fields[0]] = float(fields[1])
    missing = [name for name in wanted if name not in areas]
    if missing or areas["core_area_um2"] <= 0:
        print(f"{report} lacks {', '.join(missing) or 'a core area'}")
        print("FAIL")
        sys.exit(1)
    planned = json.load(open(sys.argv[2], encoding="utf-8"))[level]["utilization"] * 100.0
    routed = 100.0 * (areas["cell_area_um2"] + areas["macro_area_um2"]) / areas["core_area_um2"]
    # Half a percent rounds up, as the plan reads it.
    rounded = int(routed + 0.5)
    verdict = "pass" if rounded == round(planned) else "FAIL"
    print(f"{verdict}  {level} routed utilization {routed:.2f}% rounds to {rounded}%, plan {planned:.0f}%")
    print("PASS" if verdict == "pass" else "FAIL")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
