# strip_unit after the rounding ECO: the changed layout, what stays as signed off, and the ECO's own bounds

# The netlist of the patched RTL is the reference of the equivalence check.
[files]
synth = "build/strip_unit_eco/synth.v"
def = "build/strip_unit_eco/final.def"
gds = "build/strip_unit_eco/final.gds"

[frozen]
start = "build/strip_unit/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_output_transform.u_requantizer._3530_", "u_output_transform.u_requantizer._3611_"]
reason = "the two gates that fed only the old rounding of result[0] drive nothing once the register takes the new cone, and the ECO removes them"

# The specification allows 3% of the partition's instances to change. The
# signed-off count is the changed design's cells less those added, plus
# those removed.
[[goal]]
figure = "eco_changed_percent"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
