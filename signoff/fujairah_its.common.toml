# Fujairah-ITS sign-off settings shared by both speed grades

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

# Scan is stitched after placement; functional comparison holds the test inputs
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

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
