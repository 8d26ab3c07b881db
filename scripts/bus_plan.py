#!/usr/bin/env python3
"""Bus plan of the routed top as measured: stations, layers, crossings, cycles and slack."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_report  # noqa: E402
import netlist  # noqa: E402
from flat_report import BUS_GROUPS, BUSES, LANES, Verdict  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BUS_TITLES = {"broadcast": "broadcast", "readout": "readout", "configuration": "configuration",
              "requests": "requests", "lane_reset": "lane reset"}
LEG_TITLES = {
    ("broadcast", "trunk", "in"): "launch to trunk",
    ("broadcast", "trunk", "out"): "trunk to stations",
    ("broadcast", "lane", "out"): "stations to lane pins",
    ("readout", "lane", "in"): "lane pins to stations",
    ("readout", "lane", "out"): "stations to entropy",
    ("configuration", "lane", "in"): "search to stations",
    ("configuration", "lane", "out"): "stations to lane pins",
    ("requests", "lane", "in"): "scheduler to stations",
    ("requests", "lane", "out"): "stations to lane pins",
    ("lane_reset", "lane", "inside"): "between the synchronizer stages",
    ("lane_reset", "lane", "out"): "synchronizers to lane pins",
}

# Register stages from launch to capture: (planned, limit); None where the
# plan gives no count, and only one count for every bit and lane is required.
CYCLES = {
    "broadcast": flat_report.BROADCAST_STAGES,
    "readout": flat_report.READOUT_STAGES,
    "configuration": None,
    "requests": None,
    "lane_reset": (2, 2),
}

# Lengths of one net may differ from the database's own figure by rounding.
LENGTH_TOLERANCE_UM = 0.05


def leg_title(bus, group, leg):
    return LEG_TITLES.get((bus, "trunk" if group == "trunk" else "lane", leg), leg)


def read_routes(path):
    routes = {"lanes": {}, "srams": {}, "obstructions": {}, "stations": defaultdict(list), "paths": [],
              "pins": [], "nets": {}, "over": [], "vias": defaultdict(int), "crossings": [], "database": None}
    complete = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if complete:
            raise ValueError(f"{path}:{number}: text after the end line")
        if kind == "database" and len(words) == 2:
            routes["database"] = words[1]
        elif kind == "lane" and len(words) == 7:
            routes["lanes"][words[1]] = {"box": [float(w) for w in words[2:6]], "pin_depth": float(words[6])}
        elif kind == "sram" and len(words) == 8:
            routes["srams"][words[1]] = {"master": words[2], "box": [float(w) for w in words[3:7]],
                                         "pin_depth": float(words[7])}
        elif kind == "obstruction" and len(words) >= 2:
            routes["obstructions"][words[1]] = words[2:]
        elif kind == "station" and len(words) == 6:
            routes["stations"][(words[1], words[2])].append((words[3], float(words[4]), float(words[5])))
        elif kind == "path" and len(words) >= 5:
            routes["paths"].append({"bus": words[1], "group": words[2], "leg": words[3], "register": words[4],
                                    "ends": words[5:]})
        elif kind == "pin" and len(words) >= 4:
            routes["pins"].append({"bus": words[1], "group": words[2], "pin": words[3], "registers": words[4:]})
        elif kind == "net" and len(words) >= 6:
            lengths = {}
            for item in words[6:]:
                layer, value = item.split("=")
                lengths[layer] = float(value)
            routes["nets"][(words[1], words[2], words[4])] = {"leg": words[3], "database_um": float(words[5]),
                                                              "layers": lengths}
        elif kind == "over" and len(words) == 8:
            routes["over"].append({"bus": words[1], "group": words[2], "leg": words[3], "net": words[4],
                                   "macro": words[5], "layer": words[6], "um": float(words[7])})
        elif kind == "vias" and len(words) == 7:
            routes["vias"][(words[1], words[2], words[3], words[5])] += int(words[6])
        elif kind == "crossing" and len(words) == 6:
            routes["crossings"].append({"type": words[1], "net": words[2], "macro": words[3], "layer": words[4],
                                        "um": float(words[5])})
        elif kind == "end" and len(words) == 1:
            complete = True
        else:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
    if not complete:
        raise ValueError(f"{path} has no end line, the database run did not finish")
    return routes


def register_base(name):
    """Register name without its bit index: bc_station_data_q[0][5] gives bc_station_data_q[0]."""
    lane_indices = 1 if "station" in name else 0
    return re.sub(r"\[\d+\]$", "", name) if name.count("[") > lane_indices else name


# Structure

def check_structure(verdict, routes):
    pins_by_group = defaultdict(list)
    for pin in routes["pins"]:
        pins_by_group[(pin["bus"], pin["group"])].append(pin)
    for bus, group in BUS_GROUPS:
        stations = {name for name, _, _ in routes["stations"].get((bus, group), [])}
        verdict.require(bool(stations), f"{bus} at {group}: {len(stations)} station registers")
        if group == "trunk":
            continue
        pins = pins_by_group.get((bus, group), [])
        used = [pin for pin in pins if pin["registers"] != ["unused"]]
        strays = [pin["pin"] for pin in used if len(pin["registers"]) != 1 or pin["registers"][0] not in stations]
        verdict.require(bool(used) and not strays,
                        f"{bus} at {group}: each of {len(used)} connected lane pins reaches one station register of "
                        f"its own ({', '.join(strays[:3]) or 'none astray'})")
        shared = len(used) - len({pin["registers"][0] for pin in used if pin["registers"]})
        verdict.require(shared == 0, f"{bus} at {group}: one station register a lane pin ({shared} shared)")


def check_lengths(verdict, routes):
    worst = 0.0
    worst_net = None
    for (bus, group, name), net in routes["nets"].items():
        difference = abs(sum(net["layers"].values()) - net["database_um"])
        if difference > worst:
            worst, worst_net = difference, name
    verdict.require(bool(routes["nets"]) and worst <= LENGTH_TOLERANCE_UM,
                    f"every bus net's length by layer adds up to the database's length "
                    f"(largest difference {worst:.3f} um{' on ' + worst_net if worst_net else ''})")


def check_feedthrough(verdict, routes):
    for macro in list(routes["lanes"]) + list(routes["srams"]):
        over = [item for item in routes["over"] if item["macro"] == macro]
        length = sum(item["um"] for item in over)
        nets = sorted({item["net"] for item in over})
        kind = "lane" if macro in routes["lanes"] else "SRAM"
        verdict.figure(f"bus_over_{macro.replace('/', '_')}_um", f"{length:.2f}")
        verdict.require(not over, f"no bus wire over the interior of the {kind} {macro} "
                                  f"({length:.2f} um on {len(nets)} nets{': ' + ', '.join(nets[:3]) if nets else ''})")


# Cycles

def input_registers(flat, lane, prefixes):
    """The lane's registers right behind its input pins of a bus."""
    flops = {path for path, (cell, _) in flat.cells.items() if path.startswith(f"{lane}/") and netlist.FLOP.match(cell)}
    pins = [bit for bit, direction in flat.modules["mir_lane"].port_bits()
            if direction == "input" and re.sub(r"\[.*$", "", bit) in prefixes]
    reached = flat_report.stages(flat, {flat._find(f"{lane}/{bit}") for bit in pins}, flops)
    return {register for register, depth in reached.items() if depth == 1}


