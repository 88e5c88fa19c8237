# Release 1.2 implementation settings, read after flow/prs/setup.tcl

# Window rows
# Row 0 of an engine's four contexts shares a region west of the first bank
# pair, row 1 a region along the pair's inner side, each of 990 um2, so that
# the rows' 373 um2 of flops fill 38% of it and the context muxes fit
# between them.
set window_region_area 247.5
set window_west_zone {37.4 59.9}
set window_inner_zone_start 37.4
set window_grouping rows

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

# Tree nets longer than this get repeaters; BUFx16f nets of 60 to 80 um
# read 65 to 81 ps of slew at SS without them.
set r12_tree_max_wire_um 60

# Sign-off's port register limit: 5% of the clk period, or 30 ps if wider
set r12_port_skew_limit_ps 53.3

# Chain ends are port registers too, so each is kept within this of the mean
set scan_end_target_ps 25

# Hold repair margin at both corners
set r12_hold_margin_ps 10

# Leakage, after the tree's setup repair
# Logic cells and flops whose outputs have at least the slack of a round at
# SS take their RVT twin, 28 to 35% slower. Cells on paths left under the
# margin go back to LVT before the next round.
set leakage_slack_ps 120
set leakage_setup_margin_ps 25

# Electrical repair
# Long nets read up to 70 ps faster at global route than once extracted, so
# repair keeps wires under 125 um from placement on, the shortest length at
# which the resizer finds a buffer no slower than the wire (RSZ-0065). At
# 60 um it added 2,021 buffers at placement. A fanout limit would add about
# 2,500 buffers (scan_en alone 684 at 20 loads).
set r12_max_wire_um 125
