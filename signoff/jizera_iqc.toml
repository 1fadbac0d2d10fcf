include = ["signoff/jizera_iqc.limits.toml", "signoff/jizera_iqc_sources.toml"]
design = "design.json"
# the top is 14 times the tile's area and holds its eight GDS copies, so every
# tool's time-out is tripled
patience = 3

[files]
synth = "build/jizera_iqc/synth.v"
odb = "build/jizera_iqc/final.odb"
gds = "build/jizera_iqc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jizera_iqc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jizera_iqc.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "iqc_tile"
lef = "build/iqc_tile/views/iqc_tile.lef"
gds = "build/iqc_tile/final.gds"
lib = { slow = "build/iqc_tile/views/iqc_tile_ss.lib", typical = "build/iqc_tile/views/iqc_tile_tt.lib", fast = "build/iqc_tile/views/iqc_tile_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# views for the chip, copied from the build by make top-views-copy
[[rebuilt]]
committed = "views/jizera_iqc/jizera_iqc.lef"
built = "build/jizera_iqc/views/jizera_iqc.lef"

[[rebuilt]]
committed = "views/jizera_iqc/jizera_iqc_*.lib"
built = "build/jizera_iqc/views/jizera_iqc_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched on the placed database, after synthesis"

[[allow]]
what = "constant_output"
names = ["link_out_index[3]"]
reason = "the interface carries the link word's index in bits 2:0, and bit 3 of link_out_index is always 0 (Jizera-IQC interface, Top ports)"

[[allow]]
what = "unread_input"
names = ["in_xi[0]", "in_xi[1]", "in_xi[2]", "in_xi[3]", "in_xi[4]", "in_xi[5]", "in_xi[7]", "in_xq[0]", "in_xq[1]", "in_xq[2]", "in_xq[3]", "in_xq[4]", "in_xq[5]", "in_xq[6]", "in_xq[7]", "in_yi[0]", "in_yi[1]", "in_yi[2]", "in_yi[3]", "in_yi[4]", "in_yi[5]", "in_yi[6]", "in_yi[7]", "in_yq[0]", "in_yq[1]", "in_yq[2]", "in_yq[3]", "in_yq[4]", "in_yq[5]", "in_yq[6]", "in_yq[7]"]
reason = "sample 0 of each rail word (bits 7:0) is the oldest history sample, which only TAPS = 3 reads; at TAPS = 2 tile k takes samples k+1 to k+5, so synthesis keeps no load on these bits (Jizera-IQC architecture, Tile and Top ports); which of them it removes follows its optimization: in top_route_12 it kept in_xi[6], into the regressor's sample selection beside capture_xi[14], and removed in_xi[1] and in_xi[5], and whether that load can change an output was not checked"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field is wider than 16 bits (the radius is the widest), so bits 31:16 of a write are not stored"

[[allow]]
what = "unread_input"
names = ["link_in_index[3]"]
reason = "the interface carries the link word's index in bits 2:0, and bit 3 of link_in_index is always 0 (Jizera-IQC interface, Top ports)"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "reset pins are asynchronous and each passes a two-flip-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n", "cfg_reset_n"]
reason = "each synchronized reset is synchronized again by two flip-flops into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_request", "core_acknowledge"]
reason = "register handshake: the request and the acknowledge each cross through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_address", "held_wdata"]
reason = "request fields are held in the cfg domain from the request until the acknowledge returns low, and the core copies them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_read_data"]
reason = "core read data is held from the core acknowledge until the next request, and the cfg domain loads reg_rdata only after the synchronized acknowledge"

[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[coverage.exclude]]
module = "register_port_cfg"
text = ["default: begin"]
reason = "the state register holds one of five codes after any reset, so no input leads to an unused code"

[[coverage.exclude]]
module = "skew_unit"
text = ["end else if (square_weight == 1 || square_weight == -1) begin"]
reason = "at TAPS = 2 the centroid weight 2t - (TAPS - 1) is always 1 or -1; the other arms serve TAPS = 3"
