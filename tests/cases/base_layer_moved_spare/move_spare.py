import re

import pya

# DEF orientations as KLayout's rotation and mirror codes
ORIENTS = {"N": pya.Trans.R0, "S": pya.Trans.R180, "FN": pya.Trans.M90, "FS": pya.Trans.M0,
           "W": pya.Trans.R90, "E": pya.Trans.R270, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
BOUNDARY = (189, 4)

# the spare of the given kind in the group nearest the die's lower left corner
placed = re.compile(r"^\s*- (spare_\d+_\d+_" + kind + r") (\S+) .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)")
spares = []
steps = {}
units = None
with open(layout_def) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY 1 STEP (\d+) 0 ;", line)
        if row:
            steps[int(row.group(2))] = int(row.group(3))
        match = placed.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            spares.append((int(x) + int(y), name, master, int(x), int(y), orient))
if units is None or not spares:
    raise RuntimeError(f"{layout_def} has no units or no FIXED spare of kind {kind}")
_, name, master, x, y, orient = min(spares)
if y not in steps:
    raise RuntimeError(f"{name} at y {y} stands in no row of {layout_def}")

layout = pya.Layout()
layout.read(gds)
scale = units * layout.dbu
x, y, step = round(x / scale), round(y / scale), round(steps[y] / scale)
cell = layout.cell(master)
if cell is None:
    raise RuntimeError(f"{gds} has no cell {master}")
outline = cell.bbox_per_layer(layout.layer(*BOUNDARY))
if outline.empty():
    outline = cell.bbox()

# the reference to the master at the spare's place and orientation
top = layout.top_cell()
found = []
for instance in top.each_inst():
    if instance.cell_index != cell.cell_index() or instance.is_regular_array():
        continue
    if instance.trans.rot != ORIENTS[orient].rot:
        continue
    corner = outline.transformed(instance.trans).p1
    if (corner.x, corner.y) == (x, y):
        found.append(instance)
if len(found) != 1:
    raise RuntimeError(f"{len(found)} references to {master} at {name}'s place in {gds}, not one")

found[0].trans = pya.Trans(pya.Vector(step, 0)) * found[0].trans
layout.write(damaged)
print(f"moved {name} ({master}, {orient}) from ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) "
      f"by {step * layout.dbu:.3f} um along its row into {damaged}")