def q_nets(flat, registers):
    nets = set()
    for register in registers:
        pins = flat.cells[register][1]
        nets.update(pins[pin] for pin in ("Q", "Q_N") if pin in pins)
    return nets


def chain_length(flat, net, depth=0, seen=None):
    """Most registers in a row behind a net, through logic, up to a tie or a port."""
    seen = set() if seen is None else seen
    if net in seen or depth > 40:
        return 0
    seen.add(net)
    driver = flat.driver(net)
    if driver is None or driver[0] == "PORT":
        return 0
    path, _ = driver
    cell, pins = flat.cells[path]
    if netlist.FLOP.match(cell):
        return 1 + chain_length(flat, pins.get("D"), depth + 1, seen) if pins.get("D") else 1
    inputs = [bit for pin, bit in pins.items() if flat.direction(cell, pin) != "OUTPUT" and not bit.startswith("'")]
    return max([chain_length(flat, bit, depth + 1, seen) for bit in inputs] or [0])


def launch_registers(routes, bus, group, flat):
    """Registers that feed a group's stations, as the database's traces found them."""
    found = set()
    for path in routes["paths"]:
        if path["bus"] == bus and path["group"] == group and path["leg"] == "in":
            for end in path["ends"]:
                register = end.rsplit("/", 1)[0]
                if register in flat.cells:
                    found.add(register)
    return found


