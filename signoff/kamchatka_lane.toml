include = "signoff/kamchatka_lane.limits.toml"
design = "designs/kamchatka_lane.json"

# the run whose activity gives power: the workload, or with
# -D activity=memory_power the memory test, in which the lanes take no pixel
[vars]
activity = "workload"

[power]
workload = "+test=$activity"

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

# the lane budget, revised once from the worst placed context; the same
# figures stand in constraints/kamchatka_lane/budget.sdc
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [-0.1, 4.3]

[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [-0.3, 1.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.8, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 7.6]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 16.7]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.8, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 22.6]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.3, 18.8]

# release 3.0's power goal in the workload run through u_lane_0; release 2.0's
# lane drew 12.11 mW
[[goal]]
figure = "power_mw"
max = 9.5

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
model = ["tb/kamchatka_sram_fault_pkg.sv", "tb/kamchatka_sram_faults.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
