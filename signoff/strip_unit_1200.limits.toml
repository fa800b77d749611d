# strip_unit, 1.2 GHz grade: the same partition and outline as the 1.06 GHz
# design, closed at 833 ps. Port budgets are the partition's own and stand in
# its configuration, not here.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[routing]
top_layer = "M6"

# The specification's macro power at 1.06 GHz, scaled by 943/833 to the
# faster clock
[power.macro_mw]
fakeram_256x64 = 3.40
fakeregfile_32x46 = 1.70

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Outline of the 1.06 GHz design, so that either grade fits the same top
[[goal]]
figure = "die_width_um"
min = 153.575
max = 153.577

[[goal]]
figure = "die_height_um"
min = 125.279
max = 125.281

[[goal]]
figure = "die_area_um2"
min = 19239.5
max = 19240.5
