include = "signoff/kamchatka_lane.limits.toml"
design = "designs/kamchatka_lane.json"

[files]
synth = "build/synth/kamchatka_lane/kamchatka_lane.v"
def = "build/kamchatka_lane/final.def"
gds = "build/kamchatka_lane/kamchatka_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/kamchatka_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamchatka_lane/shift.sdc"]

# first lane budget, one set for all four placed contexts
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition carries the top's test pins, and the lane has no reset bypass of its own, since the top delivers its reset already bypassed"

# the lane is tested where it stands, in the top's bench, which needs the
# frame store's memory
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
