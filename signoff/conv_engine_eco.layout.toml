# conv_engine after the rounding ECO: the signed-off top with the changed partition's views

# The top's DEF is a copy of the signed-off one, beside the GDS that merges
# it with the changed partition. Sign-off takes no [frozen] start that equals
# the final layout ("frozen.start is the final layout itself"), so the top is
# held to its signed-off netlist here, in the four kinds that a netlist start
# serves. Its outline, pins, pin order and placement are the signed-off DEF
# by construction, and tools/eco.mk checks that the changed top's abstract
# equals the frozen top's and that the partition's abstract keeps its
# signed-off outline and pins.
[files]
synth = "build/conv_engine/synth.v"
def = "build/conv_engine_eco/final.def"
gds = "build/conv_engine_eco/final.gds"

[[macro]]
name = "strip_unit"
lef = "build/strip_unit_eco/strip_unit.lef"
gds = "build/strip_unit_eco/final.gds"
lib = { slow = "build/strip_unit_eco/strip_unit_slow.lib", typical = "build/strip_unit_eco/strip_unit_typical.lib", fast = "build/strip_unit_eco/strip_unit_fast.lib" }
report = "build/signoff_strip_unit_eco/report.json"

[frozen]
start = "build/conv_engine/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

# The late change leaves the top's own cells as signed off.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
