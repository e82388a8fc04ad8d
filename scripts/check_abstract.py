# Abstract check against the floorplan and the layout

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdicts import Tally  # noqa: E402

# Frozen outline and the keep-out at its north-east corner, in um
OUTLINE = (2353.44, 1568.70)
KEEPOUT_SIZE = 250.0
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The chip's monitor uses these layers in the keep-out.
FREE_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
BLOCK_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
# GDS layers that a cell or a wire below Metal4 would leave in the keep-out
GDS_FREE = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30}
MACRO_PREFIX = "RM_IHPSG13_"
# Inputs that no register reads: the byte offset of both addresses, and the
# write data and strobe above the widest register field, bits [17:0]
UNREAD = ({f"s_axil_{channel}addr[{bit}]" for channel in ("aw", "ar") for bit in (0, 1)}
          | {f"s_axil_wdata[{bit}]" for bit in range(18, 32)} | {"s_axil_wstrb[3]"})
ANTENNA_FIGURES = ("ANTENNAPARTIALMETALAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")
UNIT = 1000

TALLY = Tally("check abstract")
item = TALLY.verdict
finish = TALLY.finish


def box(values):
    x1, y1, x2, y2 = (round(float(value) * UNIT) for value in values)
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_spacings(path):
    # The smallest spacing of each layer, from SPACING or the first row of
    # its SPACINGTABLE
    spacings = {}
    layer = None
    table = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
                table = False
            elif not layer or layer in spacings or not words:
                continue
            elif words[0] == "SPACINGTABLE":
                table = True
            elif words[0] == "SPACING" and len(words) >= 2:
                spacings[layer] = round(float(words[1]) * UNIT)
            elif table and words[0] == "WIDTH" and len(words) >= 3:
                spacings[layer] = round(float(words[2]) * UNIT)
    return spacings


def read_abstract(path):
    macro = {"size": None, "class": None, "pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    known = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|ORIGIN|FOREIGN|SYMMETRY|PORT|SHAPE|ANTENNA\w*)\b")
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": {}, "antenna": {}}
                macro["pins"][words[1]] = pin
                section = pin["shapes"]
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword in ANTENNA_FIGURES and pin is not None:
                pin["antenna"][keyword] = max(pin["antenna"].get(keyword, 0.0), float(words[1]))
            elif keyword == "OBS":
                section = macro["obs"]
                pin = None
            elif keyword == "LAYER" and section is not None:
                layer = words[1]
                section.setdefault(layer, db.Region())
            elif keyword == "RECT" and section is not None and layer:
                section[layer].insert(box(words[1:5]))
            elif keyword == "END":
                if len(words) == 1 and section is macro["obs"]:
                    section = None
                elif len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                    section = None
                layer = None if len(words) == 1 and section is None else layer
            elif not known.match(line):
                item(False, f"{path}:{number} is read: {line}")
    return macro


lef_path = globals().get("lef", "")
gds_path = globals().get("gds", "")
tech_path = globals().get("tech", "")
for name, path in (("abstract", lef_path), ("layout", gds_path), ("technology LEF", tech_path)):
    try:
        open(path).close()
    except OSError:
        item(False, f"{name} '{path}' can be read")
        finish()
print(f"check abstract: {lef_path} against {gds_path}", flush=True)
spacings = read_spacings(tech_path)
macro = read_abstract(lef_path)

# Outline
width, height = OUTLINE
outline = box((0, 0, width, height))
keepout = box((width - KEEPOUT_SIZE, height - KEEPOUT_SIZE, width, height))
item(macro.get("name") == "dbs" and macro["class"] == "BLOCK", f"macro dbs of class BLOCK (found {macro.get('name')}, {macro['class']})")
item(macro["size"] == OUTLINE, f"size {macro['size']} equals the frozen outline {OUTLINE}")

# Signal pins on the edges of the floorplan
signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
item(len(signals) == 450, f"{len(signals)} signal pins, 450 expected")
misplaced = []
for name, pin in sorted(signals.items()):
    expected = "west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else "south"
    for layer, region in pin["shapes"].items():
        for polygon in region.each():
            shape = polygon.bbox()
            edges = {"west": shape.left == outline.left, "east": shape.right == outline.right,
                     "south": shape.bottom == outline.bottom, "north": shape.top == outline.top}
            sides = [side for side, touches in edges.items() if touches]
            if sides != [expected] or layer not in SIGNAL_LAYERS or not outline.contains(shape.p1) or not outline.contains(shape.p2):
                misplaced.append(f"{name} on {layer} at {'/'.join(sides) or 'no edge'}, expected {expected}")
    if not pin["shapes"]:
        misplaced.append(f"{name} has no shape")
for text in misplaced[:10]:
    item(False, f"pin {text}")
item(not misplaced, f"every signal pin lies on its floorplan edge on {', '.join(SIGNAL_LAYERS)} ({len(misplaced)} misplaced)")

