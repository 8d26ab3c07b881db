#!/usr/bin/env python3
"""Edited copies of a netlist: a port taken off, and the faulty copies that show a check failing."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_sim  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    escaped = re.escape("\\" + name) + r"\s" if re.search(r"[^\w$]", name) else r"(?<![\w$\\])" + re.escape(name) + r"\s"
    match = re.search(escaped + r"*\(", text)
    if not match:
        raise ValueError(f"instance {name} not found")
    start = text.rfind("\n", 0, match.start()) + 1
    end = text.index(";", match.end())
    return start, end + 1


def remove_port(text, module, port):
    """The port becomes a wire of the module, so nothing outside sees it."""
    header = re.search(rf"module\s+{re.escape(module)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"module {module} not found")
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"{module} has no port {port}")
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s*(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def change_gate(text, cell, into):
    """The first instance of one cell becomes another with the same pins."""
    match = re.search(rf"^(\s*){re.escape(cell)}(\s+)(\\?\S+)", text, re.M)
    if not match:
        raise ValueError(f"no instance of {cell}")
    print(f"{match.group(3).lstrip(chr(92))}: {cell} changed into {into}")
    return text[:match.start()] + match.group(1) + into + match.group(2) + match.group(3) + text[match.end():]


def swap_scan(text, netlists, top, lefs, chain):
    """Two neighbouring flops in the middle of a chain exchange their scan inputs."""
    _, flat = scan_sim.load_flat(netlists, top, lefs)
    members, _, _ = scan_sim.trace_chain(flat, chain)
    middle = len(members) // 2
    first, second = members[middle], members[middle + 1]
    connections = []
    for name in (first, second):
        start, end = instance_span(text, name)
        found = re.search(r"\.SCD\s*\(([^()]*)\)", text[start:end])
        if not found:
            raise ValueError(f"{name} has no SCD connection")
        connections.append((start + found.start(1), start + found.end(1), found.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(connections)
    print(f"chain {chain}: scan inputs of {first} and {second} exchanged")
    return text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]


def spare_on_chain(text, netlists, top, lefs, chain):
    """The middle flop of a chain takes a spare's name, as if a spare were stitched in."""
    _, flat = scan_sim.load_flat(netlists, top, lefs)
    members, _, _ = scan_sim.trace_chain(flat, chain)
    name = members[len(members) // 2]
    found = re.search(r"(\\?)" + re.escape(name) + r"(\s)", text)
    if not found:
        raise ValueError(f"no instance {name}")
    print(f"chain {chain}: {name} renamed spare_on_chain")
    return text[:found.start()] + "spare_on_chain" + found.group(2) + text[found.end():]


def bypass_register(text, prefix):
    """The first flop named from the prefix is bypassed: its loads read its data input, one stage fewer."""
    found = re.search(r"^\s*sg13g2_s?df\w*\s+\\?(" + re.escape(prefix) + r"\S*)\s*\(", text, re.M)
    if not found:
        raise ValueError(f"no flop named {prefix}...")
    name = found.group(1)
    start, end = instance_span(text, name)
    statement = text[start:end]
    data = re.search(r"\.D\s*\(([^()]*)\)", statement)
    output = re.search(r"\.Q\s*\(([^()]*)\)", statement)
    if not data or not output or not output.group(1).strip():
        raise ValueError(f"{name} has no D or Q connection")
    statement = statement[:output.start(1)] + statement[output.end(1):]
    close = text.find("endmodule", end)
    print(f"{name}: bypassed, its loads now read {data.group(1).strip()}")
    return (text[:start] + statement + text[end:close]
            + f" assign {output.group(1).strip()} = {data.group(1).strip()};\n" + text[close:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=["remove-port", "change-gate", "swap-scan", "spare-on-chain", "bypass-register"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--module", help="module whose port is removed")
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--into", default="sg13g2_nor2_1")
    parser.add_argument("--link", action="append", default=[], help="further netlists that the level links")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--register", help="start of the name of the flop to bypass")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.edit == "remove-port":
        for port in args.port:
            text = remove_port(text, args.module, port)
    elif args.edit == "change-gate":
        text = change_gate(text, args.cell, args.into)
    elif args.edit == "swap-scan":
        text = swap_scan(text, [args.netlist] + args.link, args.top, args.lef, args.chain)
    elif args.edit == "spare-on-chain":
        text = spare_on_chain(text, [args.netlist] + args.link, args.top, args.lef, args.chain)
    else:
        text = bypass_register(text, args.register)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
