#!/usr/bin/env python3
"""Port timing of mir_engine for chip integration, and the lane's port budgets."""

import argparse
import fnmatch
import re
import statistics
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

SKEW_ALLOWED_NS = 0.8
CORNERS = {"slow": "slow (1.08 V, 125 C)", "fast": "fast (1.32 V, -40 C)"}

# Port groups in the order of the interface document; the first match wins
GROUPS = [
    ("AXI write address", ["s_axi_aw*"]),
    ("AXI write data", ["s_axi_w*"]),
    ("AXI write response", ["s_axi_b*"]),
    ("AXI read address", ["s_axi_ar*"]),
    ("AXI read data", ["s_axi_r*"]),
    ("SEM stream", ["sem_*"]),
    ("reference stream", ["ref_*"]),
    ("result stream", ["res_*"]),
    ("scan chains", ["scan_in*", "scan_out*"]),
    ("scan controls", ["scan_en", "test_mode"]),
    ("resets", ["rst_n", "aresetn"]),
]

# Inputs without a hold check: the resets assert asynchronously and are
# released through synchronizers, so their constraints cut hold.
ASYNCHRONOUS = ["rst_n", "aresetn"]

# Groups that no mode checks for hold. Case analysis holds scan_en and
# test_mode in every sign-off mode, and the resets' hold is cut.
NO_HOLD_CHECK = ["scan controls", "resets"]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    raise ValueError(f"port {port} belongs to no group")


@dataclass
class Corner:
    name: str
    unannotated: int = -1
    inputs: dict = field(default_factory=dict)  # (port, clock) -> {"setup": ns, "hold": ns}
    outputs: dict = field(default_factory=dict)  # (port, clock) -> {"earliest": ns, "latest": ns}
    registers: dict = field(default_factory=dict)  # clock -> [arrival ns]
    top_means: dict = field(default_factory=dict)  # clock -> (registers, mean ns) over all of the top's registers
    references: dict = field(default_factory=dict)  # clock -> (pin, arrival ns) of a hand-off budget reference
    unreferenced: list = field(default_factory=list)  # port delays of a hand-off file without the clock's reference

    def arrival(self, clock):
        times = self.registers.get(clock)
        if not times:
            raise ValueError(f"corner {self.name}: no port register of {clock}")
        return statistics.fmean(times), min(times), max(times)


def read_figures(path):
    """Reads the figures that scripts/port_timing.tcl writes for one corner."""
    corner = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "corner" and len(words) == 2:
                corner = Corner(words[1])
            elif corner is None:
                raise ValueError("no corner line first")
            elif words[0] == "unannotated_drivers" and len(words) == 2:
                corner.unannotated = int(words[1])
            elif words[0] == "input" and len(words) == 5 and words[3] in ("setup", "hold"):
                corner.inputs.setdefault((words[1], words[2]), {})[words[3]] = float(words[4])
            elif words[0] == "output" and len(words) == 5 and words[3] in ("earliest", "latest"):
                corner.outputs.setdefault((words[1], words[2]), {})[words[3]] = float(words[4])
            elif words[0] == "register" and len(words) == 6:
                corner.registers.setdefault(words[2], []).append(float(words[3]))
            elif words[0] == "top_registers" and len(words) == 4:
                corner.top_means[words[1]] = (int(words[2]), float(words[3]))
            elif words[0] == "reference" and len(words) == 6:
                corner.references[words[1]] = (words[2], float(words[3]))
            elif words[0] == "unreferenced" and len(words) >= 4:
                corner.unreferenced.append(" ".join(words[1:]))
            elif words[0] == "earliest_register" and len(words) == 4:
                pass
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise ValueError(f"{path}:{number}: {error}: {line}") from None
    if corner is None or corner.unannotated < 0:
        raise ValueError(f"{path}: no corner or annotation line")
    return corner


def ns(value):
    return "" if value is None else f"{value:.2f}"


@dataclass
class GroupFigures:
    setup: float = None  # latest setup need of an input, before the mean arrival
    hold: float = None  # longest hold need of an input, after the mean arrival
    earliest: float = None  # earliest output change after the mean arrival
    latest: float = None  # latest output change after the mean arrival
    clocks: set = field(default_factory=set)

    def tolerance(self):
        """Clock skew between the block and a neighbour that hold allows, either way."""
        sides = []
        if self.hold is not None:
            sides.append(-self.hold)
        if self.earliest is not None:
            sides.append(self.earliest)
        return min(sides) if sides else None


