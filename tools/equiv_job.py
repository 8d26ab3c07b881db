#!/usr/bin/env python3
"""Job file of eqcheck for a netlist against the reference of gatesyn ref."""

import argparse
from pathlib import Path

# Findings of gatesyn ref after which an x of the reference may take any value
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference, one folder below the job's")
    parser.add_argument("--netlist", required=True, help="netlist, one folder below the job's")
    parser.add_argument("--findings", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    findings = [line.split()[0] for line in Path(args.findings).read_text().splitlines() if line.strip()]
    x_kinds = sorted({kind for kind in findings if kind in X_FINDINGS})
    if "stop" in findings:
        raise SystemExit("gatesyn ref stopped; see " + args.findings)

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        f"golden_x: {'dont_care' if x_kinds else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # With two clocks the pulse rule is off, so glitches and crossings go unchecked.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.hold:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
        lines.append(f"constants: {{{held}}}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    if x_kinds:
        print(f"golden_x dont_care, because the reference findings name {', '.join(x_kinds)}")


if __name__ == "__main__":
    main()
