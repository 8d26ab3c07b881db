#!/usr/bin/env python3
"""File list and runs of a testbench, as design.json and the sign-off configuration give them."""

import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the level")
    parser.add_argument("--config", help="sign-off configuration holding the extra bench")
    parser.add_argument("--extra", help="top of an extra bench in --config; default: the design's bench")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--rtl-root", help="where rtl/ is read from; default: --root")
    parser.add_argument("--add", action="append", default=[], help="more bench files")
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--runs", required=True, help="runs to write, one line of plusargs each")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    rtl_root = Path(args.rtl_root).resolve() if args.rtl_root else root
    design = json.loads((root / args.design).read_text())

    # Bench
    if args.extra:
        if not args.config:
            sys.exit("--extra needs --config")
        config = tomllib.loads((root / args.config).read_text())
        benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == args.extra]
        if len(benches) != 1:
            sys.exit(f"{args.config}: {len(benches)} extra benches with top {args.extra}")
        bench = benches[0]
        bench_files = bench["files"]
    else:
        bench = design["bench"]
        bench_files = [name for name in bench["files"] if not name.startswith("rtl/")]
    if not bench["plusargs"]:
        sys.exit("the bench has no runs")

    # Files
    # Design files come from the RTL root, so that a planted fault can be read
    # from a copy; everything else from the repository.
    files = [rtl_root / name if name.startswith("rtl/") else root / name for name in design["files"]]
    files += [root / name for name in bench_files + args.add]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        sys.exit(f"missing files: {' '.join(missing)}")
    Path(args.files).write_text("".join(f"{name}\n" for name in files))

    # Runs
    # The first clock's period comes last, as in sign-off's bench runs.
    period = design["clocks"][0]["period_ns"]
    Path(args.runs).write_text("".join(f"{plusargs} +period_ns={period}\n" for plusargs in bench["plusargs"]))


if __name__ == "__main__":
    main()
