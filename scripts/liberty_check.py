#!/usr/bin/env python3
"""Holds a level's timing views to the same figures measured on the flat layout."""

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_timing import GROUPS, group_of, read_figures  # noqa: E402

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError(f"expected {token!r} at token {position}, found {tokens[position]!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                words = []
                while tokens[position] != ";":
                    words.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(words)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex[name] = values
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name!r} at token {position}")

    name = tokens[position]
    position += 1
    library = Group(name, arguments())
    expect("{")
    body(library)
    expect("}")
    if library.kind != "library":
        raise ValueError("the file holds no library group")
    return library


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            index = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if index is None:
                break
            if variable is None:
                raise ValueError(f"table {group.kind} has index_{axis} but no variable_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index))
        self.values = numbers(group.complex.get("values", []))
        size = 1
        for index in self.indices:
            size *= len(index)
        if not self.values or len(self.values) != size:
            raise ValueError(f"table {group.kind} has {len(self.values)} values for {size} points")

    def at(self, point):
        """Linear interpolation, as timers do, and extrapolation past the last point."""
        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            fraction = (value - index[lower]) / (index[upper] - index[lower])
            return [(lower, 1 - fraction), (upper, fraction)]

        axes = [weights(index, point[variable]) for variable, index in zip(self.variables, self.indices)]
        if not axes:
            return self.values[0]
        if len(axes) == 1:
            return sum(weight * self.values[i] for i, weight in axes[0])
        columns = len(self.indices[1])
        return sum(first * second * self.values[i * columns + j] for i, first in axes[0] for j, second in axes[1])


def arcs(library, cell_name, point):
    """{(pin, clock, figure): ns} of a cell: setup, hold, earliest and latest."""
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"the library holds {len(cells)} cells named {cell_name}")
    pins = []
    pending = [cells[0]]
    while pending:
        group = pending.pop()
        for child in group.groups:
            if child.kind == "pin":
                pins.append(child)
            elif child.kind in ("bus", "bundle"):
                pending.append(child)
    found = {}

    def keep(key, value, larger):
        if key not in found or (value > found[key] if larger else value < found[key]):
            found[key] = value

    for pin in pins:
        # An output's own capacitance, the wire inside the block, counts into
        # the net's total at the parent.
        at = dict(point)
        at["total_output_net_capacitance"] = point["total_output_net_capacitance"] + float(
            pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "recovery_rising", "hold_rising", "removal_rising"):
                role = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
                for name in ("rise_constraint", "fall_constraint"):
                    if name in tables:
                        keep((pin.args[0], clock, role), tables[name].at(at), True)
            elif kind == "rising_edge":
                # The early delays stand in the group with an sdf_cond, the late ones in the other.
                early = "sdf_cond" in timing.attributes
                for name in ("cell_rise", "cell_fall"):
                    if name in tables:
                        value = tables[name].at(at)
                        keep((pin.args[0], clock, "earliest" if early else "latest"), value, not early)
            elif kind in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            else:
                raise ValueError(f"pin {pin.args[0]}: no rule for timing_type {kind}")
    return found


