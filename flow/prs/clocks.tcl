# Pothosa-PRS clock settings, read by the clock tree stage

set clock_ports {clk hclk}

# tree cells, LVT like the flops
set tree_root_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tree_wire_layer M5
set tree_route_layers {M4 M7}

# Leaf clusters
# A window row's 256 flops straddle a bank pair. With the default clusters
# a few leaf nets crossed a macro and reached 134 ps of slew at SS once
# routed, so clusters are kept small and tight.
set tree_sink_cluster_size 12
set tree_sink_cluster_diameter 25
set tree_gate_cluster_size 4
set tree_gate_cluster_diameter 30

# The clock ports are 130 to 150 um from the tree roots at the register
# centroids, and that wire was left unbuffered.
set tree_port_wire_um 40

# Sign-off holds clock pins to 60 ps at TT. Wire slew at TT is about 0.95 of
# that at SS, so the tree stage aims at 45 ps at SS on placement wires and
# the ECO stage at 55 ps at SS on extracted ones.
set tree_sink_slew_ps 45
set eco_sink_slew_ps 55
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Size up the driver of every clock net with a register sink slower than
# limit_ps at SS, one step a call. Returns the number of nets over.
proc size_clock_drivers {limit_ps stage} {
  global clock_upsize
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit_ps} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $slow_nets $net] || [dict get $slow_nets $net] < $slew} {
        dict set slow_nets $net $slew
      }
    }
  }
  dict for {net slew} $slow_nets {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[dict exists $clock_upsize $master]} {
      replace_cell $inst [dict get $clock_upsize $master]
      puts [format "%s: clock net %s, sink slew %.1f ps at SS, driver %s from %s to %s" $stage $net $slew \
        [get_full_name $inst] $master [dict get $clock_upsize $master]]
    } else {
      puts [format "%s: clock net %s, sink slew %.1f ps at SS, driver %s (%s) has no larger size here" $stage $net $slew \
        [get_full_name $inst] $master]
    }
  }
  puts "$stage: [dict size $slow_nets] clock nets over $limit_ps ps at SS"
  return [dict size $slow_nets]
}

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
set macro_clock_buffer BUFx8_ASAP7_75t_L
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
