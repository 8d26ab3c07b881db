#!/usr/bin/env python3
"""Clock network power of a level from its sign-off power run.

Sums the power of the cells that the sign-off power run lists in its clock
group (clock buffers, inverters, delay cells and clock gates; the registers'
own clock pins count with the registers, in the sequential group), and
gives it beside the level's total.

usage: clock_power.py SIGNOFF_POWER_FOLDER
"""
import csv
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    groups = {}
    for line in (folder / "clocks.log").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("CLOCK", "SCRIPT"):
            continue
        if len(fields) != 3 or fields[0] != "GROUP":
            sys.exit(f"clock_power: unparsed line in clocks.log: {line!r}")
        groups[fields[2]] = fields[1]
    if "clock" not in groups.values():
        sys.exit("clock_power: clocks.log lists no clock group")
    totals = {"clock": 0.0, "all": 0.0}
    counts = {"clock": 0}
    with open(folder / "instances.tsv", newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["total_w"])
            totals["all"] += power
            if groups.get(row["instance"]) == "clock":
                totals["clock"] += power
                counts["clock"] += 1
    listed = sum(1 for group in groups.values() if group == "clock")
    if counts["clock"] != listed:
        sys.exit(f"clock_power: {listed} clock cells listed, {counts['clock']} found in instances.tsv")
    print(f"clock_cells {counts['clock']}")
    print(f"clock_power_mw {1e3 * totals['clock']:.3f}")
    print(f"cells_power_mw {1e3 * totals['all']:.3f}")


if __name__ == "__main__":
    main()
