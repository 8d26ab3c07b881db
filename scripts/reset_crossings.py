"""Reset-domain crossings of the synthesized top.

usage: reset_crossings.py --netlist TOP.v [--netlist LANE.v ...] --top mir_engine
                          --liberty LIB ... --review REVIEW.toml [--list]

The block has two resets, ``rst_n`` and ``aresetn``, each asserted
asynchronously at any moment. A register that one reset clears changes
asynchronously when that reset asserts, so any register that takes data
from it through logic and is not cleared by the same reset may sample the
change inside its capture window. Where two or more such registers take the
same decision they can resolve apart. Each crossing must therefore have a
reviewed reason in the review file: one flop that alone fans out, or an
outcome that is safe whichever way each register resolves.

For every register and memory the script finds, by tracing the netlist:

* its clock, through buffers, inverters and clock gates to a clock port;
* the resets that clear it, through the logic on its reset pin and through
  the reset synchronizers' flops (whose outputs fall when their own reset
  asserts) to the ports ``rst_n`` and ``aresetn``;
* the registers, memories and input ports that reach its data pins through
  logic. A reset port read as data counts as a register that it clears.

A crossing is a register F, a source S and a reset R that clears S but not F.
Registers with no reset at all are left out for the reset of their own clock
(``rst_n`` for ``clk``, ``aresetn`` for ``aclk``): that reset abandons their
data with the rest of the domain. They are listed for the other reset.

Each crossing, named by its registers without bit index, must match one
[[crossing]] entry of the review file (register and source each a shell
pattern or a list of them, reset by name, and a reason), and each entry must
match at least one crossing.
The check fails on a crossing with no entry, an entry with no crossing, an
unread netlist or library, or a register whose clock or reset can't be
traced. The last line is PASS or FAIL.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

RESETS = ("rst_n", "aresetn")
CLOCKS = {"clk": "rst_n", "aclk": "aresetn"}


def register_name(path):
    """Instance path without synthesis suffix and bit index."""
    name = re.sub(r"\$.*$", "", path)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


class Cells:
    """Pin roles of the library's cells."""

    def __init__(self, liberty_files):
        self.lib = netlist.liberty_cells(liberty_files)
        self.directions = {}
        self.roles = {}
        for name, cell in self.lib.items():
            pins = {}
            clocks, resets = set(), set()
            for pin in cell.children("pin"):
                direction = pin.attributes.get("direction", "input").upper()
                pins[pin.names[0]] = direction
                if pin.attributes.get("clock") == "true":
                    clocks.add(pin.names[0])
            for bus in cell.children("bus"):
                direction = bus.attributes.get("direction", "input").upper()
                pins[bus.names[0]] = direction
            sequential = bool(clocks)
            for group in cell.children("ff") + cell.children("latch"):
                sequential = True
                for key in ("clear", "preset"):
                    expression = group.attributes.get(key)
                    if expression:
                        resets.update(re.findall(r"[A-Za-z_]\w*", expression))
                for key in ("clocked_on", "enable"):
                    expression = group.attributes.get(key)
                    if expression:
                        clocks.update(re.findall(r"[A-Za-z_]\w*", expression))
            gate = "clock_gating_integrated_cell" in cell.attributes
            if gate:
                sequential = True
            self.directions[name] = pins
            self.roles[name] = {"sequential": sequential, "clocks": clocks,
                                "resets": resets, "gate": gate}

    def role(self, cell):
        if cell not in self.roles:
            raise KeyError(f"cell {cell} is in no Liberty file given")
        return self.roles[cell]


