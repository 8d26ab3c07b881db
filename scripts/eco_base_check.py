#!/usr/bin/env python3
"""DEF and GDS of each level against the values recorded for a release."""

import argparse
import hashlib
import json
import sys
import time
from pathlib import Path

import klayout.db as db

PROJECT_ROOT = Path(__file__).resolve().parents[1]

# IHP SG13G2 layer names
# Names follow the kit's layer map, and any other layer is shown by number only.
LAYER_NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (14, 0): "pSD",
    (16, 0): "DigiBnd", (19, 0): "Via1", (10, 0): "Metal2", (25, 0): "SRAM", (29, 0): "Via2",
    (30, 0): "Metal3", (31, 0): "NWell", (49, 0): "Via3", (50, 0): "Metal4", (63, 0): "TEXT",
    (66, 0): "Via4", (67, 0): "Metal5", (99, 31): "Recog.diode", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2", (189, 4): "prBoundary",
}
PURPOSES = {2: "pin", 25: "text", 29: "res"}


def layer_key(layer, datatype):
    return "%d/%d" % (layer, datatype)


def layer_order(key):
    return tuple(int(part) for part in key.split("/"))


def layer_name(key):
    layer, datatype = layer_order(key)
    if (layer, datatype) in LAYER_NAMES:
        return LAYER_NAMES[(layer, datatype)]
    if (layer, 0) in LAYER_NAMES and datatype in PURPOSES:
        return LAYER_NAMES[(layer, 0)] + "." + PURPOSES[datatype]
    return ""


def layer_label(key):
    return ("%s %s" % (layer_name(key), key)).strip()


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Shape and reference records
# Coordinates are written out here rather than taken from KLayout's own text
# forms, so that a later KLayout release gives the same digests. KLayout
# stores every polygon clockwise from its lowest point, whatever order the
# file gave.
def points(sequence):
    return " ".join("%d,%d" % (point.x, point.y) for point in sequence)


def properties(layout, prop_id):
    return " props=%s" % sorted(map(str, layout.properties(prop_id))) if prop_id else ""


