import os
import sys
import time

import pya

# base layers
# the front-end layers of the kit's layer table (SG13G2 Layout Rules, chapter
# Layer Table, and the forbidden layers of section 3.2) from the wells up to
# and including Cont, with the datatypes that the table gives. Contact
# definition is the last step before Metal1 in the main processing sequence
# (SG13G2 Process Specification, section Main Processing Sequence), so a fix
# in metal and vias leaves every mask of these layers as it was. Every other
# datatype that either layout holds on these numbers is compared as well
BASE_LAYERS = [
    ("Activ", 1, {0: "drawing", 2: "pin", 20: "mask", 22: "filler", 23: "nofill", 26: "OPC", 27: "iOPC", 28: "noqrc"}),
    ("BiWind", 3, {0: "drawing", 26: "OPC"}),
    ("GatPoly", 5, {0: "drawing", 2: "pin", 22: "filler", 23: "nofill", 26: "OPC", 27: "iOPC", 28: "noqrc"}),
    ("Cont", 6, {0: "drawing", 26: "OPC"}),
    ("nSD", 7, {0: "drawing", 21: "block"}),
    ("PEmWind", 11, {0: "drawing"}),
    ("BasPoly", 13, {0: "drawing", 2: "pin"}),
    ("pSD", 14, {0: "drawing"}),
    ("NLDB", 15, {0: "drawing"}),
    ("SalBlock", 28, {0: "drawing"}),
    ("NWell", 31, {0: "drawing", 2: "pin"}),
    ("nBuLay", 32, {0: "drawing", 2: "pin", 21: "block"}),
    ("EmWind", 33, {0: "drawing", 26: "OPC"}),
    ("DeepCo", 35, {0: "drawing"}),
    ("ThickGateOx", 44, {0: "drawing"}),
    ("PLDB", 45, {0: "drawing"}),
    ("PWell", 46, {0: "drawing", 2: "pin", 21: "block"}),
    ("PEmPoly", 53, {0: "drawing"}),
    ("EmPoly", 55, {0: "drawing"}),
    ("LDMOS", 57, {0: "drawing"}),
    ("PBiWind", 58, {0: "drawing"}),
    ("Varicap", 70, {0: "drawing"}),
    ("Flash", 71, {0: "drawing"}),
    ("EmWind3", 90, {0: "drawing"}),
    ("EmWiHV3", 91, {0: "drawing"}),
    ("RedBuLay", 92, {0: "drawing"}),
    ("ColOpen", 101, {0: "drawing"}),
    ("EXTBlock", 111, {0: "drawing"}),
    ("NLDD", 112, {0: "drawing"}),
    ("PLDD", 113, {0: "drawing"}),
    ("NExt", 114, {0: "drawing"}),
    ("PExt", 115, {0: "drawing"}),
    ("NExtHV", 116, {0: "drawing"}),
    ("PExtHV", 117, {0: "drawing"}),
    ("INLDPWL", 127, {0: "drawing"}),
    ("nBuLayCut", 131, {0: "drawing"}),
    ("ColWind", 139, {0: "drawing"}),
    ("FGEtch", 153, {0: "drawing"}),
    ("CtrGat", 154, {0: "drawing"}),
    ("FGImp", 155, {0: "drawing"}),
    ("EmWiHV", 156, {0: "drawing"}),
    ("isoNWell", 257, {0: "drawing"}),
]

# layers of the table left out
LEFT_OUT = [
    ("made on or after Metal1, which a fix in metal and vias may change",
     "Metal1 8, Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67, MIM 36, "
     "Vmim 129, TopVia1 125, TopMetal1 126, TopVia2 133, TopMetal2 134, Passiv 9, NoMetFiller 160"),
    ("back-side, bonding, packaging and back-end modules that the design does not use",
     "BackMetal1 20, BackPassiv 23, DeepVia 152, DevTrench 76, FBE 54, LBE 157, AntVia1 83, AntMetal2 84, "
     "AntMetal1 132, Redist 77, IntBondVia 72, IntBondMet 73, DevBondVia 74, DevBondMet 75, Polimide 98, "
     "dfpad 41, AlCuStop 159, GraphBot 78, GraphTop 79, GraphCont 85, GraphPas 89, GraphPad 97, "
     "GraphMetal1 109, GraphMet1L 110, GraphGate 118, SiWG 86, SiGrating 87, SiNGrating 88, SiNWG 119, "
     "MemCap 69, MEMPAD 124, HafniumOx 143, MEMVia 145, ThinFilmRes 146, RFMEM 147, SNSRing 135, "
     "Sensor 136, SNSArms 137, SNSCMOSVia 138, SNSBotVia 149, SNSTopVia 151, FLM 142"),
    ("recognition and marker layers for the checks, from which no mask is made",
     "Substrate 40, DigiBnd 16, RES 24, SRAM 25, TRANS 26, IND 27, EdgeSeal 39, IC 48, HeatTrans 51, "
     "HeatRes 52, DigiSub 60, NoDRC 62, RadHard 68, SMOS 93, Recog 99, PolyRes 128, NoRCX 148"),
    ("cell boundary, text and data exchange layers, which are not used in mask preparation",
     "prBoundary 189, TEXT 63, Exchange0 190, Exchange1 191, Exchange2 192, Exchange3 193, Exchange4 194"),
    ("text objects on every layer, since they carry no geometry", ""),
]
PLACES_SHOWN = 5