class Crossings:
    def __init__(self, flat, cells):
        self.flat = flat
        self.cells = cells
        self.cleared_memo = {}
        self.sources_memo = {}
        self.clock_memo = {}
        self.problems = []

    def sequential(self, path):
        return self.cells.role(self.flat.cells[path][0])["sequential"]

    def input_nets(self, path, skip=()):
        cell, pins = self.flat.cells[path]
        return [(pin, net) for pin, net in pins.items()
                if pin.split("[")[0] not in skip and self.flat.direction(cell, pin) != "OUTPUT"]

    def cleared(self, path):
        """Resets that clear a register or memory."""
        if path not in self.cleared_memo:
            self.cleared_memo[path] = frozenset()
            role = self.cells.role(self.flat.cells[path][0])
            found = set()
            for pin, net in self.input_nets(path):
                if pin in role["resets"]:
                    found |= self.net_resets(net, set())
            self.cleared_memo[path] = frozenset(found)
        return self.cleared_memo[path]

    def net_resets(self, net, seen):
        if net.startswith("'") or net in seen:
            return set()
        seen.add(net)
        driver = self.flat.driver(net)
        if driver is None:
            self.problems.append(f"net {net} on a reset has no driver")
            return set()
        path, pin = driver
        if path == "PORT":
            return {pin} if pin in RESETS else set()
        if self.sequential(path):
            return set(self.cleared(path))
        found = set()
        for _, source in self.input_nets(path):
            found |= self.net_resets(source, seen)
        return found

    def clock(self, path):
        """Clock ports that reach a register's clock pins."""
        if path not in self.clock_memo:
            role = self.cells.role(self.flat.cells[path][0])
            found = set()
            for pin, net in self.input_nets(path):
                if pin.split("[")[0] in role["clocks"]:
                    found |= self.net_clock(net, set())
            self.clock_memo[path] = frozenset(found)
        return self.clock_memo[path]

    def net_clock(self, net, seen):
        if net.startswith("'") or net in seen:
            return set()
        seen.add(net)
        driver = self.flat.driver(net)
        if driver is None:
            return set()
        path, pin = driver
        if path == "PORT":
            return {pin} if pin in CLOCKS else set()
        role = self.cells.role(self.flat.cells[path][0])
        if role["gate"]:
            return set(self.clock(path))
        if role["sequential"]:
            return set()
        found = set()
        for _, source in self.input_nets(path):
            found |= self.net_clock(source, seen)
        return found

    def sources(self, net):
        """Registers, memories and input ports behind a net through logic."""
        if net in self.sources_memo:
            return self.sources_memo[net]
        self.sources_memo[net] = frozenset()
        found = set()
        if not net.startswith("'"):
            driver = self.flat.driver(net)
            if driver is not None:
                path, pin = driver
                if path == "PORT":
                    found.add(("PORT", pin))
                elif self.sequential(path):
                    found.add((path, pin))
                else:
                    for _, source in self.input_nets(path):
                        found |= self.sources(source)
        self.sources_memo[net] = frozenset(found)
        return self.sources_memo[net]

    def crossings(self):
        found = defaultdict(set)
        registers = 0
        for path, (cell, _) in self.flat.cells.items():
            role = self.cells.role(cell)
            if not role["sequential"]:
                continue
            registers += 1
            clocks = self.clock(path)
            if len(clocks) != 1:
                self.problems.append(f"{path}: clocked by {sorted(clocks) or 'no clock port'}")
                continue
            own_reset = CLOCKS[next(iter(clocks))]
            cleared = self.cleared(path)
            skip = role["clocks"] | role["resets"]
            for _, net in self.input_nets(path, skip):
                for source, _pin in self.sources(net):
                    if source == "PORT":
                        source_name = _pin
                        source_cleared = {_pin} if _pin in RESETS else set()
                    else:
                        source_name = register_name(source)
                        source_cleared = self.cleared(source)
                    for reset in source_cleared - cleared:
                        if not cleared and reset == own_reset:
                            continue
                        found[(register_name(path), source_name, reset)].add(path)
        return registers, found


def matches_any(name, patterns):
    if isinstance(patterns, str):
        patterns = [patterns]
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--review", required=True)
    parser.add_argument("--list", action="store_true", help="print every crossing with its entry")
    args = parser.parse_args()

    try:
        cells = Cells(args.liberty)
        modules = netlist.read_verilog(args.netlist)
        if args.top not in modules:
            raise ValueError(f"module {args.top} is not in the netlists")
        directions = dict(cells.directions)
        for name, module in modules.items():
            directions[name] = {port: module.direction[port].upper() for port in module.ports}
        flat = netlist.Flat(modules, args.top, directions)
        review = tomllib.loads(Path(args.review).read_text())
        entries = review.get("crossing", [])
        for index, entry in enumerate(entries):
            for key in ("register", "source", "reset", "reason"):
                if not str(entry.get(key, "")).strip():
                    raise ValueError(f"review entry {index + 1} has no {key}")
            if entry["reset"] not in RESETS:
                raise ValueError(f"review entry {index + 1}: unknown reset {entry['reset']}")
        checker = Crossings(flat, cells)
        registers, found = checker.crossings()
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"first problem: {error}")
        print("FAIL")
        return 1

    failed = False
    for problem in checker.problems:
        print(f"first problem: {problem}" if not failed else f"problem: {problem}")
        failed = True

    used = [0] * len(entries)
    unreviewed = []
    for (register, source, reset), paths in sorted(found.items()):
        matches = [index for index, entry in enumerate(entries)
                   if matches_any(register, entry["register"])
                   and matches_any(source, entry["source"])
                   and entry["reset"] == reset]
        for index in matches:
            used[index] += 1
        if not matches:
            unreviewed.append((register, source, reset, len(paths)))
        elif args.list:
            print(f"reviewed: {register} <- {source} ({reset}, {len(paths)} bits), entry {matches[0] + 1}")

    print(f"FIGURE reset_crossings_registers {registers}")
    print(f"FIGURE reset_crossings_found {len(found)}")
    print(f"FIGURE reset_crossings_unreviewed {len(unreviewed)}")
    for register, source, reset, bits in unreviewed:
        print(f"unreviewed: {register} <- {source} ({reset} clears the source only, {bits} bits)")
        failed = True
    for index, count in enumerate(used):
        if count == 0:
            entry = entries[index]
            print(f"stale entry {index + 1}: {entry['register']} <- {entry['source']} ({entry['reset']}) "
                  "matches no crossing")
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
