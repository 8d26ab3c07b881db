#!/usr/bin/env python3
"""Functional patch between the routed netlist and a resynthesized one.

Registers, macros, clock gates and ports keep their names through synthesis,
so both netlists are cut there into register-to-register cones. Every input
of a register, macro or clock gate and every output port of the new netlist
is an endpoint. Its cone is compared with the same endpoint's cone in the
routed netlist by the leaves that each reads and by random simulation, with
each port that a new register replaces read as that register. An endpoint
that differs, and every endpoint of a new register, gets the new netlist's
cone copied into the routed database, while the routed cells that read a
replaced port are moved onto its register. The equivalence check of the
result with the new RTL decides, so the comparison here may be coarse.

The output is a list of edits for the router's shell (edits.tcl) and a
report of what changed.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

MASK = (1 << 64) - 1
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk"}
SCAN_PINS = {"SCD", "SCE"}


def register_name(instance):
    """A register's name without the suffix that synthesis adds to its cell."""
    return instance.split("$")[0]


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


class Cells:
    """Functions and kinds of the kit's cells from Liberty."""

    def __init__(self, liberty_paths):
        self.functions = {}
        self.sequential = set()
        self.inputs = {}
        for name, cell in netlist.liberty_cells(liberty_paths).items():
            pins = {}
            outputs = {}
            for pin in cell.children("pin"):
                direction = pin.attributes.get("direction", "input")
                pins[pin.names[0]] = direction
                if direction == "output" and "function" in pin.attributes:
                    outputs[pin.names[0]] = pin.attributes["function"]
            self.inputs[name] = [pin for pin, direction in pins.items() if direction == "input"]
            if cell.children("ff") or cell.children("latch") or cell.children("statetable") \
                    or cell.attributes.get("is_macro_cell") == "true" or not outputs:
                self.sequential.add(name)
                continue
            if any(re.search(r"\b(IQ|IQN)\b", function) for function in outputs.values()):
                self.sequential.add(name)
                continue
            self.functions[name] = {pin: compile_function(function) for pin, function in outputs.items()}

    def combinational(self, master):
        return master in self.functions


def compile_function(function):
    text = function.strip()
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    if "'" in text:
        raise ValueError(f"function {function!r} is not read")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", text))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK"})
    code = compile(text, function, "eval")

    def evaluate(values):
        scope = dict(values)
        scope["MASK"] = MASK
        return eval(code, {}, scope) & MASK  # noqa: S307

    evaluate.pins = names
    return evaluate


