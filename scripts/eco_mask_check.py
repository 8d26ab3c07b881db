#!/usr/bin/env python3
"""Masks that differ between two GDS files of one top, and whether a metal fix may change them."""

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

from eco_base_check import layer_key, layer_label, layer_order, relative, sha256_file

# Metal fix layers
# Via1 and every layer above it may change, with all their datatypes (pins,
# text). Any other layer is a base, implant, well or marker layer.
METAL_FIX_LAYERS = {19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit("no cell %s in %s\nFAIL" % (top_name, path))
    return layout, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="released GDS (2.0)")
    parser.add_argument("new", help="metal fix GDS (2.1)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = time.time()
    old_layout, old_top = read_top(arguments.old, arguments.top)
    new_layout, new_top = read_top(arguments.new, arguments.top)
    if old_layout.dbu != new_layout.dbu:
        print("database units differ: %g um and %g um" % (old_layout.dbu, new_layout.dbu))
        print("FAIL")
        return 1

    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Flat comparison per layer
    # Both tops go into one deep shape store, so each XOR is worked out cell by
    # cell down the hierarchy. On the flat die it takes minutes per layer,
    # because the SRAMs alone hold tens of millions of contacts. A layer
    # missing on one side is compared with an empty one.
    store = db.DeepShapeStore()
    um = old_layout.dbu
    rows = []
    for layer, datatype in sorted(keys):
        key = layer_key(layer, datatype)
        layer_start = time.time()
        old_region = db.Region(old_top.begin_shapes_rec(old_layout.layer(layer, datatype)), store)
        new_region = db.Region(new_top.begin_shapes_rec(new_layout.layer(layer, datatype)), store)
        difference = old_region ^ new_region
        if difference.is_empty():
            print("  %-22s same      %5.1f s" % (layer_label(key), time.time() - layer_start))
            continue
        removed = (old_region - new_region).count()
        added = (new_region - old_region).count()
        box = difference.bbox()
        rows.append({
            "key": key,
            "removed": removed,
            "added": added,
            "area": difference.area() * um * um,
            "where": "(%.3f, %.3f) to (%.3f, %.3f)" % (box.left * um, box.bottom * um, box.right * um, box.top * um),
            "allowed": layer in METAL_FIX_LAYERS,
        })
        print("  %-22s differs   %5.1f s" % (layer_label(key), time.time() - layer_start))

    below = [row for row in rows if not row["allowed"]]
    lines = [
        "Mask comparison of %s" % arguments.top,
        "2.0  %s (sha256 %s)" % (relative(arguments.old), sha256_file(arguments.old)[:16]),
        "2.1  %s (sha256 %s)" % (relative(arguments.new), sha256_file(arguments.new)[:16]),
        "layers compared %d, differing %d, below Via1 %d" % (len(keys), len(rows), len(below)),
        "",
    ]
    if rows:
        lines.append("Shapes removed and added are merged polygons of the area that only 2.0 or only 2.1 has.")
        lines.append("")
        lines.append("%-20s %8s %8s %12s  %-40s %s" % ("layer", "removed", "added", "area um2", "extent um", "metal fix"))
        for row in sorted(rows, key=lambda item: layer_order(item["key"])):
            lines.append("%-20s %8d %8d %12.4f  %-40s %s" % (layer_label(row["key"]), row["removed"], row["added"],
                                                             row["area"], row["where"], "yes" if row["allowed"] else "NO"))
        lines.append("")
    lines.append("differing layers: %s" % (", ".join(layer_label(row["key"]) for row in rows) or "none"))
    if below:
        lines.append("first problem: %s differs, and only Via1 and above may change in a metal fix"
                     % layer_label(below[0]["key"]))
    lines.append("FAIL" if below else "PASS")

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("FIGURE eco_mask_check_seconds %d" % round(time.time() - start))
    print("\n".join(lines))
    return 1 if below else 0


if __name__ == "__main__":
    sys.exit(main())
