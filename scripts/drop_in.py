#!/usr/bin/env python3
"""usage: drop_in.py [--added PATTERN ...] OLD.lef NEW.lef OLD.def NEW.def [OLD_LANE.lef NEW_LANE.lef]"""
import fnmatch
import re
import sys


# antenna figures follow the wiring and are not compared
def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.strip().rstrip(";").split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name is not None and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name is not None and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name is not None and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                pins[name]["shapes"].append((layer, tuple(words[1:5])))
    if size is None or not pins:
        sys.exit(f"{path}: no size or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def read_layout(path):
    die = None
    macros = {}
    pattern = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+|kamchatka_lane) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.split()[1:]
            found = pattern.match(line)
            if found:
                macros[found.group(1)] = found.group(2, 3, 4, 5)
    if die is None or not macros:
        sys.exit(f"{path}: no die area or no macros")
    return die, macros


def compare_abstracts(old_lef, new_lef, differences, added=()):
    old_size, old_pins = read_abstract(old_lef)
    new_size, new_pins = read_abstract(new_lef)
    if old_size != new_size:
        differences.append(f"size of {new_lef}: {old_size} against {new_size}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} is missing from {new_lef}")
        elif name not in old_pins and any(fnmatch.fnmatchcase(name, pattern) for pattern in added):
            print(f"pin {name} is added in {new_lef}, as the release names")
        elif name not in old_pins:
            differences.append(f"pin {name} is new in {new_lef}")
        elif old_pins[name] != new_pins[name]:
            differences.append(f"pin {name}: {old_pins[name]} against {new_pins[name]}")
    return len(old_pins)


# pins that the new release adds to the top on purpose
arguments = sys.argv[1:]
added = []
while arguments[:1] == ["--added"] and len(arguments) > 1:
    added.append(arguments[1])
    arguments = arguments[2:]
if len(arguments) not in (4, 6):
    sys.exit(__doc__)
old_lef, new_lef, old_def, new_def = arguments[0:4]
differences = []
pin_count = compare_abstracts(old_lef, new_lef, differences, added)
lane_pins = ""
if len(arguments) == 6:
    # the lane's pins are reported with their own prefix, and the lane adds none
    lane_differences = []
    lane_count = compare_abstracts(arguments[4], arguments[5], lane_differences)
    differences += [f"lane {line}" for line in lane_differences]
    lane_pins = f", {lane_count} lane pins"

old_die, old_macros = read_layout(old_def)
new_die, new_macros = read_layout(new_def)
if old_die != new_die:
    differences.append(f"die area {old_die} against {new_die}")
for name in sorted(set(old_macros) | set(new_macros)):
    if old_macros.get(name) != new_macros.get(name):
        differences.append(f"macro {name}: {old_macros.get(name)} against {new_macros.get(name)}")

for line in differences:
    print(line)
print(f"{pin_count} pins{lane_pins} and {len(old_macros)} macros compared, {len(differences)} differences")
sys.exit(1 if differences else 0)
