#!/usr/bin/env python3
"""Spare cell plan of the DBS block.

Writes flow/spares.json from the floorplan values of the floorplan stage
(build/flow/floorplan/values.tcl): the cell mix of one spare group, and the
centre of every group. The flow's spares stage (flow/spares.tcl) places the
groups from that file, and scripts/spares_report.tcl holds the placed design
to it.

Placement rule (doc/specification.rst, section Spare cells):
- a lattice of points (x0 + i * PITCH, y0 + j * PITCH) with i + j even, from
  the core's lower-left corner (x0, y0). Every
  point of the plane then lies within PITCH (Manhattan) of a lattice point,
  so each register lies within PITCH of a group centre;
- a point over a macro, its halo, a placement gap or the keep-out moves to
  the nearest free point; points that land within MERGE of each other are
  merged into one group;
- one more group at each place where a late change is likeliest: the
  register file, the compensation and the clutter lock, and the channels of
  the dwell and map macros.

Usage: python3 flow/spares_plan.py [--values build/flow/floorplan/values.tcl]
       [--out flow/spares.json]
"""

import argparse
import json
import os
import pathlib
import re

# Lattice pitch: the largest Manhattan distance from any point to its group
# centre. 175 um leaves 25 um of the 200 um bound for the spread of a group's
# cells about its centre.
PITCH = 175.0
# Clearance of a group's point from macros, the keep-out and placement gaps:
# across, the 10 um halo and most of half a group's width (about 21 um), as
# much as the 60 um strip between the map column and the core's east edge
# leaves; along, half a group's height (4 um) and some margin
CLEARANCE_X = 24.0
CLEARANCE_Y = 16.0
CLEARANCE = CLEARANCE_Y
# The open ends of the channels between macros carry the macros' data to
# the middle region and the core's edges: no group stands within this
# distance of a channel's end, inside or outside it, at the channel's height;
# a point there moves sideways, beside the macros
# (a group at the east end of dwell set B's channel left global route with
# 4 gcells over capacity there in the base's first run)
MOUTH = 60.0
# Snapped points closer than this become one group
MERGE = 60.0
# Largest distance from any free point of the core to its nearest group
# centre once the lattice is snapped; groups are added where it is exceeded
COVER = 185.0

