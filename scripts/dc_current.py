#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys
import time
import tomllib
from collections import defaultdict

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# limits
# the kit states them for 11 years at 105 C and gives none at 125 C, so they
# are applied as they stand
SOURCE = 'SG13G2 Process Specification, Rev. 1.2, section 2.15 "Maximum Current Densities"'

# narrowest width um, widest width of the fixed figure um, fixed figure mA, mA per um above it
WIRE_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.2, 0.3, 0.6, 2.0),
    "Metal3": (0.2, 0.3, 0.6, 2.0),
    "Metal4": (0.2, 0.3, 0.6, 2.0),
    "Metal5": (0.2, 0.3, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 0.0, 16.0),
}

# mA per cut
CUT_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

BUCKET_UM = 10.0

# the solver merges the nodes of a via into grid nodes up to its node pitch
# away, 10 um at most, so a via row can sit that far from its via
VIA_REACH_UM = 10.0

# sign-off feeds the top over a 4 um square around each source point
ENTRY_REACH_UM = 2.0

# a category whose worst row is below this carries no current in the model
NO_CURRENT_MA = 1e-6


# geometry
class Index:
    def __init__(self, step):
        self.step = step
        self.buckets = defaultdict(list)

    def add(self, box, item):
        step = self.step
        for i in range(int(box[0] // step), int(box[2] // step) + 1):
            for j in range(int(box[1] // step), int(box[3] // step) + 1):
                self.buckets[i, j].append(item)

    def at(self, point):
        return self.buckets.get((int(point[0] // self.step), int(point[1] // self.step)), ())

    def around(self, point, reach):
        step = self.step
        found = []
        for i in range(int((point[0] - reach) // step), int((point[0] + reach) // step) + 1):
            for j in range(int((point[1] - reach) // step), int((point[1] + reach) // step) + 1):
                found.extend(self.buckets.get((i, j), ()))
        return found


def scaled(value, units):
    # the CSV and the LEFs are in um, and 64.245 * 1000 is not exactly 64245
    return round(value * units, 3)


def holds(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def touch(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def gap(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def turn(point, orientation, width, height):
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def place(box, origin, orientation, width=0.0, height=0.0):
    x0, y0 = turn(box[:2], orientation, width, height)
    x1, y1 = turn(box[2:], orientation, width, height)
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
            max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def shifted(box, at):
    return (box[0] + at[0], box[1] + at[1], box[2] + at[0], box[3] + at[1])


# LEF
class Library:
    def __init__(self):
        self.layers = []
        self.types = {}
        self.vias = {}
        self.macros = {}


def lef_rect(words, path):
    values = [word for word in words[1:] if word != ";"]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if len(values) != 4:
        sys.exit(f"{path}: unreadable RECT: {' '.join(words)}")
    x0, y0, x1, y1 = (float(value) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path, library):
    layer = via = via_layer = macro = pin = pin_layer = None
    supply = in_obs = in_properties = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0].upper()

            if in_properties:
                in_properties = key != "END"
            elif macro:
                if key == "END" and len(words) == 1:
                    in_obs = False
                elif key == "OBS":
                    in_obs = True
                elif in_obs:
                    continue
                elif pin and key == "END" and words[1] == pin["name"]:
                    if supply:
                        macro["pins"][pin["name"]] = pin["shapes"]
                    pin = None
                elif key == "END" and words[1] == macro["name"]:
                    library.macros[macro["name"]] = macro
                    macro = None
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = {"name": words[1], "shapes": []}
                    supply = False
                elif pin and key == "USE":
                    supply = words[1].upper() in ("POWER", "GROUND")
                elif pin and key == "LAYER":
                    pin_layer = words[1]
                elif pin and key == "RECT":
                    pin["shapes"].append((pin_layer, lef_rect(words, path)))
                elif pin and supply and key in ("POLYGON", "VIA"):
                    sys.exit(f"{path}: {key} in supply pin {pin['name']} of {macro['name']} is not read")
            elif via:
                if key == "END" and words[1:2] == [via["name"]]:
                    library.vias[via["name"]] = via
                    via = None
                elif key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    via["shapes"].append((via_layer, lef_rect(words, path)))
            elif layer:
                if key == "TYPE":
                    library.types[layer] = words[1].upper()
                elif key == "END" and words[1:2] == [layer]:
                    layer = None
            elif key == "PROPERTYDEFINITIONS":
                in_properties = True
            elif key == "LAYER" and words[-1] != ";":
                layer = words[1]
                library.layers.append(layer)
            elif key == "VIA" and words[-1] != ";":
                via = {"name": words[1], "shapes": []}
            elif key == "MACRO":
                macro = {"name": words[1], "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}


# DEF
def statements(path):
    words = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not words and tokens[:1] == ["END"]:
                yield tokens
                continue
            for token in tokens:
                if token == ";":
                    yield words
                    words = []
                else:
                    words.append(token)


def options(words):
    found = defaultdict(list)
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            found[key].append([])
        else:
            found[key][-1].append(word)
    return found


def points(values):
    numbers = [float(value) for value in values if value not in ("(", ")")]
    return [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers) - 1, 2)]


def without_mask(values):
    if "MASK" in values:
        at = values.index("MASK")
        return values[:at] + values[at + 2:]
    return values


class Layout:
    def __init__(self, library):
        self.library = library
        self.units = None
        self.vias = {}
        self.shapes = defaultdict(lambda: Index(BUCKET_UM * self.units))
        self.via_places = defaultdict(lambda: Index(BUCKET_UM * self.units))
        self.via_count = defaultdict(int)
        self.components = []
        self.instances = []
        self.unknown = defaultdict(int)
        self.net_pins = {}

    def cut_layer(self, lower, upper):
        layers = self.library.layers
        if lower not in layers or upper not in layers:
            return None
        first, last = sorted((layers.index(lower), layers.index(upper)))
        between = [self.library.types.get(name) for name in layers[first + 1:last]]
        if between.count("CUT") != 1 or "ROUTING" in between:
            return None
        return layers[first + 1 + between.index("CUT")]

    def via_of(self, shapes, name):
        cuts = [layer for layer, _ in shapes if self.library.types.get(layer) == "CUT"]
        if len(set(cuts)) != 1:
            sys.exit(f"via {name} has no single cut layer")
        outline = (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
                   max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))
        return {"cut": cuts[0], "cuts": len(cuts), "outline": outline,
                "metal": [(layer, box) for layer, box in shapes if layer != cuts[0]]}

    def define_via(self, words):
        name = words[1]
        found = options(words[2:])
        if "PATTERN" in found or "POLYGON" in found:
            sys.exit(f"via {name}: PATTERN and POLYGON vias are not read")
        if "VIARULE" not in found:
            shapes = []
            for values in found.get("RECT", []):
                values = without_mask(values)
                (x0, y0), (x1, y1) = points(values[1:])
                shapes.append((values[0], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            self.vias[name] = self.via_of(shapes, name)
            return

        cut_x, cut_y = (float(value) for value in found["CUTSIZE"][0])
        bottom, cut, top = found["LAYERS"][0]
        space_x, space_y = (float(value) for value in found["CUTSPACING"][0])
        bottom_x, bottom_y, top_x, top_y = (float(value) for value in found["ENCLOSURE"][0])
        rows, columns = (int(value) for value in found.get("ROWCOL", [["1", "1"]])[0])
        origin_x, origin_y = (float(value) for value in found.get("ORIGIN", [["0", "0"]])[0])
        offsets = [float(value) for value in found.get("OFFSET", [["0", "0", "0", "0"]])[0]]

        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        cut_box = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
        shapes = [(cut, cut_box)] * (rows * columns)
        for layer, grow_x, grow_y, offset in ((bottom, bottom_x, bottom_y, offsets[:2]),
                                              (top, top_x, top_y, offsets[2:])):
            grown = (cut_box[0] - grow_x, cut_box[1] - grow_y, cut_box[2] + grow_x, cut_box[3] + grow_y)
            shapes.append((layer, shifted(grown, offset)))
        self.vias[name] = self.via_of(shapes, name)

    def lef_via(self, name):
        via = self.library.vias.get(name)
        if via is None:
            return None
        shapes = [(layer, tuple(scaled(value, self.units) for value in box)) for layer, box in via["shapes"]]
        self.vias[name] = self.via_of(shapes, name)
        return self.vias[name]

    def add_component(self, words):
        name, macro = words[1], words[2]
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[i - 1] == "+":
                break
        else:
            return
        if macro not in self.library.macros:
            self.unknown[macro] += 1
            return
        origin = (float(words[i + 2]), float(words[i + 3]))
        self.components.append((name, macro, origin, words[i + 5]))

    def add_pin(self, words):
        found = options(words[2:])
        if found.get("NET", [[None]])[0][0] not in NETS:
            return
        net = found["NET"][0][0]
        if "POLYGON" in found or "VIA" in found:
            sys.exit(f"pin {words[1]}: POLYGON and VIA pin shapes are not read")
        places = [values for key in ("PLACED", "FIXED", "COVER") for values in found.get(key, [])]
        if len(places) != 1 or "PORT" in found and len(found["PORT"]) > 1:
            sys.exit(f"pin {words[1]}: one port with one placement expected")
        origin, orientation = points(places[0][:4])[0], places[0][4]
        for values in found.get("LAYER", []):
            values = without_mask(values)
            (x0, y0), (x1, y1) = points(values[1:])
            box = place((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), origin, orientation)
            self.shapes[net, values[0]].add(box, (box, "block pin"))

    def add_special_net(self, words):
        net = words[1]
        i = 2
        members = []
        while i < len(words) and words[i] == "(":
            members.append((words[i + 1], words[i + 2]))
            i += 4
        if net not in NETS:
            return
        self.net_pins[net] = members

        layer, width, last = None, 0.0, None
        while i < len(words):
            word = words[i]
            if word == "+":
                key = words[i + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    i += 3 if key == "SHIELD" else 2
                    layer, width, last = words[i], float(words[i + 1]), None
                    i += 2
                elif key in ("SHAPE", "STYLE", "MASK", "USE", "VOLTAGE", "SOURCE", "WEIGHT",
                             "ORIGINAL", "PATTERN", "ESTCAP"):
                    i += 3
                elif key == "FIXEDBUMP":
                    i += 2
                elif key == "RECT":
                    (x0, y0), (x1, y1) = points(words[i + 3:i + 11])
                    box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    self.shapes[net, words[i + 2]].add(box, (box, "special wire"))
                    i += 11
                else:
                    sys.exit(f"special net {net}: + {key} is not read")
            elif word == "NEW":
                layer, width, last = words[i + 1], float(words[i + 2]), None
                i += 3
            elif word == "(":
                end = words.index(")", i)
                if end - i != 3:
                    sys.exit(f"special net {net}: path points with an extension are not read")
                x = last[0] if words[i + 1] == "*" else float(words[i + 1])
                y = last[1] if words[i + 2] == "*" else float(words[i + 2])
                if last is not None and width > 0:
                    self.add_segment(net, layer, width, last, (x, y))
                last = (x, y)
                i = end + 1
            elif last is not None:
                if words[i + 1:i + 2] == ["DO"]:
                    sys.exit(f"special net {net}: via arrays with DO are not read")
                self.add_via(net, word, last)
                i += 1
            else:
                sys.exit(f"special net {net}: unexpected {word}")

    def add_segment(self, net, layer, width, start, end):
        # special wires end flush with their end points
        half = width / 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        elif start[0] == end[0]:
            box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        else:
            sys.exit(f"special net {net}: diagonal {layer} wire at {start} is not read")
        self.shapes[net, layer].add(box, (box, "special wire"))

    def add_via(self, net, name, at):
        via = self.vias.get(name) or self.lef_via(name)
        if via is None:
            sys.exit(f"special net {net}: via {name} is defined neither in VIAS nor in the LEFs")
        for layer, box in via["metal"]:
            placed = shifted(box, at)
            self.shapes[net, layer].add(placed, (placed, "via"))
        placed = shifted(via["outline"], at)
        self.via_places[net, via["cut"]].add(placed, (placed, via["cuts"], name))
        self.via_count[net, via["cut"]] += 1

    def place_components(self):
        units = self.units
        wanted = {}
        for net, members in self.net_pins.items():
            wanted[net] = defaultdict(set)
            for component, pin in members:
                wanted[net][component].add(pin)

        for name, macro, origin, orientation in self.components:
            lef = self.library.macros[macro]
            width, height = (scaled(value, units) for value in lef["size"])
            self.instances.append((macro, place((0, 0, width, height), origin, orientation, width, height)))
            shift = [scaled(value, units) for value in lef["origin"]]
            for net in NETS:
                pins = wanted[net]["*"] | wanted[net].get(name, set())
                for pin in pins & lef["pins"].keys():
                    for layer, box in lef["pins"][pin]:
                        local = shifted(tuple(scaled(value, units) for value in box), shift)
                        placed = place(local, origin, orientation, width, height)
                        self.shapes[net, layer].add(placed, (placed, macro))


def read_def(path, library):
    layout = Layout(library)
    section = None
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if head == "END":
            if words[1:2] == ["SPECIALNETS"]:
                break
            section = None
        elif section is None:
            if head == "UNITS":
                layout.units = float(words[3])
            elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                if layout.units is None:
                    sys.exit(f"{path}: {head} comes before UNITS")
                section = head
        elif head == "-":
            if section == "VIAS":
                layout.define_via(words)
            elif section == "COMPONENTS":
                layout.add_component(words)
            elif section == "PINS":
                layout.add_pin(words)
            elif section == "SPECIALNETS":
                layout.add_special_net(words)
    for net in NETS:
        if net not in layout.net_pins:
            sys.exit(f"{path} has no special net {net}")
    layout.place_components()
    return layout


# limits
def wire_limit(layer, width_um):
    narrowest, fixed_width, fixed, per_um = WIRE_LIMITS[layer]
    if width_um < narrowest - 1e-9:
        return None
    if width_um <= fixed_width + 1e-9:
        return fixed
    return per_um * width_um


# matching
def across(box, start, end):
    width_x, width_y = box[2] - box[0], box[3] - box[1]
    if start[1] == end[1] and start[0] != end[0]:
        return width_y
    if start[0] == end[0] and start[1] != end[1]:
        return width_x
    return min(width_x, width_y)


def carrier(layout, net, layer, start, end):
    index = layout.shapes[net, layer]
    first = [(box, kind) for box, kind in index.at(start) if holds(box, start)]
    both = [(box, kind) for box, kind in first if holds(box, end)]
    if both:
        width, _, kind = min((across(box, start, end), box, kind) for box, kind in both)
        return width, kind, {kind for _, kind in both}, 1

    # the solver merges the touching shapes of a layer, so a row can run
    # from one into the next, as from a cell's rail into its finger
    second = [(box, kind) for box, kind in index.at(end) if holds(box, end)]
    pairs = [(min(across(one, start, end), across(other, start, end)), kind)
             for one, kind in first for other, _ in second if touch(one, other)]
    if not pairs:
        return None
    width, kind = min(pairs)
    return width, kind, {kind for _, kind in first} & {kind for _, kind in second}, 2


def nearest_via(layout, net, cut, start, end):
    reach = VIA_REACH_UM * layout.units
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    best = None
    for box, cuts, name in layout.via_places[net, cut].around(middle, reach):
        distance = max(gap(box, start), gap(box, end))
        if distance <= reach and (best is None or (distance, cuts) < best[:2]):
            best = (distance, cuts, box, name)
    return best


# categories
class Category:
    def __init__(self, name, test):
        self.name = name
        self.test = test
        self.rows = defaultdict(int)
        self.worst = {}


def entry_category(toml_path, layout):
    with open(toml_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    reach = ENTRY_REACH_UM * layout.units
    indexes = {}
    for net in NETS:
        indexes[net] = Index(BUCKET_UM * layout.units)
        for layer, x, y in sources.get(net, []):
            point = (scaled(x, layout.units), scaled(y, layout.units))
            indexes[net].add(point + point, (layer, *point))
    layers = {source[0] for net in NETS for source in sources.get(net, [])}

    def test(row):
        if row["kind"] != "wire" or row["layer"] not in layers:
            return False
        return any(layer == row["layer"] and abs(node[0] - x) <= reach and abs(node[1] - y) <= reach
                   for node in (row["start"], row["end"])
                   for layer, x, y in indexes[row["net"]].around(node, reach))
    return Category(f"entry points, {' and '.join(sorted(layers))} within {ENTRY_REACH_UM:g} um "
                    f"of a source of {toml_path}", test)


def inside_category(macro, layout):
    outlines = [outline for name, outline in layout.instances if name == macro]

    def test(row):
        return any(holds(box, row["start"]) and holds(box, row["end"]) for box in outlines)
    return Category(f"inside the {len(outlines)} instances of {macro}", test)


def pins_category(macro):
    def test(row):
        return macro in row["kinds"]
    return Category(f"on the supply pins of {macro}", test)


def straps_category(layer):
    def test(row):
        return row["layer"] == layer and bool(row["kinds"] & {"special wire", "block pin"})
    return Category(f"{layer} supply pins and straps", test)


# check
class Result:
    def __init__(self):
        self.errors = []
        self.over = []
        self.worst = None
        self.worst_by_layer = {}
        self.rows_by_layer = defaultdict(int)
        self.counts = defaultdict(int)
        self.farthest_via = defaultdict(float)
        self.via_rows = defaultdict(int)

    def add(self, row, categories):
        key = (row["layer"], row["net"])
        self.rows_by_layer[key] += 1
        if key not in self.worst_by_layer or row["ratio"] > self.worst_by_layer[key]["ratio"]:
            self.worst_by_layer[key] = row
        if self.worst is None or row["ratio"] > self.worst["ratio"]:
            self.worst = row
        if row["ratio"] > 1.0:
            self.over.append(row)
        for category in categories:
            if category.test(row):
                place_key = (row["net"], row["layer"])
                category.rows[place_key] += 1
                if place_key not in category.worst or row["ratio"] > category.worst[place_key]["ratio"]:
                    category.worst[place_key] = row


def match(layout, result, net, layer0, layer1, start, end, where):
    units = layout.units
    if layer0 == layer1:
        if layer0 not in WIRE_LIMITS:
            result.errors.append(f"{net} {layer0} {where}: no limit for this layer")
            return None
        found = carrier(layout, net, layer0, start, end)
        if found is None:
            result.errors.append(f"{net} {layer0} {where}: no shape or pair of touching shapes holds the nodes")
            return None
        width, kind, kinds, shapes = found
        limit = wire_limit(layer0, width / units)
        if limit is None:
            result.errors.append(f"{net} {layer0} {where}: {width / units:.3f} um is narrower than the kit's figures")
            return None
        result.counts[net, "wires on one shape" if shapes == 1 else "wires on two shapes"] += 1
        shape = kind if kind in ("special wire", "via", "block pin") else f"{kind} pin"
        return {"kind": "wire", "layer": layer0, "width": width / units, "cuts": None,
                "shape": shape, "kinds": kinds, "limit": limit}

    cut = layout.cut_layer(layer0, layer1)
    if cut not in CUT_LIMITS:
        result.errors.append(f"{net} {layer0} to {layer1} {where}: no via layer with a limit between them")
        return None
    found = nearest_via(layout, net, cut, start, end)
    if found is None:
        result.errors.append(f"{net} {cut} {where}: no via within {VIA_REACH_UM:g} um")
        return None
    distance, cuts, box, name = found
    result.counts[net, "vias inside" if distance == 0 else "vias near"] += 1
    result.farthest_via[net] = max(result.farthest_via[net], distance / units)
    result.via_rows[net, cut, box] += 1
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    kinds = {kind for layer in (layer0, layer1)
             for shape, kind in layout.shapes[net, layer].at(centre) if holds(shape, centre)}
    return {"kind": "via", "layer": cut, "width": None, "cuts": cuts,
            "shape": name, "kinds": kinds, "limit": CUT_LIMITS[cut] * cuts}


def check(arguments):
    library = Library()
    for path in arguments.lef:
        read_lef(path, library)
    layout = read_def(arguments.def_path, library)
    units = layout.units

    categories = [entry_category(path, layout) for path in arguments.entry]
    categories += [inside_category(macro, layout) for macro in arguments.inside]
    categories += [pins_category(macro) for macro in arguments.pins]
    categories += [straps_category(layer) for layer in arguments.straps]

    result = Result()
    for net in NETS:
        path = os.path.join(arguments.ir, f"{net}.current.csv")
        if not os.path.exists(path):
            result.errors.append(f"{path} is missing")
            continue
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != HEADER:
                result.errors.append(f"{path}: unexpected header")
                continue
            for line_number, fields in enumerate(reader, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = fields
                    start = (scaled(float(x0), units), scaled(float(y0), units))
                    end = (scaled(float(x1), units), scaled(float(y1), units))
                    current = abs(float(amperes)) * 1000.0
                    if not all(math.isfinite(value) for value in (*start, *end, current)):
                        raise ValueError
                except ValueError:
                    result.errors.append(f"{path} line {line_number}: unreadable: {','.join(fields)}")
                    continue
                result.counts[net, "rows"] += 1

                where = f"({float(x0):.3f}, {float(y0):.3f}) to ({float(x1):.3f}, {float(y1):.3f})"
                row = match(layout, result, net, layer0, layer1, start, end, where)
                if row is None:
                    continue
                row.update({"net": net, "start": start, "end": end, "where": where,
                            "current": current, "ratio": current / row["limit"]})
                result.add(row, categories)
        if result.counts[net, "rows"] == 0:
            result.errors.append(f"{path} holds no rows")

    for category in categories:
        for net in NETS:
            if not any(key[0] == net for key in category.rows):
                result.errors.append(f"category {category.name} has no {net} rows")
    return layout, categories, result


# report
def amount(row):
    return f"{row['width']:.3f} um" if row["cuts"] is None else f"{row['cuts']} cuts"


def table_head(first):
    return f"{first:<18}{'rows':>8}{'current mA':>12}{'width/cuts':>12}{'limit mA':>10}{'ratio':>9}  nodes (um)"


def table_line(label, count, row):
    return (f"{label:<18}{count:>8}{row['current']:>12.4g}{amount(row):>12}{row['limit']:>10.2f}"
            f"{row['ratio']:>9.4f}  {row['where']}")


def row_line(row):
    return (f"{row['net']} {row['layer']} {row['where']}: {row['current']:.4g} mA on {amount(row)} "
            f"({row['shape']}), limit {row['limit']:.2f} mA, ratio {row['ratio']:.4f}")


def report(arguments, layout, categories, result, seconds):
    order = {layer: position for position, layer in enumerate(layout.library.layers)}
    passed = not result.errors and not result.over
    counts = result.counts
    text = [f"DC current check of {arguments.name}", "",
            f"Layout {arguments.def_path}, currents {arguments.ir}/VDD.current.csv and VSS.current.csv.",
            f"Limits from {SOURCE}.",
            "They are the kit's figures for 11 years at 105 C. The kit gives no figure at 125 C,",
            "and the 105 C figures are applied without derating.", ""]
    brief = text[:1]

    text.append("Rows and their match")
    text.append(f"{'net':<6}{'rows':>8}{'one shape':>11}{'two shapes':>12}{'via inside':>12}{'via near':>10}"
                f"{'farthest um':>13}")
    for net in NETS:
        text.append(f"{net:<6}{counts[net, 'rows']:>8}{counts[net, 'wires on one shape']:>11}"
                    f"{counts[net, 'wires on two shapes']:>12}{counts[net, 'vias inside']:>12}"
                    f"{counts[net, 'vias near']:>10}{result.farthest_via[net]:>13.2f}")
    for net in NETS:
        placed = [(cut, count) for (via_net, cut), count in layout.via_count.items() if via_net == net]
        matched = [count for (via_net, _, _), count in result.via_rows.items() if via_net == net]
        text.append(f"Vias of {net} in the layout: "
                    + ", ".join(f"{cut} {count}" for cut, count in sorted(placed, key=lambda item: order[item[0]]))
                    + f". {len(matched)} of them matched, {sum(count > 1 for count in matched)} by more than one row.")
    if layout.unknown:
        text.append("Components without a LEF: "
                    + ", ".join(f"{macro} ({count})" for macro, count in sorted(layout.unknown.items())))
    text.append("")

    text.append("Worst row per layer and net")
    text.append(table_head("layer net"))
    for layer, net in sorted(result.worst_by_layer, key=lambda key: (order.get(key[0], 99), key[1])):
        text.append(table_line(f"{layer} {net}", result.rows_by_layer[layer, net],
                               result.worst_by_layer[layer, net]))
    text.append("")

    for category in categories:
        heading = f"Category {category.name}"
        text += [heading, table_head("net layer")]
        brief.append(heading)
        for net, layer in sorted(category.worst, key=lambda key: (key[0], order.get(key[1], 99))):
            text.append(table_line(f"{net} {layer}", category.rows[net, layer], category.worst[net, layer]))
        for net in NETS:
            rows = [row for (row_net, _), row in category.worst.items() if row_net == net]
            if rows:
                worst = max(rows, key=lambda row: row["ratio"])
                count = sum(value for (row_net, _), value in category.rows.items() if row_net == net)
                brief.append(f"  {count} rows, worst {row_line(worst)}")
        if category.worst and all(row["current"] < NO_CURRENT_MA for row in category.worst.values()):
            note = "No current flows in these rows in the sign-off model."
            text.append(note)
            brief.append(f"  {note}")
        text.append("")

    if result.worst:
        text += ["Worst row", f"  {row_line(result.worst)}", ""]
        brief.append(f"Worst row {row_line(result.worst)}")

    failures = []
    if result.over:
        failures.append(f"Rows over their limit: {len(result.over)}")
        failures += [f"  {row_line(row)}" for row in sorted(result.over, key=lambda row: -row["ratio"])[:arguments.show]]
    if result.errors:
        failures.append(f"Errors: {len(result.errors)}")
        failures += [f"  {error}" for error in result.errors[:arguments.show]]
        if len(result.errors) > arguments.show:
            failures.append(f"  and {len(result.errors) - arguments.show} more")
    text += failures + ([""] if failures else [])
    brief += failures

    worst = f", worst ratio {result.worst['ratio']:.4f}" if result.worst else ""
    verdict = (f"Result: {'PASS' if passed else 'FAIL'}{worst}, {len(result.over)} rows over their limit, "
               f"{len(result.errors)} errors, {seconds:.0f} s")
    text.append(verdict)
    brief.append(verdict)
    return text, brief, passed


def main():
    parser = argparse.ArgumentParser(description="DC current check of the supply grid")
    parser.add_argument("--name", required=True, help="block name for the report")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--ir", required=True, help="folder of VDD.current.csv and VSS.current.csv")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--entry", action="append", default=[], help="sign-off TOML with [power] sources")
    parser.add_argument("--inside", action="append", default=[], help="macro whose outlines are a category")
    parser.add_argument("--pins", action="append", default=[], help="macro whose supply pins are a category")
    parser.add_argument("--straps", action="append", default=[], help="layer of the block's own pins and straps")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--show", type=int, default=10, help="offenders and errors listed")
    arguments = parser.parse_args()

    for path in [arguments.def_path, *arguments.lef, *arguments.entry]:
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")

    started = time.monotonic()
    layout, categories, result = check(arguments)
    text, brief, passed = report(arguments, layout, categories, result, time.monotonic() - started)

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(brief))
    print(f"Report in {arguments.report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
