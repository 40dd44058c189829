include = "signoff/kamchatka.limits.toml"
design = "designs/kamchatka.json"
patience = 3

[files]
synth = "build/synth/kamchatka/kamchatka.v"
def = "build/kamchatka/final.def"
gds = "build/kamchatka/kamchatka.gds"

# the chip's grid meets the block's TopMetal2 straps at the west and east
# edges of the die, so each strap is fed at both of its ends
[power]
sources.VDD = [
  ["TopMetal2", 2.0, 45.06], ["TopMetal2", 3040.72, 45.06], ["TopMetal2", 2.0, 95.06], ["TopMetal2", 3040.72, 95.06],
  ["TopMetal2", 2.0, 145.06], ["TopMetal2", 3040.72, 145.06], ["TopMetal2", 2.0, 195.06], ["TopMetal2", 3040.72, 195.06],
  ["TopMetal2", 2.0, 245.06], ["TopMetal2", 3040.72, 245.06], ["TopMetal2", 2.0, 295.06], ["TopMetal2", 3040.72, 295.06],
  ["TopMetal2", 2.0, 345.06], ["TopMetal2", 3040.72, 345.06], ["TopMetal2", 2.0, 395.06], ["TopMetal2", 3040.72, 395.06],
  ["TopMetal2", 2.0, 445.06], ["TopMetal2", 3040.72, 445.06], ["TopMetal2", 2.0, 495.06], ["TopMetal2", 3040.72, 495.06],
  ["TopMetal2", 2.0, 545.06], ["TopMetal2", 3040.72, 545.06], ["TopMetal2", 2.0, 595.06], ["TopMetal2", 3040.72, 595.06],
  ["TopMetal2", 2.0, 645.06], ["TopMetal2", 3040.72, 645.06], ["TopMetal2", 2.0, 695.06], ["TopMetal2", 3040.72, 695.06],
  ["TopMetal2", 2.0, 745.06], ["TopMetal2", 3040.72, 745.06], ["TopMetal2", 2.0, 795.06], ["TopMetal2", 3040.72, 795.06],
  ["TopMetal2", 2.0, 845.06], ["TopMetal2", 3040.72, 845.06], ["TopMetal2", 2.0, 895.06], ["TopMetal2", 3040.72, 895.06],
  ["TopMetal2", 2.0, 945.06], ["TopMetal2", 3040.72, 945.06], ["TopMetal2", 2.0, 995.06], ["TopMetal2", 3040.72, 995.06],
  ["TopMetal2", 2.0, 1045.06], ["TopMetal2", 3040.72, 1045.06], ["TopMetal2", 2.0, 1095.06], ["TopMetal2", 3040.72, 1095.06],
  ["TopMetal2", 2.0, 1145.06], ["TopMetal2", 3040.72, 1145.06], ["TopMetal2", 2.0, 1195.06], ["TopMetal2", 3040.72, 1195.06],
  ["TopMetal2", 2.0, 1245.06], ["TopMetal2", 3040.72, 1245.06], ["TopMetal2", 2.0, 1295.06], ["TopMetal2", 3040.72, 1295.06],
  ["TopMetal2", 2.0, 1345.06], ["TopMetal2", 3040.72, 1345.06], ["TopMetal2", 2.0, 1395.06], ["TopMetal2", 3040.72, 1395.06],
  ["TopMetal2", 2.0, 1445.06], ["TopMetal2", 3040.72, 1445.06], ["TopMetal2", 2.0, 1495.06], ["TopMetal2", 3040.72, 1495.06],
  ["TopMetal2", 2.0, 1545.06], ["TopMetal2", 3040.72, 1545.06], ["TopMetal2", 2.0, 1595.06], ["TopMetal2", 3040.72, 1595.06],
  ["TopMetal2", 2.0, 1645.06], ["TopMetal2", 3040.72, 1645.06], ["TopMetal2", 2.0, 1695.06], ["TopMetal2", 3040.72, 1695.06],
  ["TopMetal2", 2.0, 1745.06], ["TopMetal2", 3040.72, 1745.06], ["TopMetal2", 2.0, 1795.06], ["TopMetal2", 3040.72, 1795.06],
  ["TopMetal2", 2.0, 1845.06], ["TopMetal2", 3040.72, 1845.06], ["TopMetal2", 2.0, 1895.06], ["TopMetal2", 3040.72, 1895.06],
  ["TopMetal2", 2.0, 1945.06], ["TopMetal2", 3040.72, 1945.06], ["TopMetal2", 2.0, 1995.06], ["TopMetal2", 3040.72, 1995.06],
  ["TopMetal2", 2.0, 2045.06], ["TopMetal2", 3040.72, 2045.06], ["TopMetal2", 2.0, 2095.06], ["TopMetal2", 3040.72, 2095.06],
  ["TopMetal2", 2.0, 2145.06], ["TopMetal2", 3040.72, 2145.06],
]
sources.VSS = [
  ["TopMetal2", 2.0, 20.06], ["TopMetal2", 3040.72, 20.06], ["TopMetal2", 2.0, 70.06], ["TopMetal2", 3040.72, 70.06],
  ["TopMetal2", 2.0, 120.06], ["TopMetal2", 3040.72, 120.06], ["TopMetal2", 2.0, 170.06], ["TopMetal2", 3040.72, 170.06],
  ["TopMetal2", 2.0, 220.06], ["TopMetal2", 3040.72, 220.06], ["TopMetal2", 2.0, 270.06], ["TopMetal2", 3040.72, 270.06],
  ["TopMetal2", 2.0, 320.06], ["TopMetal2", 3040.72, 320.06], ["TopMetal2", 2.0, 370.06], ["TopMetal2", 3040.72, 370.06],
  ["TopMetal2", 2.0, 420.06], ["TopMetal2", 3040.72, 420.06], ["TopMetal2", 2.0, 470.06], ["TopMetal2", 3040.72, 470.06],
  ["TopMetal2", 2.0, 520.06], ["TopMetal2", 3040.72, 520.06], ["TopMetal2", 2.0, 570.06], ["TopMetal2", 3040.72, 570.06],
  ["TopMetal2", 2.0, 620.06], ["TopMetal2", 3040.72, 620.06], ["TopMetal2", 2.0, 670.06], ["TopMetal2", 3040.72, 670.06],
  ["TopMetal2", 2.0, 720.06], ["TopMetal2", 3040.72, 720.06], ["TopMetal2", 2.0, 770.06], ["TopMetal2", 3040.72, 770.06],
  ["TopMetal2", 2.0, 820.06], ["TopMetal2", 3040.72, 820.06], ["TopMetal2", 2.0, 870.06], ["TopMetal2", 3040.72, 870.06],
  ["TopMetal2", 2.0, 920.06], ["TopMetal2", 3040.72, 920.06], ["TopMetal2", 2.0, 970.06], ["TopMetal2", 3040.72, 970.06],
  ["TopMetal2", 2.0, 1020.06], ["TopMetal2", 3040.72, 1020.06], ["TopMetal2", 2.0, 1070.06], ["TopMetal2", 3040.72, 1070.06],
  ["TopMetal2", 2.0, 1120.06], ["TopMetal2", 3040.72, 1120.06], ["TopMetal2", 2.0, 1170.06], ["TopMetal2", 3040.72, 1170.06],
  ["TopMetal2", 2.0, 1220.06], ["TopMetal2", 3040.72, 1220.06], ["TopMetal2", 2.0, 1270.06], ["TopMetal2", 3040.72, 1270.06],
  ["TopMetal2", 2.0, 1320.06], ["TopMetal2", 3040.72, 1320.06], ["TopMetal2", 2.0, 1370.06], ["TopMetal2", 3040.72, 1370.06],
  ["TopMetal2", 2.0, 1420.06], ["TopMetal2", 3040.72, 1420.06], ["TopMetal2", 2.0, 1470.06], ["TopMetal2", 3040.72, 1470.06],
  ["TopMetal2", 2.0, 1520.06], ["TopMetal2", 3040.72, 1520.06], ["TopMetal2", 2.0, 1570.06], ["TopMetal2", 3040.72, 1570.06],
  ["TopMetal2", 2.0, 1620.06], ["TopMetal2", 3040.72, 1620.06], ["TopMetal2", 2.0, 1670.06], ["TopMetal2", 3040.72, 1670.06],
  ["TopMetal2", 2.0, 1720.06], ["TopMetal2", 3040.72, 1720.06], ["TopMetal2", 2.0, 1770.06], ["TopMetal2", 3040.72, 1770.06],
  ["TopMetal2", 2.0, 1820.06], ["TopMetal2", 3040.72, 1820.06], ["TopMetal2", 2.0, 1870.06], ["TopMetal2", 3040.72, 1870.06],
  ["TopMetal2", 2.0, 1920.06], ["TopMetal2", 3040.72, 1920.06], ["TopMetal2", 2.0, 1970.06], ["TopMetal2", 3040.72, 1970.06],
  ["TopMetal2", 2.0, 2020.06], ["TopMetal2", 3040.72, 2020.06], ["TopMetal2", 2.0, 2070.06], ["TopMetal2", 3040.72, 2070.06],
  ["TopMetal2", 2.0, 2120.06], ["TopMetal2", 3040.72, 2120.06],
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
