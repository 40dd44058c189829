#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
TIES = ("tie0", "tie1", "tie2")
FILLER_PREFIX = "sg13g2_fill_"
DECAP_PREFIX = "sg13g2_decap_"
ANTENNA_CELL = "sg13g2_antennanp"
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | SWAPPED_ORIENTS
PLACEMENTS = ("PLACED", "FIXED", "COVER")
GAPS_PER_BLOCK = 4_000_000


class LayoutError(Exception):
    pass


def read_lef(paths):
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read the LEF {path}: {error.strerror}")
        with handle:
            name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    cells[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] == "CLASS" and cells[name]["class"] is None:
                    cells[name]["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    try:
                        cells[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                    except ValueError:
                        raise LayoutError(f"{path}: cannot read the size of {name}")
    return {name: cell for name, cell in cells.items() if cell["class"] == "CORE" and cell["size"]}


# component statements
# every statement runs to its semicolon and may span lines, and each of its
# options must be one that is read here, so that nothing is skipped unseen
def parse_component(tokens, line_number):
    def fail(reason):
        raise LayoutError(f"line {line_number}: {reason}: {' '.join(tokens)} ;")

    if len(tokens) < 3 or tokens[0] != "-":
        fail("not a component statement")
    component = {"name": tokens[1], "master": tokens[2], "status": "UNPLACED", "point": None, "orient": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(f"expected an option at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        arguments = []
        while index < len(tokens) and tokens[index] != "+":
            arguments.append(tokens[index])
            index += 1
        if keyword in PLACEMENTS:
            if len(arguments) != 5 or arguments[0] != "(" or arguments[3] != ")" or arguments[4] not in ORIENTS:
                fail(f"cannot read the {keyword} place")
            try:
                component["point"] = (int(arguments[1]), int(arguments[2]))
            except ValueError:
                fail(f"cannot read the {keyword} place")
            component["status"] = keyword
            component["orient"] = arguments[4]
        elif keyword == "UNPLACED":
            if arguments:
                fail("unexpected words after UNPLACED")
            component["status"] = "UNPLACED"
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            if len(arguments) != 1:
                fail(f"cannot read {keyword}")
        elif keyword == "HALO":
            if len(arguments) - (arguments[:1] == ["SOFT"]) != 4:
                fail("cannot read HALO")
        elif keyword == "ROUTEHALO":
            if len(arguments) != 3:
                fail("cannot read ROUTEHALO")
        elif keyword == "PROPERTY":
            if not arguments or len(arguments) % 2:
                fail("cannot read PROPERTY")
        else:
            fail(f"unknown option {keyword}")
    return component


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read the DEF {path}: {error.strerror}")
    units = None
    die = None
    declared = None
    components = []
    tokens = []
    start_line = 0
    ended = False
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) < 4 or not words[3].isdigit():
                        raise LayoutError(f"line {line_number}: cannot read UNITS DISTANCE")
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise LayoutError(f"line {line_number}: cannot read DIEAREA")
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise LayoutError(f"line {line_number}: cannot read the COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if tokens:
                    raise LayoutError(f"line {start_line}: component statement without its semicolon")
                ended = True
                break
            if not tokens:
                start_line = line_number
            # parentheses may touch their numbers
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            comment = next((index for index, word in enumerate(words) if word.startswith("#")), len(words))
            for word in words[:comment]:
                if word == ";":
                    components.append(parse_component(tokens, start_line))
                    tokens = []
                    start_line = line_number
                elif word.endswith(";") and word != ";":
                    tokens.append(word[:-1])
                    components.append(parse_component(tokens, start_line))
                    tokens = []
                    start_line = line_number
                else:
                    tokens.append(word)
    if declared is None:
        raise LayoutError(f"{path} has no COMPONENTS section")
    if not ended:
        raise LayoutError(f"{path}: the COMPONENTS section has no END")
    if units is None:
        raise LayoutError(f"{path} has no UNITS DISTANCE line")
    if die is None:
        raise LayoutError(f"{path} has no DIEAREA")
    if len(components) != declared:
        raise LayoutError(f"{path}: COMPONENTS declares {declared} components, {len(components)} were read")
    return units, die, components


def centre(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in SWAPPED_ORIENTS:
        width, height = height, width
    x, y = component["point"]
    return x / units + width / 2, y / units + height / 2


# nearest spare of one kind by Manhattan distance, a block of logic cells at a time
def nearest(logic, spares):
    distance = np.empty(len(logic))
    which = np.empty(len(logic), dtype=int)
    size = max(1, GAPS_PER_BLOCK // len(spares))
    for first in range(0, len(logic), size):
        block = logic[first:first + size]
        gaps = np.abs(block[:, None, 0] - spares[None, :, 0]) + np.abs(block[:, None, 1] - spares[None, :, 1])
        which[first:first + size] = np.argmin(gaps, axis=1)
        distance[first:first + size] = gaps[np.arange(len(block)), which[first:first + size]]
    return distance, which


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def check(arguments):
    faults = []
    lines = []
    cells = read_lef(arguments.lef)
    if not cells:
        raise LayoutError("the LEFs hold no standard cell")
    units, die, components = read_def(arguments.def_path)
    kinds = arguments.kinds

    # sort the components
    spares = []
    logic = []
    others = {"filler": 0, "decap": 0, "antenna": 0, "macro": 0}
    for component in components:
        master = component["master"]
        match = SPARE_NAME.match(component["name"])
        if component["name"].startswith("spare_"):
            if not match:
                faults.append(f"{component['name']} is not named spare_<column>_<row>_<kind>")
                continue
            column, row, kind = match.groups()
            if kind not in kinds and kind not in TIES:
                faults.append(f"{component['name']} is of no known kind ({kind})")
                continue
            if master not in cells:
                faults.append(f"spare {component['name']} is a {master}, not a standard cell of the kit")
                continue
            if component["status"] != "FIXED":
                faults.append(f"spare {component['name']} is {component['status']}, not FIXED")
            if component["point"] is None:
                continue
            component["group"] = f"spare_{column}_{row}"
            component["kind"] = kind
            component["centre"] = centre(component, cells, units)
            spares.append(component)
        elif master not in cells:
            others["macro"] += 1
        elif master.startswith(FILLER_PREFIX):
            others["filler"] += 1
        elif master.startswith(DECAP_PREFIX):
            others["decap"] += 1
        elif master == ANTENNA_CELL:
            others["antenna"] += 1
        elif component["point"] is None:
            faults.append(f"logic cell {component['name']} is not placed")
        else:
            component["centre"] = centre(component, cells, units)
            logic.append(component)

    die_um = [value / units for value in die]
    lines.append(f"spare cells of {arguments.def_path}")
    lines.append(f"die {die_um[2] - die_um[0]:.2f} x {die_um[3] - die_um[1]:.2f} um, reach {arguments.reach:g} um")
    lines.append(f"kinds {' '.join(kinds)}")
    lines.append(f"components {len(components)}: logic cells {len(logic)}, spares {len(spares)}, "
                 f"fillers {others['filler']}, decaps {others['decap']}, antenna diodes {others['antenna']}, "
                 f"macros {others['macro']}")

    # groups
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    order = sorted(groups, key=lambda name: tuple(int(part) for part in name.split("_")[1:]))
    rows = []
    for name in order:
        members = groups[name]
        present = [spare["kind"] for spare in members]
        for kind in list(kinds) + list(TIES):
            count = present.count(kind)
            if count == 0:
                faults.append(f"group {name} lacks its {kind}")
            elif count > 1:
                faults.append(f"group {name} holds {count} of {kind}")
        for spare in sorted(members, key=lambda spare: (spare["point"][1], spare["point"][0])):
            x, y = spare["point"]
            rows.append([name, spare["kind"], spare["master"], f"{x / units:.2f}", f"{y / units:.2f}",
                         spare["orient"], spare["status"]])
        for spare in members:
            x, y = spare["centre"]
            if not (die_um[0] <= x <= die_um[2] and die_um[1] <= y <= die_um[3]):
                faults.append(f"spare {spare['name']} lies outside the die")
    lines.append("")
    lines.append(f"spare groups: {len(groups)}")
    lines.extend(table(rows, ["group", "kind", "master", "x", "y", "orient", "status"]))

    # counts by kind
    rows = []
    for kind in list(kinds) + list(TIES):
        members = [spare for spare in spares if spare["kind"] == kind]
        masters = sorted({spare["master"] for spare in members})
        rows.append([kind, len(members), " ".join(masters) or "-"])
    lines.append("")
    lines.append("spares by kind")
    lines.extend(table(rows, ["kind", "count", "masters"]))

    if not spares:
        faults.append("the layout has no spare cells")
    else:
        present = {spare["kind"] for spare in spares}
        faults.extend(f"kind {kind} has no spare" for kind in kinds if kind not in present)

    # distances
    if logic:
        points = np.array([component["centre"] for component in logic])
        rows = []
        for kind in kinds:
            members = [spare for spare in spares if spare["kind"] == kind]
            if not members:
                rows.append([kind, "-", "-", "-", "-", "-"])
                continue
            targets = np.array([spare["centre"] for spare in members])
            distance, which = nearest(points, targets)
            worst = int(np.argmax(distance))
            cell = logic[worst]
            spare = members[which[worst]]
            p50, p99 = np.percentile(distance, [50, 99])
            rows.append([kind, f"{p50:.1f}", f"{p99:.1f}", f"{distance[worst]:.1f}",
                         f"{cell['name']} ({cell['master']}) at {points[worst][0]:.2f} {points[worst][1]:.2f}",
                         spare["name"]])
            if distance[worst] > arguments.reach:
                over = int(np.count_nonzero(distance > arguments.reach))
                faults.append(f"kind {kind}: {cell['name']} is {distance[worst]:.1f} um from the nearest spare "
                              f"{spare['name']}, over the reach of {arguments.reach:g} um "
                              f"({over} logic cells over)")
        lines.append("")
        lines.append("distance from the centre of each logic cell to the nearest spare, um")
        lines.extend(table(rows, ["kind", "p50", "p99", "largest", "cell that sees it", "nearest spare"]))
    else:
        faults.append("the layout has no logic cells")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout and their reach")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="cell LEFs")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a spare, um")
    parser.add_argument("--kinds", nargs="+", action="extend", required=True, help="spare kinds")
    parser.add_argument("--report", required=True, help="report file")
    arguments = parser.parse_args()
    arguments.kinds = [kind for words in arguments.kinds for kind in words.split()]

    try:
        lines, faults = check(arguments)
    except LayoutError as error:
        lines, faults = [f"spare cells of {arguments.def_path}"], [str(error)]
    lines.append("")
    if faults:
        lines.append(f"faults: {len(faults)}")
        lines.extend(faults)
    lines.append("FAIL" if faults else "PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"spare_reach: {fault}", file=sys.stderr)
    print(f"spare_reach: {arguments.def_path}: {'FAIL' if faults else 'PASS'}, report {arguments.report}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
