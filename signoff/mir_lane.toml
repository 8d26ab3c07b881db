# Lane partition: implementation settings
include = "signoff/mir_lane.limits.toml"
design = "designs/mir_lane.json"

[files]
synth = "build/flow/lane/synth/mir_lane.v"
def = "build/flow/lane/final/mir_lane.def"
gds = "build/flow/lane/final/mir_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/mir_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Lane port budgets: 3.5 ns outside each way, against the lane's mean clock arrival
[[timing.port]]
name = ["rst_n", "bc_*", "cfg_*", "rq_*", "ro_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched during layout; the RTL only declares their ports"

[[allow]]
what = "unread_input"
names = ["bc_data[0]", "bc_data[1]", "bc_data[2]"]
reason = "the broadcast word carries the whole 8-bit SEM pixel and the lane quantizes it to its top five bits"

# Port-level testbench of the lane on its own
[[extra_bench]]
top = "mir_lane_tb"
files = ["tb/mir_lane_tb.sv"]
defines = ["FUNCTIONAL"]
plusargs = [
  "+test=accumulate +seed=1",
  "+test=one_bin +seed=2",
  "+test=reset_points +seed=3",
  "+test=clear_pass +seed=4",
  "+test=test_mode +seed=5",
  "+test=requests +seed=6",
  "+test=reset_points +seed=7",
  "+test=one_bin +seed=8",
]

# Planted faults that only the checks bound into the RTL see (make bound-checks)
[[fault]]
name = "readout_collision"
patch = "tests/faults/readout_collision.patch"
command = "make bound-checks"
says = "no_readout_collision:"

[[fault]]
name = "enable_early"
patch = "tests/faults/enable_early.patch"
command = "make bound-checks"
says = "enable_covers_pipeline:"
