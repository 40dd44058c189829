include = "signoff/kamchatka.limits.toml"
design = "designs/kamchatka.json"
patience = 3

[files]
synth = "build/synth/kamchatka/kamchatka.v"
def = "build/kamchatka/place.def"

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
gds = "build/kamchatka_lane/final.gds"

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