# Antenna figures: wiring, gates and a diode behind each read input, wiring
# and a driver behind each output, nothing behind an unread input
wrong = []
for name, pin in sorted(signals.items()):
    allowed = set() if name in UNREAD else set(ANTENNA_FIGURES)
    required = allowed - {"ANTENNAGATEAREA"} if pin["direction"] == "OUTPUT" else allowed
    figures = {keyword for keyword, area in pin["antenna"].items() if area > 0}
    for keyword in sorted(required - figures):
        wrong.append(f"{name} has no {keyword}")
    for keyword in sorted(set(pin["antenna"]) - allowed):
        wrong.append(f"{name} has an unexpected {keyword}")
for text in wrong[:10]:
    item(False, f"antenna {text}")
counts = {keyword: sum(keyword in pin["antenna"] for pin in signals.values()) for keyword in ANTENNA_FIGURES}
item(not wrong, f"antenna figures on every read input and every output ({counts['ANTENNAGATEAREA']} gate, "
     f"{counts['ANTENNADIFFAREA']} diffusion, {counts['ANTENNAPARTIALMETALAREA']} metal, {len(UNREAD)} unread inputs, {len(wrong)} wrong)")

# Supply pins only on TopMetal1
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = macro["pins"].get(name)
    if not item(pin is not None and pin["use"] == use, f"supply pin {name} of use {use}"):
        continue
    layers = sorted(pin["shapes"])
    straps = pin["shapes"].get("TopMetal1", db.Region()).count()
    item(layers == ["TopMetal1"] and straps >= 2, f"{name} has {straps} TopMetal1 straps and no other layer ({', '.join(layers)})")

# Nothing on the chip's layers
chip_shapes = [f"{where} on {layer}" for where, shapes in
               [("OBS", macro["obs"])] + [(name, pin["shapes"]) for name, pin in macro["pins"].items()]
               for layer in shapes if layer in CHIP_LAYERS and not shapes[layer].is_empty()]
item(not chip_shapes, f"nothing on {' or '.join(CHIP_LAYERS)} ({', '.join(chip_shapes) or 'none'})")


def drawn(layer):
    region = macro["obs"].get(layer, db.Region()).dup()
    for pin in macro["pins"].values():
        if layer in pin["shapes"]:
            region += pin["shapes"][layer]
    return region


def uncovered(layer, area):
    # Pins keep a clearance of their layer's spacing from the obstructions.
    clearance = db.Region()
    for pin in macro["pins"].values():
        if layer in pin["shapes"]:
            clearance += pin["shapes"][layer].sized(spacings.get(layer, 0) + 1)
    area = area if isinstance(area, db.Region) else db.Region(area)
    return (area - drawn(layer) - clearance).merged()


# Keep-out free for the chip below Metal4 and held by the block above
overlap = macro["obs"].get("OVERLAP", db.Region()).merged()
item((overlap ^ (db.Region(outline) - db.Region(keepout))).is_empty(), "overlap outline is the block without the keep-out")
for layer in FREE_LAYERS:
    inside = drawn(layer) & db.Region(keepout)
    item(inside.is_empty(), f"keep-out free on {layer} ({inside.count()} shapes inside)")
for layer in BLOCK_LAYERS:
    if layer in FREE_LAYERS:
        continue
    gaps = uncovered(layer, keepout)
    item(gaps.is_empty(), f"keep-out obstructed on {layer} ({gaps.area() / UNIT ** 2:.1f} um2 open)")

# Every layer of the block obstructed outside the keep-out
for layer in BLOCK_LAYERS:
    area = db.Region(outline) - db.Region(keepout) if layer in FREE_LAYERS else db.Region(outline)
    gaps = uncovered(layer, area)
    item(gaps.is_empty(), f"block obstructed on {layer} ({gaps.area() / UNIT ** 2:.1f} um2 open)")

# Macros from the layout, each obstructed on every layer below TopMetal1
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
scale = layout.dbu * UNIT
macros = []
for instance in top.each_inst():
    if instance.cell.name.startswith(MACRO_PREFIX):
        macros.append((instance.cell.name, instance.bbox().transformed(db.ICplxTrans(scale))))
item(len(macros) == 8, f"{len(macros)} SRAM macros in {top.name}, 8 expected")
for name, area in macros:
    open_layers = [layer for layer in BLOCK_LAYERS[:-1] if not uncovered(layer, area).is_empty()]
    item(not open_layers, f"{name} at {area} obstructed on Metal1 to Metal5 (open on {', '.join(open_layers) or 'none'})")

# Keep-out empty below Metal4 in the layout
top_box = top.bbox().transformed(db.ICplxTrans(scale))
item(top_box == outline, f"layout extent {top_box} equals the outline")
search = keepout.transformed(db.ICplxTrans(1.0 / scale))
found = []
for name, number in GDS_FREE.items():
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(index, search)).transformed(db.ICplxTrans(scale)) & db.Region(keepout)
        if not shapes.is_empty():
            found.append(f"{name} {shapes.count()}")
item(not found, f"layout has nothing below Metal4 in the keep-out ({', '.join(found) or 'none'})")

finish()
