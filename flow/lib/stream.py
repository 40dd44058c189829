import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
cells = kit + "/libs.ref/sg13g2_stdcell"
technology = kit + "/libs.tech/klayout/tech"

# cell layouts
# the kit's cell GDS stands in for every LEF macro, so the stream holds the
# drawn cells and not their abstracts
library = pya.Layout()
library.read(cells + "/gds/sg13g2_stdcell.gds")
for name in macro_gds.split():
    library.read(name)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = technology + "/sg13g2.map"
# the reader takes relative LEF paths from the DEF's folder
config.lef_files = [tech_lef, cells + "/lef/sg13g2_stdcell.lef"] + [os.path.abspath(lef) for lef in macro_lefs.split()]
config.read_lef_with_def = False
config.macro_layouts = [library]
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# every cell must come from a drawn layout
abstract = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if abstract:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(abstract)[:20]))

# pin shapes
# a pin has to be drawn metal as well as a pin shape, or the decks see the
# wire stop short of it
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for name, number in metals.items():
    pins = pya.Region(top.begin_shapes_rec(layout.layer(number, 2)))
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    missing = pins - drawn
    if not missing.is_empty():
        top.shapes(layout.layer(number, 0)).insert(missing)
        print("%s: %d pin shapes drawn" % (name, missing.count()))

layout.write(gds)
print("wrote %s with top cell %s and %d cells" % (gds, top.name, layout.cells()))
