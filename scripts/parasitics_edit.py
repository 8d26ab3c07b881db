#!/usr/bin/env python3
"""A faulty copy of a SPEF file: the first inner net with a load loses its parasitics."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.spef).read_text()
    for block in re.finditer(r"^\*D_NET (\S+) .*?^\*END\s*$\n?", text, re.M | re.S):
        connections = re.search(r"^\*CONN\s*$(.*?)^\*(?:CAP|RES|END)", block.group(0), re.M | re.S)
        pins = re.findall(r"^\*([IP]) ", connections.group(1), re.M) if connections else []
        if len(pins) >= 2 and set(pins) == {"I"}:
            names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET", 1)[0], re.M))
            print(f"net {names.get(block.group(1), block.group(1))} has no parasitics in the copy")
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(text[:block.start()] + text[block.end():])
            return 0
    raise SystemExit("no inner net with a load found")


if __name__ == "__main__":
    main()