# Cells of one group, by kind: (cell, count)
MIX = [
    ("dff", "sg13g2_sdfrbpq_1", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("aoi21", "sg13g2_a21oi_1", 2),
    ("xor2", "sg13g2_xor2_1", 1),
    ("inv", "sg13g2_inv_1", 2),
    ("mux2", "sg13g2_mux2_1", 1),
    ("buf", "sg13g2_buf_2", 2),
    ("dly", "sg13g2_dlygate4sd3_1", 1),
    ("diode", "sg13g2_antennanp", 2),
    ("tielo", "sg13g2_tielo", 4),
    ("tiehi", "sg13g2_tiehi", 1),
]

# Macro outlines, from the kit's LEF as the floorplan generator reads them
SRAM_LEF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
MACRO_CELL = {"dwell": "RM_IHPSG13_1P_512x64_c2_bm_bist", "map": "RM_IHPSG13_2P_512x32_c2_bm_bist"}


def macro_size(kind):
    text = (SRAM_LEF / f"{MACRO_CELL[kind]}.lef").read_text()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def read_values(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set ::floorplan\(([^)]+)\) (.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def parse_box_list(text):
    return [tuple(float(v) for v in box.split()) for box in re.findall(r"\{([^{}]+)\}", "{" + text + "}")]


def channels(values):
    """Channels between the two macros of each back-to-back pair's facing edges."""
    slot = {key.split(",", 1)[1]: tuple(float(v) for v in text.split()[:2])
            for key, text in values.items() if key.startswith("slot,")}
    result = []
    for lower, upper, kind in (("u_dwell_a1", "u_dwell_a0", "dwell"), ("u_dwell_b1", "u_dwell_b0", "dwell"),
                               ("u_tile1_even", "u_tile0_even", "map"), ("u_tile1_odd", "u_tile0_odd", "map")):
        width, height = macro_size(kind)
        x = slot[lower][0]
        result.append((f"{lower}-{upper}", x, slot[lower][1] + height, x + width, slot[upper][1]))
    return result


def obstacles(values):
    """Raw obstacle boxes, and the same boxes grown by the clearances."""
    boxes = []
    for key, text in values.items():
        if not key.startswith("slot,"):
            continue
        name = key.split(",", 1)[1]
        x, y, _ = text.split()
        width, height = macro_size("dwell" if "dwell" in name else "map")
        boxes.append((name, float(x), float(y), float(x) + width, float(y) + height))
    x1, y1, x2, y2 = (float(v) for v in values["keepout"].split())
    boxes.append(("keepout", x1, y1, x2, y2))
    for index, box in enumerate(parse_box_list(values["gaps"])):
        boxes.append((f"gap{index}", *box))
    grown = [(name, x1 - CLEARANCE_X, y1 - CLEARANCE_Y, x2 + CLEARANCE_X, y2 + CLEARANCE_Y)
             for name, x1, y1, x2, y2 in boxes]
    for name, x1, y1, x2, y2 in channels(values):
        grown.append((f"{name} west end", x1 - MOUTH, y1 - CLEARANCE_Y, x1 + MOUTH, y2 + CLEARANCE_Y))
        grown.append((f"{name} east end", x2 - MOUTH, y1 - CLEARANCE_Y, x2 + MOUTH, y2 + CLEARANCE_Y))
    return boxes, grown


def inside(point, box):
    _, x1, y1, x2, y2 = box
    return x1 < point[0] < x2 and y1 < point[1] < y2


def snap(point, boxes, core):
    """Move a point out of every obstacle to the nearest free point."""
    cx1, cy1, cx2, cy2 = core
    for _ in range(8):
        hit = next((box for box in boxes if inside(point, box)), None)
        if hit is None:
            return point
        name, x1, y1, x2, y2 = hit
        candidates = [(x1, point[1]), (x2, point[1]), (point[0], y1), (point[0], y2)]
        if name.endswith(" end"):
            # Off a channel's end sideways, beside the macros, not along the
            # channel into the wires that leave it
            candidates = candidates[2:]
        candidates = [(x, y) for x, y in candidates
                      if cx1 + CLEARANCE_X <= x <= cx2 - CLEARANCE_X and cy1 + CLEARANCE_Y <= y <= cy2 - CLEARANCE_Y
                      and not any(inside((x, y), box) for box in boxes)]
        if not candidates:
            candidates = [(x1, point[1]), (x2, point[1]), (point[0], y1), (point[0], y2)]
            if name.endswith(" end"):
                candidates = candidates[2:]
        point = min(candidates, key=lambda c: abs(c[0] - point[0]) + abs(c[1] - point[1]))
    raise SystemExit(f"spares_plan: no free point near {point}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--values", default="build/flow/floorplan/values.tcl")
    parser.add_argument("--out", default="flow/spares.json")
    args = parser.parse_args()

    values = read_values(args.values)
    core = tuple(float(v) for v in values["core"].split())
    raw, boxes = obstacles(values)
    cx1, cy1, cx2, cy2 = core

    # Lattice from the core's lower-left corner; points beyond the core's
    # edge are brought back onto it, so that the edge is covered too
    points = []
    j = 0
    y = cy1
    while y < cy2 + PITCH:
        x = cx1 + (j % 2) * PITCH
        while x < cx2 + PITCH:
            point = (min(max(x, cx1 + CLEARANCE_X), cx2 - CLEARANCE_X), min(max(y, cy1 + CLEARANCE_Y), cy2 - CLEARANCE_Y))
            points.append(("lattice", snap(point, boxes, core)))
            x += 2 * PITCH
        y += PITCH
        j += 1

    # Merge points that snapped together
    merged = []
    for kind, point in points:
        near = next((m for m in merged if abs(m[1][0] - point[0]) + abs(m[1][1] - point[1]) < MERGE), None)
        if near is None:
            merged.append((kind, point))

    # Fill where snapping left free area farther than COVER from every group
    free = []
    fy = cy1 + 5.0
    while fy < cy2:
        fx = cx1 + 5.0
        while fx < cx2:
            if not any(inside((fx, fy), box) for box in raw):
                free.append((fx, fy))
            fx += 10.0
        fy += 10.0
    while True:
        distance, worst = max((min(abs(f[0] - m[1][0]) + abs(f[1] - m[1][1]) for m in merged), f) for f in free)
        if distance <= COVER:
            break
        worst = (min(max(worst[0], cx1 + CLEARANCE_X), cx2 - CLEARANCE_X), min(max(worst[1], cy1 + CLEARANCE_Y), cy2 - CLEARANCE_Y))
        point = snap(worst, boxes, core)
        if abs(point[0] - worst[0]) + abs(point[1] - worst[1]) > COVER:
            raise SystemExit(f"spares_plan: free point {worst} has no free group point within {COVER} um")
        merged.append(("fill", point))

    # Groups where late changes are likeliest, from the data flow
    slot = {key.split(",", 1)[1]: tuple(float(v) for v in text.split()[:2])
            for key, text in values.items() if key.startswith("slot,")}
    dwell_w, dwell_h = macro_size("dwell")
    map_w, map_h = macro_size("map")

    def channel(lower, upper, width, height):
        x = slot[lower][0] + width / 2
        bottom = slot[lower][1] + height
        top = slot[upper][1]
        return (x, (bottom + top) / 2)

    extra = [
        ("register file (u_regs) and the configuration copy of u_dwell", (1076.0, 110.0)),
        ("compensation (u_comp)", (1020.0, 645.0)),
        ("clutter lock (u_clutter_lock)", (1110.0, 515.0)),
        ("dwell channel of set A (u_dwell_a0, u_dwell_a1)", channel("u_dwell_a1", "u_dwell_a0", dwell_w, dwell_h)),
        ("dwell channel of set B (u_dwell_b0, u_dwell_b1)", channel("u_dwell_b1", "u_dwell_b0", dwell_w, dwell_h)),
        ("map channel of tile 0 (u_tile0_even, u_tile1_even)", channel("u_tile1_even", "u_tile0_even", map_w, map_h)),
        ("map channel of tile 1 (u_tile1_odd, u_tile0_odd)", channel("u_tile1_odd", "u_tile0_odd", map_w, map_h)),
    ]
    groups = [{"site": kind, "x": round(p[0], 2), "y": round(p[1], 2)} for kind, p in merged]
    for reason, point in extra:
        point = snap(point, boxes, core)
        groups.append({"site": reason, "x": round(point[0], 2), "y": round(point[1], 2)})
    for index, group in enumerate(groups):
        group["name"] = f"spare_g{index:02d}"

    plan = {
        "generator": "flow/spares_plan.py (generated file: edit the generator, then run make spares-plan)",
        "pitch_um": PITCH,
        "bound_um": 200.0,
        "prefix": "spare_",
        "mix": [{"kind": kind, "cell": cell, "count": count} for kind, cell, count in MIX],
        "groups": [{key: group[key] for key in ("name", "x", "y", "site")} for group in groups],
    }
    pathlib.Path(args.out).write_text(json.dumps(plan, indent=1) + "\n")
    lattice = sum(1 for kind, _ in merged if kind == "lattice")
    print(f"spares_plan: {len(groups)} groups ({lattice} on the lattice, {len(merged) - lattice} filling, "
          f"{len(extra)} by data flow) -> {args.out}")


if __name__ == "__main__":
    main()
