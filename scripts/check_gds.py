# GDS vias and pins check

import sys

import klayout.db as db

VIAS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# Read the stream and find the design's top cell
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")

# Count shapes drawn by the router: the top cell and its via cells
via_instances = {}
for instance in top.each_inst():
    if "via" in instance.cell.name.lower():
        index = instance.cell.cell_index()
        via_instances[index] = via_instances.get(index, 0) + instance.size()
counts = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    total = top.shapes(layer_index).size()
    for index, number in via_instances.items():
        total += layout.cell(index).shapes(layer_index).size() * number
    counts[(info.layer, info.datatype)] = total

# Report vias and pin shapes
failed = False
for name, key in VIAS.items():
    number = counts.get(key, 0)
    print(f"gds: {name} {number} shapes")
    if number == 0 and name != "TopVia1":
        failed = True
for name, layer in METALS.items():
    pins = {datatype: number for (number_layer, datatype), number in counts.items() if number_layer == layer and datatype not in (0, 4, 22, 25) and number}
    print(f"gds: {name} shapes by datatype other than drawing: {pins}")
pin_shapes = sum(number for (layer, datatype), number in counts.items() if layer in METALS.values() and datatype in (2, 16))
print(f"gds: {pin_shapes} pin shapes on datatype 2 or 16")
if pin_shapes == 0:
    failed = True
print("gds: FAIL" if failed else "gds: vias and pins present")
sys.exit(1 if failed else 0)
