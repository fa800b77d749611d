# strip_unit at 1.2 GHz: the shipped function (half-to-even rounding) from
# the patched copy of the sources, laid out again at 833 ps in the released
# outline. The bench is the changed design's, with the grade's clock.
include = ["signoff/strip_unit_1200.limits.toml", "signoff/strip_unit_1200.sources.toml"]
design = "build/grade/designs/strip_unit.json"

[files]
synth = "build/strip_unit_1200/synth.v"
def = "build/strip_unit_1200/final.def"
gds = "build/strip_unit_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/strip_unit_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/strip_unit_1200.shift.sdc"]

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
# The derivation at 833 ps is in the grade's plan. clk_en ends on the root
# clock gate, and the top takes 60% of what is left after the tree.
[[timing.port]]
name = ["clk_en"]
modes = ["func"]
input_ns = [0.0, 0.30]

# The scan ports cross the spine to and from the top's scan ports, which keep
# 470 ps of their own.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# Every other port is registered at the pin, and the top takes 60% of the
# period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
