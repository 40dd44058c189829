#!/usr/bin/env python3
"""Write the top's supply sources into its sign-off configuration.

The chip's grid meets each TopMetal2 strap of the final DEF at both ends, so
every strap gets a source 2 um inside the west and the east die edge. With
--check the configuration is only compared, and a difference fails.
"""
import re
import sys

LAYER = "TopMetal2"
INSET_UM = 2.0


def straps(def_path):
    units = None
    net = None
    found = {"VDD": [], "VSS": []}
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW) " + LAYER + r" \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                match = stripe.search(line)
                if match and net in found:
                    x0, y0, x1, y1 = (int(value) for value in match.groups())
                    if y0 != y1:
                        sys.exit(f"{LAYER} strap of {net} at x {x0} is not horizontal")
                    found[net].append((min(x0, x1), max(x0, x1), y0))
    if units is None:
        sys.exit(f"{def_path} has no UNITS line")
    for net, shapes in found.items():
        if not shapes:
            sys.exit(f"{def_path} has no {LAYER} strap of {net}")
    return units, found


def sources_block(units, found):
    lines = []
    for net in ("VDD", "VSS"):
        points = []
        for x0, x1, y in sorted(found[net], key=lambda shape: shape[2]):
            for x in (x0 / units + INSET_UM, x1 / units - INSET_UM):
                points.append(f'["{LAYER}", {x:.2f}, {y / units:.2f}]')
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    return lines


def main():
    arguments = sys.argv[1:]
    check = arguments[:1] == ["--check"]
    if check:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit("usage: power_sources.py [--check] FINAL_DEF SIGNOFF_TOML")
    def_path, toml_path = arguments
    units, found = straps(def_path)
    block = sources_block(units, found)

    with open(toml_path) as handle:
        lines = handle.read().split("\n")
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("sources.VDD = ["))
        vss = next(i for i, line in enumerate(lines) if line.startswith("sources.VSS = ["))
        last = next(i for i in range(vss, len(lines)) if lines[i] == "]")
    except StopIteration:
        sys.exit(f"{toml_path} has no sources.VDD and sources.VSS lists to replace")
    if check:
        if lines[first:last + 1] != block:
            sys.exit(f"{toml_path}: the supply sources differ from the straps of {def_path}")
        print(f"{toml_path}: the supply sources match the straps of {def_path}")
        return
    lines[first:last + 1] = block
    with open(toml_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{toml_path}: {len(found['VDD'])} VDD and {len(found['VSS'])} VSS straps on {LAYER}")


if __name__ == "__main__":
    main()
