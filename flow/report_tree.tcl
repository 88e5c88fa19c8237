# Clock tree figures of one database: latency, the spread inside each
# clock-gate group and the clock pin slew. Run by hand:
#   BUILD_DIR=build/prs TREE_DB=build/prs/7_eco.odb TREE_SPEF=build/prs/7_eco.spef \
#     openroad -no_init -exit flow/report_tree.tcl
source flow/setup.tcl
source flow/prs/clocks.tcl
set ::clock_tree_built 1
read_design $::env(TREE_DB)
if {[info exists ::env(TREE_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TREE_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
read_sdc constraints/prs.sdc

# The clock gate above a register clock pin, or the clock port
proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return [get_full_name $net]
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return unknown
}

# Latency
foreach clock $clock_ports {
  set late 0.0
  set early 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  puts [format "tree: %s %d register clock pins, mean arrival %.1f ps at SS, %.1f ps at FF" $clock \
    [llength $pins] [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

# Spread inside each gate group of flops, and clock pin slew at SS
set groups {}
set worst_slew 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  # macros take the clock early on purpose
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    dict lappend groups [gate_of $pin] [get_property $pin arrival_max_rise]
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 55} {
    incr over
  }
}
set spreads {}
dict for {gate arrivals} $groups {
  set sorted [lsort -real $arrivals]
  lappend spreads [list $gate [llength $arrivals] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set spreads [lsort -real -decreasing -index 2 $spreads]
set over_40 0
foreach entry $spreads {
  if {[lindex $entry 2] > 40} {
    incr over_40
  }
}
puts [format "tree: %d gate groups, %d spread over 40 ps at SS, widest %.1f ps (%s, %d pins)" \
  [llength $spreads] $over_40 [lindex $spreads 0 2] [lindex $spreads 0 0] [lindex $spreads 0 1]]
foreach entry [lrange $spreads 0 9] {
  puts [format "tree: group %-60s %5d pins, spread %5.1f ps" {*}$entry]
}
puts [format "tree: worst register clock pin slew %.1f ps at SS, %d pins over 55 ps" $worst_slew $over]
report_clock_skew