def shape_record(layout, shape):
    if shape.is_box():
        box = shape.box
        text = "box %d,%d %d,%d" % (box.left, box.bottom, box.right, box.top)
    elif shape.is_path():
        path = shape.path
        text = "path w=%d bx=%d ex=%d round=%d %s" % (path.width, path.bgn_ext, path.end_ext,
                                                     path.round, points(path.each_point()))
    elif shape.is_text():
        label = shape.text
        trans = label.trans
        text = "text %r r=%d m=%d at %d,%d size=%d font=%d align=%d,%d" % (
            label.string, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y,
            label.size, label.font, int(label.halign), int(label.valign))
    elif shape.is_polygon():
        polygon = shape.polygon
        text = "polygon " + points(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            text += " hole " + points(polygon.each_point_hole(hole))
    else:
        raise ValueError("shape kind not handled: %s" % shape)
    return text + properties(layout, shape.prop_id)


def reference_record(layout, instance):
    trans = instance.cplx_trans
    text = "ref %s r=%.12g m=%d mag=%.12g at %d,%d" % (
        layout.cell(instance.cell_index).name, trans.angle, trans.is_mirror(), trans.mag,
        trans.disp.x, trans.disp.y)
    if instance.is_regular_array():
        text += " array a=%d,%d b=%d,%d n=%d,%d" % (instance.a.x, instance.a.y, instance.b.x,
                                                    instance.b.y, instance.na, instance.nb)
    elif instance.size() != 1:
        raise ValueError("irregular array of %s not handled" % layout.cell(instance.cell_index).name)
    return text + properties(layout, instance.prop_id)


# Layer digests
# A layer's digest is the SHA-256 of its sorted records, one for every shape
# on the layer in every cell (named by its cell) and one for every reference
# whose cell holds the layer somewhere below it. Sorting makes the digest
# independent of the order in which the file was written, and a reference to
# a cell without the layer leaves the digest alone.
def gds_digests(gds_path):
    layout = db.Layout()
    layout.read(str(gds_path))
    layers = {index: layer_key(layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    records = {index: [] for index in layers}
    shapes = {index: 0 for index in layers}
    carried = {}

    for cell in layout.each_cell():
        for index in layers:
            for shape in cell.shapes(index).each():
                records[index].append("%s\t%s" % (cell.name, shape_record(layout, shape)))
                shapes[index] += 1

        for instance in cell.each_inst():
            child = instance.cell_index
            if child not in carried:
                carried[child] = [index for index in layers if not layout.cell(child).bbox(index).empty()]
            if carried[child]:
                record = "%s\t%s" % (cell.name, reference_record(layout, instance))
                for index in carried[child]:
                    records[index].append(record)

    digests = {}
    for index, key in layers.items():
        if not records[index]:
            continue
        text = "\n".join(sorted(records[index])) + "\n"
        digests[key] = {
            "name": layer_name(key),
            "shapes": shapes[index],
            "references": len(records[index]) - shapes[index],
            "sha256": hashlib.sha256(text.encode()).hexdigest(),
        }
    ordered = dict(sorted(digests.items(), key=lambda item: layer_order(item[0])))
    return layout.dbu, sorted(cell.name for cell in layout.top_cells()), ordered


def relative(path):
    path = Path(path).absolute()
    return str(path.relative_to(PROJECT_ROOT)) if path.is_relative_to(PROJECT_ROOT) else str(path)


# Record
def record(arguments):
    out = Path(arguments.record)
    if out.exists():
        print("%s exists already, remove it first to record the release again" % out)
        return 1
    levels = {}
    for name, def_path, gds_path in arguments.level:
        dbu, top_cells, layers = gds_digests(gds_path)
        levels[name] = {
            "def": relative(def_path),
            "def_sha256": sha256_file(def_path),
            "gds": relative(gds_path),
            "gds_dbu_um": dbu,
            "gds_top_cells": top_cells,
            "gds_layer_count": len(layers),
            "gds_layers": layers,
        }
        print("%s: DEF %s, GDS %d layers" % (name, levels[name]["def_sha256"], len(layers)))
    content = {
        "generator": "scripts/eco_base_check.py record (make eco-base-record)",
        "release": arguments.release,
        "klayout": db.__version__,
        "levels": levels,
    }
    out.write_text(json.dumps(content, indent=1) + "\n")
    print("wrote %s" % out)
    return 0


# Check
def check(arguments):
    start = time.time()
    released = json.loads(Path(arguments.record).read_text())
    release = released["release"]
    problems = []
    layers_compared = 0
    given = [name for name, _, _ in arguments.level]
    for name in released["levels"]:
        if name not in given:
            problems.append("%s is recorded for release %s but was not given to compare" % (name, release))

    for name, def_path, gds_path in arguments.level:
        if name not in released["levels"]:
            problems.append("%s has no record for release %s" % (name, release))
            continue
        expected = released["levels"][name]

        found = sha256_file(def_path)
        same = found == expected["def_sha256"]
        print("%s DEF %s" % (name, def_path))
        print("  sha256 %s %s" % (found, "same as release " + release if same else "differs"))
        if not same:
            problems.append("%s DEF sha256 %s differs from release %s (%s)"
                            % (name, found, release, expected["def_sha256"]))

        dbu, top_cells, layers = gds_digests(gds_path)
        print("%s GDS %s (top cells %s, %d layers)" % (name, gds_path, " ".join(top_cells), len(layers)))
        if dbu != expected["gds_dbu_um"] or top_cells != expected["gds_top_cells"]:
            problems.append("%s GDS unit %g um and top cells %s differ from release %s (%g um, %s)"
                            % (name, dbu, top_cells, release, expected["gds_dbu_um"], expected["gds_top_cells"]))
        for key in sorted(set(layers) | set(expected["gds_layers"]), key=layer_order):
            layers_compared += 1
            now, then = layers.get(key), expected["gds_layers"].get(key)
            if now and then and now["sha256"] == then["sha256"]:
                print("  %-22s %8d shapes %8d references  same" % (layer_label(key), now["shapes"], now["references"]))
                continue
            if not now:
                verdict = "missing, release %s has %d shapes" % (release, then["shapes"])
            elif not then:
                verdict = "not in release %s, %d shapes now" % (release, now["shapes"])
            else:
                verdict = "differs from release %s (shapes %d, were %d, references %d, were %d)" % (
                    release, now["shapes"], then["shapes"], now["references"], then["references"])
            print("  %-22s %s" % (layer_label(key), verdict))
            problems.append("%s GDS layer %s %s" % (name, layer_label(key), verdict))

    if released.get("klayout") != db.__version__:
        print("note: digests recorded with KLayout %s, read now with %s" % (released.get("klayout"), db.__version__))
    print("compared %d DEF files and %d GDS layers with release %s"
          % (len(arguments.level), layers_compared, release))
    print("FIGURE eco_base_check_seconds %d" % round(time.time() - start))
    if problems:
        print("first problem: %s" % problems[0])
        for problem in problems:
            print("failed: %s" % problem)
        print("FAIL")
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("record", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("record", help="JSON file of the released values")
        sub.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "GDS"))
        if command == "record":
            sub.add_argument("--release", default="2.0")
    arguments = parser.parse_args()
    return record(arguments) if arguments.command == "record" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
