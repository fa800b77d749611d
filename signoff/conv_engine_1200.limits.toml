# conv_engine, 1.2 GHz grade: the same top, outline and ports as the
# 1.06 GHz design, with four strip_unit partitions, closed at 833 ps.
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"

# The specification's macro power at 1.06 GHz, scaled by 943/833 to the
# faster clock
[power.macro_mw]
fakeram_256x128 = 5.66

[timing]
max_delay_ns = 0.833           # bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0                # APB at 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# The NoC side keeps its 470 ps at the faster clock.
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["s_apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]         # any other synchronous port, as the NoC side
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_tile_cycles"   # steady-state cycles per tile of one partition
max = 256

# Outline of the 1.06 GHz design, so that either grade fits the same slot
[[goal]]
figure = "die_width_um"
min = 424.439
max = 424.441

[[goal]]
figure = "die_height_um"
min = 265.679
max = 265.681

[[goal]]
figure = "die_area_um2"
min = 112764.7
max = 112765.7
