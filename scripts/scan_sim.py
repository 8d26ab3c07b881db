#!/usr/bin/env python3
"""Scan shift simulation of a stitched level: traces the chains and writes the testbench, then judges the run."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import cell_models  # noqa: E402

SHIFT_PERIOD_NS = 40.0
GAP = 8
PATTERN_BITS = 64
SPARE = re.compile(r"(^|/)spare_")


def scan_loads(flat, net):
    """Scan data pins and output ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        found += [("port", port, inverted) for port in flat.output_ports(net) if port.startswith("scan_out")]
        for path, pin in flat.loads(net):
            cell, pins = flat.cells[path]
            if pin == "SCD" and netlist.SCAN_FLOP.match(cell):
                found.append(("flop", path, inverted))
            elif pin == "A" and netlist.BUFFER.match(cell) and "X" in pins:
                pending.append((pins["X"], inverted))
            elif pin == "A" and netlist.INVERTER.match(cell) and "Y" in pins:
                pending.append((pins["Y"], inverted ^ 1))
    return found


def trace_chain(flat, index):
    """Flops from scan_in[index] to the scan output that the chain reaches, with the path's inversion."""
    net = flat.port_net(f"scan_in[{index}]")
    members = []
    passed = set()
    inverted = 0
    while True:
        steps = scan_loads(flat, net)
        if len(steps) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
            raise ValueError(f"chain {index} forks or stops after {len(members)} flops at net {net}: {names}")
        kind, name, parity = steps[0]
        inverted ^= parity
        if kind == "port":
            return members, name, inverted
        if name in passed:
            raise ValueError(f"chain {index} runs in a loop at {name}")
        members.append(name)
        passed.add(name)
        net = flat.cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {index} stops at {name}, whose Q is open")


def load_flat(netlists, top, lefs):
    modules = netlist.read_verilog(netlists)
    return modules, netlist.Flat(modules, top, netlist.directions_from(netlist.read_lef(lefs)))


def chain_indexes(flat):
    found = sorted(int(m.group(1)) for port in flat.ports if (m := re.fullmatch(r"scan_in\[(\d+)\]", port)))
    if not found:
        raise ValueError("the level has no scan_in port")
    return found


