#!/usr/bin/env python3
"""Stricter antenna deck from the kit's own, and the verdict on its report."""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


# Deck edits
# Each edit must match exactly once. Should the kit's deck change, an edit
# that no longer matches would silently leave the lenient rule in place, so
# the deck is not written at all then.
DECK_EDITS = [
    ("no diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode beside each layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio zero once a diode is joined", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def write_deck(arguments):
    kit_deck = Path(arguments.kit_deck)
    text = kit_deck.read_text()
    edits = DECK_EDITS + [
        ("kit folder", r"(?m)^ *script_dir = .*$", "script_dir = '%s'" % kit_deck.resolve().parent),
    ]
    for name, pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
        if count != 1:
            print("deck edit '%s' matched %d times in %s, expected once" % (name, count, kit_deck))
            return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print("strict deck %s from %s" % (arguments.out, kit_deck))
    return 0


# Faulty layout
# One inverter drives another, whose input carries a long Metal2 strip. The
# driver's output joins that strip only through a Metal3 bridge, so the
# kit's deck counts the driver's drain as the load's diode and passes, while
# the stricter deck sees the Metal2 with no diode and fails. The load and
# its first stub of Metal2 sit in a block of their own, as a lane's gates
# do, so that the net crosses a block boundary.
def write_fault_gds(arguments):
    import klayout.db as db

    library = db.Layout()
    library.read(arguments.stdcell_gds)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(arguments.top)
    inverter = layout.create_cell(arguments.cell)
    inverter.copy_tree(library.cell(arguments.cell))

    pins = {}
    for shape in library.cell(arguments.cell).shapes(library.layer(8, 25)).each():
        if shape.is_text():
            pins[shape.text_string] = db.Point(shape.text_pos.x, shape.text_pos.y)
    if "A" not in pins or "Y" not in pins:
        print("no pins A and Y on Metal1 in %s" % arguments.cell)
        return 1

    um = int(round(1 / layout.dbu))
    load_x = 10 * um
    block = layout.create_cell(arguments.top + "_block")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    block.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(load_x, 0)))

    metal2, metal3 = layout.layer(10, 0), layout.layer(30, 0)
    via1, via2 = layout.layer(19, 0), layout.layer(29, 0)
    half_via, half_width = int(0.095 * um), int(0.1 * um)

    def cut(layer, x, y, cell=top):
        cell.shapes(layer).insert(db.Box(x - half_via, y - half_via, x + half_via, y + half_via))

    def strip(layer, x1, y1, x2, y2, cell=top):
        cell.shapes(layer).insert(db.Box(min(x1, x2) - half_width, min(y1, y2) - half_width,
                                         max(x1, x2) + half_width, max(y1, y2) + half_width))

    # Driver output up to Metal3
    bridge_y = 2500
    driver = db.Point(pins["Y"].x, bridge_y)
    cut(via1, driver.x, driver.y)
    strip(metal2, driver.x, driver.y, driver.x, driver.y)
    cut(via2, driver.x, driver.y)

    # Metal3 bridge, then Metal2 down to the load input
    landing_x = load_x // 2
    strip(metal3, driver.x, bridge_y, landing_x, bridge_y)
    cut(via2, landing_x, bridge_y)
    load = db.Point(load_x + pins["A"].x, pins["A"].y)
    strip(metal2, landing_x, bridge_y, load.x, bridge_y)
    strip(metal2, load.x, bridge_y, load.x, load.y)

    # Block side: the load's pin and a stub
    cut(via1, pins["A"].x, pins["A"].y, block)
    strip(metal2, pins["A"].x, pins["A"].y, pins["A"].x + 2 * um, pins["A"].y, block)

    # Antenna on the load side
    strip(metal2, load.x, load.y, load.x + int(arguments.length_um * um), load.y)

    layout.write(arguments.out)
    print("fault layout %s: %s driving another in a block through Metal3, %.0f um of Metal2 on the load's input" % (
        arguments.out, arguments.cell, arguments.length_um))
    return 0


