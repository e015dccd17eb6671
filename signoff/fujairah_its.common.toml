# Fujairah-ITS sign-off settings shared by release 1.0 and its ECO

# reg_clk is core_clk divided by two in the chip's clock controller and rises
# with it, so paths between the two are timed as synchronous
related_clocks = [["core_clk", "reg_clk"]]

# Macros: the kit's views with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan is stitched after placement; functional comparison holds the test inputs
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

# Power for the static IR check: memory BIST over the longest run of its march
# in which all eleven macros are accessed in every cycle, the heavier of the two
# workloads, each macro at one access a cycle, fed at the bump points. The
# sources are those that flow/pdn.tcl writes to ir_sources.toml.
[power]
workload = "test=bist"
from_ns = "bist_all_start_ns"
to_ns = "bist_all_end_ns"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_64x256 = 4.5
sources.VDD = [["M9", 33.076, 13.360], ["M9", 33.076, 20.360], ["M9", 33.076, 27.360], ["M9", 27.636, 13.360], ["M9", 27.636, 20.360], ["M9", 27.636, 27.360], ["M9", 22.196, 13.360], ["M9", 22.196, 20.360], ["M9", 22.196, 27.360], ["M9", 87.476, 63.360], ["M9", 87.476, 70.360], ["M9", 87.476, 77.360], ["M9", 82.036, 63.360], ["M9", 82.036, 70.360], ["M9", 82.036, 77.360], ["M9", 76.596, 63.360], ["M9", 76.596, 70.360], ["M9", 76.596, 77.360], ["M9", 71.156, 63.360], ["M9", 71.156, 70.360], ["M9", 71.156, 77.360], ["M9", 136.436, 13.360], ["M9", 136.436, 20.360], ["M9", 136.436, 27.360], ["M9", 130.996, 13.360], ["M9", 130.996, 20.360], ["M9", 130.996, 27.360], ["M9", 125.556, 13.360], ["M9", 125.556, 20.360], ["M9", 125.556, 27.360], ["M9", 120.116, 13.360], ["M9", 120.116, 20.360], ["M9", 120.116, 27.360], ["M9", 185.396, 63.360], ["M9", 185.396, 70.360], ["M9", 185.396, 77.360], ["M9", 179.956, 63.360], ["M9", 179.956, 70.360], ["M9", 179.956, 77.360], ["M9", 174.516, 63.360], ["M9", 174.516, 70.360], ["M9", 174.516, 77.360], ["M9", 169.076, 63.360], ["M9", 169.076, 70.360], ["M9", 169.076, 77.360], ["M9", 234.356, 13.360], ["M9", 234.356, 20.360], ["M9", 234.356, 27.360], ["M9", 228.916, 13.360], ["M9", 228.916, 20.360], ["M9", 228.916, 27.360], ["M9", 223.476, 13.360], ["M9", 223.476, 20.360], ["M9", 223.476, 27.360], ["M9", 218.036, 13.360], ["M9", 218.036, 20.360], ["M9", 218.036, 27.360], ["M9", 283.316, 63.360], ["M9", 283.316, 70.360], ["M9", 283.316, 77.360], ["M9", 277.876, 63.360], ["M9", 277.876, 70.360], ["M9", 277.876, 77.360], ["M9", 272.436, 63.360], ["M9", 272.436, 70.360], ["M9", 272.436, 77.360], ["M9", 337.716, 13.360], ["M9", 337.716, 20.360], ["M9", 337.716, 27.360], ["M9", 332.276, 13.360], ["M9", 332.276, 20.360], ["M9", 332.276, 27.360], ["M9", 326.836, 13.360], ["M9", 326.836, 20.360], ["M9", 326.836, 27.360], ["M9", 321.396, 13.360], ["M9", 321.396, 20.360], ["M9", 321.396, 27.360]]
sources.VSS = [["M9", 35.796, 63.360], ["M9", 35.796, 70.360], ["M9", 35.796, 77.360], ["M9", 30.356, 63.360], ["M9", 30.356, 70.360], ["M9", 30.356, 77.360], ["M9", 24.916, 63.360], ["M9", 24.916, 70.360], ["M9", 24.916, 77.360], ["M9", 19.476, 63.360], ["M9", 19.476, 70.360], ["M9", 19.476, 77.360], ["M9", 84.756, 13.360], ["M9", 84.756, 20.360], ["M9", 84.756, 27.360], ["M9", 79.316, 13.360], ["M9", 79.316, 20.360], ["M9", 79.316, 27.360], ["M9", 73.876, 13.360], ["M9", 73.876, 20.360], ["M9", 73.876, 27.360], ["M9", 68.436, 13.360], ["M9", 68.436, 20.360], ["M9", 68.436, 27.360], ["M9", 133.716, 63.360], ["M9", 133.716, 70.360], ["M9", 133.716, 77.360], ["M9", 128.276, 63.360], ["M9", 128.276, 70.360], ["M9", 128.276, 77.360], ["M9", 122.836, 63.360], ["M9", 122.836, 70.360], ["M9", 122.836, 77.360], ["M9", 182.676, 13.360], ["M9", 182.676, 20.360], ["M9", 182.676, 27.360], ["M9", 177.236, 13.360], ["M9", 177.236, 20.360], ["M9", 177.236, 27.360], ["M9", 171.796, 13.360], ["M9", 171.796, 20.360], ["M9", 171.796, 27.360], ["M9", 237.076, 63.360], ["M9", 237.076, 70.360], ["M9", 237.076, 77.360], ["M9", 231.636, 63.360], ["M9", 231.636, 70.360], ["M9", 231.636, 77.360], ["M9", 226.196, 63.360], ["M9", 226.196, 70.360], ["M9", 226.196, 77.360], ["M9", 220.756, 63.360], ["M9", 220.756, 70.360], ["M9", 220.756, 77.360], ["M9", 286.036, 13.360], ["M9", 286.036, 20.360], ["M9", 286.036, 27.360], ["M9", 280.596, 13.360], ["M9", 280.596, 20.360], ["M9", 280.596, 27.360], ["M9", 275.156, 13.360], ["M9", 275.156, 20.360], ["M9", 275.156, 27.360], ["M9", 269.716, 13.360], ["M9", 269.716, 20.360], ["M9", 269.716, 27.360], ["M9", 334.996, 63.360], ["M9", 334.996, 70.360], ["M9", 334.996, 77.360], ["M9", 329.556, 63.360], ["M9", 329.556, 70.360], ["M9", 329.556, 77.360], ["M9", 324.116, 63.360], ["M9", 324.116, 70.360], ["M9", 324.116, 77.360], ["M9", 318.676, 63.360], ["M9", 318.676, 70.360], ["M9", 318.676, 77.360]]

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and reg_clk flops"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]", "mreq_addr[0]", "mreq_addr[1]", "mreq_addr[2]", "mreq_addr[3]", "mreq_addr[4]"]
reason = "every AXI response is OKAY, and memory requests are 32-byte aligned"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[16]", "res_data[17]", "res_data[18]", "res_data[19]", "res_data[20]", "res_data[21]", "res_data[22]", "res_data[23]", "res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]"]
reason = "byte offsets of word-aligned AXI addresses, and reserved fields of the command and residency formats"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "the BIST start bit, a level in the TAP clock, enters the core clock through its_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.active", "u_mbist.done", "u_mbist.draining", "u_mbist.fail", "u_mbist.pass"]
reason = "BIST status levels, each through its own its_sync into the TAP clock, read only after done"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_n"]
modes = ["func", "bist"]
reason = "the core reset pin, synchronized for assertion and release by two core_clk flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.meta_n"]
modes = ["func", "bist"]
reason = "the register port reset pin, synchronized for assertion and release by two reg_clk flops"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the resets come straight from their pins, held by the tester"
