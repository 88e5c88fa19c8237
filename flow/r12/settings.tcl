# Release 1.2 implementation settings, read after flow/prs/setup.tcl

# Window rows
# Each window row's 256 flops and clock gate are held in a region of their
# own (inclusive, so that the row's load and context muxes may sit inside
# too). Row 0 of each context stacks west of the engine's first bank pair,
# row 1 runs along the pair's inner side. Each region is 247.5 um2, so the
# row's 93.6 um2 of flops fill 38% of it.
set window_region_area 247.5
set window_west_zone {37.4 59.9}
set window_inner_zone_start 37.4

# Clock tree
# Leaves of up to 30 sinks within 20 um: 14.7 fF of clock pins and about
# 4 fF of wire on a BUFx8, 26 ps of slew at TT against the 60 ps limit.
set r12_tree_root_buffer BUFx16f_ASAP7_75t_L
set r12_tree_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set r12_tree_sink_buffer BUFx8_ASAP7_75t_L
set r12_tree_sink_cluster_size 30
set r12_tree_sink_cluster_diameter 20
set r12_tree_gate_cluster_size 4
set r12_tree_gate_cluster_diameter 30

# Hold repair margin at both corners
set r12_hold_margin_ps 10

# Leakage
# Logic cells whose worst slack at SS is at least this much take their RVT
# twin; the step stops each round at the first endpoint under the margin.
set leakage_slack_ps 120
set leakage_setup_margin_ps 25
set leakage_rounds 3

# Electrical repair
# Long nets of many loads read 20 to 70 ps faster at global route than once
# extracted, so repair keeps nets short and narrow from placement on.
set r12_max_fanout 20
set r12_max_wire_um 60
