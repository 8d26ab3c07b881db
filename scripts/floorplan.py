#!/usr/bin/env python3
"""Floorplan sizes of mir_lane and mir_engine, for the flow and the floorplan check."""

import argparse
import json
import math
from pathlib import Path

# Kit grids
SITE = 0.48       # placement site width and Metal2/Metal4 track pitch
ROW = 3.78        # placement row height
DBU = 1000

# Macros (width, height) in um
LANE_SRAM = (402.61, 219.77)    # RM_IHPSG13_2P_512x16_c2_bm_bist, pins on the south edge
TOP_SRAM = (784.48, 191.34)     # RM_IHPSG13_1P_512x64_c2_bm_bist, pins on the south edge

# Lane
# The cell area is the standard-cell area of the routed lane at the first
# outline (signoff_lane_5), with scan, tree, repair and diodes in it.
LANE_CELL_AREA = 185607.7
LANE_UTILIZATION = 0.54
PORT_GAP_MIN = 194.6      # gives 405 Metal4 tracks for about 150 lane pins
NORTH_MARGIN = 10.0       # between the trial 1 macros and the lane's north edge
MACRO_HALO = 5.0          # rows kept clear around every macro
CORE_INSET = SITE         # core inside the lane's west and east edges
PIN_PITCH_TRACKS = 2      # lane pins on every second Metal4 track
PORT_BUFFER_ROWS = 8      # rows under the lane pins for port buffers and diodes

# Top
LANE_COUNT = 4
CHANNEL_MIN = 39.6        # plain channel between lanes, at most 40 um
EDGE = 20.16              # lanes from the die's west and east edges
SOUTH_ROWS = 5            # rows between the die's south edge and the lanes
ASPECT = 2.5              # die width over height
TOP_MACRO_SPACING = 30.0

