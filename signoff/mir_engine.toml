# Top level: implementation settings
include = "signoff/mir_engine.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/top/synth/mir_engine.v"
def = "build/flow/top/final/mir_engine.def"
gds = "build/flow/top/final/mir_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/mir_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "mir_lane"
lef = "build/flow/lane/views/mir_lane.lef"
gds = "build/flow/lane/final/mir_lane.gds"
lib = { slow = "build/flow/lane/views/mir_lane_slow.lib", typical = "build/flow/lane/views/mir_lane_typ.lib", fast = "build/flow/lane/views/mir_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are swapped in and stitched during layout; the RTL only declares their ports"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
reason = "board resets, asserted asynchronously and released through mir_reset_sync of each clock"
modes = ["func"]
