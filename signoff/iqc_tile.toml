include = "signoff/iqc_tile.limits.toml"
design = "designs/iqc_tile.json"

[files]
synth = "build/iqc_tile/synth.v"
odb = "build/iqc_tile/final.odb"
gds = "build/iqc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_tile.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched on the placed database, after synthesis"

[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
