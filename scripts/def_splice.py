#!/usr/bin/env python3
"""Copies the nets of a metal-only patch, with their wires, from the patch's routed DEF into the start DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)", re.M)


def nets_section(text):
    """Start and end offsets of the NETS section's entries, and its entries by name without DEF escapes."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = {}
    marks = list(ENTRY.finditer(body))
    for index, mark in enumerate(marks):
        stop = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        entries[mark.group(1).replace("\\", "")] = body[mark.start():stop]
    return start, end + 1, entries


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF of the release that the patch starts from")
    parser.add_argument("--routed", required=True, help="DEF of the patch's route, with only the patch's nets wired")
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    routed_text = open(args.routed).read()
    patch = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    start_head, start_tail, start_nets = nets_section(start_text)
    _, _, routed_nets = nets_section(routed_text)

    problems = []
    for name in patch:
        if name not in routed_nets:
            problems.append(f"patch net {name} is not in the routed DEF")
    for name, entry in routed_nets.items():
        if name in patch:
            continue
        if name not in start_nets:
            problems.append(f"net {name} is new but not in the patch")
        elif pins(entry) != pins(start_nets[name]):
            problems.append(f"net {name} changed its pins but is not in the patch")
    for name in start_nets:
        if name not in routed_nets:
            problems.append(f"net {name} of the start is missing from the routed DEF")
    unrouted = [name for name in patch if len(pins(routed_nets.get(name, ""))) > 1
                and "+ ROUTED" not in routed_nets.get(name, "")]
    problems += [f"patch net {name} has no wires" for name in unrouted]
    if problems:
        for problem in problems[:40]:
            print(f"def_splice: {problem}", file=sys.stderr)
        sys.exit(1)

    merged = dict(start_nets)
    added = 0
    for name in patch:
        if name not in merged:
            added += 1
        merged[name] = routed_nets[name]
    body = "".join(merged[name] for name in merged)
    head = start_text[:start_head.start()] + f"NETS {len(merged)} ;\n"
    with open(args.out, "w") as out:
        out.write(head + body + start_text[start_tail:])
    clocks = [name for name in patch if "+ USE CLOCK" in merged[name]]
    bare = [name for name in patch if "+ ROUTED" not in merged[name]]
    print(f"def_splice: {len(patch)} nets from the patch ({added} new), {len(merged) - len(patch)} kept as in {args.start}")
    print(f"def_splice: {len(clocks)} clock nets, {len(bare)} left without wires ({' '.join(bare)}), "
          f"{len(set(patch) - set(clocks) - set(bare))} routed signal nets")


if __name__ == "__main__":
    main()
