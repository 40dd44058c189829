#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# register groups by RTL name, first match wins
REGISTER_GROUPS = [
    ("taps", re.compile(r"^g_tap\[\d\]\.u_tap\.")),
    ("divide", re.compile(r"^u_divide\.")),
    ("boost", re.compile(r"^u_boost\.")),
    ("table", re.compile(r"^u_table\.")),
    ("input register", re.compile(r"^(taps|frac_line|frac_sample|weight_lateral|weight_range|pixel_inside|pixel_frame_start|pixel_row_end)\[?")),
    ("row and sum registers", re.compile(r"^(row_tap|row_lateral|row_range|weight_sum|weighted_sum)\[")),
    ("estimate and flags", re.compile(r"^(upper|lower|estimate|estimate_\w+|hold_\w+|sum_\w+|carry_flags|g_carry\[\d\]\.flags)[\[$]")),
    ("valid pipelines and output", re.compile(r"^(pixel_stage|inside_stage|out_pixel|out_frame_start|out_row_end)[\[$]")),
]
GROUP_ORDER = [name for name, _ in REGISTER_GROUPS] + ["other registers", "clock tree and gates", "combinational"]
REGISTER_CELL = re.compile(r"^sg13g2_s?df")
GATE_CELL = "sg13g2_slgcp_1"
FILL_CELL = re.compile(r"^sg13g2_(fill|decap|tap|antenna)")
TREE_NAME = re.compile(r"^(clkbuf|clkload|clone_clk)")


def group_of(instance, cell):
    if cell == GATE_CELL or TREE_NAME.match(instance):
        return "clock tree and gates"
    if not REGISTER_CELL.match(cell):
        return "combinational"
    for name, pattern in REGISTER_GROUPS:
        if pattern.match(instance):
            return name
    return "other registers"


# register clock edges from the pin activity that sign-off annotates, against
# one edge per register in every cycle of the free clock
def clock_edges(registers, activity):
    rates = {}
    with open(activity) as handle:
        for line in handle:
            found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if "clk" not in rates:
        sys.exit(f"{activity}: no activity of clk")
    edges = 0.0
    for instance in registers:
        pin = f"{instance}.CLK"
        if pin not in rates:
            sys.exit(f"{activity}: no activity for {pin}")
        edges += rates[pin] / rates["clk"]
    return edges


parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run of the lane")
parser.add_argument("instances", help="power/instances.tsv of the same run")
parser.add_argument("activity", help="activity/activity.tcl of the same run")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    figures = json.load(handle).get("figures", {})
missing = [name for name in FIGURES if name not in figures]
if missing:
    sys.exit(f"figures missing from {arguments.report}: {' '.join(missing)}")

totals = {}
counts = {}
registers = []
with open(arguments.instances) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if FILL_CELL.match(row["cell"]):
            continue
        group = group_of(row["instance"], row["cell"])
        if REGISTER_CELL.match(row["cell"]):
            registers.append(row["instance"])
        totals[group] = totals.get(group, 0.0) + float(row["total_w"]) * 1000.0
        counts[group] = counts.get(group, 0) + 1
if not counts.get("taps"):
    sys.exit(f"{arguments.instances}: no tap registers found")

for name in FIGURES:
    print(f"{name:32s} {figures[name]:9.3f}")
for group in GROUP_ORDER:
    print(f"{group:32s} {totals.get(group, 0.0):9.3f}  ({counts.get(group, 0)} instances)")
print(f"{'sum of instances':32s} {sum(totals.values()):9.3f}")

edges = clock_edges(registers, arguments.activity)
print(f"{'register clock edges':32s} {edges / len(registers):9.3f} of every cycle ({len(registers)} registers)")
print(f"{'register clock edges gated off':32s} {1.0 - edges / len(registers):9.3f}")
