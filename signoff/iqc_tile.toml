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
