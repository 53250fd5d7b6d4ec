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
sdc = ["constraints/tcx_ch.func.sdc", "constraints/scan_enable.func.sdc"]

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

# slot header fields that the top fills
[[allow]]
what = "constant_output"
names = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]", "out_data[8]", "out_data[9]", "out_data[10]", "out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]", "out_data[22]", "out_data[23]", "out_data[24]", "out_data[25]", "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "the channel, time and kind fields of the slot header (bits 15 to 0 and 31 to 22) are filled by the top's staging, so the partition drives them as constants"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["capture_enable", "stop_ack", "u_elastic_buffer.read_gray", "u_elastic_buffer.u_write_pointer_sync.d"]
reason = "the capture enable and the stop acknowledgement are levels, and the elastic buffer's read and write pointers are Gray-coded, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_seen.sync_stage1", "u_elastic_buffer.rx_reset", "u_elastic_buffer.u_rx_reset_sync.sync_stage1"]
reason = "the capture reset is asynchronous and reaches only the rx reset synchronizer and the core-side synchronizer that reports it"

[[crossing]]
scheme = "reset"
from = ["flush_request"]
reason = "the flush request from core_clk clears the write side through its own rx_clk synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.entry"]
to = ["beat_data", "beat_flags", "beat_mark"]
reason = "an elastic buffer entry is read on core_clk only after the synchronized write pointer shows it, two or more core cycles after its write"
