# Release 1.2 clock tree: trees, macro clocks, scan chains in leaf order
source flow/setup.tcl
source flow/prs/clocks.tcl
source flow/r12/settings.tcl
source flow/scan.tcl
source flow/r12/scan_order.tcl
set ::clock_tree_built 0
read_design $build/4_place.odb
dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# The builder would balance the macros with the flops. They are taken off
# their net here and hung on the finished tree ahead of the flops below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Tree
# The builder balances on the clock wire estimate fitted to extraction, the
# one that every later stage times with. Built on the upper layers' figure
# instead, gate groups came out 60 ps apart once timed with it. Dummy loads
# would balance capacitance at the cost of about 700 cells.
set_routing_layers -clock [join $tree_route_layers -]
clock_tree_synthesis -root_buf $r12_tree_root_buffer -buf_list $r12_tree_buffers \
  -sink_clustering_enable -sink_clustering_size $r12_tree_sink_cluster_size \
  -sink_clustering_max_diameter $r12_tree_sink_cluster_diameter \
  -sink_clustering_buffer $r12_tree_sink_buffer \
  -macro_clustering_size $r12_tree_gate_cluster_size \
  -macro_clustering_max_diameter $r12_tree_gate_cluster_diameter \
  -dont_use_dummy_load -apply_ndr none
repair_clock_nets -max_wire_length $r12_tree_max_wire_um

# Port buffer
# The port's own driver would carry the wire of about 120 um to the root,
# so a root-sized buffer at the pin takes it.
set port_net [[$block findBTerm clk] getNet]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $r12_tree_root_buffer] clk_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]
$port_buffer setLocation [$core xMin] [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row) * $row}]
$port_buffer setPlacementStatus PLACED
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pin slew, two rounds of driver sizing at most
foreach round {1 2} {
  if {[size_clock_drivers $tree_sink_slew_ps cts] == 0} break
  estimate_parasitics -placement
}

# Mean register arrival of a clock, late (SS) or early (FF)
proc mean_arrival {clock property} {
  set sum 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set flop_late [mean_arrival clk arrival_max_rise]
set flop_early [mean_arrival clk arrival_min_rise]

# Taps on the ungated clk tree: every net reached from the root through
# buffers, with the early arrival at its driver
set taps {}
set tap_arrival {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    lassign [$output getAvgXY] found x y
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
    lappend taps [list $next $x $y $arrival]
    dict set tap_arrival [$next getName] $arrival
    lappend pending $next
  }
}
puts [format "cts: %d taps on the clk tree, mean register arrival %.1f ps at SS, %.1f ps at FF" \
  [llength $taps] $flop_late $flop_early]

# Macros on the tree
# Each macro gets its own clock buffer beside its pin, fed from the tap that
# brings the FF arrival closest to the lead. The first choice uses a wire
# and buffer estimate, the second corrects it by what the timer then reports.
set target [expr {$flop_early - $macro_clock_lead_ff_ps}]
proc choose_tap {pin_x pin_y correction} {
  global taps target dbu macro_tap_ps_per_um
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $correction - $target) + $macro_tap_ps_per_um * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

set macro_buffers {}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
  lassign $entry inst old_net
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set net [choose_tap $pin_x $pin_y $macro_buffer_ps]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clkbuf]
  set macro_net [odb::dbNet_create $block ${name}_clk]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] [expr {$pin_y - $pin_y % round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $inst $buffer $pin_x $pin_y]
}
estimate_parasitics -placement

foreach entry $macro_buffers {
  lassign $entry inst buffer pin_x pin_y
  set input [$buffer findITerm A]
  set tap [[$input getNet] getName]
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
  set net [choose_tap $pin_x $pin_y [expr {$arrival - [dict get $tap_arrival $tap]}]]
  if {[$net getName] ne $tap} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement

proc report_macro_leads {when} {
  global macro_clocks
  set flop_late [mean_arrival clk arrival_max_rise]
  set flop_early [mean_arrival clk arrival_min_rise]
  foreach entry $macro_clocks {
    set pin [get_pins [[lindex $entry 0] getName]/clk]
    puts [format "cts: %-34s clock lead %6.1f ps at SS, %6.1f ps at FF, %s" [[lindex $entry 0] getName] \
      [expr {$flop_late - [get_property $pin arrival_max_rise]}] \
      [expr {$flop_early - [get_property $pin arrival_min_rise]}] $when]
  }
}
report_macro_leads "macros hung"

detailed_placement

# Scan chains in leaf order
restitch_by_leaf $build/scan_chains_tree.json

# Constraints again on the built tree
# The port budgets count from the mean register arrival, which only exists
# now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc constraints/prs.sdc
estimate_parasitics -placement
source flow/r12/tree_checks.tcl
report_tree_arrivals tree $r12_port_skew_limit_ps

write_db $build/5_0_tree.odb