def fail(message):
    print(f"base_layers: {message}", file=sys.stderr)
    if report_lines is not None:
        report_lines.extend(["", message, "FAIL"])
        write_report()
    sys.exit(1)


def write_report():
    with open(report, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


def compared_layers(layouts):
    names = {number: name for name, number, _ in BASE_LAYERS}
    layers = {(number, datatype): f"{name}.{purpose}"
              for name, number, purposes in BASE_LAYERS for datatype, purpose in purposes.items()}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in names and (info.layer, info.datatype) not in layers:
                layers[(info.layer, info.datatype)] = f"{names[info.layer]}.{info.datatype} (not in the table)"
    return sorted(layers.items())


def region(layout, number, datatype, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store)


report_lines = None
threads = int(globals().get("threads", "4"))
for name in ("first", "second", "report"):
    if name not in globals():
        print(f"base_layers: give -rd {name}=", file=sys.stderr)
        sys.exit(2)
report_lines = [f"base layers of {first} and {second}"]
start = time.time()

first_layout = load(first)
second_layout = load(second)
first_top = first_layout.top_cell().name
second_top = second_layout.top_cell().name
if first_top != second_top:
    fail(f"the top cells differ: {first_top} in {first}, {second_top} in {second}")
if abs(first_layout.dbu - second_layout.dbu) > 1e-9:
    fail(f"the database units differ: {first_layout.dbu} and {second_layout.dbu} um")
dbu = first_layout.dbu
report_lines.append(f"top cell {first_top}, database unit {dbu:g} um, {threads} threads")
report_lines.append("")

# xor of each layer
# both layouts go into one deep shape store, where the layers keep their
# hierarchy and a cell placed many times is not flattened. The store splits
# large polygons, so the counts are of the pieces
store = pya.DeepShapeStore()
store.threads = threads
rows = [("layer", "gds", "shapes first", "shapes second", "differing")]
differences = []
totals = [0, 0]
for (number, datatype), name in compared_layers([first_layout, second_layout]):
    first_region = region(first_layout, number, datatype, store)
    second_region = region(second_layout, number, datatype, store)
    counts = (first_region.count(), second_region.count())
    totals = [total + count for total, count in zip(totals, counts)]
    differing = 0
    if counts != (0, 0):
        difference = first_region ^ second_region
        differing = difference.count()
        if differing:
            places = []
            for polygon in difference.each():
                box = polygon.bbox()
                places.append(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})")
                if len(places) == PLACES_SHOWN:
                    break
            differences.append(f"{name} {number}/{datatype}: {differing} differing shapes, at {' '.join(places)}")
    rows.append((name, f"{number}/{datatype}", str(counts[0]), str(counts[1]), str(differing)))

widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
report_lines.extend("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows)
report_lines.append("")
report_lines.append("not compared:")
for reason, layers in LEFT_OUT:
    report_lines.append(f"  {reason}" + (f": {layers}" if layers else ""))
report_lines.append(f"run time {time.time() - start:.1f} s")

faults = list(differences)
for path, total in zip((first, second), totals):
    if total == 0:
        faults.append(f"{path} has no shapes on the base layers")
if faults:
    report_lines.append("")
    report_lines.extend(faults)
report_lines.append("FAIL" if faults else "PASS")
write_report()
for fault in faults:
    print(f"base_layers: {fault}", file=sys.stderr)
print(f"base_layers: {first} and {second}: {'FAIL' if faults else 'PASS'}, report {report}")
sys.exit(1 if faults else 0)