def check(args):
    failures = []

    def require(ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    libraries = dict(item.split("=", 1) for item in args.liberty)
    measured = dict(item.split("=", 1) for item in args.figures)
    require(set(libraries) == set(measured) and libraries,
            f"a view and flat figures for every corner: views {sorted(libraries)}, figures {sorted(measured)}")

    # The ports are driven and clocked without slew, as the views were
    # written, and each output drives the load of the constraints. The
    # views' delays take the derates at the parent, as the constraint
    # values already hold them.
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": args.load}
    derate = {"setup": 1.0, "hold": 1.0, "earliest": args.early_derate, "latest": args.late_derate}

    for corner in sorted(set(libraries) & set(measured)):
        try:
            view = arcs(parse_liberty(Path(libraries[corner]).read_text()), args.cell, point)
            flat = read_figures(measured[corner])
        except (OSError, ValueError, IndexError) as error:
            require(False, f"{corner}: the view and the figures can be read ({error})")
            continue
        require(flat.name == corner, f"{corner}: the figures are of corner {flat.name}")
        require(flat.unannotated == 0, f"{corner}: every loaded net of the flat layout has parasitics"
                f" ({flat.unannotated} without)")
        figures = {}
        for (port, clock), values in flat.inputs.items():
            for role, value in values.items():
                figures[(port, clock, role)] = value
        for (port, clock), values in flat.outputs.items():
            for role, value in values.items():
                figures[(port, clock, role)] = value

        only_view = sorted(set(view) - set(figures))
        only_flat = sorted(set(figures) - set(view))
        require(not only_view and not only_flat,
                f"{corner}: {len(view)} arcs in the view, each measured on the flat layout"
                + (f"; only in the view: {only_view[:5]}" if only_view else "")
                + (f"; only measured: {only_flat[:5]}" if only_flat else ""))

        worst = {}
        largest = {}
        for key in sorted(set(view) & set(figures)):
            port, clock, role = key
            difference = view[key] * derate[role] - figures[key]
            if port in args.static:
                print(f"note: {corner} {port} {role} ({clock}) not judged, view {difference * 1000:+.1f} ps from flat")
                continue
            if role not in largest or abs(difference) > abs(largest[role]):
                largest[role] = difference
            slot = (group_of(port), role)
            if slot not in worst or abs(difference) > abs(worst[slot][0]):
                worst[slot] = (difference, port, clock, view[key] * derate[role], figures[key])
        for name, _ in GROUPS:
            for role in ("setup", "hold", "earliest", "latest"):
                if (name, role) not in worst:
                    continue
                difference, port, clock, value, flat_value = worst[(name, role)]
                require(abs(difference) <= args.tolerance,
                        f"{corner} {name} {role}: view within {args.tolerance * 1000:.0f} ps of flat, worst"
                        f" {difference * 1000:+.1f} ps at {port} ({clock}, view {value:.3f} ns, flat {flat_value:.3f} ns)")

        for role, difference in largest.items():
            print(f"FIGURE views_{corner}_{role}_ps {difference * 1000:.1f}")

    for failure in failures:
        print(f"failed: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def shift(args):
    """Writes a copy of a view with the constraint tables of one arc moved by a fixed time."""
    text = Path(args.liberty).read_text()
    pin = re.search(r'\n(\s*)pin\("?' + re.escape(args.pin) + r'"?\)\s*\{', text)
    if not pin:
        sys.exit(f"liberty_check: no pin {args.pin} in {args.liberty}")
    end = text.index("\n" + pin.group(1) + "}", pin.end())
    block = text[pin.end():end]
    moved = 0
    pieces = []
    for timing in re.split(r"(?=timing\s*\(\s*\)\s*\{)", block):
        if re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;", timing):
            def move(match):
                values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                lambda number: f"{float(number.group(0)) + args.by:.5f}", match.group(1))
                return f"values({values})"
            timing, count = re.subn(r"values\((.*?)\)", move, timing, flags=re.S)
            moved += count
        pieces.append(timing)
    if not moved:
        sys.exit(f"liberty_check: pin {args.pin} has no {args.timing_type} table")
    Path(args.out).write_text(text[:pin.end()] + "".join(pieces) + text[end:])
    print(f"wrote {args.out}: {moved} tables of {args.pin} {args.timing_type} moved by {args.by} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check", help="views against the flat figures")
    command.add_argument("--liberty", action="append", required=True, help="CORNER=FILE")
    command.add_argument("--figures", action="append", required=True, help="CORNER=FILE from port_timing.tcl")
    command.add_argument("--cell", required=True)
    command.add_argument("--load", type=float, required=True, help="output load of the constraints, pF")
    command.add_argument("--early-derate", type=float, required=True)
    command.add_argument("--late-derate", type=float, required=True)
    command.add_argument("--tolerance", type=float, required=True, help="ns")
    command.add_argument("--static", action="append", default=[], help="port held constant in every mode")
    command.set_defaults(function=check)
    command = commands.add_parser("shift", help="a faulty copy of a view with one arc moved")
    command.add_argument("--liberty", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--timing-type", required=True)
    command.add_argument("--by", type=float, required=True, help="ns")
    command.add_argument("--out", required=True)
    command.set_defaults(function=shift)
    args = parser.parse_args()
    return args.function(args)


if __name__ == "__main__":
    sys.exit(main())
