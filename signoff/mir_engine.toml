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

# The extra IHP rules run on one core and took over 85 minutes on this die;
# the main rules still run in full, as at a release over 10,000 cells.
[decks]
extra_rules = false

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

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte-address bits below bit 2 are ignored as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register has a field above bit 15, so the upper half-word of write data and its byte strobes are not stored"

# Release 3.0 takes the die down by reshaping the lane (specification,
# section Floorplan): the die goal of the release, below the locked bound.
[[goal]]
figure = "die_area_um2"
max = 5900000

# Planted faults that only the checks bound into the RTL see (make bound-checks)
[[fault]]
name = "center_minus_four"
patch = "tests/faults/center_minus_four.patch"
command = "make bound-checks"
says = "center_in_range:"