# Spare cells
# A cluster holds what a metal-only fix most often needs, in two rows: the
# flops in the lower one, the gates and tie cells in the upper one. Every
# input but the flops' clock is tied low, at most eight loads to a tie cell
# (the kit's fanout limit). The lane's clusters hold one flop, because the
# routed lane must stay at 54%; the top's hold two and a hold delay cell.
LANE_SPARE_FLOPS = {"sg13g2_sdfrbpq_1": 1}
TOP_SPARE_FLOPS = {"sg13g2_sdfrbpq_1": 2}
SPARE_GATES = {"sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2, "sg13g2_a21oi_1": 1,
               "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1}
SPARE_HOLD = {"sg13g2_dlygate4sd3_1": 1}
SPARE_TIE = "sg13g2_tielo"
SPARE_TIE_FANOUT = 8
SPARE_CLOCK = "clk"

# Grid of cluster points, centred on the core, with round(extent / pitch)
# points a side. The lane gets five columns, whose middle one passes through
# both gaps, and the top 42 x 17 points. Bars of the floorplan check follow
# from this grid (specification, section Spare cells).
LANE_SPARE_PITCH = (200.0, 185.0)
LANE_SPARE_CLUSTERS = 17
LANE_SPARE_REACH = 160.0
TOP_SPARE_PITCH = (100.0, 100.0)
TOP_SPARE_CLUSTERS = 230
TOP_SPARE_REACH = 75.0


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap(value):
    return round(value * DBU) / DBU


def lane_floorplan():
    # Width: a macro flush with each side of the core and the port gap
    # between them, rounded up to the site so that the lane pitch stays on the
    # track grid. The core sits one site inside the west and east edges, so
    # the cell rails stop short of the edge and make no supply pins there.
    width = up(2 * LANE_SRAM[0] + PORT_GAP_MIN + 2 * CORE_INSET, SITE)
    gap = width - 2 * CORE_INSET - 2 * LANE_SRAM[0]

    # Height: macros and cells fill the core to the target utilization, in
    # whole rows. The core stops one row under the north edge: the rail and
    # the grid's vias on the last row's edge would otherwise stand past the
    # pins, and the abstract's blockage with them, so that the top could not
    # reach the pins.
    macro_area = 4 * LANE_SRAM[0] * LANE_SRAM[1]
    core_top = up((macro_area + LANE_CELL_AREA) / (LANE_UTILIZATION * (width - 2 * CORE_INSET)), ROW)
    height = core_top + ROW

    # Trial 0 at the south edge, mirrored so that its pins face north; trial 1
    # under the north margin, pins facing south, on the row grid.
    north_y = down(height - NORTH_MARGIN - LANE_SRAM[1], ROW)
    west_x = CORE_INSET
    east_x = width - CORE_INSET - LANE_SRAM[0]
    # Slots are named by trial (histogram) and by side (the histogram's half).
    macros = {
        "trial0_west": (west_x, 0.0, "MX"),
        "trial0_east": (east_x, 0.0, "MX"),
        "trial1_west": (west_x, north_y, "R0"),
        "trial1_east": (east_x, north_y, "R0"),
    }

    # Pins in the upper gap between the trial 1 macros, on Metal4 tracks.
    pin_pitch = PIN_PITCH_TRACKS * SITE
    return {
        "width": snap(width),
        "height": snap(height),
        "core_top": snap(core_top),
        "port_gap": snap(gap),
        "gap_west": snap(west_x + LANE_SRAM[0]),
        "gap_east": snap(east_x),
        "pin_pitch": snap(pin_pitch),
        "port_buffer_strip": snap(PORT_BUFFER_ROWS * ROW),
        "macro_halo": MACRO_HALO,
        "core_inset": CORE_INSET,
        "macros": {name: [snap(x), snap(y), orient] for name, (x, y, orient) in macros.items()},
        "macro_area": snap(macro_area),
        "cell_area": LANE_CELL_AREA,
        "utilization": LANE_UTILIZATION,
    }


def top_floorplan(lane):
    # Lanes in a row along the south edge. The channel is rounded up to the
    # site, so every lane origin lies on the Metal4 tracks of the top.
    channel = up(CHANNEL_MIN, SITE)
    pitch = lane["width"] + channel
    width = 2 * EDGE + LANE_COUNT * lane["width"] + (LANE_COUNT - 1) * channel
    lane_y = SOUTH_ROWS * ROW
    lanes = {f"u_lane{i}": [snap(EDGE + i * pitch), snap(lane_y), "R0"] for i in range(LANE_COUNT)}

    # Height from the aspect ratio, in whole rows; the band between the lanes
    # and the macro row is what remains.
    height = down(width / ASPECT, ROW)
    macro_y = down(height - NORTH_MARGIN - TOP_SRAM[1], ROW)
    band = macro_y - (lane_y + lane["height"])

    # Top macros in a row, centred, pins facing the band: the tile memory in
    # column 0 and window memories 0 to 2 in columns 1 to 3.
    row_width = 4 * TOP_SRAM[0] + 3 * TOP_MACRO_SPACING
    first_x = down((width - row_width) / 2, SITE)
    macros = {f"column{i}": [snap(first_x + i * (TOP_SRAM[0] + TOP_MACRO_SPACING)), snap(macro_y), "R0"]
              for i in range(4)}

    # The clock pin lands in the gap between window 0 and window 1.
    window0_east = first_x + 2 * TOP_SRAM[0] + TOP_MACRO_SPACING
    clock_x = down(window0_east + TOP_MACRO_SPACING / 2, SITE)
    return {
        "width": snap(width),
        "height": snap(height),
        "channel": snap(channel),
        "lane_pitch": snap(pitch),
        "lanes": lanes,
        "band": snap(band),
        "band_south": snap(lane_y + lane["height"]),
        "band_north": snap(macro_y),
        "macros": macros,
        "macro_halo": MACRO_HALO,
        "macro_row_east": snap(first_x + row_width),
        "clock_x": snap(clock_x),
    }


def spares(pitch, clusters, reach, flops, hold):
    cells = {name: [count, 0] for name, count in flops.items()}
    cells.update({name: [count, 1] for name, count in {**SPARE_GATES, **hold}.items()})
    return {
        "spare_pitch_x": pitch[0],
        "spare_pitch_y": pitch[1],
        "spare_cells": cells,
        "spare_tie": SPARE_TIE,
        "spare_tie_fanout": SPARE_TIE_FANOUT,
        "spare_clock": SPARE_CLOCK,
        "spare_clusters_min": clusters,
        "spare_reach_max": reach,
    }


def area(width, height):
    return f"0 0 {width:.3f} {height:.3f}"


def write(out, lane, top):
    out.mkdir(parents=True, exist_ok=True)
    (out / "sizes.json").write_text(json.dumps({"lane": lane, "top": top}, indent=2) + "\n")

    header = "# Generated by scripts/floorplan.py; edit that script, not this file.\n"
    lines = [header,
             f"LANE_DIE_AREA = {area(lane['width'], lane['height'])}",
             f"LANE_CORE_AREA = {CORE_INSET:.3f} 0 {lane['width'] - CORE_INSET:.3f} {lane['core_top']:.3f}",
             f"TOP_DIE_AREA = {area(top['width'], top['height'])}",
             f"TOP_CORE_AREA = {area(top['width'], top['height'])}",
             f"MACRO_HALO = {MACRO_HALO} {MACRO_HALO}", ""]
    (out / "sizes.mk").write_text("\n".join(lines))

    tcl = [header]
    for level, plan in (("lane", lane), ("top", top)):
        for key, value in plan.items():
            if isinstance(value, dict):
                items = " ".join(f"{{{name}}} {{{' '.join(str(v) for v in spec)}}}" for name, spec in value.items())
                tcl.append(f"set ::floorplan({level},{key}) [dict create {items}]")
            else:
                tcl.append(f"set ::floorplan({level},{key}) {value}")
    (out / "sizes.tcl").write_text("\n".join(tcl) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True, help="folder for sizes.mk, sizes.tcl and sizes.json")
    args = parser.parse_args()
    lane = lane_floorplan()
    top = top_floorplan(lane)
    lane.update(spares(LANE_SPARE_PITCH, LANE_SPARE_CLUSTERS, LANE_SPARE_REACH, LANE_SPARE_FLOPS, {}))
    top.update(spares(TOP_SPARE_PITCH, TOP_SPARE_CLUSTERS, TOP_SPARE_REACH, TOP_SPARE_FLOPS, SPARE_HOLD))
    write(args.out, lane, top)
    print(f"lane {lane['width']} x {lane['height']} um, port gap {lane['port_gap']} um")
    print(f"top {top['width']} x {top['height']} um, lane pitch {top['lane_pitch']} um, band {top['band']} um")


if __name__ == "__main__":
    main()