def testbench(module, chains, clocks, held):
    """A testbench that shifts a flush, a walking one and 0011 through every chain at once."""
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
    ]
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        kind = "logic" if module.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines += ["  );", ""]

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + GAP + PATTERN_BITS + 4
    lines += [
        "  // Chain lengths and inversions, counted from the netlist",
        f"  localparam int Chains = {len(chains)};",
        f"  localparam int Cycles = {cycles};",
        "  int length [Chains];",
        "  bit inverted [Chains];",
        "  int input_index [Chains];",
        "  int output_index [Chains];",
        "  int mismatches [Chains];",
        "  int first_mismatch [Chains];",
        "",
        "  // Shifted bit of a chain in a cycle: a flush of zeros as long as the",
        "  // chain, a walking one, a gap, then 0011 repeated.",
        "  function automatic logic stimulus(int chain, int cycle);",
        "    int at;",
        "    at = cycle - length[chain];",
        "    if (at < 0) return 1'b0;",
        "    if (at == 0) return 1'b1;",
        f"    if (at <= {GAP}) return 1'b0;",
        f"    at = at - {GAP + 1};",
        f"    if (at < {PATTERN_BITS}) return logic'((at >> 1) & 1);",
        "    return 1'b0;",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for number, chain in enumerate(chains):
        lines.append(f"    length[{number}] = {chain['length']};")
        lines.append(f"    inverted[{number}] = 1'b{int(chain['inverted'])};")
        lines.append(f"    input_index[{number}] = {chain['index']};")
        lines.append(f"    output_index[{number}] = {chain['output_index']};")
    half = SHIFT_PERIOD_NS / 2
    lines += [
        "  end",
        "",
        "  // Shift clocks",
        f"  initial begin",
    ]
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines += [
        "    forever begin",
        f"      #{half:g};",
    ]
    for clock in clocks:
        lines.append(f"      {clock} = ~{clock};")
    lines += [
        "    end",
        "  end",
        "",
        "  // Shift mode",
        "  initial begin",
    ]
    for port in module.ports:
        if port in clocks or module.direction[port] != "input":
            continue
        value = held.get(port)
        if value is None:
            lines.append(f"    {port} = '0;")
        else:
            lines.append(f"    {port} = {value};")
    lines += [
        "    for (int chain = 0; chain < Chains; chain++) begin",
        "      mismatches[chain] = 0;",
        "      first_mismatch[chain] = -1;",
        "    end",
        "",
        "    // Inputs change after each falling edge; outputs are sampled a",
        "    // quarter period before the rising edge that would move them.",
        "    for (int cycle = 0; cycle < Cycles; cycle++) begin",
        "      for (int chain = 0; chain < Chains; chain++)",
        "        scan_in[input_index[chain]] = stimulus(chain, cycle);",
        f"      #{SHIFT_PERIOD_NS / 4:g};",
        "      for (int chain = 0; chain < Chains; chain++) begin",
        "        logic expected;",
        "        logic seen;",
        "        int origin;",
        "        origin = cycle - length[chain];",
        "        if (origin < 0 || origin >= length[chain] + "
        f"{GAP + PATTERN_BITS + 1}) continue;",
        "        expected = stimulus(chain, origin) ^ inverted[chain];",
        "        seen = scan_out[output_index[chain]];",
        "        if (seen !== expected) begin",
        "          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;",
        "          mismatches[chain]++;",
        "        end",
        "      end",
        f"      #{3 * SHIFT_PERIOD_NS / 4:g};",
        "    end",
        "",
        "    for (int chain = 0; chain < Chains; chain++) begin",
        "      $display(\"CHAIN %0d LENGTH %0d CHECKED %0d MISMATCHES %0d FIRST %0d\", input_index[chain], length[chain],",
        f"               length[chain] + {GAP + PATTERN_BITS + 1}, mismatches[chain], first_mismatch[chain]);",
        "      if (mismatches[chain] != 0)",
        "        $error(\"chain %0d: %0d shifted bits differ, the first in cycle %0d\", input_index[chain],",
        "               mismatches[chain], first_mismatch[chain]);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    _, trace_flat = load_flat(args.trace or args.netlist, args.top, args.lef)
    modules, _ = load_flat(args.netlist, args.top, args.lef)

    chains = []
    problems = []
    # Spare flops stay off the chains (specification, section Spare cells),
    # so they are expected on none and fail the check where they are on one.
    scan_flops = {path for path, (cell, _) in trace_flat.cells.items() if netlist.SCAN_FLOP.match(cell)}
    spares = {path for path in scan_flops if SPARE.search(path)}
    # Spare flops that a metal fix has put to work are named on the command
    # line. They are held to a chain like any working flop, and every other
    # spare still fails where it lies on one.
    working_spares = set(args.spare_on_chain)
    if working_spares - spares:
        problems.append(f"{len(working_spares - spares)} flops named as working spares are no spare scan flops,"
                        f" for example {sorted(working_spares - spares)[0]}")
    spares -= working_spares
    flops = scan_flops - spares
    plain = [path for path, (cell, _) in trace_flat.cells.items()
             if netlist.FLOP.match(cell) and not netlist.SCAN_FLOP.match(cell)]
    on_chains = set()
    for index in chain_indexes(trace_flat):
        try:
            members, end, inverted = trace_chain(trace_flat, index)
        except ValueError as error:
            problems.append(str(error))
            continue
        output_index = int(re.fullmatch(r"scan_out\[(\d+)\]", end).group(1)) if end.startswith("scan_out[") else -1
        if output_index != index:
            problems.append(f"chain {index} ends at {end}, not scan_out[{index}]")
        if on_chains & set(members):
            problems.append(f"chain {index} shares flops with another chain")
        on_chains |= set(members)
        chains.append({"index": index, "length": len(members), "inverted": inverted,
                       "output_index": output_index if output_index >= 0 else index,
                       "first": members[0] if members else None, "last": members[-1] if members else None})
    if spares & on_chains:
        problems.append(f"{len(spares & on_chains)} spare flops lie on a chain, for example {sorted(spares & on_chains)[0]}")
    if flops - on_chains:
        problems.append(f"{len(flops - on_chains)} scan flops lie on no chain, for example {sorted(flops - on_chains)[0]}")
    if plain:
        problems.append(f"{len(plain)} flops have no scan, for example {plain[0]}")

    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    cell_models.write_models(used, args.liberty, args.lef, out / "cells.v")
    top = modules[args.top]
    clocks = [clock for clock in ("clk", "aclk") if clock in top.ports]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "aresetn": "1'b1"}
    if chains:
        (out / "scan_shift_tb.sv").write_text(testbench(top, chains, clocks, held))
    files = [out / "cells.v"] + [Path(path) for path in args.netlist] + [out / "scan_shift_tb.sv"]
    files = [str(path.resolve()) for path in files]
    (out / "files.f").write_text("\n".join(files) + "\n")
    record = {"chains": chains, "problems": problems, "scan_flops": len(flops)}
    if working_spares:
        record["working_spares"] = sorted(working_spares)
    (out / "chains.json").write_text(json.dumps(record, indent=1))
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, {chain['first']} to {chain['last']}"
              + (", inverted" if chain["inverted"] else ""))
    if working_spares:
        print(f"{len(working_spares & on_chains)} of {len(working_spares)} working spares on a chain")
    for problem in problems:
        print(f"trace: {problem}")
    return 0 if chains else 1


