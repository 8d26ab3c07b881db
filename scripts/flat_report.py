#!/usr/bin/env python3
"""Figures and verdicts of the flat timing run and of the clock report across both levels."""

import argparse
import json
import re
import statistics
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from check_floorplan import LANE_UTILIZATION_BAND, read_def  # noqa: E402

INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.8
CHANNEL_LIMIT_UM = 40.0
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# Register stages of the fixed latencies: (planned, limit)
BROADCAST_STAGES = (3, 4)
READOUT_STAGES = (4, 5)


class Verdict:
    def __init__(self):
        self.failures = []

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def require(self, ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            self.failures.append(message)

    def finish(self, estimates):
        if estimates:
            print("estimate: " + "; ".join(estimates))
            self.failures.append("the figures rest on placement estimates, not on extracted parasitics")
        for failure in self.failures:
            print(f"failed: {failure}")
        print("FAIL" if self.failures else "PASS")
        return 1 if self.failures else 0


def read_figures(path):
    figures = {}
    paths = {"setup": [], "hold": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        match = re.fullmatch(r"crossing_(setup|hold)_path", words[0])
        if match:
            paths[match.group(1)].append((float(words[1]), words[2]))
        elif words[0].startswith("bus_"):
            continue
        else:
            figures[words[0]] = words[1:]
    for side in paths.values():
        side.sort()
    return figures, paths


BUSES = ["broadcast", "readout", "configuration", "requests", "lane_reset"]
BUS_GROUPS = [("broadcast", "trunk")] + [(bus, lane) for bus in BUSES for lane in LANES]


def register_of(pin):
    """Register of a path's start or end pin, without the cell suffix."""
    return re.sub(r"\$[^/]*", "", pin.rsplit("/", 1)[0]) if "/" in pin else pin


def read_bus_paths(path):
    """Worst path of every bus, lane and leg: {(side, bus, group, leg): (slack, launch, capture) or None}."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        match = re.fullmatch(r"bus_(setup|hold)_path", words[0]) if words else None
        if not match:
            continue
        key = (match.group(1),) + tuple(words[1:4])
        if words[4:] == ["none"]:
            found[key] = None
        elif len(words) == 7:
            found[key] = (float(words[4]), register_of(words[5]), register_of(words[6]))
        else:
            raise ValueError(f"unreadable bus path line in {path}: {line}")
    return found


def worst_by_bus(paths, side):
    """Worst path of each bus and lane over its legs, None where no leg has one."""
    worst = {}
    for (path_side, bus, group, _), item in paths.items():
        if path_side != side:
            continue
        worst.setdefault((bus, group), None)
        if item and (worst[(bus, group)] is None or item[0] < worst[(bus, group)][0]):
            worst[(bus, group)] = item
    return worst


def sources_of(items):
    sources = dict(item.split("=") for item in items)
    estimates = [f"the {level} is placed only, with wire estimates and {'no' if level == 'top' else 'its placed'} clock tree"
                 for level, source in sorted(sources.items()) if source == "placed"]
    return sources, estimates


def timing(args):
    verdict = Verdict()
    sources, estimates = sources_of(args.source)
    for level, source in sorted(sources.items()):
        print(f"source {level}: {source}")
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        figures, paths = read_figures(path)
        unannotated = int(figures["unannotated_drivers"][0])
        verdict.figure(f"flat_unannotated_{corner}", unannotated)
        verdict.require(unannotated == 0, f"{corner}: every driven net has parasitics ({unannotated} without)")
        for key in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"):
            verdict.figure(f"flat_{key}_{corner}", figures[key][0])
        for side in ("setup", "hold"):
            for slack, endpoint in paths[side][:args.paths]:
                print(f"crossing {corner} {side} {slack:.3f} {endpoint}")
            if paths[side]:
                verdict.figure(f"flat_crossing_{side}_wns_ns_{corner}", f"{min(s for s, _ in paths[side]):.3f}")
        bus_paths = read_bus_paths(path)
        untimed = [" ".join(key) for key, item in sorted(bus_paths.items()) if item is None]
        verdict.require(not untimed, f"{corner}: every leg of every bus has a timed path ({', '.join(untimed) or 'none without'})")
        for side in ("setup", "hold"):
            worst = worst_by_bus(bus_paths, side)
            for bus, group in BUS_GROUPS:
                item = worst.get((bus, group))
                verdict.require(item is not None, f"{corner}: {side} paths of the {bus} at {group} are timed")
                if item is None:
                    continue
                slack, launch, capture = item
                verdict.figure(f"flat_bus_{side}_ns_{corner}_{bus}_{group}", f"{slack:.3f}")
                print(f"bus {corner} {side} {bus} {group} {slack:.3f} {launch} -> {capture}")
                if (side, corner) in (("setup", "slow"), ("hold", "fast")):
                    verdict.require(slack >= 0, f"{corner}: {side} slack of the {bus} at {group} {slack:.3f} ns")
        hold = float(figures["hold_wns_ns"][0])
        verdict.require(hold >= 0, f"{corner}: hold slack {hold:.3f} ns")
        if corner == "slow":
            setup = float(figures["setup_wns_ns"][0])
            verdict.require(setup >= 0, f"{corner}: setup slack {setup:.3f} ns")
    return verdict.finish(estimates)


# Clock insertion

def insertion(verdict, corner, path):
    # Spare flops are held in reset and time nothing until a metal fix uses
    # one, which must then time it (specification, section Spare cells), so
    # they are reported apart and left out of insertion and skew.
    by_clock = {}
    spares = []
    for line in Path(path).read_text().splitlines():
        clock, pin, cell, arrival = line.split()
        if re.search(r"(^|/)spare_", pin):
            spares.append(float(arrival))
            continue
        by_clock.setdefault(clock, []).append((float(arrival), pin, cell))
    if spares:
        verdict.figure(f"spare_flops_{corner}", len(spares))
        verdict.figure(f"spare_clock_min_ns_{corner}", f"{min(spares):.3f}")
        verdict.figure(f"spare_clock_max_ns_{corner}", f"{max(spares):.3f}")
    everything = []
    for clock in ("clk", "aclk"):
        arrivals = by_clock.get(clock, [])
        verdict.require(bool(arrivals), f"{corner}: {clock} reaches {len(arrivals)} flop and SRAM clock pins")
        if not arrivals:
            continue
        times = [a for a, _, _ in arrivals]
        macros = sum(1 for _, _, cell in arrivals if cell.startswith("RM_"))
        verdict.figure(f"insertion_{clock}_flops_{corner}", len(times) - macros)
        verdict.figure(f"insertion_{clock}_srams_{corner}", macros)
        verdict.figure(f"insertion_{clock}_min_ns_{corner}", f"{min(times):.3f}")
        verdict.figure(f"insertion_{clock}_max_ns_{corner}", f"{max(times):.3f}")
        verdict.figure(f"insertion_{clock}_mean_ns_{corner}", f"{statistics.mean(times):.3f}")
        latest = max(arrivals)
        verdict.require(latest[0] <= INSERTION_LIMIT_NS,
                        f"{corner}: {clock} insertion {latest[0]:.3f} ns at {latest[1]} within {INSERTION_LIMIT_NS} ns")
        everything += arrivals
    if everything:
        earliest, latest = min(everything), max(everything)
        skew = latest[0] - earliest[0]
        verdict.figure(f"clock_skew_ns_{corner}", f"{skew:.3f}")
        verdict.require(skew <= SKEW_LIMIT_NS,
                        f"{corner}: skew {skew:.3f} ns over both clocks ({earliest[1]} to {latest[1]}) within {SKEW_LIMIT_NS} ns")


# Fixed latencies

def stages(flat, starts, targets):
    """Fewest register stages from the start pins' nets to each target register.

    Registers are entered by their data pin alone, so scan, clock and reset
    paths are not followed. The target's own register counts as a stage.
    """
    distance = {}
    queue = deque()
    for net in starts:
        distance[net] = 0
        queue.append(net)
    reached = {}
    while queue:
        net = queue.popleft()
        depth = distance[net]
        for path, pin in flat.loads(net):
            cell, pins = flat.cells[path]
            if netlist.FLOP.match(cell):
                if pin != "D":
                    continue
                if path in targets:
                    reached.setdefault(path, depth + 1)
                    continue
                step, outputs = 1, [pins.get("Q"), pins.get("Q_N")]
            elif netlist.CLOCK_GATE.match(cell) or cell.startswith("RM_") or pin.endswith("CLK"):
                continue
            else:
                step, outputs = 0, [n for p, n in pins.items() if flat.direction(cell, p) == "OUTPUT"]
            for out in outputs:
                if out is None or out.startswith("'"):
                    continue
                if out not in distance or distance[out] > depth + step:
                    distance[out] = depth + step
                    if step:
                        queue.append(out)
                    else:
                        queue.appendleft(out)
    return reached


def registers(flat, pattern):
    found = re.compile(pattern)
    return {path for path, (cell, _) in flat.cells.items() if netlist.FLOP.match(cell) and found.match(path)}


def latency(verdict, name, per_lane, planned, limit):
    counts = {}
    for lane, (reached, targets) in per_lane.items():
        missing = targets - set(reached)
        verdict.require(bool(targets) and not missing,
                        f"{name}: {len(targets) - len(missing)} of {len(targets)} {lane} registers reached")
        if reached:
            counts[lane] = sorted(set(reached.values()))
            verdict.figure(f"{name}_cycles_{lane}", max(counts[lane]))
    values = {tuple(v) for v in counts.values()}
    verdict.require(len(values) == 1 and len(next(iter(values))) == 1,
                    f"{name}: one latency for every bit and every lane ({', '.join(f'{k} {v}' for k, v in counts.items())})")
    if counts:
        worst = max(max(v) for v in counts.values())
        verdict.require(worst <= limit, f"{name}: {worst} cycles within the limit of {limit}")
        if worst != planned:
            print(f"note  {name}: {worst} cycles where the plan has {planned}")


def latencies(verdict, args):
    lefs = netlist.read_lef(args.lef)
    modules = netlist.read_verilog(args.netlist)
    flat = netlist.Flat(modules, "mir_engine", netlist.directions_from(lefs))

    launch = registers(flat, r"u_neigh/bc_(data|valid)_q(\[|\$|$)")
    starts = {flat.cells[path][1]["Q"] for path in launch if "Q" in flat.cells[path][1]}
    verdict.require(len(launch) == 81, f"broadcast: {len(launch)} launch registers in u_neigh, 81 expected")
    per_lane = {}
    for lane in LANES:
        targets = registers(flat, rf"{lane}/bc_(data|valid)_q(\[|\$|$)")
        reached = stages(flat, starts, targets)
        per_lane[lane] = ({k: v for k, v in reached.items()}, targets)
    latency(verdict, "broadcast", per_lane, *BROADCAST_STAGES)

    per_lane = {}
    for number, lane in enumerate(LANES):
        macros = [path for path, (cell, _) in flat.cells.items()
                  if path.startswith(f"{lane}/") and cell.startswith("RM_IHPSG13_2P")]
        starts = {net for path in macros for pin, net in flat.cells[path][1].items() if pin.startswith("A_DOUT[")}
        trials = "|".join(str(t) for t in (2 * number, 2 * number + 1))
        targets = registers(flat, rf"u_entropy/count_q\[({trials})\]\[(\d|1[0-2])\]")
        verdict.require(len(macros) == 4, f"readout: {len(macros)} histogram macros in {lane}, 4 expected")
        per_lane[lane] = (stages(flat, starts, targets), targets)
    latency(verdict, "readout", per_lane, *READOUT_STAGES)


# Floorplan

def floorplan(verdict, args):
    masters = netlist.read_lef(args.lef)
    plan = json.loads(Path(args.sizes).read_text())["lane"]
    lane = read_def(args.lane_def)
    x0, y0, x1, y1 = lane["die"]
    core = (x1 - x0 - 2 * plan.get("core_inset", 0.0)) * (plan.get("core_top", y1) - y0)
    area = 0.0
    for component in lane["components"].values():
        master = masters[component["master"]]
        # Fill, decap and taps are left out of utilization.
        if master["class"] not in ("CORE SPACER", "CORE WELLTAP") and "decap" not in component["master"]:
            width, height = master["size"]
            area += width * height
    utilization = 100 * area / core
    low, high = LANE_UTILIZATION_BAND
    verdict.figure("lane_utilization_pct", f"{utilization:.1f}")
    verdict.require(low <= utilization <= high, f"lane utilization {utilization:.1f}% within {low:.0f} to {high:.0f}%")

    top = read_def(args.top_def)
    width, _ = masters["mir_lane"]["size"]
    placed = sorted((component["x"], name) for name, component in top["components"].items() if component["master"] == "mir_lane")
    verdict.require([name for _, name in placed] == LANES, f"lanes west to east: {', '.join(n for _, n in placed)}")
    for (x_west, west), (x_east, east) in zip(placed, placed[1:]):
        channel = x_east - x_west - width
        verdict.figure(f"channel_{west}_{east}_um", f"{channel:.2f}")
        verdict.require(0 < channel <= CHANNEL_LIMIT_UM, f"channel {west} to {east} {channel:.2f} um within {CHANNEL_LIMIT_UM} um")


def clocks(args):
    verdict = Verdict()
    sources, estimates = sources_of(args.source)
    for level, source in sorted(sources.items()):
        print(f"source {level}: {source}")
    insertion(verdict, "slow", args.slow)
    insertion(verdict, "fast", args.fast)
    latencies(verdict, args)
    floorplan(verdict, args)
    return verdict.finish(estimates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", choices=["timing", "clocks"])
    parser.add_argument("--slow", required=True, help="figures or arrivals of the slow corner")
    parser.add_argument("--fast", required=True, help="figures or arrivals of the fast corner")
    parser.add_argument("--source", action="append", default=[], help="LEVEL=signoff, final or placed")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane-def")
    parser.add_argument("--top-def")
    parser.add_argument("--sizes", help="sizes.json of the floorplan script")
    args = parser.parse_args()
    try:
        return timing(args) if args.report == "timing" else clocks(args)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"failed: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
