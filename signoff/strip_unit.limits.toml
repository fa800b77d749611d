# strip_unit: the hardened partition, placed four times in conv_engine.
# Targets of the specification. Port budgets are the partition's own and
# stand in its configuration, not here.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_32x46 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Outline, fixed at RTL freeze: 54% of the placeable rows of the frozen
# scan netlist (core 149.256 x 120.960 um inside a 2.16 um margin)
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
