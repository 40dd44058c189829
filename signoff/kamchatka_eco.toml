include = "signoff/kamchatka.limits.toml"
design = "designs/kamchatka_eco.json"
patience = 3

[files]
synth = "build/synth/kamchatka_eco/kamchatka.v"
def = "build/kamchatka_eco/final.def"
gds = "build/kamchatka_eco/kamchatka.gds"

# the chip's grid meets the block's TopMetal2 straps at the west and east
# edges of the die, so each strap is fed at both of its ends. The two lists
# are generated from the final DEF by scripts/power_sources.py (make
# power-sources)
[power]
sources.VDD = [
  ["TopMetal2", 2.00, 45.06], ["TopMetal2", 3003.76, 45.06], ["TopMetal2", 2.00, 95.06], ["TopMetal2", 3003.76, 95.06],
  ["TopMetal2", 2.00, 145.06], ["TopMetal2", 3003.76, 145.06], ["TopMetal2", 2.00, 195.06], ["TopMetal2", 3003.76, 195.06],
  ["TopMetal2", 2.00, 245.06], ["TopMetal2", 3003.76, 245.06], ["TopMetal2", 2.00, 295.06], ["TopMetal2", 3003.76, 295.06],
  ["TopMetal2", 2.00, 345.06], ["TopMetal2", 3003.76, 345.06], ["TopMetal2", 2.00, 395.06], ["TopMetal2", 3003.76, 395.06],
  ["TopMetal2", 2.00, 445.06], ["TopMetal2", 3003.76, 445.06], ["TopMetal2", 2.00, 495.06], ["TopMetal2", 3003.76, 495.06],
  ["TopMetal2", 2.00, 545.06], ["TopMetal2", 3003.76, 545.06], ["TopMetal2", 2.00, 595.06], ["TopMetal2", 3003.76, 595.06],
  ["TopMetal2", 2.00, 645.06], ["TopMetal2", 3003.76, 645.06], ["TopMetal2", 2.00, 695.06], ["TopMetal2", 3003.76, 695.06],
  ["TopMetal2", 2.00, 745.06], ["TopMetal2", 3003.76, 745.06], ["TopMetal2", 2.00, 795.06], ["TopMetal2", 3003.76, 795.06],
  ["TopMetal2", 2.00, 845.06], ["TopMetal2", 3003.76, 845.06], ["TopMetal2", 2.00, 895.06], ["TopMetal2", 3003.76, 895.06],
  ["TopMetal2", 2.00, 945.06], ["TopMetal2", 3003.76, 945.06], ["TopMetal2", 2.00, 995.06], ["TopMetal2", 3003.76, 995.06],
  ["TopMetal2", 2.00, 1045.06], ["TopMetal2", 3003.76, 1045.06], ["TopMetal2", 2.00, 1095.06], ["TopMetal2", 3003.76, 1095.06],
  ["TopMetal2", 2.00, 1145.06], ["TopMetal2", 3003.76, 1145.06], ["TopMetal2", 2.00, 1195.06], ["TopMetal2", 3003.76, 1195.06],
  ["TopMetal2", 2.00, 1245.06], ["TopMetal2", 3003.76, 1245.06], ["TopMetal2", 2.00, 1295.06], ["TopMetal2", 3003.76, 1295.06],
  ["TopMetal2", 2.00, 1345.06], ["TopMetal2", 3003.76, 1345.06], ["TopMetal2", 2.00, 1395.06], ["TopMetal2", 3003.76, 1395.06],
  ["TopMetal2", 2.00, 1445.06], ["TopMetal2", 3003.76, 1445.06], ["TopMetal2", 2.00, 1495.06], ["TopMetal2", 3003.76, 1495.06],
  ["TopMetal2", 2.00, 1545.06], ["TopMetal2", 3003.76, 1545.06], ["TopMetal2", 2.00, 1595.06], ["TopMetal2", 3003.76, 1595.06],
  ["TopMetal2", 2.00, 1645.06], ["TopMetal2", 3003.76, 1645.06], ["TopMetal2", 2.00, 1695.06], ["TopMetal2", 3003.76, 1695.06],
  ["TopMetal2", 2.00, 1745.06], ["TopMetal2", 3003.76, 1745.06], ["TopMetal2", 2.00, 1795.06], ["TopMetal2", 3003.76, 1795.06],
  ["TopMetal2", 2.00, 1845.06], ["TopMetal2", 3003.76, 1845.06], ["TopMetal2", 2.00, 1895.06], ["TopMetal2", 3003.76, 1895.06],
  ["TopMetal2", 2.00, 1945.06], ["TopMetal2", 3003.76, 1945.06], ["TopMetal2", 2.00, 1995.06], ["TopMetal2", 3003.76, 1995.06],
  ["TopMetal2", 2.00, 2045.06], ["TopMetal2", 3003.76, 2045.06], ["TopMetal2", 2.00, 2095.06], ["TopMetal2", 3003.76, 2095.06],
]
sources.VSS = [
  ["TopMetal2", 2.00, 20.06], ["TopMetal2", 3003.76, 20.06], ["TopMetal2", 2.00, 70.06], ["TopMetal2", 3003.76, 70.06],
  ["TopMetal2", 2.00, 120.06], ["TopMetal2", 3003.76, 120.06], ["TopMetal2", 2.00, 170.06], ["TopMetal2", 3003.76, 170.06],
  ["TopMetal2", 2.00, 220.06], ["TopMetal2", 3003.76, 220.06], ["TopMetal2", 2.00, 270.06], ["TopMetal2", 3003.76, 270.06],
  ["TopMetal2", 2.00, 320.06], ["TopMetal2", 3003.76, 320.06], ["TopMetal2", 2.00, 370.06], ["TopMetal2", 3003.76, 370.06],
  ["TopMetal2", 2.00, 420.06], ["TopMetal2", 3003.76, 420.06], ["TopMetal2", 2.00, 470.06], ["TopMetal2", 3003.76, 470.06],
  ["TopMetal2", 2.00, 520.06], ["TopMetal2", 3003.76, 520.06], ["TopMetal2", 2.00, 570.06], ["TopMetal2", 3003.76, 570.06],
  ["TopMetal2", 2.00, 620.06], ["TopMetal2", 3003.76, 620.06], ["TopMetal2", 2.00, 670.06], ["TopMetal2", 3003.76, 670.06],
  ["TopMetal2", 2.00, 720.06], ["TopMetal2", 3003.76, 720.06], ["TopMetal2", 2.00, 770.06], ["TopMetal2", 3003.76, 770.06],
  ["TopMetal2", 2.00, 820.06], ["TopMetal2", 3003.76, 820.06], ["TopMetal2", 2.00, 870.06], ["TopMetal2", 3003.76, 870.06],
  ["TopMetal2", 2.00, 920.06], ["TopMetal2", 3003.76, 920.06], ["TopMetal2", 2.00, 970.06], ["TopMetal2", 3003.76, 970.06],
  ["TopMetal2", 2.00, 1020.06], ["TopMetal2", 3003.76, 1020.06], ["TopMetal2", 2.00, 1070.06], ["TopMetal2", 3003.76, 1070.06],
  ["TopMetal2", 2.00, 1120.06], ["TopMetal2", 3003.76, 1120.06], ["TopMetal2", 2.00, 1170.06], ["TopMetal2", 3003.76, 1170.06],
  ["TopMetal2", 2.00, 1220.06], ["TopMetal2", 3003.76, 1220.06], ["TopMetal2", 2.00, 1270.06], ["TopMetal2", 3003.76, 1270.06],
  ["TopMetal2", 2.00, 1320.06], ["TopMetal2", 3003.76, 1320.06], ["TopMetal2", 2.00, 1370.06], ["TopMetal2", 3003.76, 1370.06],
  ["TopMetal2", 2.00, 1420.06], ["TopMetal2", 3003.76, 1420.06], ["TopMetal2", 2.00, 1470.06], ["TopMetal2", 3003.76, 1470.06],
  ["TopMetal2", 2.00, 1520.06], ["TopMetal2", 3003.76, 1520.06], ["TopMetal2", 2.00, 1570.06], ["TopMetal2", 3003.76, 1570.06],
  ["TopMetal2", 2.00, 1620.06], ["TopMetal2", 3003.76, 1620.06], ["TopMetal2", 2.00, 1670.06], ["TopMetal2", 3003.76, 1670.06],
  ["TopMetal2", 2.00, 1720.06], ["TopMetal2", 3003.76, 1720.06], ["TopMetal2", 2.00, 1770.06], ["TopMetal2", 3003.76, 1770.06],
  ["TopMetal2", 2.00, 1820.06], ["TopMetal2", 3003.76, 1820.06], ["TopMetal2", 2.00, 1870.06], ["TopMetal2", 3003.76, 1870.06],
  ["TopMetal2", 2.00, 1920.06], ["TopMetal2", 3003.76, 1920.06], ["TopMetal2", 2.00, 1970.06], ["TopMetal2", 3003.76, 1970.06],
  ["TopMetal2", 2.00, 2020.06], ["TopMetal2", 3003.76, 2020.06], ["TopMetal2", 2.00, 2070.06], ["TopMetal2", 3003.76, 2070.06],
  ["TopMetal2", 2.00, 2120.06], ["TopMetal2", 3003.76, 2120.06],
]

[[mode]]
name = "func"
sdc = ["constraints/kamchatka/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamchatka/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "kamchatka_lane"
lef = "build/kamchatka_lane/views/kamchatka_lane.lef"
lib = { slow = "build/kamchatka_lane/views/kamchatka_lane_slow.lib", typical = "build/kamchatka_lane/views/kamchatka_lane_typ.lib", fast = "build/kamchatka_lane/views/kamchatka_lane_fast.lib" }
gds = "build/kamchatka_lane/kamchatka_lane.gds"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and is sampled by the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the synchronizer and the tester holds rst_n inactive"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the top's clock tree and a lane's"

# ECO 1 on release 1.0's final layout
# the ECO adds cells in free sites and routes their nets again; the logic,
# the netlist and the base layers change with the function
[frozen]
start = "build/kamchatka/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "functional ECO 1 (frame-end flag) on the release 1.0 top, which has no spare cells"

[[goal]]
figure = "cells_moved"
max = 0

# the resynthesis of the patched RTL holds 117 cells more than release 1.0's
# synthesis (22,210 against 22,093), which bounds what the change may add
[[goal]]
figure = "cells_added"
max = 117
