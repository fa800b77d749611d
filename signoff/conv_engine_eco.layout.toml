# conv_engine after the rounding ECO: the signed-off top with the changed partition's views

# The top's DEF is a copy of the signed-off one, beside the GDS that merges
# it with the changed partition. Sign-off takes no [frozen] table whose start
# equals the final layout, so the top has none, and the partition's abstract
# is held to the signed-off outline and pins by tools/eco.mk instead.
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
