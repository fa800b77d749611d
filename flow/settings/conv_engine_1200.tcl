# conv_engine at 1.2 GHz: settings that differ from the released design's

# Clock tree
# At 833 ps the 91 ps of skew that the released tree left is 11% of the
# period. The tree is evened out again once the memories hang on it, before
# any hold repair.
set clock_balance_skew 25

# Repair
# Hold repair mends the ends that miss its margin and pads no others, since
# the padding of ends that met the margin at global routing was what sign-off
# later read as surplus.
set hold_repair_misses_only 1

# Routed ECO
# Hold cells on paths that the extracted wires show to meet hold by more than
# the cell adds, with 8 ps kept, are taken out before the repair, in up to
# four passes. Behind an input port 25 ps are kept, because sign-off's
# reference register for the port budgets is not the router's, and its early
# arrival read up to 13 ps later on the AXI read data.
set hold_recovery_keep 8
set hold_recovery_port_keep 25
set hold_recovery_passes 4

# Sign-off read the weight macros' clock pins 11 ps later than the routed
# ECO's own extraction, against 4 ps at the registers that feed them, and 11
# of their data pins then missed hold by up to 2.3 ps at FF where the ECO read
# +7.7 ps. Over the 1,104 macro inputs the ECO's slack was 7.8 ps higher on
# average and 14.6 ps at most. The ECO therefore times hold at those clock
# pins with 18 ps of uncertainty, 10 ps above the SDC's 8 ps, which with its
# 5 ps hold margin covers 15 ps of that gap.
set eco_macro_hold_uncertainty 18

# Routed ECO, output ports
# The AXI outputs' budgets count from the mean clock arrival at the
# registers. Flat timing counts the partitions' registers too, which puts
# that mean some 50 ps earlier than the top alone sees it, and the first
# mended layout missed by 5.0 ps flat on m_axi_wdata[105] while the top met.
# The routed ECO therefore asks 60 ps more of these ports than the SDC's 470.
set eco_output_ports m_axi_*
set eco_output_budget 470
set eco_output_setup_extra 60
