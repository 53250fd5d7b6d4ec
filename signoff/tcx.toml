include = "signoff/tcx.limits.toml"
design = "designs/tcx.json"

# the register block clock is edge-aligned with core_clk at half its rate
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/tcx/1_synth.v"
odb = "build/tcx/8_final.odb"
gds = "build/tcx/8_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "tcx_ch"
lef = "build/tcx_ch/abstract/tcx_ch.lef"
gds = "build/tcx_ch/8_final.gds"
lib = { slow = "build/tcx_ch/abstract/tcx_ch_SS.lib", typical = "build/tcx_ch/abstract/tcx_ch_TT.lib", fast = "build/tcx_ch/abstract/tcx_ch_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tcx.func.sdc", "constraints/scan_enable.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tcx.scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# register block
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access, unmapped and read-only addresses included, is answered with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are word-aligned and hold at most bits 10 to 0, so address bits 1 and 0, write data bits 7 to 4 and 31 to 11 and the strobes of bytes 2 and 3 are never used"

# clock-domain crossings of the top's own
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset", "u_core_reset_sync.sync_stage1"]
reason = "the core reset is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["axi_reset", "u_axi_reset_sync.sync_stage1"]
reason = "the register reset is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx*_rst_n"]
to = ["u_ch*.rx_rst_n"]
reason = "each capture reset goes straight to its partition, whose own run checks the synchronizers behind the pin"