class Side:
    """One flat netlist, cut at registers, macros, clock gates and ports."""

    def __init__(self, path, top, directions, cells, rename=None):
        self.flat = netlist.Flat(netlist.read_verilog([path]), top, directions)
        self.cells = cells
        self.rename = rename or {}
        self.boundary = {}
        for instance, (master, _) in self.flat.cells.items():
            if not cells.combinational(master):
                self.boundary[instance] = master
        self.registers = {register_name(instance): instance
                          for instance, master in self.boundary.items() if netlist.FLOP.match(master)}
        self.others = {instance: instance for instance in self.boundary if instance not in self.registers.values()}

    def leaf_of(self, net):
        """The leaf a net is, or None if a combinational cell drives it."""
        if net.startswith("'"):
            return ("const", net)
        driver = self.flat.driver(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "PORT":
            key = ("port", pin)
        elif instance in self.boundary:
            name = register_name(instance) if netlist.FLOP.match(self.boundary[instance]) else instance
            key = ("cell", name, pin)
        else:
            return None
        return self.rename.get(key, key)

    def cone(self, net):
        """Combinational cells and leaves behind a net."""
        cells, leaves, seen = set(), set(), set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf_of(current)
            if leaf is not None:
                leaves.add(leaf)
                continue
            instance, _ = self.flat.driver(current)
            cells.add(instance)
            master, pins = self.flat.cells[instance]
            for pin in self.cells.inputs.get(master, []):
                if pin in pins:
                    stack.append(pins[pin])
        return cells, leaves

    def evaluate(self, net, values, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf_of(net)
        if leaf is not None:
            if leaf[0] == "const":
                result = MASK if leaf[1] == "'1" else 0
            else:
                result = values(leaf)
        else:
            instance, pin = self.flat.driver(net)
            master, pins = self.flat.cells[instance]
            function = self.cells.functions[master][pin]
            scope = {name: self.evaluate(pins[name], values, memo) for name in function.pins}
            result = function(scope)
        memo[net] = result
        return result

    def endpoints(self):
        """Endpoint pins: (key, net), where key names the pin in both netlists."""
        found = {}
        for instance, master in self.boundary.items():
            _, pins = self.flat.cells[instance]
            name = register_name(instance) if netlist.FLOP.match(master) else instance
            for pin, net in pins.items():
                if self.flat.direction(master, pin) == "OUTPUT" or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                found[("pin", name, pin)] = net
        for port, (direction, net) in self.flat.ports.items():
            if direction == "output":
                found[("port", port)] = net
        return found


def leaf_values(seed):
    cache = {}

    def values(leaf):
        if leaf not in cache:
            generator = random.Random(f"{seed}:{leaf}")
            cache[leaf] = [generator.getrandbits(64) for _ in range(16)]
        return cache[leaf]
    return values


def same_function(old, old_net, new, new_net, words):
    for word in range(words):
        values = leaf_values("eco")
        picked = lambda leaf, word=word: values(leaf)[word]  # noqa: E731
        if old.evaluate(old_net, picked, {}) != new.evaluate(new_net, picked, {}):
            return False
    return True


def buffered_nets(flat, net):
    """A net and the nets behind buffers and delay cells on it."""
    nets = [net]
    chain = []
    at = 0
    while at < len(nets):
        for instance, pin in flat.loads(nets[at]):
            master, pins = flat.cells[instance]
            if netlist.BUFFER.match(master) and pin == "A" and "X" in pins:
                nets.append(pins["X"])
                chain.append(instance)
        at += 1
    return nets, chain


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="PORT=REGISTER: the register takes the port's place in the logic behind it")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that layout adds logic to, not compared")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = Cells(args.liberty)
    directions = netlist.directions_from(netlist.read_lef(args.lef))
    replaced = {}
    for item in args.replace:
        port, register = item.split("=")
        replaced[("port", port)] = ("cell", register, "Q")
    old = Side(args.routed, args.top, directions, cells, rename=replaced)
    new = Side(args.new, args.top, directions, cells)

    lines = []
    report = []

    # Registers and other boundary cells
    added = sorted(set(new.registers) - set(old.registers))
    lost = sorted(set(old.registers) - set(new.registers))
    missing = sorted(set(new.others) - set(old.others))
    if lost or missing:
        report.append(f"registers only in the routed netlist: {lost}")
        report.append(f"macros or clock gates only in the new netlist: {missing}")
        Path(args.report).write_text("\n".join(report) + "\nFAIL\n")
        print("\n".join(report))
        sys.exit(1)

    # Endpoints
    old_endpoints = old.endpoints()
    changed = []
    compared = 0
    for key, new_net in sorted(new.endpoints().items()):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted):
            continue
        if key[0] == "pin" and key[1] in added:
            changed.append((key, new_net, "new register"))
            continue
        if key not in old_endpoints:
            changed.append((key, new_net, "new endpoint"))
            continue
        old_net = old_endpoints[key]
        _, old_leaves = old.cone(old_net)
        _, new_leaves = new.cone(new_net)
        compared += 1
        if any(leaf[0] == "cell" and leaf[1] in added for leaf in new_leaves - set(replaced.values())):
            changed.append((key, new_net, "reads a new register"))
        elif not same_function(old, old_net, new, new_net, 4 if old_leaves == new_leaves else 16):
            changed.append((key, new_net, "other function"))

    # Cells to copy
    copied = set()
    for _, new_net, _ in changed:
        cone_cells, _ = new.cone(new_net)
        copied |= cone_cells

    def old_net_of(leaf):
        kind = leaf[0]
        if kind == "port":
            # on the port itself, so that the repair can buffer and delay the
            # new loads apart from release 1.0's
            return old.flat.port_net(leaf[1])
        if kind == "cell":
            name, pin = leaf[1], leaf[2]
            if name in added:
                return f"eco_{plain(name)}_{pin}"
            instance = old.registers.get(name, name)
            return old.flat.cells[instance][1][pin]
        raise ValueError(f"leaf {leaf} has no net in the routed netlist")

    def net_for(net):
        """The routed database's net for a net of the new netlist."""
        leaf = new.leaf_of(net)
        if leaf is None:
            return f"eco_{plain(net)}"
        if leaf[0] == "const":
            return None
        return old_net_of(leaf)

    created_nets = set()

    def need_net(name):
        if name.startswith("eco_") and name not in created_nets:
            created_nets.add(name)
            lines.append(f"eco_net {{{name}}}")

    ties = []

    def connect(instance, pin, net):
        target = net_for(net)
        if target is None:
            tie = f"eco_tie_{len(ties)}"
            high = net.endswith("1")
            ties.append(tie)
            lines.append(f"eco_cell {tie} {'sg13g2_tiehi' if high else 'sg13g2_tielo'}")
            target = f"{tie}_net"
            need_net(f"eco_{tie}_net")
            target = f"eco_{tie}_net"
            lines.append(f"eco_connect {tie} {'L_HI' if high else 'L_LO'} {target}")
        need_net(target)
        lines.append(f"eco_connect {instance} {pin} {{{target}}}")

    # New registers, as scan flops of the same size under their own names
    for name in added:
        instance = new.registers[name]
        master, pins = new.flat.cells[instance]
        scan = re.sub(r"^sg13g2_", "sg13g2_s", master)
        lines.append(f"eco_register {{{instance}}} {scan}")
        if "D" in pins:
            _, leaves = new.cone(pins["D"])
            ports = sorted(leaf[1] for leaf in leaves if leaf[0] == "port" and leaf[1] not in ("scan_en", "test_mode"))
            if ports:
                lines.append(f"eco_anchor {{{instance}}} {{{ports[0]}}}")
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                driver = new.flat.driver(net)
                lines.append(f"eco_clock {{{instance}}} {{{driver[1] if driver[0] == 'PORT' else driver[0]}}}")
            elif new.flat.direction(master, pin) == "OUTPUT":
                target = f"eco_{plain(name)}_{pin}"
                need_net(target)
                lines.append(f"eco_connect {{{instance}}} {pin} {{{target}}}")
            else:
                connect("{" + instance + "}", pin, net)

    # Copied cells
    for instance in sorted(copied):
        master, pins = new.flat.cells[instance]
        name = f"eco_{plain(instance)}"
        lines.append(f"eco_cell {name} {master}")
        for pin, net in sorted(pins.items()):
            connect(name, pin, net)

    # Endpoints onto their new cones
    for key, new_net, reason in changed:
        if key[0] == "pin" and key[1] in added:
            continue
        target = net_for(new_net)
        if target is None:
            raise ValueError(f"{key} is tied in the new netlist")
        need_net(target)
        if key[0] == "port":
            lines.append(f"eco_drive_port {{{key[1]}}} {{{target}}}")
        else:
            instance = old.registers.get(key[1], key[1])
            lines.append(f"eco_move {{{instance}}} {key[2]} {{{target}}}")
        report.append(f"changed {' '.join(key[1:])}: {reason}")

    # Cells behind a replaced port move onto its register
    moved = 0
    for (_, port), (_, register, pin) in sorted(replaced.items()):
        nets, chain = buffered_nets(old.flat, old.flat.port_net(port))
        for net in nets:
            for instance, load_pin in old.flat.loads(net):
                if instance in chain or old.flat.cells[instance][0].startswith("sg13g2_antenna"):
                    continue
                lines.append(f"eco_move {{{instance}}} {load_pin} {{eco_{plain(register)}_{pin}}}")
                moved += 1

    report[:0] = [
        f"endpoints compared: {compared}",
        f"endpoints changed: {len(changed)}",
        f"new registers: {len(added)}",
        f"cells copied: {len(copied)}",
        f"tie cells added: {len(ties)}",
        f"pins moved from replaced ports: {moved}",
    ]
    Path(args.edits).write_text("# Generated by scripts/eco_diff.py\n" + "\n".join(lines) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6]))


if __name__ == "__main__":
    main()