def judge(args):
    out = Path(args.out)
    record = json.loads((out / "chains.json").read_text())
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) MISMATCHES (\d+) FIRST (-?\d+)$", log, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(4)), int(match.group(5)))
    finished = re.search(r"^SHIFT DONE$", log, re.M) is not None

    failures = list(record["problems"])
    if not finished:
        failures.append(f"the simulation did not finish (exit {args.exit_code}); see {args.log}")
    elif args.exit_code != 0:
        failures.append(f"the simulator exited with {args.exit_code}")
    print(f"FIGURE {args.name}_flops {record['scan_flops']}")
    print(f"FIGURE {args.name}_chains {len(record['chains'])}")
    for chain in record["chains"]:
        index = chain["index"]
        if index not in results:
            failures.append(f"chain {index} has no result in the log")
            verdict = "FAIL"
        else:
            length, mismatches, first = results[index]
            verdict = "pass" if mismatches == 0 and length == chain["length"] else "FAIL"
            if verdict != "pass":
                failures.append(f"chain {index}: {mismatches} shifted bits differ, the first in cycle {first}")
        print(f"FIGURE {args.name}_chain{index}_length {chain['length']}")
        print(f"chain {index}: {chain['length']} flops, {verdict}")
    if args.expect_chains is not None and len(record["chains"]) != args.expect_chains:
        failures.append(f"{len(record['chains'])} chains traced, {args.expect_chains} expected")
    for failure in failures:
        print(f"failed: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--netlist", action="append", default=[], help="netlists to simulate, the level's first")
    parser.add_argument("--trace", action="append", help="netlists whose chains are expected; default --netlist")
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--log", help="simulation log, for judge")
    parser.add_argument("--exit-code", type=int, default=0)
    parser.add_argument("--name", default="scan")
    parser.add_argument("--expect-chains", type=int)
    parser.add_argument("--spare-on-chain", action="append", default=[],
                        help="spare flop that a metal fix put on a chain, for prepare; repeat for each")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (ValueError, KeyError, OSError) as error:
        print(f"failed: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
