# Release 1.2 routing settings, read after flow/prs/routing.tcl

# The window rows' regions send the context buses east across the first
# bank pair, and with release 1.0's capacity reductions global routing kept
# 425 overflows on the horizontal layers after five extra iterations (M2
# 140, M4 135, M6 146). With these, 5 were left.
set route_layer_adjustments {M2 0.2 M3 0.3 M4 0.15 M5 0.2 M6 0.05 M7 0.1}

# Setup at global route against extraction
# The release run's routed database read 53 ps worse in setup on extracted
# parasitics than at the end of the global route repair (+11.0 ps against
# -42.3 ps, on the context's lookahead paths), so paths are repaired to
# 60 ps there, and RVT cells on paths under 60 ps go back to LVT first.
set route_revert_margin_ps 60
set route_setup_margin_ps 60

# Fanout at global route
# On the second release run every net over 85 loads that a placement
# buffer drives read 297 to 332 ps of slew once extracted, and one with 67
# loads 288 ps, where global route had put them under 240 ps. Repair at
# global route splits nets over this many loads.
set route_max_fanout 64
