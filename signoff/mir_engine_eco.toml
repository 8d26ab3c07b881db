# Top after the port ECO: implementation settings
# The ECO starts from release 1.0's routed top, and its layout keeps that
# top's outline, pins and placement. Its own cells are excepted below.
include = "signoff/mir_engine.limits.toml"
design = "eco/design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco/synth/mir_engine.v"
def = "build/eco/final/mir_engine.def"
gds = "build/eco/final/mir_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/mir_engine_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_engine_eco_shift.sdc"]

# The extra IHP rules run in a configuration of their own.
[decks]
extra_rules = false

[frozen]
start = "build/flow/top/final/mir_engine.def"
keep = ["outline", "pins", "pin_order", "placement"]
except = [
    "_12883_", "_12884_", "_12885_", "_14014_", "_15369_", "_20796_",
    "_23626_", "_24154_", "_24155_", "_24162_", "_24163_", "_24164_",
    "_24165_", "_24166_", "_24167_", "_24168_", "_24169_", "_24170_",
    "_24171_", "_24172_", "_24173_", "_24174_", "_24175_", "_24176_",
    "_24177_", "_24269_", "_24271_", "_24272_", "_24273_", "_24274_",
    "_24275_", "_24278_", "_24279_", "_24280_", "_24288_", "_24289_",
    "_24290_", "_24292_", "_24293_", "_24294_", "_24295_", "_24296_",
    "_24297_", "_24298_", "_24300_", "_24301_", "_24302_", "_24303_",
    "_24304_", "_24305_", "_24306_", "_24706_", "_24707_", "_24708_",
    "_24709_", "_24869_", "_24872_", "_24881_", "_24882_", "_24883_",
    "hold5819", "hold5829", "hold6170", "hold6171", "hold6172", "hold6173",
    "hold6178", "hold6179", "hold6180", "hold6181", "hold6182", "hold6183",
    "hold6184", "hold6185", "hold6186", "hold6187", "hold6188", "hold6189",
    "hold6190", "hold6191", "hold6192", "hold6193", "hold6194", "hold6195",
    "hold6196", "hold6197", "hold6198", "hold6199", "hold6200", "hold6201",
    "hold6202", "hold6203", "hold6204", "hold6205", "hold6206", "hold6207",
    "hold6208", "hold6209", "hold6210", "hold6211", "hold6212", "hold6213",
    "hold6214", "hold6215", "hold6216", "hold6217", "hold6218", "hold6219",
    "hold6220", "hold6221", "hold6222", "hold6223", "hold6224", "hold6225",
    "hold6226", "hold6227", "hold6228", "hold6229", "hold6230", "hold6231",
    "hold6232", "hold6233", "hold6234", "hold6235", "hold6236", "hold6237",
    "hold6238", "hold6239", "hold6240", "hold6241", "hold6248", "hold6249",
    "hold6272", "hold6273", "hold6276", "hold6277", "hold6280", "hold6284",
    "hold6755", "hold7386", "hold7388", "hold7389", "hold7483", "hold7572",
    "hold7573", "hold7574", "hold7708", "hold7710", "hold7730", "hold7734",
    "hold7739", "hold7771", "hold7795", "hold7835", "hold7841", "hold7868",
    "hold7922", "hold8138", "hold8145", "hold8163", "hold8196", "hold8201",
    "hold8213", "hold8268", "hold8302", "hold8375", "hold8383", "hold8384",
    "hold8404", "hold8458", "hold8466", "hold8506", "input1000", "input1001",
    "input1002", "input1003", "input1004", "input1005", "input1006", "input1007",
    "input1008", "input1009", "input1010", "input1011", "input1012", "input1013",
    "input1014", "input1015", "input1016", "input1017", "input1018", "input1019",
    "input1020", "input1021", "input1022", "input1023", "input1024", "input1025",
    "input1026", "input1027", "input1028", "input1029", "input854", "input855",
    "input856", "input857", "input858", "input859", "input860", "input861",
    "input862", "input863", "input864", "input865", "input866", "input867",
    "input868", "input869", "input870", "input871", "input872", "input873",
    "input874", "input875", "input876", "input877", "input878", "input879",
    "input880", "input881", "input882", "input883", "input884", "input885",
    "input886", "input887", "input888", "input889", "input890", "input891",
    "input892", "input893", "input894", "input895", "input896", "input897",
    "input898", "input899", "input900", "input901", "input902", "input903",
    "input904", "input905", "input906", "input907", "input908", "input909",
    "input910", "input911", "input912", "input913", "input914", "input915",
    "input916", "input917", "input918", "input965", "input966", "input967",
    "input968", "input969", "input970", "input971", "input972", "input973",
    "input974", "input975", "input976", "input977", "input978", "input979",
    "input980", "input981", "input982", "input983", "input984", "input985",
    "input986", "input987", "input988", "input989", "input990", "input991",
    "input992", "input993", "input994", "input995", "input996", "input997",
    "input998", "input999", "output1031", "output1146",
]
reason = "release 1.0 cells that the import stage found driving nothing once their loads had moved to the new port registers and cones, and removed: the old port paths' hold delays and buffers and the logic of the replaced sequencer and ready cones (build/eco/diff/import.txt lists them)"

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
