#!/usr/bin/env python3
# DBS floorplan generator

import json
import math
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "flow"
REPORTS = WORK / "reports" / "ihp-sg13g2" / "dbs" / "base"
OUT = WORK / "floorplan"
SRAM_LEF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

DWELL_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MAP_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Targets
UTILIZATION = 0.54
ASPECT = 1.5
KEEPOUT = 250.0
KEEPOUT_CLEARANCE = 50.0
WEST_STRIP = 80.0
EAST_STRIP = 60.0
DWELL_CHANNEL = 120.0
MAP_CHANNEL = 130.0
MAP_CHANNEL_MIN = 100.0
BACK_GAP = 30.0

# Frozen outline
# RTL freeze fixed the outline from the scan netlist of the frozen RTL
# (711,459 um2 of cells and 1,203,010 um2 of macros at 54%). The die stays
# 2,353.44 x 1,568.70 um from then on, whatever later netlists need.
FROZEN_DIE_HEIGHT = 1568.70

# Grid
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# The core sits 21 sites and 3 rows inside the die: room for the pin
# escapes on Metal2 and Metal3 without a supply ring.
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT


def macro_size(name):
    text = (SRAM_LEF / f"{name}.lef").read_text()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def stack(x, bottom, pairs, width, height, channel):
    """Stack two back-to-back pairs whose pin edges face their channel."""
    slots = {}
    channels = []
    gaps = []
    y = bottom
    for index, (upper, lower) in enumerate(pairs):
        slots[lower] = (x, y, "MX")
        channel_bottom = y + height
        y = snap(channel_bottom + channel, ROW_HEIGHT, up=True)
        channels.append((x, channel_bottom, x + width, y))
        slots[upper] = (x, y, "R0")
        y = y + height
        if index == 0:
            gap_bottom = y
            y = snap(gap_bottom + BACK_GAP, ROW_HEIGHT, up=True)
            gaps.append((x, gap_bottom, x + width, y))
    return slots, channels, gaps, y


