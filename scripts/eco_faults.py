#!/usr/bin/env python3
"""Faulty copies of the release 2.0 top for the layout comparison checks."""

import argparse
import re
import sys

import klayout.db as db


# One via of one net moved by one Metal2 track in x
def fault_def(arguments):
    track = None
    net = None
    moved = False
    via = re.compile(r"^(\s+(?:NEW|\+ ROUTED) \w+ \( )(\d+) (\d+)( \) Via\w+.*)$")
    with open(arguments.source) as source, open(arguments.out, "w") as out:
        in_nets = False
        for line in source:
            if track is None:
                match = re.match(r"TRACKS X \d+ DO \d+ STEP (\d+) LAYER Metal2 ;", line)
                if match:
                    track = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and not moved:
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                match = via.match(line)
                if match and track:
                    x = int(match.group(2))
                    line = "%s%d %s%s\n" % (match.group(1), x + track, match.group(3), match.group(4))
                    print("net %s: %s moved from x %d to %d" % (net, match.group(4).split()[1], x, x + track))
                    moved = True
            out.write(line)
    if not moved:
        print("no via found in the routed nets of %s" % arguments.source)
        return 1
    print("wrote %s" % arguments.out)
    return 0


# One shape of one layer shifted
# Vias and cells are placed as instances of cells that many others share, so
# one instance in the top cell is turned into plain shapes first, and only
# its shape on the chosen layer is shifted. Every other layer of that
# instance keeps its place, so the flat layout changes on that layer alone,
# while the hierarchy changes on every layer that the cell holds.
# Standard cells share their rail contacts with their neighbours, and a
# contact shifted by one track lands on the next one of the rail, so the flat
# layer around the instance is compared before and after, and the next
# shape or instance is tried while the two are the same.
def flat_window(top, layer, box):
    return db.Region(top.begin_shapes_rec_touching(layer, box)) & db.Region(box)


def insert_shapes(layout, top, instance, target, chosen, shift):
    cell = layout.cell(instance.cell_index)
    trans = instance.cplx_trans
    inserted = []
    for index in layout.layer_indexes():
        for number, shape in enumerate(cell.shapes(index).each()):
            moved = index == target and number == chosen
            inserted.append(top.shapes(index).insert(shape, shift * trans if moved else trans))
    return inserted


def fault_gds(arguments):
    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    target = layout.find_layer(layer, datatype)
    if top is None or target is None:
        print("no cell %s or no layer %s in %s" % (arguments.top, arguments.layer, arguments.source))
        return 1

    candidates = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if instance.size() == 1 and cell.is_leaf() and not cell.shapes(target).is_empty():
            candidates.append(instance)
            if len(candidates) == arguments.tries:
                break

    dx = int(round(arguments.dx / layout.dbu))
    shift = db.ICplxTrans(db.Trans(dx, 0))
    tried = 0
    for instance in candidates:
        cell = layout.cell(instance.cell_index)
        trans = instance.cplx_trans
        window = instance.bbox().enlarged(abs(dx), abs(dx))
        before = flat_window(top, target, window)
        for chosen in range(cell.shapes(target).size()):
            tried += 1
            array, prop_id = instance.cell_inst, instance.prop_id
            inserted = insert_shapes(layout, top, instance, target, chosen, shift)
            top.erase(instance)
            if not (before ^ flat_window(top, target, window)).is_empty():
                print("%s at %s in %s turned into shapes, its %s shape %d of %d shifted by %g um in x"
                      % (cell.name, trans, arguments.top, arguments.layer, chosen + 1,
                         cell.shapes(target).size(), arguments.dx))
                if tried > 1:
                    print("%d earlier shifts left the flat layer unchanged" % (tried - 1))
                layout.write(arguments.out)
                print("wrote %s" % arguments.out)
                return 0
            for shape in inserted:
                shape.delete()
            instance = top.insert(array, prop_id)

    print("none of %d shifts in the first %d instances in %s changes the flat %s"
          % (tried, len(candidates), arguments.top, arguments.layer))
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    def_parser = commands.add_parser("def")
    def_parser.add_argument("source")
    def_parser.add_argument("out")
    gds_parser = commands.add_parser("gds")
    gds_parser.add_argument("source")
    gds_parser.add_argument("out")
    gds_parser.add_argument("--top", required=True)
    gds_parser.add_argument("--layer", required=True, help="layer/datatype of the shape to shift")
    gds_parser.add_argument("--dx", type=float, default=0.48, help="shift in um, one Metal2 track by default")
    gds_parser.add_argument("--tries", type=int, default=50, help="instances tried at most")
    arguments = parser.parse_args()
    return fault_def(arguments) if arguments.command == "def" else fault_gds(arguments)


if __name__ == "__main__":
    sys.exit(main())
