include = "signoff/tcx_ch.limits.toml"
design = "designs/tcx_ch.json"

[files]
synth = "build/tcx_ch/1_synth.v"
odb = "build/tcx_ch/8_final.odb"
gds = "build/tcx_ch/8_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tcx_ch.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tcx_ch.scan.sdc"]

# port budgets of the partition, as its constraints set them
# capture stream, timed at the pin as at the die
[[timing.port]]
name = ["rx_data*", "rx_flags*", "rx_valid"]
modes = ["func"]
input_ns = [0.25, 0.45]
against = "pin"

# reset, resync and configuration from top registers
[[timing.port]]
name = ["core_rst", "resync", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# outputs registered at the east edge
[[timing.port]]
name = ["out_data*", "out_valid", "resync_ack", "active", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.70]

# test ports, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
