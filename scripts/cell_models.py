#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit's cells from Liberty, for netlist simulation."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

# The kit's own models race behind a clock tree in a zero-delay simulation,
# because their flops are primitives that update in the active region. These
# flops update by nonblocking assignment, after every clock edge has settled.

# Liberty gives the integrated clock gates as state tables, which are not
# read, so their models are written here. The latch is open while the clock
# is low.
CLOCK_GATES = {
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def expression(function):
    """A Liberty function as a Verilog expression."""
    text = function.strip()
    if re.search(r"[^\w\s!'*&+|^()]", text):
        raise ValueError(f"function {function!r} is not read")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    text = re.sub(r"\)'", ")_NOT_", text)
    if "_NOT_" in text:
        raise ValueError(f"function {function!r} is not read")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def pin_groups(cell):
    """Pins of a cell as (name, direction, group)."""
    pins = []
    for pin in cell.children("pin"):
        pins.append((pin.names[0], pin.attributes.get("direction", "input"), pin))
    return pins


def state_model(cell):
    """Body of a flop or latch cell; None if the cell holds no state."""
    flops = cell.children("ff")
    latches = cell.children("latch")
    if not flops and not latches:
        return None
    group = (flops or latches)[0]
    state, inverse = group.names[:2]
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    if clear:
        lines.append(f"  wire clear = {expression(clear)};")
    if preset:
        lines.append(f"  wire preset = {expression(preset)};")
    if flops:
        clock = expression(group.attributes["clocked_on"])
        events = ["posedge clocked_on"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
        lines.append(f"  wire clocked_on = {clock};")
        lines.append(f"  wire next_state = {expression(group.attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        action = f"{state} <= next_state;"
    else:
        lines.append(f"  wire enable = {expression(group.attributes['enable'])};")
        lines.append(f"  wire data_in = {expression(group.attributes['data_in'])};")
        lines.append("  always @*")
        action = f"if (enable) {state} <= data_in;"
    branches = []
    if clear:
        branches.append(f"if (clear) {state} <= 1'b0;")
    if preset:
        branches.append(f"if (preset) {state} <= 1'b1;")
    branches.append(action)
    lines.append("    " + "\n    else ".join(branches))
    return lines


def cell_model(name, cell):
    if name in CLOCK_GATES:
        return CLOCK_GATES[name]
    pins = [(n, d) for n, d, _ in pin_groups(cell) if d in ("input", "output")]
    header = ", ".join(f"{'input' if d == 'input' else 'output'} {n}" for n, d in pins)
    lines = [f"module {name} ({header});"]
    body = state_model(cell) or []
    lines += body
    for pin_name, direction, pin in pin_groups(cell):
        if direction != "output":
            continue
        function = pin.attributes.get("function")
        if function is None:
            if body or "state_function" in pin.attributes:
                raise ValueError(f"{name}/{pin_name} has no function that is read")
            lines.append(f"  assign {pin_name} = 1'bx;")
            continue
        value = expression(function)
        enable = pin.attributes.get("three_state")
        if enable:
            lines.append(f"  assign {pin_name} = ({expression(enable)}) ? 1'bz : {value};")
        else:
            lines.append(f"  assign {pin_name} = {value};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def macro_stub(name, master):
    """A macro with its pins alone. Its outputs are unknown."""
    buses = {}
    for pin, direction in master["pins"].items():
        if master["use"].get(pin) in ("POWER", "GROUND"):
            continue
        base, _, index = pin.partition("[")
        width = int(index.rstrip("]")) + 1 if index else 0
        old = buses.get(base, (direction, 0))
        buses[base] = (direction, max(old[1], width))
    ports = []
    lines = []
    for base, (direction, width) in sorted(buses.items()):
        span = f"[{width - 1}:0] " if width else ""
        ports.append(f"{'output' if direction == 'OUTPUT' else 'input'} {span}{base}")
        if direction == "OUTPUT":
            lines.append(f"  assign {base} = {'{' + str(max(width, 1)) + '{1' + chr(39) + 'bx}}'};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(lines) + ("\n" if lines else "") + "endmodule\n"


def write_models(used, liberty_files, lef_files, out, macros=True):
    cells = netlist.liberty_cells(liberty_files)
    masters = netlist.read_lef(lef_files)
    text = ["`timescale 1ns/1ps\n"]
    for name in sorted(used):
        if name in cells and masters.get(name, {}).get("class") != "BLOCK":
            text.append(cell_model(name, cells[name]))
        elif name in masters:
            if macros:
                text.append(macro_stub(name, masters[name]))
        else:
            raise ValueError(f"no Liberty or LEF view of {name}")
    Path(out).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-macros", action="store_true", help="leave the macros to models of their own")
    args = parser.parse_args()
    modules = netlist.read_verilog(args.netlist)
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    write_models(used, args.liberty, args.lef, args.out, macros=not args.no_macros)


if __name__ == "__main__":
    main()