def measure_cycles(routes, netlists, lefs):
    flat = netlist.Flat(netlist.read_verilog(netlists), "mir_engine", netlist.directions_from(netlist.read_lef(lefs)))
    cycles = {}
    broadcast_launch = launch_registers(routes, "broadcast", "trunk", flat)
    for lane in LANES:
        for bus, starts, prefixes in (("broadcast", broadcast_launch, ("bc_valid", "bc_data")),
                                      ("configuration", launch_registers(routes, "configuration", lane, flat),
                                       ("cfg_trial0", "cfg_trial1")),
                                      ("requests", launch_registers(routes, "requests", lane, flat), ("rq_valid",))):
            targets = input_registers(flat, lane, prefixes)
            reached = flat_report.stages(flat, q_nets(flat, starts), targets)
            cycles[(bus, lane)] = {"launch": len(starts), "targets": len(targets), "captured": len(reached),
                                   "counts": sorted(set(reached.values()))}

        macros = [path for path, (cell, _) in flat.cells.items()
                  if path.startswith(f"{lane}/") and cell.startswith("RM_IHPSG13_2P")]
        starts = {net for path in macros for pin, net in flat.cells[path][1].items() if pin.startswith("A_DOUT[")}
        entropy = set()
        for path in routes["paths"]:
            if path["bus"] == "readout" and path["group"] == lane and path["leg"] == "out":
                entropy.update(end.rsplit("/", 1)[0] for end in path["ends"])
        entropy &= set(flat.cells)
        # Only the data bits start at the macros, the valid bits at the lane's issue logic.
        data = {register for register in entropy if "count_q" in register}
        reached = flat_report.stages(flat, starts, data)
        cycles[("readout", lane)] = {"launch": len(macros), "targets": len(data), "captured": len(reached),
                                     "counts": sorted(set(reached.values()))}

        pin_net = flat._find(f"{lane}/rst_n")
        count = chain_length(flat, pin_net)
        cycles[("lane_reset", lane)] = {"launch": 1, "targets": 1, "captured": 1 if count else 0,
                                        "counts": [count] if count else []}
    return cycles


def check_cycles(verdict, cycles):
    for bus in BUSES:
        counts = {lane: cycles[(bus, lane)]["counts"] for lane in LANES}
        for lane in LANES:
            item = cycles[(bus, lane)]
            verdict.require(item["launch"] > 0 and 0 < item["captured"] == item["targets"],
                            f"{bus} at {lane}: {item['captured']} of {item['targets']} capture points reached "
                            f"from {item['launch']} launch points")
            if item["counts"]:
                verdict.figure(f"bus_cycles_{bus}_{lane}", max(item["counts"]))
        values = {tuple(v) for v in counts.values()}
        verdict.require(len(values) == 1 and len(next(iter(values))) == 1,
                        f"{bus}: one count of cycles for every bit and lane "
                        f"({', '.join(f'{lane} {v}' for lane, v in counts.items())})")
        plan = CYCLES[bus]
        if plan and len(values) == 1 and len(next(iter(values))) == 1:
            measured = next(iter(values))[0]
            planned, limit = plan
            verdict.require(measured == planned and measured <= limit,
                            f"{bus}: {measured} cycles, planned {planned}, limit {limit}")


# Timing

def read_timing(verdict, slow, fast):
    timing = {}
    for corner, path in (("slow", slow), ("fast", fast)):
        paths = flat_report.read_bus_paths(path)
        for side in ("setup", "hold"):
            worst = flat_report.worst_by_bus(paths, side)
            for bus, group in BUS_GROUPS:
                item = worst.get((bus, group))
                verdict.require(item is not None, f"{corner}: {side} paths of the {bus} at {group} are timed")
                timing[(corner, side, bus, group)] = item
    return timing


# Documents

