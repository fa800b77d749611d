# strip_unit after the late change (half-to-even rounding), its RTL and bench
# from the patched copy that make eco-src writes. The layout include holds the
# ECO's files, its frozen start and its own goals.
include = ["signoff/strip_unit.limits.toml", "signoff/strip_unit.sources.toml", "signoff/strip_unit_eco.layout.toml"]
design = "build/eco/src/designs/strip_unit.json"

[[mode]]
name = "func"
sdc = ["constraints/strip_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/strip_unit.shift.sdc"]

# Memories
# The kit's register-file model has other ports and ORs its writes, so all
# memories simulate with our own models.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/sim/models/fakeregfile_32x46.v"]

# Structure
# ReLU leaves every output in 0 to 127, so the top bit of each channel's byte
# is tied low.
[[allow]]
what = "constant_output"
names = ["out_data[7]", "out_data[15]", "out_data[23]", "out_data[31]", "out_data[39]", "out_data[47]", "out_data[55]", "out_data[63]", "out_data[71]", "out_data[79]", "out_data[87]", "out_data[95]", "out_data[103]", "out_data[111]", "out_data[119]", "out_data[127]"]
reason = "the top bit of each output byte is the sign of a value after ReLU, always 0"

# The partition follows its own band-step schedule from the round-start tag,
# so it does not read the layer tag that rides with the weights.
[[allow]]
what = "unread_input"
names = ["bc_layer"]
reason = "the strip sequencer derives the layer from its own schedule; the tag is kept at the port as the interface defines it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and chains are stitched after the first global placement"

# Port budgets
# clk_en ends on that gate. From the mean arrival it has about 600 ps (the
# period less insertion, gate setup and uncertainty), of which the top takes
# 60%.
[[timing.port]]
name = ["clk_en"]
modes = ["func"]
input_ns = [0.0, 0.36]

# Every other port is registered at the pin and its partner register at the
# top sits within 25 um, so the top takes 60% of the period and we keep 40%.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