def main():
    synthesis = json.loads((REPORTS / "synth_area.json").read_text())
    dwell_width, dwell_height = macro_size(DWELL_MACRO)
    map_width, map_height = macro_size(MAP_MACRO)
    macro_area = 4 * dwell_width * dwell_height + 4 * map_width * map_height
    cell_area = synthesis["scan_cell_area_um2"]

    # Size the die from utilization
    # The keep-out counts against the core only where it overlaps it, and the
    # die is W = 1.5 H, so the free core area is
    #   (1.5 H - 2 mx) (H - 2 my) - (250 - mx) (250 - my) = (cells + macros) / 0.54
    # which is a quadratic in H.
    free_area = (cell_area + macro_area) / UTILIZATION
    keepout_in_core = (KEEPOUT - MARGIN_X) * (KEEPOUT - MARGIN_Y)
    a = ASPECT
    b = -(2 * MARGIN_X + 2 * ASPECT * MARGIN_Y)
    c = 4 * MARGIN_X * MARGIN_Y - keepout_in_core - free_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    # Hold the frozen outline
    print(f"floorplan: 54% utilization asks for a die {die_height:.2f} um tall, the frozen outline is {FROZEN_DIE_HEIGHT:.2f} um")
    die_height = FROZEN_DIE_HEIGHT

    # Fit the map column below the keep-out, narrowing its channels first
    map_pairs = (("u_tile0_odd", "u_tile1_odd"), ("u_tile0_even", "u_tile1_even"))
    map_channel = MAP_CHANNEL
    while True:
        map_column = stack(0.0, 0.0, map_pairs, map_width, map_height, map_channel)[3]
        needed_height = 2 * MARGIN_Y + map_column + KEEPOUT_CLEARANCE + KEEPOUT - MARGIN_Y + ROW_HEIGHT
        if die_height >= needed_height or map_channel <= MAP_CHANNEL_MIN:
            break
        map_channel = max(MAP_CHANNEL_MIN, map_channel - ROW_HEIGHT)
    if die_height < needed_height:
        print(f"floorplan: {die_height:.0f} um from utilization is too low for the map column, using {needed_height:.0f} um")
        die_height = needed_height

    # Snap the core to whole rows and sites
    core_height = snap(die_height - 2 * MARGIN_Y, ROW_HEIGHT, up=True)
    die_height = core_height + 2 * MARGIN_Y
    core_width = snap(ASPECT * die_height - 2 * MARGIN_X, SITE_WIDTH, up=True)
    die_width = core_width + 2 * MARGIN_X
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    middle_width = core_width - WEST_STRIP - dwell_width - map_width - EAST_STRIP
    if middle_width <= 0:
        sys.exit("floorplan: no room for the middle region")

    keepout = (die_width - KEEPOUT, die_height - KEEPOUT, die_width, die_height)
    free = core_width * core_height - keepout_in_core
    utilization = (cell_area + macro_area) / free

    # Dwell column, set A above set B
    dwell_x = snap(core[0] + WEST_STRIP, SITE_WIDTH)
    dwell_pairs = (("u_dwell_b0", "u_dwell_b1"), ("u_dwell_a0", "u_dwell_a1"))
    dwell_column = stack(0.0, 0.0, dwell_pairs, dwell_width, dwell_height, DWELL_CHANNEL)[3]
    dwell_bottom = core[1] + snap((core_height - dwell_column) / 2, ROW_HEIGHT)
    slots, _, gaps, _ = stack(dwell_x, dwell_bottom, dwell_pairs, dwell_width, dwell_height, DWELL_CHANNEL)

    # Map column, odd pair below even pair
    map_x = snap(core[2] - EAST_STRIP - map_width, SITE_WIDTH)
    band_top = keepout[1] - KEEPOUT_CLEARANCE
    map_bottom = core[1] + snap((band_top - core[1] - map_column) / 2, ROW_HEIGHT)
    map_slots, _, map_gaps, map_top = stack(map_x, map_bottom, map_pairs, map_width, map_height, map_channel)
    if map_top > band_top + 1e-6:
        sys.exit("floorplan: map column reaches into the keep-out clearance")
    slots.update(map_slots)
    gaps += map_gaps
    map_gap = (map_gaps[0][1] + map_gaps[0][3]) / 2

    # Pin regions along the edges
    middle = die_height / 2
    south_middle = snap(die_width / 2, SITE_WIDTH)
    pins = {
        "west_stream": (middle - 120, middle + 120),
        "east_stream": (map_gap - 120, map_gap + 120),
        "south_bist": (south_middle - 700, south_middle - 160),
        "south_test": (south_middle - 150, south_middle - 10),
        "south_clock": south_middle,
        "south_control": (south_middle + 10, south_middle + 400),
    }

    # Write the Tcl values and the make settings
    OUT.mkdir(parents=True, exist_ok=True)
    lines = [
        "# Generated floorplan values",
        f"set ::floorplan(die) {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set ::floorplan(core) {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        f"set ::floorplan(keepout) {{{keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}}}",
        f"set ::floorplan(utilization) {UTILIZATION}",
        f"set ::floorplan(map_channel) {map_channel:.3f}",
    ]
    for name, (x, y, orient) in sorted(slots.items()):
        lines.append(f"set ::floorplan(slot,{name}) {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("set ::floorplan(gaps) {" + " ".join("{%.3f %.3f %.3f %.3f}" % box for box in gaps) + "}")
    for name, value in pins.items():
        if isinstance(value, tuple):
            lines.append(f"set ::floorplan(pins,{name}) {{{value[0]:.3f} {value[1]:.3f}}}")
        else:
            lines.append(f"set ::floorplan(pins,{name}) {value:.3f}")
    (OUT / "values.tcl").write_text("\n".join(lines) + "\n")
    (OUT / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    )

    # Report the sizes
    print(f"floorplan: cells {cell_area:.0f} um2 (scan netlist), macros {macro_area:.0f} um2")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    print(f"floorplan: utilization {100 * utilization:.1f}% of the core less the keep-out")
    print(f"floorplan: middle region {middle_width:.0f} um wide, map channels {map_channel:.0f} um")


if __name__ == "__main__":
    main()
