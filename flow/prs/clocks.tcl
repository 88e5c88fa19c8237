# Pothosa-PRS clock settings, read by the clock tree stage

set clock_ports {clk hclk}

# tree cells, LVT like the flops
set tree_root_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tree_wire_layer M5
set tree_route_layers {M4 M7}

# The macros need 50 ps of hold at every corner, so their clock pins leave
# the balanced tree and take the clock ahead of the flops that feed them.
# The lead shrinks to about 0.6 of its SS value at FF and is set for 60 ps
# there, about 100 ps at SS.
set macro_clock_lead_ff_ps 60
set macro_clock_lead_ss_ps 100

# Each macro gets its own clock buffer, fed from the tree net whose
# arrival best fits the lead. Every micrometre from that net's driver counts
# as this many ps of misfit, which keeps the feed short. The buffer and its
# feed are first estimated at 20 ps at FF.
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_buffer_ps 20
set macro_tap_ps_per_um 0.5

# hold repair
set hold_margin_ps 10
set setup_margin_ps 0

# The kit's hold buffers are barred with the other *xp* cells. Hold repair
# after the tree may use them.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures when it is read. read_design reads it before any parasitics
# exist, so each stage after the tree reads it again once its parasitics are
# estimated or extracted, and the budgets follow the tree as it is timed there.
proc budgets_follow_tree {} {
  read_sdc constraints/prs.sdc
}