def rst_table(lines, caption, header, rows, widths=None):
    lines += [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def literal(name):
    return f"``{name}``"


def layer_totals(routes, selection):
    totals = defaultdict(float)
    nets = 0
    for key, net in routes["nets"].items():
        if selection(key, net):
            nets += 1
            for layer, length in net["layers"].items():
                totals[layer] += length
    return nets, totals


def used_layers(routes):
    present = {layer for net in routes["nets"].values() for layer in net["layers"]}
    return [layer for layer in LAYERS if layer in present]


def write_rst(path, args, routes, cycles, timing, stamp):
    run = args.run
    layers = used_layers(routes)
    lines = [f".. Generated by make bus-plan (scripts/bus_plan.py), run {run}, from the top database "
             f"{args.database_label} (flow stamp {stamp}) and the flat timing with the lane from "
             f"{args.sources['lane']} and the top from {args.sources['top']}. Do not edit.", ""]

    # Stations
    rows = []
    for bus, group in BUS_GROUPS:
        bits = routes["stations"].get((bus, group), [])
        if not bits:
            continue
        names = sorted({register_base(name) for name, _, _ in bits})
        xs = [x for _, x, _ in bits]
        ys = [y for _, _, y in bits]
        above = ""
        if group in routes["lanes"]:
            west, _, east, _ = routes["lanes"][group]["box"]
            above = str(sum(1 for x in xs if west <= x <= east))
        rows.append([BUS_TITLES[bus], group, ", ".join(literal(n) for n in names), str(len(bits)), above,
                     f"{sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}",
                     f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}"])
    rst_table(lines, f"Stations as placed (run {run})",
              ["Bus", "Lane", "Registers", "Bits", "Bits above the lane", "Center x, y (um)", "x range (um)",
               "y range (um)"], rows)

    # Layers by leg
    rows = []
    for bus in BUSES:
        legs = sorted({(group == "trunk", net["leg"]) for (b, group, _), net in routes["nets"].items() if b == bus},
                      key=lambda item: (not item[0], item[1]))
        for trunk, leg in legs:
            count, totals = layer_totals(routes, lambda key, net: key[0] == bus and (key[1] == "trunk") == trunk
                                         and net["leg"] == leg)
            rows.append([BUS_TITLES[bus], leg_title(bus, "trunk" if trunk else "lane", leg), str(count)]
                        + [f"{totals[layer]:.0f}" if totals.get(layer) else "" for layer in layers]
                        + [f"{sum(totals.values()):.0f}"])
    rst_table(lines, f"Routed length by layer and leg, all lanes together, in um (run {run})",
              ["Bus", "Leg", "Nets"] + layers + ["Total"], rows)

    rows = []
    for bus, group in BUS_GROUPS:
        count, totals = layer_totals(routes, lambda key, net: key[0] == bus and key[1] == group)
        rows.append([BUS_TITLES[bus], group, str(count)]
                    + [f"{totals[layer]:.0f}" if totals.get(layer) else "" for layer in layers]
                    + [f"{sum(totals.values()):.0f}"])
    rst_table(lines, f"Routed length by layer and lane, in um (run {run})",
              ["Bus", "Lane", "Nets"] + layers + ["Total"], rows)

    vias = defaultdict(int)
    for (bus, _, _, cut), count in routes["vias"].items():
        vias[(bus, cut)] += count
    cuts = sorted({cut for _, cut in vias}, key=lambda cut: LAYERS.index(cut.split("-")[0]))
    rows = [[BUS_TITLES[bus]] + [str(vias.get((bus, cut), "")) for cut in cuts] for bus in BUSES]
    rst_table(lines, f"Vias of the bus nets by the layers they join (run {run})", ["Bus"] + cuts, rows)

    # Over the macros
    rows = []
    for macro in list(routes["lanes"]) + list(routes["srams"]):
        by_layer = defaultdict(lambda: [0.0, set()])
        for item in routes["crossings"]:
            if item["macro"] == macro:
                by_layer[item["layer"]][0] += item["um"]
                by_layer[item["layer"]][1].add(item["net"])
        top = "; ".join(f"{layer} {length:.0f} um on {len(nets)} nets"
                        for layer, (length, nets) in sorted(by_layer.items(), key=lambda i: LAYERS.index(i[0]))) or "none"
        bus_length = sum(item["um"] for item in routes["over"] if item["macro"] == macro)
        rows.append([literal(macro), ", ".join(routes["obstructions"].get(macro, [])) or "none", top,
                     f"{bus_length:.0f} um"])
    rst_table(lines, f"Top wiring over the macros' interiors (run {run})",
              ["Macro", "Layers its abstract blocks", "Top signal and clock wires over it", "Bus wires over it"], rows)

    # Cycles
    rows = []
    for bus in BUSES:
        counts = sorted({c for lane in LANES for c in cycles[(bus, lane)]["counts"]})
        plan = CYCLES[bus]
        rows.append([BUS_TITLES[bus], ", ".join(str(c) for c in counts) or "none",
                     str(plan[0]) if plan else "", str(plan[1]) if plan else ""])
    rst_table(lines, f"Register stages from launch to capture, the same in every lane (run {run})",
              ["Bus", "Cycles", "Planned", "Limit"], rows)

    # Slack
    rows = []
    for bus, group in BUS_GROUPS:
        row = [BUS_TITLES[bus], group]
        for corner, side in (("slow", "setup"), ("fast", "hold")):
            item = timing.get((corner, side, bus, group))
            row += [f"{item[0]:+.3f}", f"{literal(item[1])} to {literal(item[2])}"] if item else ["no path", ""]
        rows.append(row)
    rst_table(lines, f"Worst slack by bus and lane in ns (run {run})",
              ["Bus", "Lane", "Setup, slow", "Launch to capture", "Hold, fast", "Launch to capture"], rows)

    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def write_json(path, args, routes, cycles, timing, stamp):
    groups = {}
    for bus, group in BUS_GROUPS:
        nets = {name: {"leg": leg_title(bus, group, net["leg"]), "layers_um": net["layers"]}
                for (b, g, name), net in routes["nets"].items() if (b, g) == (bus, group)}
        groups.setdefault(bus, {})[group] = {
            "stations": [{"register": name, "x_um": x, "y_um": y} for name, x, y in routes["stations"].get((bus, group), [])],
            "nets": nets,
            "over_macros": [item for item in routes["over"] if (item["bus"], item["group"]) == (bus, group)],
            "cycles": cycles.get((bus, group)),
            "timing": {f"{side}_{corner}": dict(zip(("slack_ns", "launch", "capture"), item)) if item else None
                       for (corner, side, b, g), item in timing.items() if (b, g) == (bus, group)},
        }
    data = {"run": args.run, "database": routes["database"], "flow_stamp": stamp, "sources": args.sources,
            "lanes": routes["lanes"], "srams": routes["srams"], "obstructions": routes["obstructions"],
            "crossings": routes["crossings"], "buses": groups}
    Path(path).write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routes", required=True, help="what the database run wrote")
    parser.add_argument("--slow", required=True, help="flat timing figures of the slow corner")
    parser.add_argument("--fast", required=True, help="flat timing figures of the fast corner")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--source", action="append", default=[], help="LEVEL=signoff, final or placed")
    parser.add_argument("--stamp", required=True, help="stamp file of the top's final stage")
    parser.add_argument("--database-label", required=True, help="the database as the document names it")
    parser.add_argument("--run", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        args.sources, estimates = flat_report.sources_of(args.source)
        stamp = Path(args.stamp).read_text().split()[0][:12]
        routes = read_routes(args.routes)
        print(f"database {routes['database']}, flow stamp {stamp}")
        check_structure(verdict, routes)
        check_lengths(verdict, routes)
        check_feedthrough(verdict, routes)
        cycles = measure_cycles(routes, args.netlist, args.lef)
        check_cycles(verdict, cycles)
        timing = read_timing(verdict, args.slow, args.fast)
        write_json(args.json, args, routes, cycles, timing, stamp)
        write_rst(args.rst, args, routes, cycles, timing, stamp)
        print(f"wrote {args.json} and {args.rst}")
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"failed: {error}")
        print("FAIL")
        return 1
    return verdict.finish(estimates)


if __name__ == "__main__":
    sys.exit(main())