def group_figures(corner, means=None):
    """Figures of each group, from the mean arrival at the port registers or from the given arrival of each clock."""
    def arrival(clock):
        if means is None:
            return corner.arrival(clock)[0]
        if clock not in means:
            raise ValueError(f"corner {corner.name}: no reference arrival of {clock}")
        return means[clock]

    groups = {name: GroupFigures() for name, _ in GROUPS}
    for (port, clock), figures in corner.inputs.items():
        mean = arrival(clock)
        group = groups[group_of(port)]
        group.clocks.add(clock)
        if "setup" in figures:
            value = figures["setup"] + mean
            group.setup = value if group.setup is None else max(group.setup, value)
        if "hold" in figures and port not in ASYNCHRONOUS:
            value = figures["hold"] - mean
            group.hold = value if group.hold is None else max(group.hold, value)
    for (port, clock), figures in corner.outputs.items():
        mean = arrival(clock)
        group = groups[group_of(port)]
        group.clocks.add(clock)
        value = figures["earliest"] - mean
        group.earliest = value if group.earliest is None else min(group.earliest, value)
        value = figures["latest"] - mean
        group.latest = value if group.latest is None else max(group.latest, value)
    return groups


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    lines.append("")
    return lines


def report(args):
    corners = [read_figures(path) for path in args.figures]
    missing = [name for name in CORNERS if name not in [corner.name for corner in corners]]
    if missing:
        sys.exit(f"port_timing: no figures for the corners {', '.join(missing)}")
    for corner in corners:
        if corner.unannotated:
            sys.exit(f"port_timing: {corner.unannotated} loaded nets without parasitics at {corner.name}")
    corners = [corner for corner in corners if corner.name in CORNERS]
    clocks = sorted({clock for corner in corners for clock in corner.registers})

    lines = [
        f".. Generated by '{args.generator}' from the build of {args.build}, run {args.run}. Do not edit.",
        "",
        f"The figures below come from the run ``{args.run}``, on the routed levels of {args.build}.",
        "",
    ]

    header = ["Clock", "Corner", "Port registers", "Mean", "Earliest", "Latest", "Mean of all the top's registers"]
    rows = []
    for clock in clocks:
        for corner in corners:
            mean, earliest, latest = corner.arrival(clock)
            if clock not in corner.top_means:
                raise ValueError(f"corner {corner.name}: no mean over the top's registers of {clock}")
            count, top_mean = corner.top_means[clock]
            rows.append([f"``{clock}``", CORNERS[corner.name], str(len(corner.registers[clock])),
                         f"{mean:.2f} ns", f"{earliest:.2f} ns", f"{latest:.2f} ns",
                         f"{top_mean:.2f} ns ({count} registers)"])
    lines += ["Clock arrival at the port registers", "^" * 35, ""] + table(header, rows)

    figures = {corner.name: group_figures(corner) for corner in corners}
    for corner in corners:
        title = f"Ports at the {corner.name} corner"
        header = ["Group", "Clock", "Input setup (ns)", "Input hold (ns)", "Output earliest (ns)",
                  "Output latest (ns)", "Skew tolerated (ns)"]
        rows = []
        for name, _ in GROUPS:
            group = figures[corner.name][name]
            tolerance = group.tolerance()
            rows.append([name, ", ".join(f"``{clock}``" for clock in sorted(group.clocks)),
                         ns(group.setup), ns(group.hold), ns(group.earliest), ns(group.latest),
                         "" if tolerance is None else f"{tolerance:.2f}"])
        lines += [title, "^" * len(title), ""] + table(header, rows)

    header = ["Group", "Skew tolerated", f"Against {SKEW_ALLOWED_NS} ns"]
    rows = []
    short = []
    for name, _ in GROUPS:
        values = [figures[corner.name][name].tolerance() for corner in corners]
        values = [value for value in values if value is not None]
        if not values:
            rows.append([name, "no hold check", ""])
            continue
        worst = min(values)
        met = worst >= SKEW_ALLOWED_NS
        if not met:
            short.append(name)
        rows.append([name, f"{worst:.2f} ns", "met" if met else f"short by {SKEW_ALLOWED_NS - worst:.2f} ns"])
    lines += ["Skew between the block and its neighbours", "^" * 41, ""] + table(header, rows)
    lines += [f"{len(short)} of {len(rows)} groups tolerate less than {SKEW_ALLOWED_NS} ns"
              + (f": {', '.join(short)}." if short else "."), ""]

    Path(args.out).write_text("\n".join(lines))
    for corner in corners:
        for clock in clocks:
            mean, earliest, latest = corner.arrival(clock)
            print(f"{corner.name} {clock}: port registers at {mean:.3f} ns ({earliest:.3f} to {latest:.3f})")
    print(lines[-2])
    print(f"wrote {args.out}")


