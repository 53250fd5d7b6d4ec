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
sdc = ["constraints/tcx.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tcx.scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
