#!/usr/bin/env python3
"""Checks that a metal-only fix changed only its own nets: every other net keeps the start's pins and wiring, and no wire of the fix lies on Metal1."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_splice import nets_section, pins  # noqa: E402


def wiring(entry):
    """The net's wire segments and vias, in no particular order."""
    if "+ ROUTED" not in entry:
        return []
    text = re.sub(r"\s+", " ", entry[entry.index("+ ROUTED"):]).replace("+ ROUTED", "NEW")
    return sorted(part.strip().rstrip(";").strip() for part in text.split("NEW") if part.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF that the fix starts from")
    parser.add_argument("--final", required=True, help="DEF of the fix")
    parser.add_argument("--nets", required=True, help="the fix's nets, one a line")
    args = parser.parse_args()

    _, _, start = nets_section(Path(args.start).read_text())
    _, _, final = nets_section(Path(args.final).read_text())
    patch = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}

    problems = []
    for name, entry in start.items():
        if name in patch:
            continue
        if name not in final:
            problems.append(f"net {name} is gone")
        elif pins(final[name]) != pins(entry):
            problems.append(f"net {name} changed its pins")
        elif wiring(final[name]) != wiring(entry):
            problems.append(f"net {name} changed its wiring")
    for name in final:
        if name not in start and name not in patch:
            problems.append(f"net {name} is new but not in the fix")
    metal1 = [name for name in patch if name in final
              and any(re.match(r"Metal1 \( -?\d+ -?\d+ \) \(", part) for part in wiring(final[name]))]
    problems += [f"net {name} of the fix has a wire on Metal1" for name in sorted(metal1)]

    print(f"eco_nets_check: {len(start) - len(patch & set(start))} nets of the start held, "
          f"{len(patch)} nets of the fix, {len(problems)} problems")
    for problem in problems[:40]:
        print(f"eco_nets_check: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
