# Pothosa-PRS routing settings, read by the routing and ECO stages

# Global route capacity reductions per layer. At a flat 0.25 the first
# global route ended without overflow, with M2 and M3 at 46% use and M7 at
# 7%. The low layers keep their margin for pin access, and the upper ones
# give some of theirs back to the long nets.
set route_layer_adjustments {M2 0.3 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.1}

# Repair at global route aims past zero: on extracted parasitics the first
# routed database read 30 ps worse in setup than at global route, and up to
# 69 ps over the 320 ps slew limit on nets that global route had passed.
set route_setup_margin_ps 20
set route_slew_margin_pct 25

# The ECO stage repairs on extracted parasitics, where nets that it adds or
# changes have none until they are routed, so it keeps a small margin.
set eco_slew_margin_pct 10

# Plain fill in every flavour, so that each gap takes its neighbours' flavour
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