def judge(args):
    failures = []

    def require(ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    try:
        corner = read_figures(args.figures)
        groups = group_figures(corner)
    except (OSError, ValueError) as error:
        corner = None
        require(False, f"the figures can be read ({error})")
    if corner is not None:
        require(corner.name == args.corner, f"the figures are of the {args.corner} corner (found {corner.name})")
        require(corner.unannotated == 0, f"{corner.name}: every loaded net of the flat layout has parasitics"
                f" ({corner.unannotated} without)")
        for name, _ in GROUPS:
            tolerance = groups[name].tolerance()
            if name in NO_HOLD_CHECK:
                shown = "none" if tolerance is None else f"{tolerance:.2f} ns"
                print(f"note: {corner.name} {name} not judged, no hold check in any mode (measured {shown})")
                continue
            if tolerance is None:
                require(False, f"{corner.name} {name}: the figures give an input hold or earliest output time")
                continue
            print(f"FIGURE port_skew_{corner.name}_{name.lower().replace(' ', '_')}_ns {tolerance:.3f}")
            require(tolerance >= args.min_skew, f"{corner.name} {name}: tolerates {tolerance:.2f} ns of"
                    f" neighbour skew, at least {args.min_skew} ns")

    for failure in failures:
        print(f"failed: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def budgets(args):
    config = tomllib.loads(Path(args.config).read_text())
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        sys.exit(f"port_timing: {args.config} has no [[timing.port]] entry")
    lines = [
        f".. Generated by 'make views' from {args.config}. Do not edit.",
        "",
        f"{args.design} port budgets",
        "=" * (len(args.design) + 13),
        "",
        "Each budget is the time outside the block, counted from the mean clock",
        "arrival at the block's registers. The first figure is the least delay",
        "outside, the second the most. Percentages are of the clock period in",
        "that mode.",
        "",
    ]
    header = ["Ports", "Modes", "Input", "Output", "Driver", "Load"]
    rows = []
    for entry in entries:
        def pair(key):
            if f"{key}_ns" in entry:
                low, high = entry[f"{key}_ns"]
                return f"{low} to {high} ns"
            if f"{key}_pct" in entry:
                low, high = entry[f"{key}_pct"]
                return f"{low} to {high}%"
            return ""
        rows.append([", ".join(f"``{name}``" for name in entry["name"]), ", ".join(entry.get("modes", ["all"])),
                     pair("input"), pair("output"), entry.get("driver", ""),
                     f"{entry['load_ff']} fF" if "load_ff" in entry else ""])
    lines += table(header, rows)
    if args.used:
        lines += used_in_place(args.used, args.budget)
    Path(args.out).write_text("\n".join(lines))
    print(f"wrote {args.out}: {len(rows)} budget entries")


LANE_GROUPS = [("rst_n", "``rst_n``"), ("bc", "``bc_*``"), ("cfg", "``cfg_*``"), ("rq", "``rq_*``"), ("ro", "``ro_*``")]


def used_in_place(sources, budget):
    """Rows of what each lane placement uses of its budgets in flat timing."""
    used = {}
    means = {}
    for source in sources:
        corner, path = source.split("=", 1)
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["lane_mean_arrival"]:
                means[(corner, words[1])] = float(words[2])
            elif words[:1] == ["lane_budget_used"]:
                used[(corner, words[1], words[2], words[3])] = float(words[4])
    if not used:
        sys.exit("port_timing: the flat timing figures hold no lane budget figures")
    lanes = sorted({key[1] for key in used})
    lines = [
        "",
        "Used in place",
        "-------------",
        "",
        "What each lane placement uses of the budgets, from the flat timing of the",
        "routed block with extracted parasitics (``make flat-timing``). The most",
        "delay is taken at the slow corner and the least at the fast one, and a",
        f"budget is met when the most is within {budget} ns and the least is 0 or",
        "more. The scan pins are not timed in the functional mode.",
        "",
    ]
    header = ["Lane", "Ports", "Input, most (slow)", "Input, least (fast)", "Output, most (slow)",
              "Output, least (fast)"]
    rows = []
    failures = []
    for lane in lanes:
        for group, label in LANE_GROUPS:
            cells = []
            for kind, corner in (("input_max", "slow"), ("input_min", "fast"), ("output_max", "slow"),
                                 ("output_min", "fast")):
                value = used.get((corner, lane, group, kind))
                if value is None:
                    cells.append("")
                    continue
                cells.append(f"{value:.2f} ns")
                if (kind.endswith("max") and value > budget) or (kind.endswith("min") and value < 0):
                    failures.append(f"{lane} {group} {kind} {value:.3f}")
            if any(cells):
                rows.append([f"``{lane}``", label] + cells)
    lines += table(header, rows)
    lines += ["", "The lanes' mean clock arrivals were "
              + ", ".join(f"{means[('slow', lane)]:.2f} ns" for lane in lanes)
              + " at the slow corner, from lane 0 to lane 3.", ""]
    if failures:
        sys.exit("port_timing: budgets exceeded in place: " + "; ".join(failures))
    return lines


# Tcl that reaches outside the file, in the code of a hand-off SDC
FILE_REFERENCES = [r"\bsource\b", r"\bread_sdc\b", r"\bopen\b", r"\bexec\b", r"\bload\b", r"\bpackage\b",
                   r"\binfo\s+script\b", r"\bfile\s+\w+", r"\bglob\b", r"\bat_mean_arrival\b",
                   r"\bmean_clock_arrival\b", r"[\w/.-]*\.(?:tcl|sdc|lib|v|spef)\b", r"(?<![\w\]}])/[\w.-]+/"]
REPEAT_KINDS = ["setup", "hold", "earliest", "latest"]


def file_references(text):
    code = "\n".join(re.sub(r"^\s*#.*", "", line) for line in text.splitlines())
    return sorted({match.group(0) for pattern in FILE_REFERENCES for match in re.finditer(pattern, code)})


def repeat(args):
    failures = []

    def require(ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    for path in args.sdc:
        try:
            found = file_references(Path(path).read_text())
        except OSError as error:
            require(False, f"{path} can be read ({error})")
            continue
        require(not found, f"{Path(path).name} stands alone" + (f" (names {', '.join(found)})" if found else ""))

    designs = {}
    for path in args.design:
        try:
            corner = read_figures(path)
        except (OSError, ValueError) as error:
            require(False, f"the design's port timing can be read ({error})")
            continue
        designs[corner.name] = corner
    for name in CORNERS:
        require(name in designs, f"the design's port timing has the {name} corner")

    tolerance = args.tolerance

    # The lane has no port timing of its own, so its reference is held to
    # the mean over its registers in the same session.
    for entry in args.lane:
        mode, _, path = entry.partition("=")
        try:
            lane = read_figures(path)
        except (OSError, ValueError) as error:
            require(False, f"lane {mode}: the figures under the hand-off constraints can be read ({error})")
            continue
        label = f"lane {mode} {lane.name}"
        require(lane.unannotated == 0, f"{label}: every loaded net of the lane's views has parasitics"
                f" ({lane.unannotated} without)")
        require(not lane.unreferenced, f"{label}: every port delay counts from the reference pin"
                + (f" (not {', '.join(lane.unreferenced[:4])})" if lane.unreferenced else ""))
        require(bool(lane.top_means), f"{label}: the lane's registers have a mean arrival")
        for clock, (count, mean) in sorted(lane.top_means.items()):
            if clock not in lane.references:
                require(False, f"{label}: the hand-off constraints give {clock} a reference pin")
                continue
            pin, arrival = lane.references[clock]
            print(f"FIGURE handoff_lane_{mode}_{lane.name}_{clock}_reference_ps {(arrival - mean) * 1e3:.1f}")
            require(abs(arrival - mean) <= tolerance, f"{label} {clock}: reference {pin} at {arrival:.4f} ns against"
                    f" the mean of {count} registers {mean:.4f} ns, within {tolerance * 1e3:.0f} ps"
                    f" ({(arrival - mean) * 1e3:+.1f} ps)")

    for entry in args.handoff:
        mode, _, path = entry.partition("=")
        try:
            handoff = read_figures(path)
        except (OSError, ValueError) as error:
            require(False, f"{mode}: the figures under the hand-off constraints can be read ({error})")
            continue
        design = designs.get(handoff.name)
        if design is None:
            continue
        label = f"{mode} {handoff.name}"
        require(handoff.unannotated == 0, f"{label}: every loaded net of the hand-off views has parasitics"
                f" ({handoff.unannotated} without)")
        require(not handoff.unreferenced, f"{label}: every port delay counts from its clock's reference pin"
                + (f" (not {', '.join(handoff.unreferenced[:4])})" if handoff.unreferenced else ""))

        # The design's figures count from the mean over the top's registers,
        # which the sign-off's reference stands for, and the repeat's from
        # the reference pin that the hand-off file names.
        means = {clock: mean for clock, (_, mean) in design.top_means.items()}
        references = {clock: arrival for clock, (_, arrival) in handoff.references.items()}
        for clock in sorted(means):
            if clock not in references:
                require(False, f"{label}: the hand-off constraints give {clock} a reference pin")
                continue
            offset = references[clock] - means[clock]
            print(f"FIGURE handoff_{mode}_{handoff.name}_{clock}_reference_ps {offset * 1e3:.1f}")
            print(f"note: {label} {clock} reference {handoff.references[clock][0]} at {references[clock]:.4f} ns,"
                  f" mean of the top's registers {means[clock]:.4f} ns")
        try:
            expected = group_figures(design, means)
            measured = group_figures(handoff, references)
        except ValueError as error:
            require(False, f"{label}: the figures can be grouped ({error})")
            continue

        for name, _ in GROUPS:
            if name in NO_HOLD_CHECK:
                print(f"note: {label} {name} not judged, since the hand-off constraints hold them constant"
                      " or give them no input delay")
                continue
            for kind in REPEAT_KINDS:
                want = getattr(expected[name], kind)
                got = getattr(measured[name], kind)
                if want is None and got is None:
                    continue
                if got is None or want is None:
                    require(False, f"{label} {name} {kind}: a figure in both"
                            + (" (none under the hand-off constraints)" if got is None else " (none in the design's)"))
                    continue
                key = f"{mode}_{handoff.name}_{name.lower().replace(' ', '_')}_{kind}"
                print(f"FIGURE handoff_{key}_ns {got:.4f}")
                print(f"FIGURE design_{key}_ns {want:.4f}")
                require(abs(got - want) <= tolerance, f"{label} {name} {kind}: {got:.4f} ns against the design's"
                        f" {want:.4f} ns, within {tolerance * 1e3:.0f} ps ({(got - want) * 1e3:+.1f} ps)")

    for failure in failures:
        print(f"failed: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("report", help="rst fragment of the port timing")
    command.add_argument("--figures", action="append", required=True, help="figures of one corner")
    command.add_argument("--run", required=True)
    command.add_argument("--build", required=True, help="what the figures were measured on")
    command.add_argument("--out", required=True)
    command.add_argument("--generator", default="make port-timing", help="command named in the header")
    command.set_defaults(function=report)
    command = commands.add_parser("judge", help="neighbour skew that every port group tolerates at one corner")
    command.add_argument("--figures", required=True, help="figures of the corner")
    command.add_argument("--corner", required=True)
    command.add_argument("--min-skew", type=float, required=True, help="ns")
    command.set_defaults(function=judge)
    command = commands.add_parser("budgets", help="port budgets of a level from its sign-off configuration")
    command.add_argument("--config", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--used", action="append", default=[], help="CORNER=FILE of flat timing figures")
    command.add_argument("--budget", type=float, default=3.5, help="the lane's budget each way, ns")
    command.set_defaults(function=budgets)
    command = commands.add_parser("repeat", help="port timing under the hand-off constraints against the design's")
    command.add_argument("--design", action="append", required=True, help="the design's figures of one corner")
    command.add_argument("--handoff", action="append", required=True, help="MODE=FILE of figures under a hand-off SDC")
    command.add_argument("--lane", action="append", default=[], help="MODE=FILE of the lane under its hand-off SDC")
    command.add_argument("--sdc", action="append", default=[], help="hand-off SDC that must name no file")
    command.add_argument("--tolerance", type=float, required=True, help="ns")
    command.set_defaults(function=repeat)
    args = parser.parse_args()
    try:
        return args.function(args)
    except ValueError as error:
        sys.exit(f"port_timing: {error}")


if __name__ == "__main__":
    sys.exit(main())
