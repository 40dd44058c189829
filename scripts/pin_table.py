#!/usr/bin/env python3
"""Write the pin tables of the integration notes from each level's abstract.

usage: pin_table.py OUT.rst LEVEL=ABSTRACT.lef [LEVEL=ABSTRACT.lef ...]

For every level the signal pins are grouped by the die edge that they touch
and by layer, buses with their bit range, in the order of the edge (west and
east from north to south, north and south from west to east). The supply pins
are listed by layer with their shapes' width and pitch. A pin that touches no
edge, or a line of the abstract that the script does not know, stops it.
"""
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            head = words[0]
            if head == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif head == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif head == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name is None:
                continue
            elif head == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif head == "USE":
                pins[name]["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[name]["shapes"].append((layer, x0, y0, x1, y1))
            elif head in ("PORT", "END", "SHAPE") or head.startswith("ANTENNA"):
                continue
            else:
                sys.exit(f"{path}:{number}: unknown line in pin {name}: {line}")
    if size is None:
        sys.exit(f"{path} has no SIZE")
    if not pins:
        sys.exit(f"{path} has no pins")
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touches = []
    if x0 <= 0.0:
        touches.append("west")
    if x1 >= width:
        touches.append("east")
    if y0 <= 0.0:
        touches.append("south")
    if y1 >= height:
        touches.append("north")
    return touches


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def signal_rows(level, size, pins):
    placed = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{level}: signal pin {name} has {len(pin['shapes'])} shapes, not one")
        shape = pin["shapes"][0]
        touches = edge_of(shape, size)
        if len(touches) != 1:
            sys.exit(f"{level}: signal pin {name} touches {touches or 'no edge'}")
        edge = touches[0]
        layer, x0, y0, x1, y1 = shape
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        # west and east read from north to south, north and south from west to east
        order = -along if edge in ("west", "east") else along
        base, bit = split_bus(name)
        placed.append((EDGES.index(edge), order, edge, layer, base, pin["direction"], bit, along))
    placed.sort()
    # neighbouring pins of one bus on one edge and layer make one row, so a
    # bus that other pins split shows as a row for each run
    runs = []
    for _, _, edge, layer, base, direction, bit, along in placed:
        key = (edge, layer, base, direction)
        if runs and runs[-1][0] == key:
            runs[-1][1].append((bit, along))
        else:
            runs.append((key, [(bit, along)]))
    rows = []
    for (edge, layer, base, direction), bits in runs:
        numbers = sorted(bit for bit, _ in bits if bit is not None)
        if len(numbers) > 1:
            label = f"{base}[{numbers[-1]}:{numbers[0]}]"
        elif numbers:
            label = f"{base}[{numbers[0]}]"
        else:
            label = base
        spots = [along for _, along in bits]
        first, last = (max(spots), min(spots)) if edge in ("west", "east") else (min(spots), max(spots))
        rows.append((edge, layer, label, direction, len(bits), first, last))
    return rows


def supply_rows(level, size, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        for layer in layers:
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            # the full-length shapes are the straps, the end pieces mark the edges
            straps = [s for s in shapes if s[3] - s[1] >= size[0] - 1e-6 or s[4] - s[2] >= size[1] - 1e-6]
            if not straps:
                sys.exit(f"{level}: supply pin {name} has no full-length shape on {layer}")
            horizontal = all(s[3] - s[1] >= size[0] - 1e-6 for s in straps)
            widths = sorted({round((s[4] - s[2]) if horizontal else (s[3] - s[1]), 3) for s in straps})
            centres = sorted(((s[2] + s[4]) / 2 if horizontal else (s[1] + s[3]) / 2) for s in straps)
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append((name, pin["use"].lower(), layer, "east to west" if horizontal else "north to south",
                         len(straps), widths, pitches, centres[0], centres[-1]))
    if not rows:
        sys.exit(f"{level}: the abstract has no supply pins")
    return rows


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = sys.argv[1]
    lines = [".. Generated by scripts/pin_table.py from each level's abstract LEF",
             "   (make pin-tables); edit the generator, not this file.", ""]
    for argument in sys.argv[2:]:
        level, path = argument.split("=", 1)
        size, pins = read_abstract(path)
        signals = signal_rows(level, size, pins)
        title = f"Signal pins of ``{level}``, {size[0]:.2f} x {size[1]:.2f} um"
        lines += [title, "~" * len(title), ""]
        lines += table(("edge", "layer", "pins", "direction", "bits", "from (um)", "to (um)"),
                       [(edge, layer, f"``{label}``", direction, count, f"{low:.2f}", f"{high:.2f}")
                        for edge, layer, label, direction, count, low, high in signals])
        lines += ["", "Positions run along the edge: y for the west and east edges, x for the",
                  "north and south edges, from the level's origin.", ""]
        supplies = supply_rows(level, size, pins)
        title = f"Supply pins of ``{level}``"
        lines += [title, "~" * len(title), ""]
        lines += table(("pin", "use", "layer", "straps run", "straps", "width (um)", "pitch (um)",
                        "first (um)", "last (um)"),
                       [(f"``{name}``", use, layer, run, count, ", ".join(f"{w:.2f}" for w in widths),
                         ", ".join(f"{p:.2f}" for p in pitches) or "-", f"{first:.2f}", f"{last:.2f}")
                        for name, use, layer, run, count, widths, pitches, first, last in supplies])
        lines += [""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
