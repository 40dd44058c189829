#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

GROUPS = [
    ("SRAMs", re.compile(r"^u_frame_store\.u_sram_\d\.u_macro$")),
    ("lanes", re.compile(r"^u_lane_\d$")),
]
TREE_NAMES = re.compile(r"^(clkbuf|early|clock)")
TREE_CELLS = {"sg13g2_slgcp_1"}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def group_of(instance, cell):
    for name, pattern in GROUPS:
        if pattern.match(instance):
            return name
    if TREE_NAMES.match(instance) or cell in TREE_CELLS:
        return "top clock tree and clock gates"
    return "top logic"


parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("instances", help="power/instances.tsv of the same run")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    figures = json.load(handle).get("figures", {})
missing = [name for name in FIGURES if name not in figures]
if missing:
    sys.exit(f"figures missing from {arguments.report}: {' '.join(missing)}")

# groups from the instance table
totals = {}
counts = {}
with open(arguments.instances) as handle:
    rows = csv.DictReader(handle, delimiter="\t")
    for row in rows:
        group = group_of(row["instance"], row["cell"])
        totals[group] = totals.get(group, 0.0) + float(row["total_w"]) * 1000.0
        counts[group] = counts.get(group, 0) + 1
if "SRAMs" not in totals or counts["SRAMs"] != 8:
    sys.exit(f"{arguments.instances}: expected 8 SRAM instances, found {counts.get('SRAMs', 0)}")

for name in FIGURES:
    print(f"{name:32s} {figures[name]:9.2f}")
# the table gives a lane no power of its own; sign-off counts each lane in
# the macro figure with the power of the lane's run
if totals.get("lanes", 0.0) == 0.0:
    totals["lanes"] = figures["macro_power_mw"] - totals["SRAMs"]
for group in ["SRAMs", "lanes", "top logic", "top clock tree and clock gates"]:
    print(f"{group:32s} {totals.get(group, 0.0):9.2f}  ({counts.get(group, 0)} instances)")
