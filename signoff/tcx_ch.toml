include = "signoff/tcx_ch.limits.toml"
design = "designs/tcx_ch.json"

[files]
synth = "build/tcx_ch/1_synth.v"
odb = "build/tcx_ch/6_final.odb"
gds = "build/tcx_ch/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tcx_ch.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tcx_ch.scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