# Report
def marker_place(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    if root.tag != "report-database":
        raise ValueError("not a report database")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name.strip("'")] = (category.findtext("description") or "").strip("'")
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        place = None
        numbers = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
                place = place or marker_place(text)
                continue
            match = re.match(r"^(?:\[#?([^\]]+)\]\s*)?(?:float|int):\s*(\S+)$", text)
            if match:
                numbers[match.group(1) or "value"] = float(match.group(2))
        markers.append({"rule": rule, "cell": cell, "place": place, "numbers": numbers})
    return categories, markers


# Every rule of the deck is listed in its report, with or without markers.
EXPECTED_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [
    "Ant.b_" + layer for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")] + [
    "Ant.d_" + layer for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]


def read_top(report):
    return (ElementTree.parse(report).getroot().findtext("top-cell") or "").strip()


def rule_limit(description):
    match = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$", description)
    return float(match.group(1)) if match else None


def judge(arguments):
    report = Path(arguments.report)
    if not report.is_file():
        print("no report %s" % report)
        print("FAIL")
        return 1
    try:
        categories, markers = read_markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        print("unreadable report %s: %s" % (report, error))
        print("FAIL")
        return 1
    top = read_top(report)
    if arguments.top and top != arguments.top:
        print("the report %s is of %s, not of %s" % (report, top, arguments.top))
        print("FAIL")
        return 1
    missing = [rule for rule in EXPECTED_RULES if rule not in categories]
    if missing:
        print("the report %s lacks the rules %s, so the deck did not run to its end" % (report, " ".join(missing)))
        print("FAIL")
        return 1

    failures = 0
    print("%-22s %-18s %-24s %10s %8s  %s" % ("rule", "layer", "place (um)", "ratio", "limit", "verdict"))
    for marker in markers:
        rule = marker["rule"]
        layer = rule.split("_", 1)[1] if "_" in rule else "-"
        limit = rule_limit(categories.get(rule, ""))
        ratio = marker_ratio(marker, layer)
        place = marker["place"]
        where = "%s (%.2f, %.2f)" % (marker["cell"], place[0], place[1]) if place else marker["cell"] or "-"
        stands = (ratio is not None and limit is not None and rule.startswith(arguments.metal_rule)
                  and limit == arguments.limit and ratio <= arguments.allowance)
        failures += not stands
        print("%-22s %-18s %-24s %10s %8s  %s" % (
            rule, layer, where, "%.1f" % ratio if ratio is not None else "unknown",
            "%g" % limit if limit is not None else "unknown", "stands" if stands else "FAIL"))

    standing = len(markers) - failures
    print("FIGURE antenna_strict_markers %d" % len(markers))
    print("FIGURE antenna_strict_failing %d" % failures)
    print("%d markers, %d within the allowance of %g on %s, %d over it or on another rule" % (
        len(markers), standing, arguments.allowance, arguments.metal_rule, failures))
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


# The deck puts each layer's ratio and the cumulative sums on the gate as
# properties. Prefer the cumulative sum named after the marker's layer, else
# the largest number carried.
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def marker_ratio(marker, layer):
    numbers = marker["numbers"]
    name = CUMULATIVE.get(layer)
    if name in numbers and math.isfinite(numbers[name]):
        return numbers[name]
    finite = [value for value in numbers.values() if math.isfinite(value)]
    return max(finite) if finite else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck", help="write the stricter deck")
    deck.add_argument("kit_deck")
    deck.add_argument("out")
    deck.set_defaults(run=write_deck)

    fault = commands.add_parser("fault-gds", help="write a gate whose driver only a higher metal joins")
    fault.add_argument("--stdcell-gds", required=True)
    fault.add_argument("--cell", default="sg13g2_inv_1")
    fault.add_argument("--length-um", type=float, default=1000.0)
    fault.add_argument("--top", default="antenna_fault")
    fault.add_argument("--out", required=True)
    fault.set_defaults(run=write_fault_gds)

    verdict = commands.add_parser("judge", help="list the markers of a report and judge them")
    verdict.add_argument("report")
    verdict.add_argument("--top", help="the cell that the report must be of")
    verdict.add_argument("--metal-rule", default="Ant.b")
    verdict.add_argument("--limit", type=float, default=200.0)
    verdict.add_argument("--allowance", type=float, default=220.0)
    verdict.set_defaults(run=judge)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
