# strip_unit at 1.2 GHz: settings that differ from the released design's

# Scan
# Each chain starts and ends at the registers nearest its scan pins, because
# the scan outputs cross the spine to the top's ports within 640 ps of the
# 833 ps period.
set scan_ends_at_ports 1

# Clock tree
# Chains are stitched again leaf by leaf once the tree stands (in ps), and
# hold repair may use the kit's delay cells, as at the top.
set scan_order_window 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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
# The chains' heads are LVT, and their scan inputs meet hold with 3 ps kept
# through up to eight SLVT buffers instead of delay cells, because each
# buffer adds some 9 ps at FF and the room between setup and hold is 10 ps
set scan_head_flavour L
set scan_head_buffer BUFx3_ASAP7_75t_SL
set scan_head_buffer_limit 8
set scan_head_hold_target 3
